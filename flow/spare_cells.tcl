# Spare cells: shared steps

# Cell lists carried from stage to stage
proc read_names {path} {
  set names {}
  set listing [open $path]
  foreach name [split [read $listing] \n] {
    if {$name ne ""} {
      dict set names $name 1
    }
  }
  close $listing
  return $names
}

proc write_names {path names} {
  set listing [open $path w]
  puts $listing [join [lsort [dict keys $names]] \n]
  close $listing
}

proc is_fill {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc count_markers {path} {
  set report [open $path]
  set count [llength [regexp -all -inline -line {^violation type} [read $report]]]
  close $report
  return $count
}

# Record the fill of a stage, which goes back in after the new cells are placed
proc write_fill {block path} {
  set fill_list [open $path w]
  foreach inst [$block getInsts] {
    if {[is_fill $inst]} {
      puts $fill_list "[$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
  }
  close $fill_list
}

# Put the recorded fill back wherever no new cell landed
# A filler goes back under its own name only if it overlaps no cell, and the gaps that remain get
# new fill with the given prefix.
proc restore_fill {block db fill_file fill_cells prefix} {
  set spans {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y 270} {
      dict lappend spans $y [list [$box xMin] [$box xMax]]
    }
  }
  set restored 0
  set dropped 0
  set fill_list [open $fill_file]
  while {[gets $fill_list line] >= 0} {
    lassign $line name master_name x y orient
    set master [$db findMaster $master_name]
    set x_max [expr {$x + [$master getWidth]}]
    set free 1
    if {[dict exists $spans $y]} {
      foreach span [dict get $spans $y] {
        if {[lindex $span 0] < $x_max && [lindex $span 1] > $x} {
          set free 0
          break
        }
      }
    }
    if {!$free} {
      incr dropped
      continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
  close $fill_list
  filler_placement -prefix $prefix $fill_cells
  global_connect
  check_placement -verbose
  puts "ECO: $restored fillers kept, $dropped removed under new cells"
}

# Group of a clock pin, by its path up to a group mux, and whether a clock gate lies on the way
# The ring client's mux shifts on clk_shift0, so its flops are in group 0.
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
