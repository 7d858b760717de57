# Hold at FF with minimum-RC wires, an estimate
# The kit's extraction rules have one corner, so sign-off times FF with the same wires as SS. This
# script times hold at FF on sign-off's extraction scaled by MIN_RC_SCALE, which is an assumption.
source flow/settings.tcl
set input_db $::env(MIN_RC_DB)
set spef $::env(MIN_RC_SPEF)
set output $::env(MIN_RC_OUTPUT)
source flow/open_corners.tcl
read_spef -corner fast $spef

set results {}
foreach mode {func shift} {
  set ::clock_tree_built 1
  if {$mode eq "func"} {
    unset_case_analysis [get_ports scan_en]
  }
  read_sdc constraints/mts_sorter.$mode.sdc
  set_propagated_clock [all_clocks]
  set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
  report_checks -path_delay min -scene fast -group_path_count 3 > $output.$mode.rpt
  lappend results [format "%s hold_fast_ps %.1f" $mode $slack]
  puts "Minimum RC: $mode hold at FF $slack ps"
}
set handle [open $output.txt w]
puts $handle [join $results \n]
close $handle
