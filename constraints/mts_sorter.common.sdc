# Sorter constraints common to both modes

# Port clocks
create_clock -name clk_core -period 1111 [get_ports clk_core]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
create_clock -name clk_test -period 2500 [get_ports clk_test]

# Drive and load at the ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Memories with a typical view only
foreach macro {fakeram_256x64 fakeram7_64x256 fakeregfile_64x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Asynchronous resets
# Both resets are asserted asynchronously and enter through their own two-flop synchronizer, so
# only the wire to the first stage is bounded and hold is not checked. The input delays only give
# each port a clock.
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock clk_ring [get_ports rst_ring_n]
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# Port budgets
source /opt/signoff/sdc.tcl

proc set_port_budget {reference input_max output_max patterns} {
  get_ports $patterns
  set inputs [get_ports -quiet -filter "direction == input" $patterns]
  set outputs [get_ports -quiet -filter "direction == output" $patterns]
  if {[llength $inputs]} {
    set_input_delay {*}$reference -max $input_max $inputs
    set_input_delay {*}$reference -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$reference -max $output_max $outputs
    set_output_delay {*}$reference -min 0 $outputs
  }
}
