# Spare cells: clocks and scan of the spare flops
source flow/settings.tcl
set input_db $::env(SPARE_FOLDER)/spares/mts_sorter.odb
source flow/open.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set output $::env(SPARE_FOLDER)/scan
file mkdir $output
source flow/spare_cells.tcl

proc net_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc location {inst} {
  global dbu
  lassign [$inst getLocation] x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc distance {a b} {
  lassign [location $a] ax ay
  lassign [location $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Link of a chain into a sink
# From a sink pin, the walk goes back through the buffers and inverters that serve this link alone,
# up to the net of the flop that feeds it. Moving the link moves the first pin on that net, so hold
# buffers on the link stay with its sink. A chain's scan input is the net at its first flop's scan
# pin, so the buffers from the port stay with the chain's head, and the flop that leaves the head
# takes its new link straight.
proc link_head {net pin} {
  while 1 {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [net_loads $net] != 1} {
      return [list $pin $net]
    }
    set cell [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$cell getMaster] getName]]} {
      return [list $pin $net]
    }
    set input [$cell findITerm A]
    if {[llength [[$input getNet] getBTerms]] > 0} {
      return [list $pin $net]
    }
    set pin $input
    set net [$input getNet]
  }
}

# Nets that carry a flop's output through buffers and inverters
proc carried_nets {net} {
  set nets [list $net]
  set index 0
  while {$index < [llength $nets] && [llength $nets] < 64} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} continue
      set cell [$iterm getInst]
      if {![regexp {^(BUF|INV)} [[$cell getMaster] getName]]} continue
      set output [[$cell findITerm Y] getNet]
      if {$output ne "NULL" && $output ni $nets} {
        lappend nets $output
      }
    }
    incr index
  }
  return $nets
}

# Spare flops in cluster order
set spare_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_flop0$} [$inst getName] -> cluster]} {
    lappend spare_flops [list $cluster $inst]
  }
}
set spare_flops [lmap entry [lsort -integer -index 0 $spare_flops] { lindex $entry 1 }]
if {[llength $spare_flops] % $scan_groups} {
  error "Scan ECO: [llength $spare_flops] spare flops do not divide among $scan_groups groups"
}

# Leaves of each group's tree
# A leaf is a clock net that a buffer of the tree drives and that clocks scan flops with no clock
# gate on the way.
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks [$iterm getInst]
    }
  }
  if {![llength $sinks]} continue
  lassign [clock_group [[$driver getInst] findITerm A]] group gated
  if {$group < 0 || $gated} continue
  dict lappend leaves $group [list $net $sinks]
}

# Nearest leaf of each group to each spare flop
# The distance is to the nearest flop on the leaf, where the new wire joins it.
set nearest_leaf {}
foreach flop $spare_flops {
  for {set group 0} {$group < $scan_groups} {incr group} {
    set best {}
    foreach leaf [dict get $leaves $group] {
      lassign $leaf net sinks
      foreach sink $sinks {
        set length [distance $flop $sink]
        if {![llength $best] || $length < [lindex $best 0]} {
          set best [list $length $net]
        }
      }
    }
    dict set nearest_leaf $flop $group $best
  }
}

# Give the spare flops to the groups in turn
# Each group in turn takes the free spare flop nearest to one of its leaves, so that every group
# gains the same count. Pairs in two groups then swap while that shortens their clock wires.
set free $spare_flops
set owner {}
for {set turn 0} {$turn < [llength $spare_flops]} {incr turn} {
  set group [expr {$turn % $scan_groups}]
  set flop [lindex [lsort -real -index 0 [lmap flop $free { list [lindex [dict get $nearest_leaf $flop $group] 0] $flop }]] 0 1]
  set free [lsearch -all -inline -not -exact $free $flop]
  dict set owner $flop $group
}
proc leaf_length {flop group} {
  return [lindex [dict get $::nearest_leaf $flop $group] 0]
}
set swapped 1
while {$swapped} {
  set swapped 0
  foreach first $spare_flops {
    foreach second $spare_flops {
      set first_group [dict get $owner $first]
      set second_group [dict get $owner $second]
      if {$first_group == $second_group} continue
      set now [expr {[leaf_length $first $first_group] + [leaf_length $second $second_group]}]
      set then [expr {[leaf_length $first $second_group] + [leaf_length $second $first_group]}]
      if {$then < $now - 0.01} {
        dict set owner $first $second_group
        dict set owner $second $first_group
        set swapped 1
      }
    }
  }
}

