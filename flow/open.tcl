# Open the previous stage
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $input_db
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
