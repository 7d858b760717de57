# Dispatch stall ECO: timing repair on sign-off's extraction
source flow/settings.tcl
set round $::env(ECO1_ROUND)
set previous [expr {$round == 1 ? "route" : "repair[expr {$round - 1}]"}]
set output build/eco1/repair$round
set input_db build/eco1/$previous/mts_sorter.odb
set mode_sdc constraints/mts_sorter.shift.sdc
source flow/open_corners.tcl
set block [ord::get_db_block]
set db [ord::get_db]
file mkdir $output
source flow/eco1_cells.tcl

proc count_markers {path} {
  set report [open $path]
  set count [llength [regexp -all -inline -line {^violation type} [read $report]]]
  close $report
  return $count
}

# Time the routed wires as sign-off extracted them
# ECO1_EXTRACTION names a folder of the router's own extraction instead, for trials.
set extraction [expr {[info exists ::env(ECO1_EXTRACTION)] ? $::env(ECO1_EXTRACTION) : "build/eco1/extract$round/parasitics"}]
if {$extraction eq "router"} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $output/router.spef
  read_spef $output/router.spef
} else {
  read_spef -corner slow $extraction/SS.spef
  read_spef -corner fast $extraction/FF.spef
}
set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]

# Keep every cell of release 1.2 as it is
# Only the ECO's own cells may be sized or rebuilt, and repairs add cells beside them.
set eco_cells [read_eco_cells build/eco1/$previous/eco_cells.txt]
set kept {}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} continue
  if {![dict exists $eco_cells [$inst getName]]} {
    lappend kept $inst
  }
}
set_dont_touch [get_cells [lmap inst $kept { $inst getName }]]
set kept_places {}
foreach inst $kept {
  dict set kept_places $inst [$inst getLocation]
  $inst setPlacementStatus LOCKED
}
puts "ECO: [llength $kept] cells of release 1.2 kept, [dict size $eco_cells] cells of the ECO free"

# Open an incremental route
remove_fillers
global_route -start_incremental

# Repair hold in shift at both corners
set hold_margin 2
report_worst_slack -min
repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves
puts "ECO: shift hold after repair, [sta::time_sta_ui [sta::worst_slack_cmd min]] ps"

# Repair setup and hold in func at both corners
unset_case_analysis [get_ports scan_en]
read_sdc $func_sdc
set_propagated_clock [all_clocks]
puts "ECO: func setup before, [sta::time_sta_ui [sta::worst_slack_cmd max]] ps"
puts "ECO: func hold before, [sta::time_sta_ui [sta::worst_slack_cmd min]] ps"
# Repair slew and load on sign-off's parasitics first: a chain cut again can leave a start flop
# driving a scan output across the core.
repair_design
repair_timing -setup -setup_margin 10 -skip_cell_moves
repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves
puts "ECO: func setup after, [sta::time_sta_ui [sta::worst_slack_cmd max]] ps"
puts "ECO: func hold after, [sta::time_sta_ui [sta::worst_slack_cmd min]] ps"

# Legalize the new and resized cells alone, and check that no cell of release 1.2 moved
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
  error "ECO: $moved cells of release 1.2 moved"
}
unset_dont_touch [get_cells [lmap inst $kept { $inst getName }]]
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    dict set eco_cells [$inst getName] 1
  }
}

# Put the start's fill back and route the touched nets
restore_fill $block $db build/eco1/place/start_fill.txt $fill_cells
global_route -end_incremental -congestion_report_file $output/congestion.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $output/drc.rpt -verbose 1
set violations [count_markers $output/drc.rpt]
set antennas [check_antennas -report_file $output/antenna.rpt]
puts "ECO: $violations router violations, $antennas antenna violations"

write_eco_cells $output/eco_cells.txt $eco_cells
write_db $output/mts_sorter.odb
write_def $output/mts_sorter.def
write_verilog $output/mts_sorter.v
if {$violations > 0 || $antennas > 0} {
  error "ECO: $violations router and $antennas antenna violations, see $output/drc.rpt and antenna.rpt"
}
