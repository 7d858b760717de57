# Layout picture
source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "detail_place"}]
read_def build/$stage/mts_sorter.def

# Draw the cells and macros without the power grid
save_image -width 1000 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  [file normalize build/$stage/mts_sorter.png]
