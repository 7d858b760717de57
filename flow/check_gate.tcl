# Flow gate after global placement
source flow/settings.tcl
set stage $::env(GATE_STAGE)
set mode $::env(GATE_MODE)
set output build/$stage/gate_$mode.txt
file delete $output
set failures {}

# Open the placed design without constraints
foreach lib $slow_libs {
  read_liberty $lib
}
read_db build/$stage/mts_sorter.odb
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Read the mode's constraints with every object query held to a match
# A query without -quiet that finds nothing is a constraint that matches nothing, which the
# timer would only warn of.
set empty_queries {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::gate_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [uplevel 1 [list ::gate_COMMAND {*}$args]]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::empty_queries "COMMAND $args"
    }
    return $found
  }]
}
read_sdc constraints/mts_sorter.$mode.sdc
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command {}
  rename ::gate_$command ::$command
}
foreach query $empty_queries {
  lappend failures "constraint matches nothing: $query"
}

# Time every endpoint
# check_setup lists unconstrained endpoints, unclocked registers, ports without a delay,
# generated clocks without a source, and loops.
estimate_parasitics -placement
set setup_report build/$stage/check_setup_$mode.txt
check_setup -verbose > $setup_report
set stream [open $setup_report]
set setup_lines [split [string trim [read $stream]] "\n"]
close $stream
foreach line $setup_lines {
  if {[string match Warning* $line] || [string match Error* $line]} {
    lappend failures "timing setup: $line"
  }
}

# Check that each macro is fixed, inside the core, on the grid and apart from the others
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# Check that every supply pin is on a supply net and that each grid is whole
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      incr open_supplies
      if {$open_supplies <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      }
    }
  }
}
if {$open_supplies > 10} {
  lappend failures "[expr {$open_supplies - 10}] more supply pins are not on a supply net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} result] || !$result} {
    lappend failures "supply net $net is not connected throughout: $result"
  }
}

# Report
set report [open $output.new w]
puts $report "mode $mode"
puts $report "macros [llength $macros]"
puts $report "empty_queries [llength $empty_queries]"
puts $report "supply_pins_open $open_supplies"
foreach failure $failures {
  puts $report "FAIL $failure"
}
puts $report [expr {[llength $failures] ? "gate FAIL" : "gate PASS"}]
close $report
puts [read [open $output.new]]
if {[llength $failures]} {
  exit 1
}
file rename $output.new $output
