# Tap cells
source flow/settings.tcl
set input_db build/floorplan/mts_sorter.odb
source flow/open.tcl

# Cut the rows around the macros and drop pieces too short for a tap
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

write_db build/tapcell/mts_sorter.odb
