# Placed design report
source flow/settings.tcl
set input_db build/detail_place/mts_sorter.odb
source flow/open.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set output build/detail_place/report.txt

# Time the placed design in func at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > build/detail_place/setup_paths.txt
report_checks -path_delay min -group_path_count 5 > build/detail_place/hold_paths.txt
check_setup -verbose > build/detail_place/check_setup.txt

# Name the unit of every cell
# Synthesis keeps the instance names of registers and kit cells only, so a cell without a unit
# prefix takes the unit of the register or macro that its output reaches first, or, failing
# that, of the cell that drives it.
proc unit_of_name {name} {
  set unit [lindex [split $name .] 0]
  if {[string match u_* $unit] || [string match g_* $unit]} {
    return $unit
  }
  return ""
}
set unit_of {}
set queue {}
foreach inst [$block getInsts] {
  set unit [unit_of_name [$inst getName]]
  if {$unit ne ""} {
    dict set unit_of $inst $unit
    lappend queue $inst
  }
}
proc spread_units {direction} {
  global unit_of queue
  while {[llength $queue]} {
    set next {}
    foreach inst $queue {
      set unit [dict get $unit_of $inst]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
        if {$direction eq "back" && ![$iterm isInputSignal]} continue
        if {$direction eq "forward" && ![$iterm isOutputSignal]} continue
        foreach other [$net getITerms] {
          if {$direction eq "back" && ![$other isOutputSignal]} continue
          if {$direction eq "forward" && ![$other isInputSignal]} continue
          set cell [$other getInst]
          if {![dict exists $unit_of $cell]} {
            dict set unit_of $cell $unit
            lappend next $cell
          }
        }
      }
    }
    set queue $next
  }
}
spread_units back
set queue [dict keys $unit_of]
spread_units forward

# Count cells by unit and by threshold
set units {}
set unit_area {}
set unit_flops {}
set thresholds {}
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match TAPCELL* [$master getName]]} continue
  set unit [expr {[dict exists $unit_of $inst] ? [dict get $unit_of $inst] : "top"}]
  regsub {\\?\[(\d+)\\?\].*$} $unit {[\1]} unit
  dict incr units $unit
  if {![dict exists $unit_area $unit]} {
    dict set unit_area $unit 0.0
    dict set unit_flops $unit 0
  }
  dict set unit_area $unit [expr {[dict get $unit_area $unit] + $area}]
  if {[string match SDF* [$master getName]] || [string match DFF* [$master getName]]} {
    dict incr unit_flops $unit
  }
  dict incr thresholds [lindex [split [$master getName] _] end]
  set cell_area [expr {$cell_area + $area}]
  incr cells
}

# Group the 20 worst setup paths by the units at their ends
set ranked {}
foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
  set ends {}
  foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
    set unit [unit_of_name [get_full_name $pin]]
    regsub {\\?\[(\d+)\\?\].*$} $unit {[\1]} unit
    lappend ends [expr {$unit eq "" ? "port" : $unit}]
  }
  lappend ranked [list [get_property $path slack] [join $ends " -> "]]
}
set worst_paths {}
foreach entry [lrange [lsort -real -index 0 $ranked] 0 19] {
  lassign $entry slack ends
  dict lappend worst_paths $ends $slack
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set die [$block getDieArea]

set report [open $output w]
puts $report [format "setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report [format "hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $report [format "die_um %.3f %.3f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $report [format "core_um %.3f %.3f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $report [format "cells %d" $cells]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
dict for {threshold count} $thresholds {
  puts $report [format "threshold %s %d %.1f%%" $threshold $count [expr {100.0 * $count / $cells}]]
}
dict for {unit count} [lsort -stride 2 $units] {
  puts $report [format "unit %s %d %.1f %d" $unit $count [dict get $unit_area $unit] [dict get $unit_flops $unit]]
}
dict for {ends slacks} $worst_paths {
  puts $report [format "worst_paths %s %d %.1f" $ends [llength $slacks] [tcl::mathfunc::min {*}$slacks]]
}
close $report
puts [read [open $output]]
