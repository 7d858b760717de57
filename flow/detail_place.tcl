# Detailed placement
source flow/settings.tcl
set input_db build/scan_chains/mts_sorter.odb
source flow/open.tcl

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
