# Floorplan and scan check
source flow/settings.tcl
set stage $::env(CHECK_STAGE)
set output build/$stage/check.txt
file delete $output
set failures {}
set lines {}

proc fail {text} {
  lappend ::failures $text
}
proc note {text} {
  lappend ::lines $text
}

# Read the stage's design, the floorplan record and the chain listing
set floorplan_report build/floorplan/floorplan.txt
set chain_listing [expr {[info exists ::env(CHECK_CHAINS)] ? $::env(CHECK_CHAINS) : "build/scan_chains/scan_chains.txt"}]
foreach file [list build/$stage/mts_sorter.odb $floorplan_report $chain_listing] {
  if {![file exists $file]} {
    puts "check FAIL: $file is missing"
    exit 1
  }
}
read_db build/$stage/mts_sorter.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}
set stream [open $floorplan_report]
set floorplan {}
foreach line [split [string trim [read $stream]] "\n"] {
  dict set floorplan [lindex $line 0] [lrange $line 1 end]
}
close $stream

# Report the utilization against the frozen core
set utilization [dict get $floorplan utilization_pct]
note [format "floorplan_utilization_pct %.2f" $utilization]

# Hold the die to the outline frozen with the RTL
set die_box [$block getDieArea]
set die_x [um [$die_box dx]]
set die_y [um [$die_box dy]]
note [format "die_um %.3f %.3f" $die_x $die_y]
if {abs($die_x - $die_width) > 0.001 || abs($die_y - $die_height) > 0.001 || [$die_box xMin] != 0 || [$die_box yMin] != 0} {
  fail [format "die %.3f x %.3f um differs from the frozen outline %.2f x %.2f um" $die_x $die_y $die_width $die_height]
}

# Hold the core to the floorplan's record
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
lassign [dict get $floorplan core_um] floorplan_width floorplan_height
note [format "core_um %.3f %.3f" $core_width $core_height]
if {abs($core_width - $floorplan_width) > 0.01 || abs($core_height - $floorplan_height) > 0.01} {
  fail "core $core_width x $core_height differs from the floorplan's $floorplan_width x $floorplan_height"
}

# Macro orientations
# The banks form a north row and a south row of back-to-back pairs. The west bank of a pair is R0
# in the north row and MX in the south row, and the east bank, which abuts it, is mirrored in x as
# well (MY and R180), so each pair's pins face outward. The ray table lies in the north-west corner
# and the ray state against the south edge, both in MY so that their pins face east.
set die [$block getDieArea]
set edge_tolerance [expr {round(0.5 * $dbu)}]
proc near {a b} {
  return [expr {abs($a - $b) <= $::edge_tolerance}]
}
set banks_north 0
set banks_south 0
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  set orientation [$inst getOrient]
  set name [$inst getName]
  note "macro $name $master $orientation [format %.2f [um [$box xMin]]] [format %.2f [um [$box yMin]]]"
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name reaches outside the core"
  }
  switch $master {
    fakeram_256x64 {
      set east_of_pair 0
      foreach other [$block getInsts] {
        if {$other ne $inst && [[$other getMaster] getName] eq $master && [[$other getBBox] xMax] == [$box xMin] &&
            [[$other getBBox] yMin] == [$box yMin]} {
          set east_of_pair 1
        }
      }
      if {[near [$box yMax] [$core yMax]]} {
        incr banks_north
        set expected [expr {$east_of_pair ? "MY" : "R0"}]
        if {$orientation ne $expected} {
          fail "bank $name in the north row is $orientation, not $expected"
        }
      } elseif {[near [$box yMin] [$core yMin]]} {
        incr banks_south
        set expected [expr {$east_of_pair ? "R180" : "MX"}]
        if {$orientation ne $expected} {
          fail "bank $name in the south row is $orientation, not $expected"
        }
      } else {
        fail "bank $name lies against neither the north nor the south core edge"
      }
    }
    fakeram7_64x256 {
      if {![near [$box xMin] [$core xMin]] || ![near [$box yMax] [$core yMax]]} {
        fail "ray table $name is not in the north-west corner"
      }
      if {$orientation ne "MY"} {
        fail "ray table $name is $orientation, not MY"
      }
    }
    fakeregfile_64x64 {
      if {![near [$box yMin] [$core yMin]]} {
        fail "ray state $name is not against the south edge"
      }
      if {$orientation ne "MY"} {
        fail "ray state $name is $orientation, not MY"
      }
    }
  }
}
if {[llength $macros] != 10 || $banks_north != 4 || $banks_south != 4} {
  fail "[llength $macros] macros with $banks_north banks north and $banks_south south, expected 10 with 4 and 4"
}

