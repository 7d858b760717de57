# Routed timing by mode and corner
# One mode at one corner a session: with both corners loaded, a generated clock's latency mixes
# them, so the shift clocks' hold at FF would not be the one sign-off sees.
source flow/settings.tcl
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "eco"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set corner [expr {[info exists ::env(REPORT_CORNER)] ? $::env(REPORT_CORNER) : "slow"}]
set input_db build/$stage/mts_sorter.odb
source flow/open_corner.tcl
set output build/$stage/timing_${mode}_$corner
puts "Report: $input_db in $mode at $corner"

# Extract parasitics with the platform's rules and time from the SPEF, then time the port budgets
# against the built tree
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $output.spef
read_spef $output.spef
read_mode_sdc $mode

# Report the corner
set scene_object [sta::find_scene $corner]
set setup_wns [sta::time_sta_ui [sta::worst_slack_scene $scene_object max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene_object max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_scene $scene_object min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene_object min]]
set summary [list [format "%-6s %-5s setup WNS %8.1f ps TNS %10.1f ps   hold WNS %8.1f ps TNS %10.1f ps" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]]
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {fanout cap slew} > ${output}_setup.txt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
  -fields {fanout cap slew} > ${output}_hold.txt
report_check_types -violators -max_delay -min_delay -max_slew -max_capacitance \
  -max_fanout -format end > ${output}_violators.txt
report_clock_skew > ${output}_skew.txt
report_clock_skew -hold >> ${output}_skew.txt
check_setup -verbose > ${output}_check_setup.txt

# Write the excerpt
set report [open $output.txt w]
puts $report [join $summary \n]
close $report
puts [join $summary \n]