# Join each spare flop to its leaf
set touched {}
set farthest 0.0
foreach flop $spare_flops {
  set group [dict get $owner $flop]
  lassign [dict get $nearest_leaf $flop $group] length net
  [$flop findITerm CLK] connect $net
  lappend touched [$net getName]
  set farthest [expr {max($farthest, $length)}]
  puts [format "Scan ECO: %s joins %s of group %d, %.1f um from its nearest flop" [$flop getName] [$net getName] $group $length]
}
puts [format "Scan ECO: %d spare flops clocked, farthest %.1f um from its leaf" [llength $spare_flops] $farthest]

# Read the chains of the start
set chains {}
set listing [open $::env(SPARE_CHAINS)]
while {[gets $listing line] >= 0} {
  if {[regexp {^chain ([0-9]+) } $line -> chain]} {
    lappend chains {}
  } elseif {[string trim $line] ne ""} {
    set inst [$block findInst [string trim $line]]
    if {$inst eq "NULL"} {
      error "Scan ECO: no flop [string trim $line]"
    }
    lset chains end [concat [lindex $chains end] [list $inst]]
  }
}
close $listing
set chains_per_group [expr {$scan_chains / $scan_groups}]
puts "Scan ECO: [llength $chains] chains of the start read"

# Sources and sink heads of the start's links
set head {}
set scan_in_net {}
set chain 0
foreach order $chains {
  set first [lindex $order 0]
  dict set head $first [$first findITerm SI]
  dict set scan_in_net $chain [[$first findITerm SI] getNet]
  foreach inst [lrange $order 1 end] {
    dict set head $inst [lindex [link_head [[$inst findITerm SI] getNet] [$inst findITerm SI]] 0]
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  lassign [link_head [$port getNet] $port] pin net
  if {$net ni [carried_nets [[[lindex $order end] findITerm QN] getNet]]} {
    error "Scan ECO: scan_out\[$chain\] is not fed by the last flop of its chain"
  }
  dict set head "out$chain" $pin
  incr chain
}

# Groups of the spare flops, by their new clocks
set new_flops {}
foreach inst $spare_flops {
  set group [lindex [clock_group [$inst findITerm CLK]] 0]
  if {$group < 0} {
    error "Scan ECO: the clock of [$inst getName] reaches no group"
  }
  dict lappend new_flops $group $inst
}

# Insert each spare flop into its group's flops where it adds the least wire
set new_chains $chains
dict for {group flops} $new_flops {
  set sequence [concat {*}[lrange $chains [expr {$group * $chains_per_group}] [expr {($group + 1) * $chains_per_group - 1}]]]
  foreach inst $flops {
    set best {}
    for {set index 0} {$index < [llength $sequence] - 1} {incr index} {
      set before [lindex $sequence $index]
      set after [lindex $sequence [expr {$index + 1}]]
      set cost [expr {[distance $before $inst] + [distance $inst $after] - [distance $before $after]}]
      if {![llength $best] || $cost < [lindex $best 0]} {
        set best [list $cost $index]
      }
    }
    lassign $best cost index
    set sequence [linsert $sequence [expr {$index + 1}] $inst]
    puts [format "Scan ECO: %s goes into group %d after %s, %.1f um more wire" [$inst getName] $group \
      [[lindex $sequence $index] getName] $cost]
  }

  # Cut the group again into chains that differ by one flop at most
  # A cut that would end a chain on a synchronizer's first stage moves back by a flop, since that
  # stage must not drive a scan output.
  set count [llength $sequence]
  set first 0
  for {set piece 0} {$piece < $chains_per_group} {incr piece} {
    set last [expr {($piece + 1) * $count / $chains_per_group - 1}]
    while {$piece < $chains_per_group - 1 && [string match *stage1_q* [[lindex $sequence $last] getName]]} {
      incr last -1
    }
    lset new_chains [expr {$group * $chains_per_group + $piece}] [lrange $sequence $first $last]
    set first [expr {$last + 1}]
  }
}

# Give each spare flop an output net, which its chain link takes
foreach inst $spare_flops {
  [$inst findITerm QN] connect [odb::dbNet_create $block [$inst getName]_scan]
}

# Join each spare flop to the scan enable of its nearest scan flop
set old_flops [concat {*}$chains]
foreach inst $spare_flops {
  set nearest [lindex [lsort -real -index 0 [lmap old $old_flops { list [distance $inst $old] $old }]] 0 1]
  [$inst findITerm SE] connect [[$nearest findITerm SE] getNet]
  lappend touched [[[$nearest findITerm SE] getNet] getName]
}

# Move every link whose source changed
# A sink's source is the flop before it, or the scan input's net for the first flop of a chain.
set moved 0
set chain 0
foreach order $new_chains {
  set source [dict get $scan_in_net $chain]
  foreach inst $order {
    set pin [expr {[dict exists $head $inst] ? [dict get $head $inst] : [$inst findITerm SI]}]
    if {[$pin getNet] eq "NULL" || ([$pin getNet] ne $source && [$pin getNet] ni [carried_nets $source])} {
      if {[$pin getNet] ne "NULL"} {
        lappend touched [[$pin getNet] getName]
      }
      lappend touched [$source getName]
      $pin disconnect
      $pin connect $source
      incr moved
    }
    set source [[$inst findITerm QN] getNet]
  }
  set pin [dict get $head "out$chain"]
  if {[$pin getNet] ni [carried_nets $source]} {
    lappend touched [[$pin getNet] getName] [$source getName]
    $pin disconnect
    $pin connect $source
    incr moved
  }
  incr chain
}
puts "Scan ECO: $moved links moved"

# Take a lone inverter out of every link that inverts its data
# Repair can leave a single inverter on a path to a scan output, which equivalence does not see,
# because it compares with scan_en low and without the scan outputs. A chain of QN flops must
# invert once per flop, so an inverter on a link is taken out when its output feeds that link alone.
set inverters_removed 0
set chain 0
foreach order $new_chains {
  set sinks [lmap inst $order { $inst findITerm SI }]
  lappend sinks [$block findBTerm "scan_out\[$chain\]"]
  foreach sink $sinks {
    set net [$sink getNet]
    set inverters {}
    while 1 {
      set driver [net_driver $net]
      if {$driver eq "NULL"} break
      set cell [$driver getInst]
      set master [[$cell getMaster] getName]
      if {[regexp {^INV} $master]} {
        lappend inverters $cell
      } elseif {![regexp {^BUF} $master]} {
        break
      }
      set net [[$cell findITerm A] getNet]
    }
    if {[llength $inverters] % 2 == 0} continue
    set cell [lindex $inverters 0]
    set input [[$cell findITerm A] getNet]
    set out [[$cell findITerm Y] getNet]
    if {[net_loads $out] != 1} {
      error "Scan ECO: [$cell getName] inverts a link of chain $chain and drives other loads"
    }
    foreach iterm [$out getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    foreach bterm [$out getBTerms] {
      $bterm disconnect
      $bterm connect $input
    }
    puts "Scan ECO: [$cell getName] ([[$cell getMaster] getName]) taken out of a link of chain $chain"
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $out
    lappend touched [$input getName]
    incr inverters_removed
  }
  incr chain
}
puts "Scan ECO: $inverters_removed lone inverters taken out of links"
set listing [open $output/touched_nets.txt w]
puts $listing [join [lsort -unique $touched] \n]
close $listing

# Keep every chain end off a synchronizer's first stage
foreach order $new_chains {
  if {[string match *stage1_q* [[lindex $order end] getName]]} {
    error "Scan ECO: a chain ends on [[lindex $order end] getName], a synchronizer's first stage"
  }
}

# Report the groups and chains, and write the chain list
set total [llength [concat {*}$new_chains]]
set report [open $output/scan_report.txt w]
puts $report "scan_flops $total"
for {set group 0} {$group < $scan_groups} {incr group} {
  puts $report "group $group [llength [concat {*}[lrange $new_chains [expr {$group * $chains_per_group}] [expr {($group + 1) * $chains_per_group - 1}]]]]"
}
set chain 0
foreach order $new_chains {
  puts $report "chain $chain group [expr {$chain / $chains_per_group}] length [llength $order]"
  incr chain
}
close $report
set listing [open $output/scan_chains.txt w]
set chain 0
foreach order $new_chains {
  puts $listing "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $order]"
  foreach inst $order {
    puts $listing "  [$inst getName]"
  }
  incr chain
}
close $listing
puts "Scan ECO: $total scan flops in [llength $new_chains] chains"

write_names $output/eco_cells.txt [read_names $::env(SPARE_FOLDER)/spares/eco_cells.txt]
write_db $output/mts_sorter.odb
