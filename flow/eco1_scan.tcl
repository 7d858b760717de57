# Dispatch stall ECO: scan
source flow/settings.tcl
set input_db build/eco1/clock/mts_sorter.odb
source flow/open.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]
file mkdir build/eco1/scan
source flow/eco1_cells.tcl

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# Group of a clock pin, by its path up to a group mux
# The ring client's mux shifts on clk_shift0, so its flops are in group 0.
proc clock_group {pin} {
  while 1 {
    set driver [net_driver [$pin getNet]]
    if {$driver eq "NULL"} {
      return -1
    }
    set cell [$driver getInst]
    if {[regexp {^u_clock\.u_group_mux([0-9])\.u_cell$} [$cell getName] -> group]} {
      return $group
    }
    if {[$cell getName] eq "u_clock.u_ring_mux.u_cell"} {
      return 0
    }
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set pin [$cell findITerm CLK]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set pin [$cell findITerm A]
    } else {
      return -1
    }
  }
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

# Read the chains of the start
set chains {}
set listing [open build/scan_chains/scan_chains.txt]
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

# Find the new flops and their groups
set new_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    set group [clock_group [$inst findITerm CLK]]
    if {$group < 0} {
      error "Scan ECO: the clock of [$inst getName] reaches no group"
    }
    dict lappend new_flops $group $inst
  }
}

# Insert each new clock domain into its group's flops where it adds the least wire
set new_chains $chains
dict for {group flops} $new_flops {
  set sequence [concat {*}[lrange $chains [expr {$group * $chains_per_group}] [expr {($group + 1) * $chains_per_group - 1}]]]
  set domains {}
  foreach inst $flops {
    dict lappend domains [[[$inst findITerm CLK] getNet] getName] $inst
  }
  dict for {clock members} $domains {

    # Order the domain from its southmost flop by nearest neighbour
    set run [list [lindex [lsort -command {apply {{a b} { expr {[lindex [location $a] 1] < [lindex [location $b] 1] ? -1 : 1} }}} $members] 0]]
    set rest [lrange $members 0 end]
    set rest [lsearch -all -inline -not -exact $rest [lindex $run 0]]
    while {[llength $rest]} {
      set nearest [lindex [lsort -real -index 0 [lmap inst $rest { list [distance [lindex $run end] $inst] $inst }]] 0 1]
      lappend run $nearest
      set rest [lsearch -all -inline -not -exact $rest $nearest]
    }
    set best {}
    for {set index 0} {$index < [llength $sequence] - 1} {incr index} {
      set before [lindex $sequence $index]
      set after [lindex $sequence [expr {$index + 1}]]
      foreach order [list $run [lreverse $run]] {
        set cost [expr {[distance $before [lindex $order 0]] + [distance [lindex $order end] $after] - [distance $before $after]}]
        if {![llength $best] || $cost < [lindex $best 0]} {
          set best [list $cost $index $order]
        }
      }
    }
    lassign $best cost index order
    set sequence [linsert $sequence [expr {$index + 1}] {*}$order]
    puts [format "Scan ECO: %d flops on %s go into group %d after %s, %.1f um more wire" [llength $order] $clock $group \
      [[lindex $sequence $index] getName] $cost]
  }

  # Cut the group again into chains that differ by one flop at most
  set count [llength $sequence]
  for {set piece 0} {$piece < $chains_per_group} {incr piece} {
    set first [expr {$piece * $count / $chains_per_group}]
    set last [expr {($piece + 1) * $count / $chains_per_group - 1}]
    lset new_chains [expr {$group * $chains_per_group + $piece}] [lrange $sequence $first $last]
  }
}

# Join the new flops to the scan enable of their nearest scan flop
set touched {}
set old_flops [concat {*}$chains]
dict for {group flops} $new_flops {
  foreach inst $flops {
    set nearest [lindex [lsort -real -index 0 [lmap old $old_flops { list [distance $inst $old] $old }]] 0 1]
    [$inst findITerm SE] connect [[$nearest findITerm SE] getNet]
    lappend touched [[[$nearest findITerm SE] getNet] getName]
  }
}

# Join each new clock gate's test enable to that of its nearest clock gate of the start
# Synthesis ties it to the scan_en port, which would leave the port with no buffer before logic.
set eco_cell_names [read_eco_cells build/eco1/clock/eco_cells.txt]
set old_gates {}
set new_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[dict exists $eco_cell_names [$inst getName]]} {
    lappend new_gates $inst
  } else {
    lappend old_gates $inst
  }
}
foreach inst $new_gates {
  set nearest [lindex [lsort -real -index 0 [lmap old $old_gates { list [distance $inst $old] $old }]] 0 1]
  set net [[$nearest findITerm SE] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    error "Scan ECO: the clock gate [$nearest getName] has no buffered test enable"
  }
  [$inst findITerm SE] connect $net
  puts "Scan ECO: [$inst getName] takes its test enable from [$net getName], as [$nearest getName] does"
  lappend touched [$net getName]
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
set listing [open build/eco1/scan/touched_nets.txt w]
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
set report [open build/eco1/scan/scan_report.txt w]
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
set listing [open build/eco1/scan/scan_chains.txt w]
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

write_eco_cells build/eco1/scan/eco_cells.txt [read_eco_cells build/eco1/clock/eco_cells.txt]
write_db build/eco1/scan/mts_sorter.odb
