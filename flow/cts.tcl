# Clock tree
source flow/settings.tcl
set input_db build/detail_place/mts_sorter.odb
source flow/open_corners.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]
file mkdir build/cts

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "Clock tree: no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "Clock tree: [$inst getName]/$pin is unconnected"
  }
  return $net
}

# Find the clock muxes and the shift clock gates
for {set group 0} {$group < 4} {incr group} {
  set group_mux($group) [find_inst u_clock.u_group_mux$group.u_cell]
  set group_net($group) [pin_net $group_mux($group) Y]
  set shift_gate($group) [find_inst u_clock.u_shift_gate$group.u_cell]
  set shift_net($group) [pin_net $shift_gate($group) GCLK]
}
set ring_mux [find_inst u_clock.u_ring_mux.u_cell]
set ring_net [pin_net $ring_mux Y]
set test_net [[$block findBTerm clk_test] getNet]

# Walk each tree down to its sinks
# Clock gates and buffers pass the walk on to their output net. Every net met this way is a tree
# net, so that gated branches get their own tree and are balanced with the rest.
proc walk_tree {net group} {
  global tree_nets tree_sinks macro_pins
  lappend tree_nets $net
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend macro_pins [list $inst [[$iterm getMTerm] getName] $group]
    } elseif {[regexp {^(ICG|BUF|INV)} [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          walk_tree [$output getNet] $group
        }
      }
    } else {
      lappend tree_sinks $inst
    }
  }
}
set tree_nets {}
set tree_sinks {}
set macro_pins {}
for {set group 0} {$group < 4} {incr group} {
  walk_tree $group_net($group) $group
}
set group_sinks $tree_sinks
walk_tree $ring_net ring
set memory_pins $macro_pins
puts "Clock tree: [llength $tree_nets] tree nets, [llength $tree_sinks] sinks, [llength $memory_pins] memory clock pins"

# Take the memories off the tree
# The tree builder would give the memories a macro tree of their own. They are hung on the
# register tree once it is built.
foreach entry $memory_pins {
  lassign $entry inst pin group
  [$inst findITerm $pin] disconnect
}

# Find the flop-weighted centroid of the four groups
set sum_x 0.0
set sum_y 0.0
foreach inst $group_sinks {
  lassign [$inst getLocation] x y
  set sum_x [expr {$sum_x + [um $x]}]
  set sum_y [expr {$sum_y + [um $y]}]
}
set centroid_x [expr {$sum_x / [llength $group_sinks]}]
set centroid_y [expr {$sum_y / [llength $group_sinks]}]
puts [format "Clock tree: flop centroid %.1f %.1f um" $centroid_x $centroid_y]

# Move a point out of every macro and its halo
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[um [$box xMin]] - $macro_halo - 1}] [expr {[um [$box yMin]] - $macro_halo - 1}] \
      [expr {[um [$box xMax]] + $macro_halo + 1}] [expr {[um [$box yMax]] + $macro_halo + 1}]]
  }
}
proc clear_of_macros {x y} {
  global macro_boxes
  foreach box $macro_boxes {
    lassign $box x1 y1 x2 y2
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      set moves [list [list [expr {$x - $x1}] $x1 $y] [list [expr {$x2 - $x}] $x2 $y] \
        [list [expr {$y - $y1}] $x $y1] [list [expr {$y2 - $y}] $x $y2]]
      lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
  }
  return [list $x $y]
}
lassign [clear_of_macros $centroid_x $centroid_y] mux_x mux_y

# Place the group muxes at the centroid
# The muxes are kit cells in the RTL. Their SLVT twin saves about 12 ps of insertion at SS.
set fast_mux [[ord::get_db] findMaster AO22x2_ASAP7_75t_SL]
for {set group 0} {$group < 4} {incr group} {
  $group_mux($group) swapMaster $fast_mux
  place_inst -name [$group_mux($group) getName] -location [list [expr {$mux_x + 1.0 * ($group % 2)}] \
    [expr {$mux_y + 0.54 * ($group / 2)}]]
}