# Bumps beside every macro
# Each macro has a bump of each rail within half the bump pitch of that rail's supply pins. The
# 0.1 um allowance covers the inset of the stripes from a bank's edge, which puts a bank centred
# beside its pair 25.05 um from the far column.
set sites [bump_sites [um [$die xMax]] [um [$die yMax]]]
foreach inst $macros {
  set distances {}
  foreach rail {VDD VSS} {
    set nearest [rail_bump_distance $inst $rail $sites $dbu]
    lappend distances [format %.2f $nearest]
    if {$nearest > $bump_pitch / 2 + 0.1} {
      fail [format "macro %s has its nearest %s bump %.2f um from its supply pins, over half the bump pitch" \
        [$inst getName] $rail $nearest]
    }
  }
  note "bumps [$inst getName] VDD [lindex $distances 0] VSS [lindex $distances 1]"
}

# Keep-outs around every macro and over the gaps between banks
set blockages [$block getBlockages]
proc covered {x1 y1 x2 y2} {
  foreach blockage $::blockages {
    set box [$blockage getBBox]
    if {[$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2} {
      return 1
    }
  }
  return 0
}
set halo [expr {round($macro_halo * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  set x1 [expr {max([$box xMin] - $halo, [$core xMin])}]
  set y1 [expr {max([$box yMin] - $halo, [$core yMin])}]
  set x2 [expr {min([$box xMax] + $halo, [$core xMax])}]
  set y2 [expr {min([$box yMax] + $halo, [$core yMax])}]
  if {![covered $x1 $y1 $x2 $y2]} {
    fail "macro [$inst getName] has no keep-out of $macro_halo um"
  }
}
foreach row {north south} {
  set row_banks {}
  foreach inst $macros {
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] eq "fakeram_256x64" &&
        (($row eq "north" && [near [$box yMax] [$core yMax]]) || ($row eq "south" && [near [$box yMin] [$core yMin]]))} {
      lappend row_banks [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
  }
  set row_banks [lsort -integer -index 0 $row_banks]
  for {set i 1} {$i < [llength $row_banks]} {incr i} {
    lassign [lindex $row_banks [expr {$i - 1}]] - left_edge y1 y2
    lassign [lindex $row_banks $i] right_edge
    if {![covered $left_edge $y1 $right_edge $y2]} {
      fail "the gap between banks of the $row row at x [format %.2f [um $left_edge]] is not kept out"
    }
  }
}
set cells_in_keep_outs 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach blockage $blockages {
    set keep_out [$blockage getBBox]
    if {$x > [$keep_out xMin] && $x < [$keep_out xMax] && $y > [$keep_out yMin] && $y < [$keep_out yMax]} {
      incr cells_in_keep_outs
      break
    }
  }
}
# Global placement may still overlap the keep-outs, which legalization clears, so cells in them
# are judged only after detailed placement.
if {$stage eq "detail_place"} {
  note "cells_in_keep_outs $cells_in_keep_outs"
  if {$cells_in_keep_outs} {
    fail "$cells_in_keep_outs cells lie in keep-outs"
  }
} else {
  note "cells_in_keep_outs $cells_in_keep_outs before legalization, not judged"
}

# Pin sides by port prefix
# West for the candidate stream, north for setup in the west half and retire east of the north bank
# row, east for each intersector port and hit return in its quarter, and the south-west corner for
# clocks, resets, the ring and test.
proc pin_place {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set side ""
  if {[$box xMin] <= [$::die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$::die xMax]} {
    set side east
  } elseif {[$box yMax] >= [$::die yMax]} {
    set side north
  } elseif {[$box yMin] <= [$::die yMin]} {
    set side south
  }
  return [list $side [expr {double($x - [$::die xMin]) / [$::die dx]}] [expr {double($y - [$::die yMin]) / [$::die dy]}]]
}
set north_row_east 0
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "fakeram_256x64" && [near [[$inst getBBox] yMax] [$core yMax]]} {
    set north_row_east [expr {max($north_row_east, [[$inst getBBox] xMax])}]
  }
}
set misplaced_pins 0
set pins_checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![llength [$bterm getBPins]]} {
    fail "port $name has no pin"
    continue
  }
  lassign [pin_place $bterm] side x y
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  if {$layer ni {M2 M3 M4 M5 M6 M7}} {
    fail "port $name is on $layer, outside M2 to M7"
  }
  if {[string match cand_* $name]} {
    set good [expr {$side eq "west" && $y >= 0.3 && $y <= 0.8}]
  } elseif {[string match setup_* $name]} {
    set good [expr {$side eq "north" && $x <= 0.5}]
  } elseif {[string match retire_* $name]} {
    set good [expr {$side eq "north" && $x * [$::die dx] >= $north_row_east + $halo}]
  } elseif {[regexp {^(isect|hit)([0-3])_} $name -> - port]} {
    set good [expr {$side eq "east" && $y <= 1.0 - $port / 4.0 && $y >= 0.75 - $port / 4.0}]
  } elseif {[regexp {^(clk_|rst_|ring_|scan_|test_mode)} $name]} {
    set good [expr {($side eq "south" && $x <= $corner_span) || ($side eq "west" && $y <= $corner_span)}]
  } else {
    set good 0
  }
  incr pins_checked
  if {!$good} {
    incr misplaced_pins
    if {$misplaced_pins <= 10} {
      fail [format "port %s on the %s side at %.2f, %.2f of the die is outside its region" $name $side $x $y]
    }
  }
}
note "pins_checked $pins_checked misplaced $misplaced_pins"

