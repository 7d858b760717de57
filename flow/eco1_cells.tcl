# Dispatch stall ECO: shared steps

# Cells that the ECO added, carried from stage to stage
proc read_eco_cells {path} {
  set cells {}
  set listing [open $path]
  foreach name [split [read $listing] \n] {
    if {$name ne ""} {
      dict set cells $name 1
    }
  }
  close $listing
  return $cells
}

proc write_eco_cells {path cells} {
  set listing [open $path w]
  puts $listing [join [lsort [dict keys $cells]] \n]
  close $listing
}

# Put the start's fill back wherever no new cell landed
# Each row's cells are listed as spans, and a filler goes back under its own name only if it
# overlaps none. The gaps that remain get new fill.
proc restore_fill {block db fill_file fill_cells} {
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
  filler_placement -prefix ECO1_FILLER_ $fill_cells
  global_connect
  check_placement -verbose
  puts "ECO: $restored start fillers kept, $dropped removed under new cells"
}
