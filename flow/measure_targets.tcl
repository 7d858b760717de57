# Clock, threshold and hold buffer targets
source flow/settings.tcl
set stage [expr {[info exists ::env(MEASURE_STAGE)] ? $::env(MEASURE_STAGE) : "eco"}]
set input_db build/$stage/mts_sorter.odb
source flow/open_corners.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set output build/$stage/targets.txt
puts "Targets: reading $input_db"

# Annotate wires from the routes, or from the placement before routing
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
  set wires extracted
} else {
  estimate_parasitics -placement
  set wires placement
}
puts "Targets: wires from $wires"

# Limits of the specification
set limit_insertion 350.0
set limit_skew 80.0
set limit_slvt 28.0
set limit_hold_area 8.0

# Late rising clock arrival of each register clock pin of a clock, by scene
proc register_arrivals {clock scene} {
  global macro_masters
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set master [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
    if {$master in $macro_masters || [string match ICG* $master]} continue
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text match early late]} {
      error "Targets: no arrival of $clock at [get_full_name $pin]"
    }
    lappend arrivals $late
  }
  if {![llength $arrivals]} {
    error "Targets: $clock reaches no register"
  }
  return $arrivals
}

set results {}
set failures {}
proc record {name value limit {sense max}} {
  global results failures
  set pass [expr {$sense eq "max" ? $value <= $limit : $value >= $limit}]
  lappend results [format "%-28s %9.1f  limit %s %.1f  %s" $name $value $sense $limit [expr {$pass ? "pass" : "FAIL"}]]
  if {!$pass} {
    lappend failures $name
  }
}

# Time the port budgets against the built tree
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# Measure the core clock in func
foreach scene {slow fast} {
  set arrivals [lsort -real [register_arrivals clk_core $scene]]
  set insertion [lindex $arrivals end]
  set skew [expr {$insertion - [lindex $arrivals 0]}]
  puts [format "Targets: clk_core at %s, %d registers, %.1f to %.1f ps" $scene [llength $arrivals] [lindex $arrivals 0] $insertion]
  if {$scene eq "slow"} {
    record clk_core_insertion_ps $insertion $limit_insertion
  }
  record clk_core_skew_${scene}_ps $skew $limit_skew
}

# Measure the shift clocks in shift
# The shift constraints are read over the functional ones. Their case analysis selects the shift
# clocks at the group muxes, which is all that the clock arrivals depend on.
read_sdc constraints/mts_sorter.shift.sdc
set_propagated_clock [all_clocks]
for {set group 0} {$group < 4} {incr group} {
  foreach scene {slow fast} {
    set arrivals [lsort -real [register_arrivals clk_shift$group $scene]]
    set skew [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]
    puts [format "Targets: clk_shift%d at %s, %d registers, %.1f to %.1f ps" $group $scene [llength $arrivals] \
      [lindex $arrivals 0] [lindex $arrivals end]]
    if {$scene eq "slow"} {
      lappend results [format "%-28s %9.1f  no limit" clk_shift${group}_insertion_ps [lindex $arrivals end]]
    }
    record clk_shift${group}_skew_${scene}_ps $skew $limit_skew
  }
}

# Count cells by threshold and the hold buffers' area
# Taps, fill and decap are left out. Hold buffers are the cells that hold repair names hold.
set cells 0
set slvt 0
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL $name]} {
    incr slvt
  }
  if {[string match hold* [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $area}]
  }
}
if {$cells == 0} {
  error "Targets: no standard cells in $input_db"
}
puts [format "Targets: %d cells, %d SLVT, %d hold buffers of %.1f um2 in %.1f um2" $cells $slvt $hold_cells $hold_area $cell_area]
record slvt_share_pct [expr {100.0 * $slvt / $cells}] $limit_slvt
record hold_buffer_area_pct [expr {100.0 * $hold_area / $cell_area}] $limit_hold_area

# Write the results
set report [open $output w]
puts $report "stage $stage, wires from $wires"
puts $report [join $results \n]
close $report
puts [join $results \n]
if {[llength $failures]} {
  puts "Targets: missed [join $failures {, }]"
  exit 1
}
puts "Targets: all met"
