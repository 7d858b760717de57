# Sorter constraints, scan shift mode
source [file join [file dirname [info script]] mts_sorter.common.sdc]

# Shift clocks
# Each shift clock is one high phase of clk_test in four, passed by its clock gate, and the four rise
# 2.5 ns apart. They are defined on the gate cells' outputs because the layout is read flat.
for {set group 0} {$group < 4} {incr group} {
  set first [expr {1 + 2 * $group}]
  create_generated_clock -name clk_shift$group -source [get_ports clk_test] -master_clock clk_test \
    -edges [list $first [expr {$first + 1}] [expr {$first + 8}]] \
    [get_pins u_clock.u_shift_gate$group.u_cell/GCLK]
}

# Case analysis
# The group muxes select the shift clocks and every scan flop shifts.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Shift clock references
for {set group 0} {$group < 4} {incr group} {
  set shift($group) [at_mean_arrival clk_shift$group]
}

# Shift group 0 ports, with the candidate stream and the ring
set_port_budget $shift(0) 500 500 cand_*
set_port_budget $shift(0) 4000 4000 ring_*

# Shift group 3 ports, with setup, retire, intersectors and hits
set_port_budget $shift(3) 440 440 {setup_* retire_*}
set_port_budget $shift(3) 560 560 {isect* hit*}

# Scan chain ports
# Chain k shifts on clk_shift<k/4>, and each scan port has 40% of its clock's period.
for {set chain 0} {$chain < 16} {incr chain} {
  set_port_budget $shift([expr {$chain / 4}]) 4000 4000 [list scan_in\[$chain\] scan_out\[$chain\]]
}

# Test clock ports
set_port_budget [at_mean_arrival clk_test] 1000 1000 scan_phase*
