# Spare cells: timing repair on sign-off's extraction and on its wires at 80%
source flow/settings.tcl
set round $::env(SPARE_ROUND)
set previous [expr {$round == 1 ? "route" : "repair[expr {$round - 1}]"}]
set output $::env(SPARE_FOLDER)/repair$round
set extraction $::env(SPARE_FOLDER)/extract[expr {$round - 1}]/parasitics
file mkdir $output
source flow/spare_cells.tcl

# Open the previous stage at three corners
# The third corner is the fast one with sign-off's FF wires scaled to 80%, which stands for
# minimum-RC wires, since the kit's extraction rules have one corner.
define_corners slow fast minrc
foreach {corner stem} {slow SS fast FF minrc FF} {
  foreach vt {LVT RVT SLVT} {
    foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      read_liberty -corner $corner [glob $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}_${stem}_nldm_${date}.lib*]
    }
  }
  foreach macro $macro_masters {
    read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
  }
}
read_db $::env(SPARE_FOLDER)/$previous/mts_sorter.odb
source $platform_dir/setRC.tcl
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set db [ord::get_db]

# Time the routed wires as sign-off extracted them
exec python3 flow/scale_spef.py $extraction/FF.spef $output/min_rc.spef --scale 0.8
read_spef -corner slow $extraction/SS.spef
read_spef -corner fast $extraction/FF.spef
read_spef -corner minrc $output/min_rc.spef

proc read_mode {mode} {
  set ::clock_tree_built 1
  read_sdc constraints/mts_sorter.$mode.sdc
  set_propagated_clock [all_clocks]
}

proc report_mode {mode when} {
  foreach corner {slow fast minrc} {
    set scene [sta::find_scene $corner]
    puts [format "ECO: %s %s at %s, setup %.1f ps, hold %.1f ps" $mode $when $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
}

# Keep every cell of the start in its place and every spare as it is
# Repair adds cells beside them, and may size start cells down to make room for hold cells, since
# the spares fill much of the free space. Only the cells of earlier repair rounds may move.
set repair_cells [read_names $::env(SPARE_FOLDER)/$previous/repair_cells.txt]
set kept {}
set spares {}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
  if {[is_fill $inst]} continue
  if {![dict exists $repair_cells [$inst getName]]} {
    lappend kept $inst
  }
  if {[string match spare_* [$inst getName]]} {
    lappend spares [$inst getName]
  }
}
set_dont_touch [get_cells $spares]
set kept_places {}
foreach inst $kept {
  dict set kept_places $inst [$inst getLocation]
  $inst setPlacementStatus LOCKED
}
puts "ECO: [llength $kept] cells kept, [dict size $repair_cells] repair cells free"

# Pad the ends that hold repair leaves short
# Hold repair looks for room beside each end, and the ring client's exclusive region or a spare
# cluster can leave none there, so an end that still misses gets a buffer beside its driver instead,
# one a pass, until every corner meets 1 ps.
proc pad_hold_ends {mode} {
  global block db pads
  set master [$db findMaster BUFx2_ASAP7_75t_R]
  for {set pass 0} {$pass < 12} {incr pass} {
    set ends [find_timing_paths -path_delay min -group_path_count 50 -endpoint_path_count 1 -slack_max 1e-12]
    if {[llength $ends] == 0} {
      return
    }
    foreach end $ends {
      set iterm [sta::sta_to_db_pin [$end pin]]
      set net [$iterm getNet]
      set driver [net_driver $net]
      if {$driver ne "NULL"} {
        lassign [[$driver getInst] getLocation] x y
      } else {
        set box [[lindex [$net getBTerms] 0] getBBox]
        set x [$box xMin]
        set y [$box yMin]
      }
      set name hold_pad_$pads
      set buffer [odb::dbInst_create $block $master $name]
      set padded [odb::dbNet_create $block ${name}_net]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $padded
      set cell [[$iterm getInst] getName]
      set spare [string match spare_* $cell]
      if {$spare} {
        unset_dont_touch [get_cells $cell]
      }
      $iterm disconnect
      $iterm connect $padded
      if {$spare} {
        set_dont_touch [get_cells $cell]
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      puts [format "ECO: %s pads %s in %s, %.1f ps short" $name [get_full_name [$end pin]] $mode [expr {-[$end slack] * 1e12 + 1}]]
      incr pads
    }
  }
  error "ECO: hold ends in $mode still miss after 12 passes of padding"
}
set pads 0

# Record the fill and open an incremental route
write_fill $block $output/fill.txt
remove_fillers
global_route -start_incremental

# Repair hold in shift, then setup and hold in func
# The hold margin holds at every corner, the scaled one included. At 4 ps it keeps the new links and
# the ends that the scaled wires bring below it near the worst FF hold of a layout without spares.
set hold_margin 4
read_mode shift
report_mode shift before
repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves
pad_hold_ends shift
report_mode shift after

unset_case_analysis [get_ports scan_en]
read_mode func
report_mode func before
repair_design
repair_timing -setup -setup_margin 10 -skip_cell_moves
repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves
pad_hold_ends func
report_mode func after

# Legalize the new cells alone, and check that no kept cell moved
detailed_placement
set moved 0
foreach inst $kept {
  $inst setPlacementStatus PLACED
  if {[$inst getLocation] ne [dict get $kept_places $inst]} {
    puts "ECO: [$inst getName] moved from [dict get $kept_places $inst] to [$inst getLocation]"
    incr moved
  }
}
if {$moved > 0} {
  error "ECO: $moved kept cells moved"
}
unset_dont_touch [get_cells $spares]
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    dict set repair_cells [$inst getName] 1
  }
}
puts "ECO: [dict size $repair_cells] repair cells after round $round"

# Put the fill back and route the touched nets
restore_fill $block $db $output/fill.txt $fill_cells SPARE_FILLER_R${round}_
global_route -end_incremental -congestion_report_file $output/congestion.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $output/drc.rpt -verbose 1
set violations [count_markers $output/drc.rpt]
set antennas [check_antennas -report_file $output/antenna.rpt]
puts "ECO: $violations router violations, $antennas antenna violations"

write_names $output/repair_cells.txt $repair_cells
write_db $output/mts_sorter.odb
write_def $output/mts_sorter.def
write_verilog $output/mts_sorter.v
if {$violations > 0 || $antennas > 0} {
  error "ECO: $violations router and $antennas antenna violations, see $output/drc.rpt and antenna.rpt"
}
