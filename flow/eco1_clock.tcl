# Dispatch stall ECO: clocks of the new registers
source flow/settings.tcl
set input_db build/eco1/place/mts_sorter.odb
source flow/open_corners.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
source build/eco1/delta/delta.tcl
file mkdir build/eco1/clock
source flow/eco1_cells.tcl

proc find_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "ECO: no instance $name"
  }
  return $inst
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Group of a clock pin, by its path up to a group mux, and whether a clock gate lies on the way
proc clock_group {pin} {
  set gated 0
  while 1 {
    set net [$pin getNet]
    if {$net eq "NULL"} {
      return [list -1 $gated]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return [list -1 $gated]
    }
    set cell [$driver getInst]
    if {[regexp {^u_clock\.u_group_mux([0-9])\.u_cell$} [$cell getName] -> group]} {
      return [list $group $gated]
    }
    if {[$cell getName] eq "u_clock.u_ring_mux.u_cell"} {
      return [list 0 $gated]
    }
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set gated 1
      set pin [$cell findITerm CLK]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set pin [$cell findITerm A]
    } else {
      return [list -1 $gated]
    }
  }
}

# Late rising arrival at a pin at SS
proc arrival {pin_name} {
  with_output_to_variable text { report_arrival -scene slow -digits 3 $pin_name }
  if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text match early late]} {
    error "ECO: no clk_core arrival at $pin_name"
  }
  return $late
}

set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

# Join the stall registers to the trees of their neighbours
set clock_cells [lmap entry $eco_clock_pins { lindex $entry 0 }]
lappend clock_cells {*}[lmap entry $eco_clock_pins { expr {[lindex $entry 1] eq "group" ? "[lindex $entry 0]_buffer" : [continue]} }]
set gated_flops {}
set joined_flops {}
set gate_name {}
foreach entry $eco_clock_pins {
  lassign $entry name kind reference
  set clock_pin [[find_inst $block $name] findITerm CLK]
  switch $kind {
    join {
      dict lappend joined_flops $reference [find_inst $block $name]
    }
    gated {
      dict lappend gated_flops $reference [find_inst $block $name]
    }
    group {
      if {$reference ne "fewest"} {
        error "ECO: unknown group rule $reference"
      }
      lappend gate_name $name
    }
  }
}

