# Spare cells: fill and final layout
source flow/settings.tcl
set last $::env(SPARE_LAST)
set input_db $::env(SPARE_FOLDER)/$last/mts_sorter.odb
source flow/open.tcl
set block [ord::get_db_block]
set output $::env(SPARE_FOLDER)/final
file mkdir $output
source flow/spare_cells.tcl

# Fill any gap that the repair rounds left
filler_placement -prefix SPARE_FILLER_FINAL_ $fill_cells
global_connect
set fillers 0
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    incr fillers
  }
}

# Check the wiring and the placement once more
set faults [check_wiring]
check_placement -verbose
if {$faults > 0} {
  error "ECO: $faults wiring faults in $::env(SPARE_FOLDER)/$last"
}
puts "ECO: final layout from $::env(SPARE_FOLDER)/$last, $fillers fill cells"

write_db $output/mts_sorter.odb
write_def $output/mts_sorter.def
write_verilog $output/mts_sorter.v
file copy -force $::env(SPARE_FOLDER)/$last/repair_cells.txt $output/repair_cells.txt
