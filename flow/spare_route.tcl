# Spare cells: incremental route
source flow/settings.tcl
set input_db $::env(SPARE_FOLDER)/scan/mts_sorter.odb
source flow/open_corners.tcl
set block [ord::get_db_block]
set output $::env(SPARE_FOLDER)/route
file mkdir $output
source flow/spare_cells.tcl

# Open an incremental route and mark the touched nets
# Their wires are removed, and each net's pins are joined again, so that the global router routes them anew.
global_route -start_incremental
set touched {}
foreach stage {spares scan} {
  set touched [dict merge $touched [read_names $::env(SPARE_FOLDER)/$stage/touched_nets.txt]]
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO: touched net $name is not in the design"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
}
global_route -end_incremental -congestion_report_file $output/congestion.rpt
puts "ECO: [dict size $touched] nets routed again"

# Route the touched nets in detail
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $output/drc.rpt -verbose 1
set violations [count_markers $output/drc.rpt]
set antennas [check_antennas -report_file $output/antenna.rpt]
puts "ECO: $violations router violations, $antennas antenna violations"

write_names $output/rerouted_nets.txt $touched
write_names $output/repair_cells.txt {}
write_names $output/eco_cells.txt [read_names $::env(SPARE_FOLDER)/scan/eco_cells.txt]
write_db $output/mts_sorter.odb
write_def $output/mts_sorter.def
write_verilog $output/mts_sorter.v
if {$violations > 0 || $antennas > 0} {
  error "ECO: $violations router and $antennas antenna violations, see $output/drc.rpt and antenna.rpt"
}
