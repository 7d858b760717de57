# Routed timing by mode and corner
source flow/settings.tcl
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "eco"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set input_db build/$stage/mts_sorter.odb
set mode_sdc constraints/mts_sorter.$mode.sdc
source flow/open_corners.tcl
set output build/$stage/timing_$mode
puts "Report: $input_db in $mode"

# Extract parasitics with the platform's rules and time from the SPEF
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $output.spef
read_spef $output.spef

# Time the port budgets against the built tree
set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]

# Report each corner
set summary {}
foreach scene {slow fast} {
  set scene_object [sta::find_scene $scene]
  set setup_wns [sta::time_sta_ui [sta::worst_slack_scene $scene_object max]]
  set setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene_object max]]
  set hold_wns [sta::time_sta_ui [sta::worst_slack_scene $scene_object min]]
  set hold_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene_object min]]
  lappend summary [format "%-6s %-5s setup WNS %8.1f ps TNS %10.1f ps   hold WNS %8.1f ps TNS %10.1f ps" \
    $mode $scene $setup_wns $setup_tns $hold_wns $hold_tns]
  report_checks -path_delay max -scene $scene -group_path_count 3 -format full_clock_expanded \
    -fields {fanout cap slew} > ${output}_setup_$scene.txt
  report_checks -path_delay min -scene $scene -group_path_count 3 -format full_clock_expanded \
    -fields {fanout cap slew} > ${output}_hold_$scene.txt
  report_check_types -scenes $scene -violators -max_delay -min_delay -max_slew -max_capacitance \
    -max_fanout -format end > ${output}_violators_$scene.txt
}
report_clock_skew > ${output}_skew.txt
report_clock_skew -hold >> ${output}_skew.txt
check_setup -verbose > ${output}_check_setup.txt

# Write the excerpt
set report [open $output.txt w]
puts $report [join $summary \n]
close $report
puts [join $summary \n]
