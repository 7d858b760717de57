# Global placement
source flow/settings.tcl
set input_db build/scan_swap/mts_sorter.odb
source flow/open.tcl

global_placement -density $place_density -timing_driven

write_db build/global_place/mts_sorter.odb
