# Timing ECO on the routed design
source flow/settings.tcl
set input_db build/route/mts_sorter.odb
set mode_sdc constraints/mts_sorter.shift.sdc
source flow/open_corners.tcl
set block [ord::get_db_block]
file mkdir build/eco

# Time the routed wires from their extraction
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef build/eco/route.spef
read_spef build/eco/route.spef

# Time the port budgets against the built tree
set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]

# Note the cells that stay where they are
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed [$inst getName]
  }
}

# Open an incremental route
remove_fillers
global_route -start_incremental

# Repair hold in shift at both corners
# Shift is repaired first, in its own constraints, and func setup is repaired after it. Only the
# ends that miss the margin get cells, since the tree stage already kept a margin on the rest.
set hold_margin 3
puts "ECO: shift hold before, [sta::time_sta_ui [sta::worst_slack_cmd min]] ps"
repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves

# Repair setup and hold in func at both corners
# The func constraints replace the shift ones. Only the scan enable's case analysis has no func
# counterpart, so it is removed by hand.
unset_case_analysis [get_ports scan_en]
read_sdc $func_sdc
set_propagated_clock [all_clocks]
puts "ECO: func setup before, [sta::time_sta_ui [sta::worst_slack_cmd max]] ps"
puts "ECO: func hold before, [sta::time_sta_ui [sta::worst_slack_cmd min]] ps"
repair_timing -setup -skip_cell_moves
repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves
puts "ECO: func setup after, [sta::time_sta_ui [sta::worst_slack_cmd max]] ps"
puts "ECO: func hold after, [sta::time_sta_ui [sta::worst_slack_cmd min]] ps"

# Legalize the new and resized cells alone
set kept {}
foreach name $placed {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Fill the rows again
filler_placement $fill_cells
global_connect

# Route the touched nets
global_route -end_incremental -congestion_report_file build/eco/congestion.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc build/eco/drc.rpt -verbose 1
set drc_report [open build/eco/drc.rpt]
set violations [llength [regexp -all -inline -line {^violation type} [read $drc_report]]]
close $drc_report
set antennas [check_antennas -report_file build/eco/antenna.rpt]
puts "ECO: $violations router violations, $antennas antenna violations"

# Write the patched design
# The DEF and database are written before any extraction, which drops the router's patches.
write_db build/eco/mts_sorter.odb
write_def build/eco/mts_sorter.def
write_verilog build/eco/mts_sorter.v
write_sdc build/eco/mts_sorter.sdc
if {$violations > 0 || $antennas > 0} {
  error "ECO: $violations router and $antennas antenna violations, see build/eco/drc.rpt and antenna.rpt"
}
