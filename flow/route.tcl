# Routing
source flow/settings.tcl
set input_db build/cts/mts_sorter.odb
source flow/open_corners.tcl
file mkdir build/route

proc count_markers {path} {
  set report [open $path]
  set count [llength [regexp -all -inline -line {^violation type} [read $report]]]
  close $report
  return $count
}

# Time against the built tree
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# Leave a quarter of each layer's tracks for detailed routing
set_global_routing_layer_adjustment M2-M7 0.25

# Fill the rows ahead of detailed routing
# Decap cells placed after routing can break spacing to the wires, so the router sees them.
filler_placement $fill_cells
global_connect
check_placement -verbose

# Global route, which stops with an error where it overflows
# Edges over the adjusted capacity that still have free tracks are listed in the report and pass.
global_route -congestion_report_file build/route/congestion.rpt -verbose
puts "Route: no overflow, [count_markers build/route/congestion.rpt] gcell edges over the adjusted capacity"

# Time the global routes
estimate_parasitics -global_routing
report_worst_slack -max > build/route/global_route_slack.txt
report_worst_slack -min >> build/route/global_route_slack.txt
report_tns >> build/route/global_route_slack.txt

# Detailed route to M7
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc build/route/drc.rpt -verbose 1
set violations [count_markers build/route/drc.rpt]
puts "Route: $violations router violations"

# Check antennas
set antennas [check_antennas -report_file build/route/antenna.rpt]
puts "Route: $antennas antenna violations"

# Write the routed design
# The DEF and database are written before any extraction, which drops the router's patches.
write_db build/route/mts_sorter.odb
write_def build/route/mts_sorter.def
write_verilog build/route/mts_sorter.v
write_sdc build/route/mts_sorter.sdc
if {$violations > 0 || $antennas > 0} {
  error "Route: $violations router and $antennas antenna violations, see build/route/drc.rpt and antenna.rpt"
}
