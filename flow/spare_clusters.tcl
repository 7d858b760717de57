# Spare cells: clusters
source flow/settings.tcl
set input_db $::env(SPARE_START)/mts_sorter.odb
source flow/open.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set output $::env(SPARE_FOLDER)/spares
file mkdir $output
source flow/spare_cells.tcl

# Record the start's fill and take it out
write_fill $block $output/start_fill.txt
remove_fillers

# Standard-cell area
# The core less the floorplan's keep-outs, which cover each macro with its halo and the channels
# between bank pairs, sampled on a 1 um grid.
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set blocked {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [$box dx] * [$box dy] / double($dbu) / $dbu}]
  }
}
proc is_free {x y} {
  foreach box $::blocked {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 0
    }
  }
  return 1
}
set free_area 0
for {set y [expr {$core_y + 0.5}]} {$y < $core_y + $core_height} {set y [expr {$y + 1.0}]} {
  for {set x [expr {$core_x + 0.5}]} {$x < $core_x + $core_width} {set x [expr {$x + 1.0}]} {
    incr free_area [is_free $x $y]
  }
}
set cell_area [expr {$core_width * $core_height - $macro_area}]

# Grid of clusters
# The pitch is the nearest to 20 um that divides the core evenly. A tile gets a cluster at the
# middle of its free part if at least a quarter of it is free; the rest lies under the keep-outs,
# and the neighbouring tiles' clusters cover it.
set target_pitch 20.0
set columns [expr {max(1, round($core_width / $target_pitch))}]
set rows [expr {max(1, round($core_height / $target_pitch))}]
set pitch_x [expr {$core_width / $columns}]
set pitch_y [expr {$core_height / $rows}]
set clusters {}
set skipped 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x0 [expr {$core_x + $column * $pitch_x}]
    set y0 [expr {$core_y + $row * $pitch_y}]
    set free {}
    set samples 0
    for {set y [expr {$y0 + 0.5}]} {$y < $y0 + $pitch_y} {set y [expr {$y + 1.0}]} {
      for {set x [expr {$x0 + 0.5}]} {$x < $x0 + $pitch_x} {set x [expr {$x + 1.0}]} {
        incr samples
        if {[is_free $x $y]} {
          lappend free [list $x $y]
        }
      }
    }
    if {[llength $free] < 0.25 * $samples} {
      incr skipped
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach point $free {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    set centre_x [expr {$sum_x / [llength $free]}]
    set centre_y [expr {$sum_y / [llength $free]}]
    if {![is_free $centre_x $centre_y]} {
      set nearest [lindex [lsort -real -index 0 [lmap point $free {
        list [expr {hypot([lindex $point 0] - $centre_x, [lindex $point 1] - $centre_y)}] $point
      }]] 0 1]
      lassign $nearest centre_x centre_y
    }
    lappend clusters [list grid $centre_x $centre_y]
  }
}
set grid_clusters [llength $clusters]
puts [format "ECO: grid of %d by %d tiles at %.2f by %.2f um, %d clusters, %d tiles under macros" \
  $columns $rows $pitch_x $pitch_y $grid_clusters $skipped]

