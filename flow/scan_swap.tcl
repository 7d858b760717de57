# Scan flop swap
source flow/settings.tcl
set input_db build/pdn/mts_sorter.odb
source flow/open.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable and the divider's clock
set scan_enable [[$block findBTerm scan_en] getNet]
set test_clock [[$block findBTerm clk_test] getNet]

# Swap each plain flop for the scan flop of the same drive and threshold
# The scan flops have no reset and the same inverted output, so D, CLK and QN carry over. The
# divider's two registers on clk_test stay plain, since they make the shift clocks.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp $scan_master_pattern [$master getName] -> drive vt]} continue
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq $test_clock} {
    lappend kept [$inst getName]
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set name [$inst getName]
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "Scan swap: $swapped flops swapped, [llength $kept] kept plain: $kept"
global_connect

write_db build/scan_swap/mts_sorter.odb
