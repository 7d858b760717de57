# Floorplan
source flow/settings.tcl

# Read the netlist
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog build/synth/mts_sorter.v
link_design mts_sorter
read_sdc $func_sdc
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Measure the synthesized area against the frozen outline
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_width [expr {$die_width - 2 * $core_margin_x}]
set core_height [expr {$die_height - 2 * $core_margin_y}]
puts [format "Floorplan: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

# Report the outline that this netlist would give, rounded to whole sites and rows
# Only the frozen figures are used, so a later netlist changes the report and not the outline.
foreach library [[ord::get_db] getLibs] {
  set site_object [$library findSite $site]
  if {$site_object ne "NULL"} break
}
set row_height [expr {[$site_object getHeight] / double($dbu)}]
set site_width [expr {[$site_object getWidth] / double($dbu)}]
set derived_area [expr {($cell_area + $macro_area) / $target_utilization}]
set derived_width [expr {round(sqrt($aspect_ratio * $derived_area) / $site_width) * $site_width}]
set derived_height [expr {round(sqrt($derived_area / $aspect_ratio) / $row_height) * $row_height}]
puts [format "Floorplan: this netlist gives a core of %.3f x %.3f um and a die of %.3f x %.3f um" \
  $derived_width $derived_height [expr {$derived_width + 2 * $core_margin_x}] [expr {$derived_height + 2 * $core_margin_y}]]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Find the macros
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set banks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x64"} {
    lappend banks [$inst getName]
  } elseif {$master eq "fakeram7_64x256"} {
    set ray_table $inst
  } elseif {$master eq "fakeregfile_64x64"} {
    set ray_state $inst
  }
}
set banks [lsort -dictionary $banks]
puts "Floorplan: [llength $banks] banks, ray table [$ray_table getName], ray state [$ray_state getName]"

# Lower a macro on the north edge by the placer's snap step until it lies inside the core
proc place_north {name orientation x} {
  global block core core_top dbu
  set inst [$block findInst $name]
  set y [expr {$core_top - [[$inst getMaster] getHeight] / double($dbu)}]
  place_macro -macro_name $name -orientation $orientation -location [list $x $y]
  while {[[$inst getBBox] yMax] > [$core yMax]} {
    set y [expr {$y - 0.012}]
    $inst setPlacementStatus PLACED
    place_macro -macro_name $name -orientation $orientation -location [list $x $y]
  }
}

# Place the ray table in the north-west corner, mirrored so that its pins face east to the lanes
# The memories' pins are M4 shapes on the macro's west edge. They stay on the routing tracks only
# while the macro is upright or mirrored, so a turned memory leaves its pins without access points.
set table_width [expr {[[$ray_table getMaster] getWidth] / double($dbu)}]
place_north [$ray_table getName] MY $core_left

# Place the banks as back-to-back pairs, each pair centred between two bump columns
# A bank is 16.72 um wide, so a pair of them spans 33.44 um and leaves 8.28 um to one bump column
# and 25 um to the other, one of each rail. The west bank of a pair keeps its pins on the west
# edge and the east bank is mirrored, so each pair's pins face outward and the two pairs of a row
# share the channel between them. The north row is upright and the south row mirrored in y, so the
# read data pins lie nearest the corridor in both rows.
set bank_master [[$block findInst [lindex $banks 0]] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set column 0
foreach name $banks {
  set pair [lindex $bank_pair_columns [expr {($column % 4) / 2}]]
  set centre [expr {$bump_offset_x + ($pair + 0.5) * $bump_pitch}]
  set east [expr {$column % 2}]
  set x [expr {$east ? $centre : $centre - $bank_width}]
  if {$column < 4} {
    place_north $name [expr {$east ? "MY" : "R0"}] $x
  } else {
    place_macro -macro_name $name -orientation [expr {$east ? "R180" : "MX"}] -location [list $x $core_bottom]
  }
  incr column
}

# Place the ray state against the south edge between the first two bump columns
# Mirrored, its pins face east to the lanes, and it lies under the first bump row with one bump of
# each rail beside it.
set state_master [$ray_state getMaster]
set state_width [expr {[$state_master getWidth] / double($dbu)}]
place_macro -macro_name [$ray_state getName] -orientation MY \
  -location [list [expr {$bump_offset_x + $bump_pitch / 2 - $state_width / 2}] $core_bottom]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Report each macro's distance to the nearest bump of each rail, from its supply pins
set sites [bump_sites $die_width $die_height]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts [format "Floorplan: %s %s at %.2f %.2f, nearest bumps VDD %.2f VSS %.2f um" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [rail_bump_distance $inst VDD $sites $dbu] [rail_bump_distance $inst VSS $sites $dbu]]
}

