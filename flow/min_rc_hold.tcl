# Hold at FF with minimum-RC wires, an estimate
# The kit's extraction rules have one corner, so sign-off times FF with the same wires as SS. This
# script times hold at FF on sign-off's extraction scaled by the factor given to flow/scale_spef.py,
# which is an assumption. One session a mode, with the fast corner alone.
source flow/settings.tcl
set input_db $::env(MIN_RC_DB)
set spef $::env(MIN_RC_SPEF)
set output $::env(MIN_RC_OUTPUT)
set mode $::env(MIN_RC_MODE)
set corner fast
source flow/open_corner.tcl
read_spef -corner fast $spef
read_mode_sdc $mode

set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
report_checks -path_delay min -group_path_count 3 > $output.$mode.rpt
set handle [open $output.$mode.txt w]
puts $handle [format "%s hold_fast_ps %.1f" $mode $slack]
close $handle
puts "Minimum RC: $mode hold at FF $slack ps"

# Fail below the floor, 0 ps unless the caller sets another
set floor [expr {[info exists ::env(MIN_RC_FLOOR)] ? $::env(MIN_RC_FLOOR) : 0.0}]
if {$slack < $floor} {
  error "Minimum RC: $mode hold at FF $slack ps is below $floor ps"
}
