# Static drop of each shift stagger window
source flow/settings.tcl

# Check the inputs
foreach name {IR_DEF IR_SCAN IR_OUTPUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "Shift IR: $name is not set"
  }
}
set def_file $::env(IR_DEF)
set scan_summary $::env(IR_SCAN)
set output_dir $::env(IR_OUTPUT)
foreach file [list $def_file $scan_summary] {
  if {![file isfile $file] || [file size $file] == 0} {
    error "Shift IR: missing or empty input $file"
  }
}
file mkdir $output_dir

# Set the limit
# The drop is solved at the window's own power and then scaled by the power factor. That is exact,
# because the grid is resistive and each cell draws its power over the nominal supply as a fixed current.
set limit_pct [expr {[info exists ::env(IR_LIMIT_PCT)] ? $::env(IR_LIMIT_PCT) : 3.0}]
if {![string is double -strict $limit_pct] || $limit_pct <= 0} {
  error "Shift IR: IR_LIMIT_PCT must be a positive number, not '$limit_pct'"
}
set power_factor 1.25
set supply_volts 0.63

# Take each group's toggle rate per shift from a passing simulation
set handle [open $scan_summary]
set summary [read $handle]
close $handle
if {![regexp -line {^result pass$} $summary]} {
  error "Shift IR: $scan_summary is not from a passing scan shift simulation"
}
if {![regexp -line {^chains_passed 16$} $summary]} {
  error "Shift IR: $scan_summary does not have all 16 chains passed"
}
if {![regexp -line {^scan_flops (\d+)$} $summary -> scan_flops]} {
  error "Shift IR: $scan_summary gives no scan flop count"
}
set toggle_rate {}
foreach {match group rate} [regexp -all -line -inline {^toggle_rate (\d+) (\S+)$} $summary] {
  if {![string is double -strict $rate] || $rate <= 0 || $rate > 1} {
    error "Shift IR: toggle rate '$rate' of group $group is not a share of its shifts"
  }
  dict set toggle_rate $group $rate
}
for {set group 0} {$group < $scan_groups} {incr group} {
  if {![dict exists $toggle_rate $group]} {
    error "Shift IR: $scan_summary gives no toggle rate for group $group"
  }
}
if {[dict size $toggle_rate] != $scan_groups} {
  error "Shift IR: $scan_summary gives [dict size $toggle_rate] toggle rates, expected $scan_groups"
}

# Read the block
foreach lib $slow_libs {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $def_file
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Hold the simulated netlist to this block
set def_scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr def_scan_flops
  }
}
if {$def_scan_flops != $scan_flops} {
  error "Shift IR: the block holds $def_scan_flops scan flops and $scan_summary $scan_flops"
}

# Annotate wires from the routes, or from the placement before routing
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set wires extracted
} else {
  estimate_parasitics -placement
  set wires placement
}
puts "Shift IR: wires from $wires"

# Give the bump layers a resistance, which the kit's RC table leaves out
# The values are per micron at the minimum width, like the kit's own, and the grid analysis
# scales them by each strap's width.
dict for {layer resistance} $layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}

