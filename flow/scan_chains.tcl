# Scan grouping and chain stitching
source flow/settings.tcl
set input_db build/global_place/mts_sorter.odb
source flow/open.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# Driver of a net, as {instance pin}, or empty for a port or an undriven net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  return {}
}

# Input nets of a one-input cell such as a buffer, or empty
proc single_input {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Find each group's clock root by its shift clock gate
# A group root is the output of the mux that picks clk_shift<g> or clk_core; the ring's mux also
# takes clk_shift0, but picks clk_ring, so it stays in group 0 and is not moved.
set core_clock [[$block findBTerm clk_core] getNet]
set ring_clock [[$block findBTerm clk_ring] getNet]
set group_root {}
set root_group {}
set fixed_roots {}
for {set group 0} {$group < $scan_groups} {incr group} {
  set gate [$block findInst u_clock.u_shift_gate$group.u_cell]
  set shift_net [[$gate findITerm GCLK] getNet]
  foreach iterm [$shift_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set mux [$iterm getInst]
    set inputs [single_input $mux]
    foreach out [$mux getITerms] {
      if {[$out isOutputSignal]} {
        set root [$out getNet]
      }
    }
    if {$core_clock in $inputs} {
      dict set group_root $group $root
      dict set root_group [$root getName] $group
    } elseif {$ring_clock in $inputs} {
      dict set root_group [$root getName] $group
      lappend fixed_roots [$root getName]
    }
  }
}
if {[dict size $group_root] != $scan_groups} {
  error "Scan: found [dict size $group_root] group clock roots, expected $scan_groups"
}

# Trace each scan flop's clock up to its group root
# The domain is what hangs on the root: a clock gate, or the flop's own register bank when it is
# ungated. Moving a domain reconnects that clock pin, or the bank's clock pins, to another root.
proc register_bank {name} {
  regsub {\$.*$} $name {} name
  regsub {\\?\[[0-9]+\\?\]$} $name {} name
  return $name
}
set flops {}
set domain_pins {}
set domain_flops {}
set domain_group {}
set domain_fixed {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm CLK]
  set gated 0
  while 1 {
    set net [$pin getNet]
    if {[dict exists $root_group [$net getName]]} break
    set driver [net_driver $net]
    if {![llength $driver]} {
      error "Scan: the clock of [$inst getName] reaches no group root"
    }
    lassign $driver cell output
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set pin [$cell findITerm CLK]
      set gated 1
    } elseif {[llength [single_input $cell]] == 1} {
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set pin $iterm
        }
      }
    } else {
      error "Scan: the clock of [$inst getName] passes $master [$cell getName]"
    }
  }
  if {$gated} {
    set domain [[$pin getInst] getName]
  } else {
    set domain [register_bank [$inst getName]]
  }
  if {![dict exists $domain_pins $domain] || $pin ni [dict get $domain_pins $domain]} {
    dict lappend domain_pins $domain $pin
  }
  dict lappend domain_flops $domain $inst
  dict set domain_group $domain [dict get $root_group [$net getName]]
  if {[$net getName] in $fixed_roots} {
    dict set domain_fixed $domain 1
  }
  lappend flops $inst
}

