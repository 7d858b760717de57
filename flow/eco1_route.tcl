# Dispatch stall ECO: fill and incremental route
source flow/settings.tcl
set input_db build/eco1/scan/mts_sorter.odb
source flow/open_corners.tcl
set block [ord::get_db_block]
set db [ord::get_db]
file mkdir build/eco1/route
source flow/eco1_cells.tcl

proc count_markers {path} {
  set report [open $path]
  set count [llength [regexp -all -inline -line {^violation type} [read $report]]]
  close $report
  return $count
}

# Put the start's fill back wherever no new cell landed
restore_fill $block $db build/eco1/place/start_fill.txt $fill_cells

# Open an incremental route and mark the touched nets
# Their wires are removed, and each net's pins are joined again, so that the global router routes them anew.
global_route -start_incremental
set touched {}
foreach stage {add clock scan} {
  set listing [open build/eco1/$stage/touched_nets.txt]
  foreach name [split [read $listing] \n] {
    if {$name ne ""} {
      dict set touched $name 1
    }
  }
  close $listing
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO: touched net $name is not in the design"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  incr rerouted
}
global_route -end_incremental -congestion_report_file build/eco1/route/congestion.rpt
puts "ECO: $rerouted nets routed again"

# Route the touched nets in detail
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc build/eco1/route/drc.rpt -verbose 1
set violations [count_markers build/eco1/route/drc.rpt]
set antennas [check_antennas -report_file build/eco1/route/antenna.rpt]
puts "ECO: $violations router violations, $antennas antenna violations"

set listing [open build/eco1/route/rerouted_nets.txt w]
puts $listing [join [lsort [dict keys $touched]] \n]
close $listing
write_eco_cells build/eco1/route/eco_cells.txt [read_eco_cells build/eco1/scan/eco_cells.txt]
write_db build/eco1/route/mts_sorter.odb
write_def build/eco1/route/mts_sorter.def
write_verilog build/eco1/route/mts_sorter.v
if {$violations > 0 || $antennas > 0} {
  error "ECO: $violations router and $antennas antenna violations, see build/eco1/route/drc.rpt and antenna.rpt"
}