# Place each rail's sources on its own M9 straps under its own bumps
# The array starts with a VDD bump at the first bump site and alternates in both directions. Each
# bump feeds every strap of its rail under its 16 um pad at three points, as the sign-off
# configuration does.
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set footprint $bump_footprint
proc rail_straps {net_name layer_name} {
  global block dbu
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
      lappend straps [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  return $straps
}
set source_count {VDD 0 VSS 0}
foreach net {VDD VSS} {
  set straps [rail_straps $net M9]
  if {![llength $straps]} {
    error "Shift IR: $net has no M9 straps"
  }
  set handle [open $output_dir/$net.vsrc w]
  foreach site [bump_sites $die_width $die_height] {
    lassign $site x y rail
    if {$rail ne $net} continue
    set found 0
    foreach strap $straps {
      lassign $strap x_min x_max y_min y_max
      if {$x_min < $x - $footprint / 2 || $x_max > $x + $footprint / 2} continue
      if {$y_min > $y - $footprint / 2 || $y_max < $y + $footprint / 2} continue
      set strap_x [expr {($x_min + $x_max) / 2}]
      foreach offset {-5.0 0.0 5.0} {
        puts $handle [format "%.3f,%.3f,%.3f,%.3f" $strap_x [expr {$y + $offset}] [expr {$x_max - $x_min}] \
          [expr {$net eq "VDD" ? $supply_volts : 0.0}]]
        dict incr source_count $net
      }
      incr found
    }
    if {!$found} {
      error "Shift IR: no $net strap on M9 under the bump at ($x, $y)"
    }
  }
  close $handle
  if {![dict get $source_count $net]} {
    error "Shift IR: no $net bump lies on the die"
  }
  puts "Shift IR: $net fed at [dict get $source_count $net] points on M9"
}
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Hold the block in shift
# The power engine takes a port's duty, not its case value, into the logic, so both are set. Periods
# and densities are in the libraries' time unit, the picosecond for this kit, so the window is
# converted from seconds.
set window_seconds 2.5e-9
set window_period [sta::time_sta_ui $window_seconds]
set clock_density [expr {2.0 / $window_period}]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_power_activity -input -activity 0 -duty 0
set_power_activity -input_ports [get_ports {test_mode scan_en}] -activity 0 -duty 1
set_power_activity -input_ports [get_ports clk_test] -density $clock_density -duty 0.5

# Find each group's shift clock gate
set shift_gates {}
for {set group 0} {$group < $scan_groups} {incr group} {
  set cell [get_cells -quiet u_clock.u_shift_gate$group.u_cell]
  if {[llength $cell] != 1} {
    error "Shift IR: no shift clock gate for group $group"
  }
  dict set shift_gates $group $cell
}

# Zero the memories in the grid analysis
# They are disabled in shift and the specification gives them no power there. Their Liberty power is
# reported apart from the window's.
foreach macro $macro_masters {
  foreach cell [get_cells -quiet -filter "ref_name == $macro"] {
    set_pdnsim_inst_power -inst [get_full_name $cell] -power 0
  }
}

# Analyze one window of each group
# A window is one test clock period from its group's shift clock edge. In it the test clock and the
# group's clock network rise and fall once, and the group's flops toggle at the simulated rate. The
# other groups, the core and ring clocks, the inputs and the memories are still, and the timer spreads
# the flops' toggles through the logic that they drive.
set clock_hertz [expr {2.0 / $window_seconds}]
set report [open $output_dir/shift_ir.txt w]
puts $report "def [file normalize $def_file]"
puts $report "scan_summary [file normalize $scan_summary]"
puts $report "wires $wires"
puts $report "window_ns [expr {$window_seconds * 1e9}]"
puts $report "power_factor $power_factor"
puts $report "limit_pct $limit_pct"
puts $report "note scaled_drop_pct is drop_pct times power_factor, exact for a resistive grid"
puts $report "note memories are disabled in shift and left out of power and drop"
set failed 0
for {set group 0} {$group < $scan_groups} {incr group} {
  puts "Shift IR: window of group $group"

  # Enable the group's shift clock gate alone
  # The power engine derives a clock from a gate's output through the gate's enable duty, even where
  # the clock is defined, so the window is set up by the enables.
  dict for {other cell} $shift_gates {
    set_power_activity -pins [get_pins -of_objects $cell -filter "lib_pin_name == ENA"] -activity 0 \
      -duty [expr {$other == $group ? 1 : 0}]
  }
  create_clock -name window -period $window_period \
    [get_pins -of_objects [dict get $shift_gates $group] -filter "direction == output"]

  # Switch the group's whole clock network once
  # The power engine gives the clock pins of the gates below a group mux only part of the mux's density
  # (two thirds in group 0) and passes each gate's enable duty on, while scan_en holds every gate open
  # in shift. Every pin of the network is therefore set.
  set network {}
  foreach pin [get_pins -of_objects [get_cells *] -filter "direction == output"] {
    if {[llength [get_property $pin clocks]]} {
      lappend network {*}[get_pins -of_objects [get_nets -of_objects $pin]]
    }
  }
  set_power_activity -pins $network -density $clock_density -duty 0.5

  # Toggle the group's flops and hold every other register
  set_power_activity -pins [all_registers -output_pins] -activity 0 -duty 0.5
  set flops {}
  foreach cell [all_registers -clock window -edge_triggered] {
    if {[get_property $cell ref_name] ni $macro_masters} {
      lappend flops $cell
    }
  }
  set quarter [expr {$scan_flops / double($scan_groups)}]
  if {abs([llength $flops] - $quarter) > 0.05 * $quarter} {
    error "Shift IR: group $group clocks [llength $flops] flops, against a quarter of $scan_flops"
  }
  set rate [dict get $toggle_rate $group]
  set outputs [get_pins -of_objects $flops -filter "direction == output"]
  set_power_activity -pins $outputs -density [expr {$rate / $window_period}] -duty 0.5

  # Check the density at every flop of the group
  set slow_clocks 0
  foreach pin [all_registers -clock window -edge_triggered -clock_pins] {
    set density [lindex [get_property $pin activity] 0]
    if {abs($density - $clock_hertz) > 1e-3 * $clock_hertz} {
      incr slow_clocks
    }
  }
  if {$slow_clocks} {
    error "Shift IR: $slow_clocks clock pins of group $group do not switch twice in the window"
  }

  # Report the window's power
  with_output_to_variable power_log {
    report_power -digits 6
  }
  puts $power_log
  set power {}
  foreach row {Sequential Combinational Clock Macro Total} {
    if {![regexp -line "^$row\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $power_log -> watts]} {
      error "Shift IR: no $row power for group $group"
    }
    dict set power $row [expr {$watts * 1000}]
  }
  set window_mw [expr {[dict get $power Total] - [dict get $power Macro]}]
  set line [format "group %d flops %d toggle_rate %s power_mw %.3f clock_mw %.3f sequential_mw %.3f combinational_mw %.3f memory_mw_left_out %.3f" \
    $group [llength $flops] $rate $window_mw [dict get $power Clock] [dict get $power Sequential] \
    [dict get $power Combinational] [dict get $power Macro]]
  puts $report $line
  puts "Shift IR: $line"

  foreach net {VDD VSS} {
    set voltage_file $output_dir/window${group}_$net.csv
    file delete $voltage_file
    analyze_power_grid -net $net -vsrc $output_dir/$net.vsrc -voltage_file $voltage_file

    # Read the worst cell terminal from the voltage map
    set drop {}
    set handle [open $voltage_file]
    gets $handle
    while {[gets $handle line] >= 0} {
      set fields [split $line ,]
      set volts [lindex $fields end]
      if {[llength $fields] != 6 || ![string is double -strict $volts]} {
        error "Shift IR: line of $voltage_file not understood: $line"
      }
      set here [expr {$net eq "VDD" ? $supply_volts - $volts : $volts}]
      if {$drop eq "" || $here > $drop} {
        set drop $here
        lassign $fields worst_instance - - worst_x worst_y
      }
    }
    close $handle
    if {$drop eq ""} {
      error "Shift IR: no voltages for $net in group $group"
    }
    set drop_pct [expr {100.0 * $drop / $supply_volts}]
    set scaled_pct [expr {$power_factor * $drop_pct}]
    set verdict [expr {$scaled_pct <= $limit_pct ? "pass" : "FAIL"}]
    if {$verdict ne "pass"} {
      set failed 1
    }
    set line [format "group %d %s drop_mv %.3f drop_pct %.3f scaled_drop_pct %.3f %s at %s (%s, %s)" $group $net \
      [expr {$drop * 1000}] $drop_pct $scaled_pct $verdict $worst_instance $worst_x $worst_y]
    puts $report $line
    puts "Shift IR: $line"
  }
  set_power_activity -pins $network -density 0 -duty 0
  delete_clock [get_clocks window]
}
puts $report "result [expr {$failed ? {FAIL} : {pass}}]"
close $report
if {$failed} {
  error "Shift IR: a window's drop at $power_factor times its power is above $limit_pct%"
}
puts "Shift IR: every window within $limit_pct% on both rails at $power_factor times its power"
