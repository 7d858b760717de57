# Detailed placement
source flow/settings.tcl
set input_db build/scan_chains/mts_sorter.odb
source flow/open.tcl

# Buffer the ports
# Every port that switches gets a buffer of its own. The tool passes over clock inputs and, in the
# functional constraints read here, test_mode, which is held by case analysis, so test_mode gets its
# buffer by hand. Unread inputs keep none, since a buffer without a load would be an endpoint.
set port_buffer BUFx4_ASAP7_75t_R
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set test_pin [[$block findBTerm test_mode] getBBox]
insert_buffer -buffer_cell $port_buffer -net test_mode \
  -location [list [expr {[$test_pin xCenter] / double($dbu)}] [expr {[$test_pin yCenter] / double($dbu)}]] \
  -buffer_name port_buffer_test_mode -net_name test_mode_buffered

# Buffer the long and high-fanout nets, scan_en among them
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

write_db build/detail_place/mts_sorter.odb
write_def build/detail_place/mts_sorter.def
write_verilog -remove_cells [list $tap_master] build/detail_place/mts_sorter.v
