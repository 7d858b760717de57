# Layout settings by stage

# Kit
set platform_dir $::env(PLATFORM_DIR)
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {L R SL} { expr {"$platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef"} }]
set macro_masters {fakeram_256x64 fakeram7_64x256 fakeregfile_64x64}
set slow_libs {}
foreach vt {LVT RVT SLVT} {
  lappend slow_libs {*}[lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]]
}
foreach macro $macro_masters {
  lappend slow_libs $platform_dir/lib/NLDM/$macro.lib
}
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set dont_use_cells {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7*}
set func_sdc constraints/mts_sorter.func.sdc
set signal_layers M2-M7
# The clock layers bind the trunk and the upper tree levels only, since the router takes the nets
# that reach registers and memories as signals.
set clock_layers M6-M7

# Floorplan
# The outline was frozen with the RTL of bee3921. Its synthesis at 54% utilization and 1.4:1 gives
# the core, and it stays fixed so that the abstract keeps its size.
set target_utilization 0.54
set aspect_ratio 1.4
set die_width 208.98
set die_height 149.31
set core_margin_y 2.16
set core_margin_x 3.024
set macro_halo 2.0

# Bank pairs, each centred between two bump columns so that both rails lie within half a pitch
set bank_pair_columns {1 2}

# Ring client region against the west core edge, with as many rows on each side of the first tile
# row boundary
set ring_rows 10

set pin_layer_horizontal M4
set pin_layer_vertical M5
set corner_span 0.2

# Tap cells
set tap_distance 25
set row_min_width 14

# Power grid
set rail_width 0.018
set rail_pitch 0.54
set m5_strap {0.12 0.072 2.16 1.50}
set m6_strap {0.288 0.096 4.32 1.504}
set m7_strap {0.544 0.5 10.0 2.0}
set bump_pitch 50.0
set bump_offset_x 8.0
set bump_offset_y 24.655
set bump_footprint 16.0
set bump_strap_width 1.6
set bump_strap_spacing 1.0
set bump_strap_pitch 5.556
set via_cut_pitch_m6_m7 0.078
set via_cut_pitch_m8_m9 0.114
set layer_resistance {M8 8.4e-3 M9 8.9e-3}

# Scan
set scan_master_pattern {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$}
set scan_chains 16
set scan_groups 4
# Groups are held to half the 1% allowed, so that chains cut from them stay within 2%.
set scan_group_tolerance 0.005
set scan_tile 25.0
set scan_tile_share 0.40
set scan_tile_flops 64
set scan_domain_flops 32

# Placement
# The cells fill about 52% of the rows once the tree and repair are in. A target density a little
# above that spreads the logic over the whole core, into the corners.
set place_density 0.55

# Routing
# Each threshold has its own fill, which the gaps beside its cells take.
set fill_cells {}
foreach vt {L R SL} {
  foreach fill {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${fill}_ASAP7_75t_$vt
  }
}

# Bump sites
# One array on the bump pitch, VDD at the first site and alternating in both directions, with
# every pad on the die. Each site is listed as x, y and rail.
proc bump_sites {die_width die_height} {
  global bump_pitch bump_offset_x bump_offset_y bump_footprint
  set sites {}
  set column 0
  for {set x $bump_offset_x} {$x + $bump_footprint / 2 <= $die_width} {set x [expr {$x + $bump_pitch}]} {
    set row 0
    for {set y $bump_offset_y} {$y + $bump_footprint / 2 <= $die_height} {set y [expr {$y + $bump_pitch}]} {
      lappend sites [list $x $y [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]]
      incr row
    }
    incr column
  }
  return $sites
}

# Distance from a macro's supply pins of one rail to the nearest bump of that rail
# The pins of a rail are M4 stripes across the macro, so the box that they span stands for them.
proc rail_bump_distance {inst rail sites dbu} {
  set box [[$inst findITerm $rail] getBBox]
  set nearest 1e9
  foreach site $sites {
    lassign $site x y site_rail
    if {$site_rail ne $rail} continue
    set dx [expr {max(0.0, max([$box xMin] / double($dbu) - $x, $x - [$box xMax] / double($dbu)))}]
    set dy [expr {max(0.0, max([$box yMin] / double($dbu) - $y, $y - [$box yMax] / double($dbu)))}]
    set nearest [expr {min($nearest, hypot($dx, $dy))}]
  }
  return $nearest
}
