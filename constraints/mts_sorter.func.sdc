# Sorter constraints, functional mode
source [file join [file dirname [info script]] mts_sorter.common.sdc]

# Case analysis
# Capture runs on the core clock: the group muxes select clk_core and the divider is held at zero.
set_case_analysis 0 [get_ports test_mode]

# Uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Ring clock crossings
# clk_ring is asynchronous to clk_core. The request and acknowledge toggles cross through two-flop
# synchronizers and the address and data stay stable until the acknowledge returns, so each crossing
# is bounded to one core period and gets no hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]

# Test clock crossing
# The divider is held at zero while test_mode is low, so scan_phase is static in capture. Its path to
# the port, which is budgeted against clk_core, is bounded to one core period without a hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_test] -to [get_ports scan_phase*]
set_false_path -hold -from [get_clocks clk_test] -to [get_ports scan_phase*]

# Core clock ports
set core [at_mean_arrival clk_core]
set_port_budget $core 500 500 cand_*
set_port_budget $core 440 440 {setup_* retire_*}
set_port_budget $core 560 560 {isect* hit*}
set_port_budget $core 500 500 {scan_en scan_in* scan_out* scan_phase*}

# Ring clock ports
set ring [at_mean_arrival clk_ring]
set_port_budget $ring 4000 4000 ring_*