# Lay out the trunk's path from the clock ports to the muxes
# The path runs north from the ports, then east. Where the east leg would cross a row of macros it
# runs along the corridor between the rows and turns to the muxes at the end.
set core_port [$block findBTerm clk_core]
set port_box [$core_port getBBox]
set start_x [um [$port_box xMin]]
set start_y [expr {[um [[$block getCoreArea] yMin]] + 2.0}]
set leg_y $mux_y
set south_top -1e9
set north_bottom 1e9
foreach box $macro_boxes {
  lassign $box x1 y1 x2 y2
  if {$x2 < $start_x || $x1 > $mux_x} continue
  if {$mux_y > $y1 && $mux_y < $y2} {
    set leg_y {}
  }
  if {($y1 + $y2) / 2 < $mux_y} {
    set south_top [expr {max($south_top, $y2)}]
  } else {
    set north_bottom [expr {min($north_bottom, $y1)}]
  }
}
if {$leg_y eq {}} {
  set leg_y [expr {($south_top + $north_bottom) / 2}]
}
set path [list [list $start_x $start_y] [list $start_x $leg_y] [list $mux_x $leg_y] [list $mux_x $mux_y]]
set length 0.0
foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
  set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
}

# Space the trunk stations along the path
# A large buffer drives 160 um of M6 and M7 at the trunk's rule in about 35 ps at SS, little more
# than its own delay, so stations are as far apart as that.
set trunk_step 160.0
set stations [expr {int(ceil(($length - 4.0) / $trunk_step)) + 1}]
set station_points {}
for {set station 0} {$station < $stations} {incr station} {
  set distance [expr {$station * ($length - 4.0) / max(1, $stations - 1)}]
  foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
    set leg [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
    if {$distance <= $leg || $b eq [lindex $path end]} {
      set share [expr {$leg > 0 ? min(1.0, $distance / $leg) : 0.0}]
      set x [expr {[lindex $a 0] + $share * ([lindex $b 0] - [lindex $a 0])}]
      set y [expr {[lindex $a 1] + $share * ([lindex $b 1] - [lindex $a 1])}]
      break
    }
    set distance [expr {$distance - $leg}]
  }
  lappend station_points [clear_of_macros $x $y]
}
puts [format "Clock tree: trunk of %.0f um, %d stations" $length $stations]

# Build the five trunks, the core clock and the four shift clocks
# Each trunk is built from the muxes back to the corner, one buffer a station. The ring mux stays
# in the corner on the shift clock's first net.
set trunk_buffer BUFx16f_ASAP7_75t_SL
set trunk_loads(core) [lmap group {0 1 2 3} { get_pins [$group_mux($group) getName]/B1 }]
for {set group 0} {$group < 4} {incr group} {
  set trunk_loads(shift$group) [list [get_pins [$group_mux($group) getName]/A1]]
}
set trunk_cells {}
set trunk_nets {}
set lane 0
foreach trunk {core shift0 shift1 shift2 shift3} {
  set loads $trunk_loads($trunk)
  lappend trunk_nets [get_nets -of_objects [lindex $loads 0]]
  for {set station [expr {$stations - 1}]} {$station >= 0} {incr station -1} {
    lassign [lindex $station_points $station] x y
    set buffer [insert_buffer -buffer_cell $trunk_buffer -load_pins $loads \
      -location [list [expr {$x + 1.2 * $lane}] $y] \
      -buffer_name clock_trunk_${trunk}_$station -net_name clock_trunk_${trunk}_$station]
    lappend trunk_cells $buffer
    set loads [list [get_pins [get_full_name $buffer]/A]]
    lappend trunk_nets [get_nets -of_objects [lindex $loads 0]]
  }
  incr lane
}

# Route the trunk on a double width and spacing rule
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net [lsort -unique [lmap net $trunk_nets { get_full_name $net }]] {
  assign_ndr -ndr clock_trunk -net $net
}
set_dont_touch $trunk_cells
detailed_placement

# Build the gated branches, then the group, ring and test clock trees
# The branches behind clock gates are built first, so that the root trees see their delay and feed
# each gate early enough to balance it with the ungated registers. Every net is named, so that the
# trunk is kept as built. SLVT buffers keep the insertion under its limit for under 2% of SLVT share.
set tree_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set root_nets [concat [lmap group {0 1 2 3} { $group_net($group) getName }] [$ring_net getName] [$test_net getName]]
set gated_nets {}
foreach net $tree_nets {
  if {[$net getName] ni $root_nets} {
    lappend gated_nets [$net getName]
  }
}
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $gated_nets -buf_list $tree_buffers -root_buf BUFx16f_ASAP7_75t_SL -max_skew 40
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $root_nets -buf_list $tree_buffers -root_buf BUFx16f_ASAP7_75t_SL -max_skew 40
estimate_parasitics -placement

