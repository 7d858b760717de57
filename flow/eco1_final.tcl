# Dispatch stall ECO: final layout
source flow/settings.tcl
set last $::env(ECO1_LAST)
set input_db build/eco1/$last/mts_sorter.odb
source flow/open.tcl
set block [ord::get_db_block]
file mkdir build/eco1/final

# Check the wiring and the placement once more
set faults [check_wiring]
check_placement -verbose
if {$faults > 0} {
  error "ECO: $faults wiring faults in build/eco1/$last"
}
puts "ECO: final layout from build/eco1/$last"

write_db build/eco1/final/mts_sorter.odb
write_def build/eco1/final/mts_sorter.def
write_verilog build/eco1/final/mts_sorter.v
file copy -force build/eco1/$last/eco_cells.txt build/eco1/final/eco_cells.txt
