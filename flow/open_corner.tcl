# Open a routed database at one corner
# With both corners in one session, a generated clock's latency mixes them, and constraints read
# one after another add up, so the analysis scripts time one mode at one corner a session, as
# sign-off does. The caller sets input_db and corner (slow or fast), then loads the parasitics and
# calls read_mode_sdc, since the port budgets take their reference pins from the clock arrivals
# that the timer sees when the constraints are read.
if {![dict exists {slow SS fast FF} $corner]} {
  error "Open: corner must be slow or fast, not '$corner'"
}
set stem [dict get {slow SS fast FF} $corner]
define_corners $corner
foreach vt {LVT RVT SLVT} {
  foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty -corner $corner [glob $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}_${stem}_nldm_${date}.lib*]
  }
}
foreach macro $macro_masters {
  read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
}
read_db $input_db
source $platform_dir/setRC.tcl
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

proc read_mode_sdc {mode} {
  if {$mode ni {func shift}} {
    error "Open: mode must be func or shift, not '$mode'"
  }
  set ::clock_tree_built 1
  read_sdc constraints/mts_sorter.$mode.sdc
  set_propagated_clock [all_clocks]
}