# Read a pin's clock arrival, late at the slow corner
proc clock_arrival {pin {scene slow}} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  set best {}
  foreach {match clock early late} [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
    if {$best eq {} || $late > $best} {
      set best $late
    }
  }
  if {$best eq {}} {
    error "Clock tree: no rising clock arrival at [get_full_name $pin]"
  }
  return $best
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Hang each memory on the register tree ahead of its registers
# Each memory clock pin joins the tree net whose arrival, plus one buffer at the memory, is nearest to
# 50 ps ahead of the mean clock arrival at the registers that drive the memory's inputs. The advance
# covers most of the memories' input hold at SS. The buffer sits at the pin, whose 25 fF would slow a
# long wire, and distance is priced too, so that the branch stays short.
set memory_advance 50.0
set memory_buffer BUFx12f_ASAP7_75t_SL
set buffer_delay 25.0

# Tree nets of one group with the arrival at their driver
proc tree_points {group} {
  global tree_nets tree_sinks macro_pins group_net
  set tree_nets {}
  set tree_sinks {}
  set macro_pins {}
  walk_tree $group_net($group) $group
  set points {}
  foreach net $tree_nets {
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set driver [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      lassign [$inst getLocation] x y
      lappend points [list $net [clock_arrival $driver] [um $x] [um $y]]
    }
  }
  return $points
}
set memory_report {}
set memory_taps {}
foreach entry $memory_pins {
  lassign $entry inst pin group
  if {![info exists points($group)]} {
    set points($group) [tree_points $group]
  }
  set name [$inst getName]
  set inputs [get_pins -quiet $name/* -filter "direction == input"]
  set launch {}
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    if {[get_cells -quiet -of_objects $start] eq {} || ![sta::is_clock $start]} continue
    lappend launch [clock_arrival $start]
  }
  if {![llength $launch]} {
    error "Clock tree: no register drives $name"
  }
  set target [expr {[mean $launch] - $memory_advance}]
  set pin_box [[$inst findITerm $pin] getBBox]
  set px [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set py [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  set best {}
  foreach point $points($group) {
    lassign $point net arrival x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    set cost [expr {abs($arrival + $buffer_delay + 0.4 * $distance - $target) + 0.2 * $distance}]
    if {$best eq {} || $cost < [lindex $best 0]} {
      set best [list $cost $net $arrival $distance]
    }
  }
  lassign $best cost net arrival distance
  [$inst findITerm $pin] connect $net
  lassign [clear_of_macros $px $py] bx by
  insert_buffer -buffer_cell $memory_buffer -load_pins [get_pins $name/$pin] -location [list $bx $by] \
    -buffer_name clock_memory -net_name clock_memory
  lappend memory_taps [list $name $pin $group $target $arrival $px $py]
}
detailed_placement
estimate_parasitics -placement

# Correct each memory's tap once from its measured arrival
# The buffer and the wire to the memory add more than the estimate, so each buffer's input moves to
# the tree net that makes up the measured error.
foreach entry $memory_taps {
  lassign $entry name pin group target tap_arrival px py
  set error [expr {[clock_arrival [get_pins $name/$pin]] - $target}]
  if {abs($error) < 10.0} {
    lappend memory_report [format "%s/%s target %.0f ps, off by %.0f ps" $name $pin $target $error]
    continue
  }
  set best {}
  foreach point $points($group) {
    lassign $point net arrival x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    set cost [expr {abs($arrival - ($tap_arrival - $error)) + 0.2 * $distance}]
    if {$best eq {} || $cost < [lindex $best 0]} {
      set best [list $cost $net $arrival]
    }
  }
  lassign $best cost net arrival
  foreach iterm [[[[$block findInst $name] findITerm $pin] getNet] getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set input [[$iterm getInst] findITerm A]
    }
  }
  $input disconnect
  $input connect $net
  estimate_parasitics -placement
  lappend memory_report [format "%s/%s target %.0f ps, off by %.0f ps, moved to %s at %.0f ps, now off by %.0f ps" \
    $name $pin $target $error [$net getName] $arrival [expr {[clock_arrival [get_pins $name/$pin]] - $target}]]
}
puts [join $memory_report \n]

# Mean arrival at register clock pins
proc mean_arrival {pins} {
  mean [lmap pin $pins { clock_arrival $pin }]
}
proc register_clock_pins {net_names} {
  global block
  set pins {}
  foreach name $net_names {
    foreach iterm [[$block findNet $name] getITerms] {
      if {[$iterm getSigType] ne "CLOCK" || [$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}
proc group_pins {group} {
  global tree_nets group_net
  set tree_nets {}
  walk_tree $group_net($group) $group
  return [register_clock_pins [lmap net $tree_nets { $net getName }]]
}

# Balance the four group trees in func
# The group trees are built one at a time and end up tens of ps apart. Delay buffers on the core
# clock input of the earlier muxes bring each group's mean arrival near the latest one's.
set balance_buffer BUFx2_ASAP7_75t_SL
for {set group 0} {$group < 4} {incr group} {
  set pins($group) [group_pins $group]
  set group_mean($group) [mean_arrival $pins($group)]
}
set latest [tcl::mathfunc::max {*}[lmap group {0 1 2 3} { set group_mean($group) }]]
for {set group 0} {$group < 4} {incr group} {
  set mux_name [$group_mux($group) getName]
  set added 0
  while {$latest - $group_mean($group) > 10.0 && $added < 12} {
    lassign [$group_mux($group) getLocation] gx gy
    insert_buffer -buffer_cell $balance_buffer -load_pins [get_pins $mux_name/B1] \
      -location [list [um $gx] [expr {[um $gy] - 0.27 * ($added + 1)}]] \
      -buffer_name clock_balance_$group -net_name clock_balance_$group
    incr added
    detailed_placement
    estimate_parasitics -placement
    set group_mean($group) [mean_arrival $pins($group)]
  }
  puts [format "Clock tree: group %d mean arrival %.0f ps after %d delay buffers, latest %.0f ps" \
    $group $group_mean($group) $added $latest]
}

# Balance the ring clock's shift leg
# In shift, clk_shift0 clocks the ring client through the ring mux in the corner and group 0 through
# the trunk and the group tree. Delay buffers on the ring mux's shift input bring the ring registers
# to group 0's mean arrival. Both legs are read in func from the test clock's arrival at the muxes.
set tree_nets {}
walk_tree $ring_net ring
set ring_group_nets [lmap net $tree_nets { $net getName }]
set tree_nets {}
walk_tree $group_net(0) 0
set group0_nets [lmap net $tree_nets { $net getName }]
set ring_pins [register_clock_pins $ring_group_nets]
set group0_pins [register_clock_pins $group0_nets]
set ring_mux_name [$ring_mux getName]
set mux0_name [$group_mux(0) getName]
set gate0_clock [get_pins [$shift_gate(0) getName]/CLK]
set group0_shift [expr {[clock_arrival [get_pins $mux0_name/A1]] - [clock_arrival $gate0_clock] \
  + [mean_arrival $group0_pins] - [clock_arrival [get_pins $mux0_name/B1]]}]
set ring_buffer BUFx2_ASAP7_75t_L
set ring_delays 0
while 1 {
  set ring_shift [expr {[clock_arrival [get_pins $ring_mux_name/A1]] - [clock_arrival $gate0_clock] \
    + [mean_arrival $ring_pins] - [clock_arrival [get_pins $ring_mux_name/B1]]}]
  set gap [expr {$group0_shift - $ring_shift}]
  if {$gap < 10.0 || $ring_delays >= 40} break
  lassign [$ring_mux getLocation] rx ry
  insert_buffer -buffer_cell $ring_buffer -load_pins [get_pins $ring_mux_name/A1] \
    -location [list [um $rx] [expr {[um $ry] + 0.27 * ($ring_delays % 8)}]] \
    -buffer_name clock_ring_shift -net_name clock_ring_shift
  incr ring_delays
  detailed_placement
  estimate_parasitics -placement
}
puts [format "Clock tree: ring shift leg %d delay buffers, %.0f ps from group 0" $ring_delays $gap]

# Time the port budgets against the built tree
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report the tree before repair
report_clock_latency > build/cts/clock_latency.txt
report_clock_skew > build/cts/clock_skew.txt
report_clock_skew -hold >> build/cts/clock_skew.txt

# Repair setup, then hold at both corners
# The muxes keep their SLVT cell.
set_dont_touch [lmap group {0 1 2 3} { get_cells [$group_mux($group) getName] }]
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the repaired tree
report_worst_slack -max > build/cts/slack.txt
report_worst_slack -min >> build/cts/slack.txt
report_tns >> build/cts/slack.txt
foreach scene {slow fast} {
  report_checks -path_delay max -scene $scene -group_path_count 3 > build/cts/setup_$scene.txt
  report_checks -path_delay min -scene $scene -group_path_count 3 > build/cts/hold_$scene.txt
}

write_db build/cts/mts_sorter.odb
write_sdc build/cts/mts_sorter.sdc