# Routing layers M2 to M7 for signals and clocks
note "signal_layers $signal_layers clock_layers $clock_layers"
foreach {kind range} [list signal $signal_layers clock $clock_layers] {
  lassign [split $range -] bottom top
  if {[string range $bottom 1 end] < 2 || [string range $top 1 end] > 7} {
    fail "$kind layers $range reach outside M2 to M7"
  }
}
if {$signal_layers ne "M2-M7"} {
  fail "signal layers $signal_layers, not M2-M7"
}

# Find each shift group's clock root
# A root is the output of a group's clock mux, which selects clk_shift<g> or clk_core, or of the
# ring client's mux, which shifts on clk_shift0 and so belongs to group 0.
set root_group {}
foreach {mux group} {u_group_mux0 0 u_group_mux1 1 u_group_mux2 2 u_group_mux3 3 u_ring_mux 0} {
  set cell [$block findInst u_clock.$mux.u_cell]
  if {$cell eq "NULL" || [[$cell findITerm Y] getNet] eq "NULL"} {
    fail "clock mux u_clock.$mux is missing"
    continue
  }
  dict set root_group [[[$cell findITerm Y] getNet] getName] $group
}

# Trace a flop's clock through buffers, inverters and clock gates to its group root
proc clock_group {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[dict exists $::root_group [$net getName]]} {
      return [dict get $::root_group [$net getName]]
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      set clock_pin [$driver findITerm CLK]
      if {$clock_pin eq "NULL"} {
        set clock_pin [$driver findITerm A]
      }
      if {$clock_pin ne "NULL"} {
        set next [$clock_pin getNet]
      }
    }
    set net $next
  }
  return -1
}

