# Abort disable ECO: final layout
source flow/settings.tcl
set last $::env(ECO3_LAST)
set input_db build/eco3/$last/mts_sorter.odb
source flow/open.tcl
set block [ord::get_db_block]
set output build/eco3/final
file mkdir $output

# Check the placement once more
# The ECO moves no cell and adds no fill, so the placement must be release 1.4's.
check_placement -verbose
puts "ECO: final layout from build/eco3/$last"

write_db $output/mts_sorter.odb
write_def $output/mts_sorter.def
write_verilog $output/mts_sorter.v