# Cells of a unit, by name
proc unit_points {block pattern} {
  set dbu [$block getDefUnits]
  set points {}
  foreach inst [$block getInsts] {
    if {![regexp $pattern [$inst getName]]} continue
    set box [$inst getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  if {![llength $points]} {
    error "ECO: no cell matches $pattern"
  }
  return $points
}

# Middle of each of several equal parts of a set of points, cut along the longer side of their box
proc part_centres {points parts} {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -real -index $axis $points]
  set centres {}
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * [llength $sorted] / $parts}]
    set last [expr {($part + 1) * [llength $sorted] / $parts - 1}]
    set sum_x 0.0
    set sum_y 0.0
    foreach point [lrange $sorted $first $last] {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    set count [expr {$last - $first + 1}]
    lappend centres [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
  return $centres
}

# Extra clusters where late changes are likeliest
# One in each context's region, and at least three among the register block's cells. The register
# block takes as many more as make the count a multiple of four, so that every shift group gains
# the same number of spare flops.
set context_clusters 4
set register_clusters [expr {3 + (4 - ($grid_clusters + $context_clusters + 3) % 4) % 4}]
foreach centre [part_centres [unit_points $block {^u_regs\.}] $register_clusters] {
  lappend clusters [list registers {*}$centre]
}
for {set context 0} {$context < $context_clusters} {incr context} {
  set centre [lindex [part_centres [unit_points $block "^g_context\\\\?\\\[$context\\\\?\\\]\\."] 1] 0]
  lappend clusters [list context {*}$centre]
}
puts "ECO: [llength $clusters] clusters, $grid_clusters on the grid, $register_clusters in the register block, $context_clusters in the contexts"

# Contents of a cluster
# Every gate is LVT, the buffer is the size that hold repair uses, and the flop is the design's
# own scan flop.
set cluster_cells {
  inv0 INVx1 inv1 INVx1 nand0 NAND2x1 nand1 NAND2x1 nor0 NOR2x1 nor1 NOR2x1 aoi0 AOI22x1 oai0 OAI22x1
  and0 AND2x2 or0 OR2x2 xor0 XOR2x1 buf0 BUFx2 flop0 SDFHx1 tie0 TIELOx1
}

# Create the spares at their cluster's centre
set spares {}
set index 0
foreach cluster $clusters {
  lassign $cluster kind x y
  foreach {name cell} $cluster_cells {
    set master [$db findMaster ${cell}_ASAP7_75t_L]
    if {$master eq "NULL"} {
      error "ECO: no cell ${cell}_ASAP7_75t_L"
    }
    set inst [odb::dbInst_create $block $master spare_${index}_$name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    dict set spares [$inst getName] $index
  }
  incr index
}

# Legalize the spares in free sites with every start cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach name [dict keys $spares] {
  [$block findInst $name] setPlacementStatus PLACED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Tie every input of a cluster to its tie cell
# The flop's clock, scan input and scan enable are joined in the next stage.
set touched {}
for {set index 0} {$index < [llength $clusters]} {incr index} {
  set tie [$block findInst spare_${index}_tie0]
  set net [odb::dbNet_create $block spare_${index}_tie0_low]
  [$tie findITerm L] connect $net
  foreach {name cell} $cluster_cells {
    if {$name eq "tie0"} continue
    set inst [$block findInst spare_${index}_$name]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
      if {$name eq "flop0" && [$mterm getName] ne "D"} continue
      $iterm connect $net
    }
  }
  lappend touched [$net getName]
}
global_connect

# Put the start's fill back
restore_fill $block $db $output/start_fill.txt $fill_cells SPARE_FILLER_

# Spread of each cluster and its place
set handle [open $output/clusters.txt w]
set places {}
set spread 0.0
for {set index 0} {$index < [llength $clusters]} {incr index} {
  lassign [lindex $clusters $index] kind centre_x centre_y
  set sum_x 0.0
  set sum_y 0.0
  set members [lmap {name cell} $cluster_cells { $block findInst spare_${index}_$name }]
  foreach inst $members {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    set spread [expr {max($spread, hypot($x - $centre_x, $y - $centre_y))}]
  }
  set x [expr {$sum_x / [llength $members]}]
  set y [expr {$sum_y / [llength $members]}]
  lappend places [list $x $y]
  puts $handle [format "cluster %d %s %.2f %.2f" $index $kind $x $y]
}
close $handle

# Farthest logic cell from its nearest cluster
set farthest {0.0 none}
foreach inst [$block getInsts] {
  if {[dict exists $spares [$inst getName]] || [is_fill $inst] || [[$inst getMaster] isBlock]} continue
  if {[[$inst getMaster] getName] eq $tap_master} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set nearest 1e9
  foreach place $places {
    set nearest [expr {min($nearest, hypot($x - [lindex $place 0], $y - [lindex $place 1]))}]
  }
  if {$nearest > [lindex $farthest 0]} {
    set farthest [list $nearest [$inst getName] $x $y]
  }
}

# Report the derivation and the counts
set kinds {}
foreach name [dict keys $spares] {
  regexp {^spare_[0-9]+_([a-z]+)[0-9]+$} $name -> kind
  dict incr kinds $kind
}
set report [open $output/spares.txt w]
puts $report [format "core_um %.3f %.3f macro_area_um2 %.1f cell_area_um2 %.1f free_area_um2 %d" $core_width $core_height $macro_area $cell_area $free_area]
puts $report [format "grid %d %d pitch_um %.2f %.2f grid_clusters %d tiles_under_macros %d" $columns $rows $pitch_x $pitch_y $grid_clusters $skipped]
puts $report "register_clusters $register_clusters context_clusters $context_clusters clusters [llength $clusters]"
puts $report "spares [dict size $spares]"
dict for {kind count} $kinds {
  puts $report "kind $kind $count"
}
puts $report [format "cluster_spread_um %.2f" $spread]
puts $report [format "farthest_cell_um %.2f %s %.2f %.2f" {*}$farthest]
close $report
puts [format "ECO: %d spares in %d clusters, farthest logic cell %.1f um from a cluster (%s), cluster spread %.1f um" \
  [dict size $spares] [llength $clusters] [lindex $farthest 0] [lindex $farthest 1] $spread]

write_names $output/touched_nets.txt [dict create {*}[concat {*}[lmap net $touched { list $net 1 }]]]
write_names $output/eco_cells.txt $spares
write_db $output/mts_sorter.odb