# Source of a net behind the buffers and inverter pairs that repair may have added
proc buffered_source {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

# Chains from the listing, held to the database
set stream [open $chain_listing]
set chains {}
set chain -1
foreach line [split [read $stream] "\n"] {
  if {[regexp {^chain (\d+) } $line -> chain]} {
    dict set chains $chain {}
  } elseif {[regexp {^\s+(\S+)} $line -> name]} {
    dict lappend chains $chain $name
  }
}
close $stream
if {[dict size $chains] != $scan_chains} {
  fail "[dict size $chains] chains listed, expected $scan_chains"
}
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] $inst
  }
}
set group_count [lrepeat 4 0]
set lengths {}
set listed 0
set crossing 0
set broken 0
set flop_group {}
dict for {chain names} $chains {
  set group [expr {$chain / ($scan_chains / 4)}]
  lappend lengths [llength $names]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach name $names {
    if {![dict exists $scan_flops $name]} {
      fail "chain $chain lists $name, which is no scan flop of the design"
      incr broken
      continue
    }
    set inst [dict get $scan_flops $name]
    incr listed
    if {[buffered_source [[$inst findITerm SI] getNet]] ne $previous} {
      incr broken
    }
    set previous [[$inst findITerm QN] getNet]
    set owner [clock_group $inst]
    dict set flop_group $name $owner
    if {$owner != $group} {
      incr crossing
    } else {
      lset group_count $group [expr {[lindex $group_count $group] + 1}]
    }
  }
}
note "scan_flops [dict size $scan_flops] listed $listed"
note "chain_lengths [join $lengths { }]"
note "group_flops [join $group_count { }]"
if {$listed != [dict size $scan_flops]} {
  fail "$listed flops in the chains, but the design has [dict size $scan_flops] scan flops"
}
if {$broken} {
  fail "$broken chain links do not follow the listing from scan_in"
}
if {$crossing} {
  fail "$crossing flops sit in a chain of another shift group than their clock's"
}

# Groups within 1% of a quarter, chains within 2% of each other
set quarter [expr {[dict size $scan_flops] / 4.0}]
foreach count $group_count {
  if {abs($count - $quarter) > 0.01 * $quarter} {
    fail [format "group of %d flops is %.2f%% from a quarter" $count [expr {100.0 * ($count - $quarter) / $quarter}]]
  }
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set spread [expr {100.0 * ($longest - $shortest) / $shortest}]
note [format "chain_spread_pct %.2f" $spread]
if {$spread > 2.0} {
  fail [format "chains from %d to %d flops differ by %.2f%%" $shortest $longest $spread]
}

# Tile rule
# No 25 um tile holds more than 40% of its flops, or more than 64, in one group, whichever is larger.
set tile_flops {}
set tile_group {}
dict for {name inst} $scan_flops {
  lassign [$inst getLocation] x y
  set tile "[expr {int($x / double($dbu) / $scan_tile)}],[expr {int($y / double($dbu) / $scan_tile)}]"
  dict incr tile_flops $tile
  if {[dict exists $flop_group $name]} {
    dict incr tile_group "$tile [dict get $flop_group $name]"
  }
}
set crowded 0
dict for {tile count} $tile_flops {
  set limit [expr {max($scan_tile_share * $count, $scan_tile_flops)}]
  set counts {}
  for {set group 0} {$group < 4} {incr group} {
    lappend counts [expr {[dict exists $tile_group "$tile $group"] ? [dict get $tile_group "$tile $group"] : 0}]
  }
  if {[tcl::mathfunc::max {*}$counts] > $limit} {
    incr crowded
    fail "tile $tile holds $count flops, [join $counts /] by group, over the limit of [format %.0f $limit]"
  }
}
note "tiles [dict size $tile_flops] crowded $crowded"

# Report
set report [open $output.new w]
foreach line $lines {
  puts $report $line
}
foreach failure $failures {
  puts $report "FAIL $failure"
}
puts $report [expr {[llength $failures] ? "check FAIL" : "check PASS"}]
close $report
puts [read [open $output.new]]
if {[llength $failures]} {
  exit 1
}
file rename $output.new $output
