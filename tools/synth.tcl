# Sorter synthesis
lassign $argv out_dir parameters
set rtl_files [lrange $argv 2 end]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set_thread_count 4

# Cell libraries at the slow corner
foreach vt {LVT RVT SLVT} {
  read_liberty [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]
}

# Memories last, since the first library sets the units
foreach macro {fakeram_256x64 fakeram7_64x256 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}

# Cells kept out of the netlist
# DFFHQx4 has no scan twin, and scan flops come in only by the layout's swap of DFFHQN cells.
set_dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* SDF*}

# Registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design and constraints
set options {}
foreach parameter $parameters {
  lappend options -parameter $parameter
}
read_rtl -top mts_sorter {*}$options {*}$rtl_files
read_sdc -read_dir /opt/signoff constraints/mts_sorter.func.sdc

# Test clock held apart
# Synthesis does not carry the case analysis on test_mode through the group muxes, so clk_test would
# seem to reach every register. In capture it clocks only the divider.
set_clock_groups -physically_exclusive -group clk_test -group {clk_core clk_ring}

# Build
synthesize -stages $out_dir/stages
report_results
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 5 > $out_dir/checks.txt
write_netlist $out_dir/mts_sorter.v
