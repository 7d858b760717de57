# Sorter synthesis by unit, for the area breakdown
lassign $argv out_dir parameters
set rtl_files [lrange $argv 2 end]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set_thread_count 4

# Cell libraries at the slow corner, memories last
foreach vt {LVT RVT SLVT} {
  read_liberty [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]
}
foreach macro {fakeram_256x64 fakeram7_64x256 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}

# Same cells and register policy as the netlist of the flow
set_dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* SDF*}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep each unit, and the window and emit buffer inside the contexts
set_keep_hierarchy mts_clock_reset mts_ray_ctrl mts_gather mts_slope mts_lane mts_queue mts_dispatch \
  mts_context mts_window mts_emit_buffer mts_regs mts_ring_client

# Design and constraints
set options {}
foreach parameter $parameters {
  lappend options -parameter $parameter
}
read_rtl -top mts_sorter {*}$options {*}$rtl_files
read_sdc -read_dir /opt/signoff constraints/mts_sorter.func.sdc
set_clock_groups -physically_exclusive -group clk_test -group {clk_core clk_ring}

# Build and count by unit
synthesize
report_results
report_cell_usage > $out_dir/cell_usage_by_unit.txt
