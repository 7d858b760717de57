# Dispatch stall ECO: placement of the new cells
source flow/settings.tcl
set input_db build/eco1/add/mts_sorter.odb
source flow/open.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]
file mkdir build/eco1/place
source flow/eco1_cells.tcl

# Record the fill of the start, which goes back in before routing
set fill_list [open build/eco1/place/start_fill.txt w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} {
    puts $fill_list "[$inst getName] [$master getName] [$inst getLocation] [$inst getOrient]"
  }
}
close $fill_list
remove_fillers

# Start each new cell at the mean place of the placed cells it connects to
# Cells that touch only new cells take the mean of those, once they have a place.
set new_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    lappend new_cells $inst
  }
}
set start_place {}
for {set pass 0} {$pass < 8} {incr pass} {
  foreach inst $new_cells {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      if {[llength [$net getITerms]] > 40} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {[dict exists $start_place $neighbour]} {
          lassign [dict get $start_place $neighbour] x y
        } elseif {[$neighbour getPlacementStatus] in {PLACED FIXED FIRM LOCKED}} {
          lassign [$neighbour getLocation] x y
        } else {
          continue
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count > 0} {
      dict set start_place $inst [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
    }
  }
}
foreach inst $new_cells {
  if {![dict exists $start_place $inst]} {
    error "ECO: no place found for [$inst getName]"
  }
}

# Lock every start cell and legalize the new ones in the free sites
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst $new_cells {
  $inst setLocation {*}[dict get $start_place $inst]
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Report how far legalization moved the new cells
set farthest 0.0
set total 0.0
foreach inst $new_cells {
  lassign [dict get $start_place $inst] x y
  lassign [$inst getLocation] new_x new_y
  set distance [expr {(abs($new_x - $x) + abs($new_y - $y)) / double($dbu)}]
  set total [expr {$total + $distance}]
  set farthest [expr {max($farthest, $distance)}]
}
puts [format "ECO: %d new cells placed, mean move %.1f um, farthest %.1f um" [llength $new_cells] \
  [expr {$total / [llength $new_cells]}] $farthest]

write_eco_cells build/eco1/place/eco_cells.txt [read_eco_cells build/eco1/add/eco_cells.txt]
write_db build/eco1/place/mts_sorter.odb