# Split the large ungated banks into pieces by place
# An ungated bank can spread over several tiles, and its flops keep their own clock pins, so each
# piece can go to its own group. A clock gate's domain stays whole.
proc location {inst} {
  global dbu
  lassign [$inst getLocation] x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
proc split_by_place {members pieces} {
  set columns [expr {int(ceil(sqrt($pieces)))}]
  set items [lsort -real -index 0 [lmap inst $members { list {*}[location $inst] $inst }]]
  set count [llength $items]
  set parts {}
  set made 0
  for {set column 0} {$column < $columns} {incr column} {
    set rows [expr {($pieces - $made) / ($columns - $column)}]
    set first [expr {$made * $count / $pieces}]
    set last [expr {($made + $rows) * $count / $pieces - 1}]
    set strip [lsort -real -index 1 [lrange $items $first $last]]
    set strip_count [llength $strip]
    for {set row 0} {$row < $rows} {incr row} {
      set part [lrange $strip [expr {$row * $strip_count / $rows}] [expr {($row + 1) * $strip_count / $rows - 1}]]
      lappend parts [lmap item $part { lindex $item 2 }]
    }
    incr made $rows
  }
  return $parts
}
foreach domain [dict keys $domain_flops] {
  set members [dict get $domain_flops $domain]
  set pieces [expr {int(ceil([llength $members] / double($scan_domain_flops)))}]
  if {$pieces < 2 || [dict exists $domain_fixed $domain]} continue
  if {[llength [dict get $domain_pins $domain]] != [llength $members]} continue
  set group [dict get $domain_group $domain]
  dict unset domain_flops $domain
  dict unset domain_pins $domain
  dict unset domain_group $domain
  set piece 0
  foreach part [split_by_place $members $pieces] {
    dict set domain_flops "$domain:$piece" $part
    dict set domain_pins "$domain:$piece" [lmap inst $part { $inst findITerm CLK }]
    dict set domain_group "$domain:$piece" $group
    incr piece
  }
}
set total [llength $flops]
set target [expr {$total / double($scan_groups)}]
puts "Scan: $total scan flops in [dict size $domain_flops] domains, [dict size $domain_fixed] fixed"

# Count each domain's flops by tile
proc tile_of {inst} {
  global dbu scan_tile
  lassign [$inst getLocation] x y
  return [list [expr {int($x / double($dbu) / $scan_tile)}] [expr {int($y / double($dbu) / $scan_tile)}]]
}
set domain_size {}
set domain_tiles {}
set tile_count {}
dict for {domain members} $domain_flops {
  dict set domain_size $domain [llength $members]
  set tiles {}
  foreach inst $members {
    dict incr tiles [tile_of $inst]
  }
  dict set domain_tiles $domain $tiles
}

# Deal the domains out by tile
# The largest domain goes first, each to the group that already has the fewest flops in the
# tiles that the domain covers, weighted by its own flops there. Every tile is then shared about
# evenly before the groups are balanced.
set dealt {}
set group_total [lrepeat $scan_groups 0]
set entries {}
dict for {domain tiles} $domain_tiles {
  set size [dict get $domain_size $domain]
  if {[dict exists $domain_fixed $domain]} {
    set group [dict get $domain_group $domain]
    dict for {tile count} $tiles {
      dict incr dealt "$tile $group" $count
    }
    lset group_total $group [expr {[lindex $group_total $group] + $size}]
  } else {
    lappend entries [list $size $domain]
  }
}
foreach entry [lsort -integer -decreasing -index 0 [lsort -index 1 $entries]] {
  lassign $entry size domain
  set tiles [dict get $domain_tiles $domain]
  set best {}
  for {set group 0} {$group < $scan_groups} {incr group} {
    set crowding 0
    dict for {tile count} $tiles {
      if {[dict exists $dealt "$tile $group"]} {
        incr crowding [expr {$count * [dict get $dealt "$tile $group"]}]
      }
    }
    set key [list $crowding [lindex $group_total $group] $group]
    if {![llength $best] || [lindex $key 0] < [lindex $best 0] ||
        ([lindex $key 0] == [lindex $best 0] && [lindex $key 1] < [lindex $best 1])} {
      set best $key
    }
  }
  set group [lindex $best 2]
  dict set domain_group $domain $group
  dict for {tile count} $tiles {
    dict incr dealt "$tile $group" $count
  }
  lset group_total $group [expr {[lindex $group_total $group] + $size}]
}

# Cost of an assignment: groups outside the balance, then flops over the tile limit
set group_count [lrepeat $scan_groups 0]
set tile_group {}
dict for {domain group} $domain_group {
  lset group_count $group [expr {[lindex $group_count $group] + [dict get $domain_size $domain]}]
  dict for {tile count} [dict get $domain_tiles $domain] {
    dict incr tile_group "$tile $group" $count
    dict incr tile_count $tile $count
  }
}
proc tile_excess {tile} {
  global tile_group tile_count scan_groups scan_tile_share scan_tile_flops
  set limit [expr {max($scan_tile_share * [dict get $tile_count $tile], $scan_tile_flops)}]
  set excess 0
  for {set group 0} {$group < $scan_groups} {incr group} {
    if {[dict exists $tile_group "$tile $group"]} {
      set excess [expr {$excess + max(0, [dict get $tile_group "$tile $group"] - $limit)}]
    }
  }
  return $excess
}
proc balance_excess {counts} {
  global target scan_group_tolerance
  set excess 0
  foreach count $counts {
    set excess [expr {$excess + max(0, abs($count - $target) - $scan_group_tolerance * $target)}]
  }
  return $excess
}

# Move whole domains until the groups balance and no tile is crowded
set moves 0
while {$moves < 2000} {
  set best {}
  set best_gain 0.0
  set balance_now [balance_excess $group_count]
  dict for {domain group} $domain_group {
    if {[dict exists $domain_fixed $domain]} continue
    set size [dict get $domain_size $domain]
    set tiles [dict get $domain_tiles $domain]
    set tile_before 0
    dict for {tile count} $tiles {
      set tile_before [expr {$tile_before + [tile_excess $tile]}]
    }
    for {set other 0} {$other < $scan_groups} {incr other} {
      if {$other == $group} continue
      set counts $group_count
      lset counts $group [expr {[lindex $counts $group] - $size}]
      lset counts $other [expr {[lindex $counts $other] + $size}]
      set balance_gain [expr {$balance_now - [balance_excess $counts]}]
      if {$balance_gain < 0 && $balance_now == 0} continue
      dict for {tile count} $tiles {
        dict incr tile_group "$tile $group" [expr {-$count}]
        dict incr tile_group "$tile $other" $count
      }
      set tile_after 0
      dict for {tile count} $tiles {
        set tile_after [expr {$tile_after + [tile_excess $tile]}]
      }
      dict for {tile count} $tiles {
        dict incr tile_group "$tile $group" $count
        dict incr tile_group "$tile $other" [expr {-$count}]
      }
      if {$tile_after > $tile_before} continue
      set gain [expr {1000.0 * $balance_gain + $tile_before - $tile_after}]
      if {$gain > $best_gain} {
        set best_gain $gain
        set best [list $domain $group $other $counts]
      }
    }
  }
  if {![llength $best]} break
  lassign $best domain group other group_count
  dict for {tile count} [dict get $domain_tiles $domain] {
    dict incr tile_group "$tile $group" [expr {-$count}]
    dict incr tile_group "$tile $other" $count
  }
  dict set domain_group $domain $other
  incr moves
}
puts "Scan: $moves domain moves, groups [join $group_count { }] against [format %.1f $target] each"

# Swap pairs of domains between groups while a tile is still crowded
# A single move there would throw the groups out of balance, so a domain of the crowded group
# trades places with one of about its size in another group.
proc shift_domain {domain from to} {
  global tile_group domain_tiles
  dict for {tile count} [dict get $domain_tiles $domain] {
    dict incr tile_group "$tile $from" [expr {-$count}]
    dict incr tile_group "$tile $to" $count
  }
}
set tile_domains {}
dict for {domain tiles} $domain_tiles {
  foreach tile [dict keys $tiles] {
    dict lappend tile_domains $tile $domain
  }
}
set swaps 0
while {$swaps < 500} {
  set best {}
  set best_gain 0
  dict for {tile count} $tile_count {
    if {[tile_excess $tile] == 0} continue
    foreach first [dict get $tile_domains $tile] {
      if {[dict exists $domain_fixed $first]} continue
      set crowded_group [dict get $domain_group $first]
      set first_size [dict get $domain_size $first]
      dict for {second other_group} $domain_group {
        if {$other_group == $crowded_group || [dict exists $domain_fixed $second]} continue
        set second_size [dict get $domain_size $second]
        set counts $group_count
        lset counts $crowded_group [expr {[lindex $counts $crowded_group] - $first_size + $second_size}]
        lset counts $other_group [expr {[lindex $counts $other_group] + $first_size - $second_size}]
        if {[balance_excess $counts] > [balance_excess $group_count]} continue
        set touched [lsort -unique [concat [dict keys [dict get $domain_tiles $first]] [dict keys [dict get $domain_tiles $second]]]]
        set before 0
        foreach other $touched {
          set before [expr {$before + [tile_excess $other]}]
        }
        shift_domain $first $crowded_group $other_group
        shift_domain $second $other_group $crowded_group
        set after 0
        foreach other $touched {
          set after [expr {$after + [tile_excess $other]}]
        }
        shift_domain $first $other_group $crowded_group
        shift_domain $second $crowded_group $other_group
        if {$before - $after > $best_gain} {
          set best_gain [expr {$before - $after}]
          set best [list $first $crowded_group $second $other_group $counts]
        }
      }
    }
  }
  if {![llength $best]} break
  lassign $best first crowded_group second other_group group_count
  shift_domain $first $crowded_group $other_group
  shift_domain $second $other_group $crowded_group
  dict set domain_group $first $other_group
  dict set domain_group $second $crowded_group
  incr swaps
}
puts "Scan: $swaps domain swaps, groups [join $group_count { }]"

# Connect every domain to its group's root
set moved 0
dict for {domain group} $domain_group {
  if {[dict exists $domain_fixed $domain]} continue
  foreach pin [dict get $domain_pins $domain] {
    set root [dict get $group_root $group]
    if {[$pin getNet] ne $root} {
      $pin disconnect
      $pin connect $root
      incr moved
    }
  }
}
puts "Scan: $moved clock pins reconnected"

# Order each group's flops by place and cut them into chains
# Each group is cut into vertical strips of equal count, one chain a strip. A chain climbs the west
# half of its strip and comes down the east half, so both of its ends lie near the south edge.
set chains_per_group [expr {$scan_chains / $scan_groups}]
set chains {}
for {set group 0} {$group < $scan_groups} {incr group} {
  set members {}
  dict for {domain owner} $domain_group {
    if {$owner == $group} {
      foreach inst [dict get $domain_flops $domain] {
        lappend members [list {*}[location $inst] $inst]
      }
    }
  }
  set members [lsort -real -index 0 $members]
  set count [llength $members]
  for {set strip 0} {$strip < $chains_per_group} {incr strip} {
    set first [expr {$strip * $count / $chains_per_group}]
    set last [expr {($strip + 1) * $count / $chains_per_group - 1}]
    set part [lrange $members $first $last]
    set half [expr {[llength $part] / 2}]
    set up [lsort -real -index 1 [lrange $part 0 [expr {$half - 1}]]]
    set down [lsort -real -decreasing -index 1 [lrange $part $half end]]
    set order [lmap item [concat $up $down] { lindex $item 2 }]
    if {[string match *stage1_q* [[lindex $order end] getName]]} {
      set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
    }
    lappend chains $order
  }
}

# Stitch the chains
# The scan flop's only output is inverted, so each chain inverts at every stage.
proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set chain 0
foreach order $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $in_net
  }
  set previous $in_net
  foreach inst $order {
    set si [$inst findITerm SI]
    $si connect $previous
    set previous [output_net $block $inst]
  }

  # Drive the scan output from the chain's last flop through a buffer
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$scan_out getNet]
  $scan_out disconnect
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set loads [lmap iterm [$old_net getITerms] { expr {[$iterm isInputSignal] ? 1 : 0} }]
    if {1 ni $loads} {
      foreach iterm [$old_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old_net
    }
  }
  set out_net [odb::dbNet_create $block "scan_out_chain$chain"]
  $scan_out connect $out_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  $buffer setLocation {*}[[lindex $order end] getLocation]
  $buffer setPlacementStatus PLACED
  incr chain
}
global_connect