# Keep cells off the macros' edges and out of the channels between bank pairs
# A channel is 16.56 um wide, so its rows would be under the 14 um that a tap needs once the
# halos are taken off. It carries the pins of two banks and their wires to the corridor.
proc add_keep_out {block dbu x1 y1 x2 y2} {
  odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    add_keep_out $block $dbu [expr {[$box xMin] / double($dbu) - $macro_halo}] [expr {[$box yMin] / double($dbu) - $macro_halo}] \
      [expr {[$box xMax] / double($dbu) + $macro_halo}] [expr {[$box yMax] / double($dbu) + $macro_halo}]
  }
}
foreach row [list [lrange $banks 0 3] [lrange $banks 4 7]] {
  set boxes [lmap name $row { [$block findInst $name] getBBox }]
  set y1 [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
  set y2 [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
  set x1 [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
  set x2 [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
  add_keep_out $block $dbu [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}]
}

# Keep the ring client's flops in the south-west corner, across a tile row boundary
# The ring client's flops form one scan domain that is tied to group 0, so the scan script cannot
# move them. The region takes the same number of rows on each side of the first tile row boundary,
# and each row as many scan flops as the region must hold, so that neither tile can get more than
# the scan rule's 64 of them. The width counts the tap at the row's start.
set ring_cells {}
foreach inst [$block getInsts] {
  if {[string match u_ring.* [$inst getName]] && [string match DFF* [[$inst getMaster] getName]]} {
    lappend ring_cells [$inst getName]
  }
}
set scan_flop_width [expr {[[[ord::get_db] findMaster SDFHx1_ASAP7_75t_R] getWidth] / double($dbu)}]
set tap_width [expr {[[[ord::get_db] findMaster $tap_master] getWidth] / double($dbu)}]
set ring_row_flops [expr {int(ceil([llength $ring_cells] / (2.0 * $ring_rows)))}]
if {$ring_rows * $ring_row_flops > $scan_tile_flops} {
  error "Floorplan: $ring_rows rows of $ring_row_flops ring client flops exceed $scan_tile_flops in one tile"
}
set ring_width [expr {ceil(($tap_width + $ring_row_flops * $scan_flop_width) / $site_width) * $site_width}]
set boundary_row [expr {int(ceil(($scan_tile - $core_bottom) / $row_height))}]
set ring_left $core_left
set ring_right [expr {$core_left + $ring_width}]
set ring_bottom [expr {$core_bottom + ($boundary_row - $ring_rows) * $row_height}]
set ring_top [expr {$core_bottom + ($boundary_row + $ring_rows) * $row_height}]
set ring_region [odb::dbRegion_create $block ring_client]
$ring_region setRegionType EXCLUSIVE
odb::dbBox_create $ring_region [expr {round($ring_left * $dbu)}] [expr {round($ring_bottom * $dbu)}] \
  [expr {round($ring_right * $dbu)}] [expr {round($ring_top * $dbu)}]
set ring_group [odb::dbGroup_create $ring_region ring_client]
foreach name $ring_cells {
  $ring_group addInst [$block findInst $name]
}
puts [format "Floorplan: ring client region %.3f %.3f %.3f %.3f, %d flops, %d a row in %d rows" $ring_left $ring_bottom \
  $ring_right $ring_top [llength [$ring_group getInsts]] $ring_row_flops [expr {2 * $ring_rows}]]

# Pins by edge
proc port_names {patterns} {
  lmap port [get_ports $patterns] { get_full_name $port }
}
set die_left 0.0
set corner_width [expr {$corner_span * $die_width}]
set corner_height [expr {$corner_span * $die_height}]
set_io_pin_constraint -region [format "left:%.2f-%.2f" [expr {0.3 * $die_height}] [expr {0.8 * $die_height}]] \
  -pin_names [port_names cand_*]
set_io_pin_constraint -region [format "top:%.2f-%.2f" $core_left [expr {$core_left + $table_width}]] \
  -pin_names [port_names setup_*]
# Keep the retire pins east of the north bank row, over the north-east corner where the retire
# logic sits, so that their registers can stand at the edge
set north_row_east [tcl::mathfunc::max {*}[lmap name [lrange $banks 0 3] { [[$block findInst $name] getBBox] xMax }]]
set_io_pin_constraint -region [format "top:%.2f-%.2f" [expr {$north_row_east / double($dbu) + $macro_halo}] \
  [expr {$die_width - 5}]] -pin_names [port_names retire_*]
for {set port 0} {$port < 4} {incr port} {
  set top [expr {$die_height - $port * $die_height / 4.0}]
  set_io_pin_constraint -region [format "right:%.2f-%.2f" [expr {$top - $die_height / 4.0 + 1}] [expr {$top - 1}]] \
    -pin_names [port_names [list isect${port}_* hit${port}_*]]
}
set corner_ports [port_names {clk_* rst_* ring_* test_mode scan_*}]
set_io_pin_constraint -region [format "bottom:1-%.2f" $corner_width] \
  -pin_names [lrange $corner_ports 0 [expr {[llength $corner_ports] / 2}]]
set_io_pin_constraint -region [format "left:1-%.2f" $corner_height] \
  -pin_names [lrange $corner_ports [expr {[llength $corner_ports] / 2 + 1}] end]
# Place the pins, or take them from an earlier layout where one is given
# The repair release takes release 1.2's pins, so that the block's abstract stays as it is.
if {[info exists ::env(PIN_SOURCE)] && $::env(PIN_SOURCE) ne ""} {
  source $::env(PIN_SOURCE)
} else {
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks
}

# Record the outline for the floorplan check
set report [open build/floorplan/floorplan.txt w]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report [format "core_um %.3f %.3f" $core_width $core_height]
puts $report [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "derived_core_um %.3f %.3f" $derived_width $derived_height]
close $report

write_db build/floorplan/mts_sorter.odb