# Join each set of new flops to the leaf of its reference's group nearest to them
# The reference register gives the group and an ungated clock. A leaf is a clock net driven by a
# buffer of the tree that clocks flops; the nearest one keeps the new wire, and so the slew at the
# new clock pins, short.
dict for {reference flops} $joined_flops {
  lassign [clock_group [[find_inst $block $reference] findITerm CLK]] group gated
  if {$group < 0 || $gated} {
    error "ECO: $reference is in no shift group or behind a clock gate"
  }
  set sum_x 0
  set sum_y 0
  foreach flop $flops {
    lassign [$flop getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set centre_x [expr {$sum_x / [llength $flops]}]
  set centre_y [expr {$sum_y / [llength $flops]}]
  set best {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [net_driver $net]
    if {$driver eq "NULL"} continue
    set cell [$driver getInst]
    if {![regexp {^BUF} [[$cell getMaster] getName]]} continue
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        set leaf 1
        break
      }
    }
    if {!$leaf} continue
    lassign [clock_group [$cell findITerm A]] net_group net_gated
    if {$net_group != $group || $net_gated} continue
    lassign [$cell getLocation] x y
    set distance [expr {(abs($x - $centre_x) + abs($y - $centre_y)) / double($dbu)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  if {![llength $best]} {
    error "ECO: no leaf of group $group for the flops joined to $reference"
  }
  lassign $best distance net
  foreach flop $flops {
    [$flop findITerm CLK] connect $net
    puts [format "ECO: %s joins %s of group %d, its driver %.1f um from the new flops" [$flop getName] [$net getName] $group $distance]
  }
}

# Count the flops of each shift group
set group_flops {0 0 0 0}
set group_pins {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  if {[$clock_pin getNet] eq "NULL"} continue
  lassign [clock_group $clock_pin] group gated
  if {$group < 0} continue
  lset group_flops $group [expr {[lindex $group_flops $group] + 1}]
  dict lappend group_pins $group "[$inst getName]/CLK"
}
puts "ECO: flops by shift group, $group_flops"

# Put each new clock gate on the group with the fewest flops
# The gate takes its clock from that group's tree where the tap's arrival, plus the gate and the
# buffer behind it, comes nearest the mean arrival of the group's flops.
foreach name $gate_name {
  set gate [find_inst $block $name]
  set fewest [lsearch -exact $group_flops [tcl::mathfunc::min {*}$group_flops]]
  set sum 0.0
  set pins [dict get $group_pins $fewest]
  foreach pin $pins {
    set sum [expr {$sum + [arrival [get_full_name [get_pins $pin]]]}]
  }
  set mean [expr {$sum / [llength $pins]}]
  puts [format "ECO: %s goes on group %d, mean flop arrival %.1f ps" $name $fewest $mean]

  # Buffer the gated clock
  set flops [dict get $gated_flops $name]
  set sum_x 0
  set sum_y 0
  foreach flop $flops {
    lassign [$flop getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set buffer [odb::dbInst_create $block [$db findMaster BUFx6f_ASAP7_75t_SL] ${name}_buffer]
  $buffer setLocation [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]
  $buffer setPlacementStatus PLACED
  set gated_net [odb::dbNet_create $block ${name}_gclk]
  set buffered_net [odb::dbNet_create $block ${name}_gclk_buffered]
  $gated_net setSigType CLOCK
  $buffered_net setSigType CLOCK
  [$gate findITerm GCLK] connect $gated_net
  [$buffer findITerm A] connect $gated_net
  [$buffer findITerm Y] connect $buffered_net
  foreach flop $flops {
    [$flop findITerm CLK] connect $buffered_net
  }

  # Try the group's buffered clock nets near the gate
  lassign [$gate getLocation] gate_x gate_y
  set candidates {}
  foreach net [$block getNets] {
    set driver [net_driver $net]
    if {$driver eq "NULL"} continue
    set cell [$driver getInst]
    if {![regexp {^BUF} [[$cell getMaster] getName]] || [$net getSigType] ne "CLOCK"} continue
    lassign [clock_group [$cell findITerm A]] group gated
    if {$group != $fewest || $gated} continue
    lassign [$cell getLocation] x y
    set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
    if {$distance > 60.0} continue
    lappend candidates [list $distance $net]
  }
  if {![llength $candidates]} {
    error "ECO: no clock net of group $fewest within 60 um of $name"
  }
  set clock_pin [$gate findITerm CLK]
  set best {}
  foreach candidate [lrange [lsort -real -index 0 $candidates] 0 29] {
    lassign $candidate distance net
    $clock_pin connect $net
    set sum 0.0
    foreach flop $flops {
      set sum [expr {$sum + [arrival [$flop getName]/CLK]}]
    }
    set reached [expr {$sum / [llength $flops]}]
    puts [format "ECO: tap %s at %.1f um gives %.1f ps" [$net getName] $distance $reached]
    if {![llength $best] || abs($reached - $mean) < abs([lindex $best 0] - $mean)} {
      set best [list $reached $net]
    }
    $clock_pin disconnect
  }
  lassign $best reached net
  $clock_pin connect $net
  puts [format "ECO: %s taps %s, its flops at %.1f ps against a mean of %.1f ps" $name [$net getName] $reached $mean]
}

# Legalize the clock buffers with every other cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match *_buffer [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# List the nets that gained or lost pins
set listing [open build/eco1/clock/touched_nets.txt w]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] || [string match ICG* [[$inst getMaster] getName]] || [string match *_buffer [$inst getName]]} {
    if {[lsearch -exact $clock_cells [$inst getName]] < 0} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        puts $listing [[$iterm getNet] getName]
      }
    }
  }
}
close $listing

set eco_names [read_eco_cells build/eco1/place/eco_cells.txt]
foreach name $gate_name {
  dict set eco_names ${name}_buffer 1
}
write_eco_cells build/eco1/clock/eco_cells.txt $eco_names
write_db build/eco1/clock/mts_sorter.odb