# Report the groups, chains and tiles
set report [open build/scan_chains/scan_report.txt w]
puts $report "scan_flops $total"
for {set group 0} {$group < $scan_groups} {incr group} {
  puts $report "group $group [lindex $group_count $group]"
}
set chain 0
foreach order $chains {
  puts $report "chain $chain group [expr {$chain / $chains_per_group}] length [llength $order]"
  incr chain
}
set crowded 0
dict for {tile count} $tile_count {
  if {[tile_excess $tile] > 0} {
    set counts {}
    for {set group 0} {$group < $scan_groups} {incr group} {
      lappend counts [expr {[dict exists $tile_group "$tile $group"] ? [dict get $tile_group "$tile $group"] : 0}]
    }
    puts $report "crowded_tile [join $tile ,] flops $count groups [join $counts { }]"
    incr crowded
  }
}
puts $report "tiles [dict size $tile_count] crowded $crowded"
puts $report "domains [dict size $domain_flops] moved_pins $moved"
close $report
set listing [open build/scan_chains/scan_chains.txt w]
set chain 0
foreach order $chains {
  puts $listing "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $order]"
  foreach inst $order {
    puts $listing "  [$inst getName]"
  }
  incr chain
}
close $listing
puts "Scan: [llength $chains] chains, $crowded crowded tiles"

write_db build/scan_chains/mts_sorter.odb
write_verilog -remove_cells [list $tap_master] build/scan_chains/mts_sorter.v
