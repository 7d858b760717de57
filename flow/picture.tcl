# Layout picture
source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_def build/detail_place/mts_sorter.def

# Draw the cells and macros without the power grid
save_image -width 1000 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  [file normalize build/detail_place/mts_sorter.png]
