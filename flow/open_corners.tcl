# Open the previous stage at both corners
# The slow and fast libraries are the same families that timing sign-off reads, and the memories
# have one typical view, which serves both corners.
define_corners slow fast
foreach {corner stem} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      read_liberty -corner $corner [glob $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}_${stem}_nldm_${date}.lib*]
    }
  }
  foreach macro $macro_masters {
    read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
  }
}
read_db $input_db
if {![info exists mode_sdc]} {
  set mode_sdc $func_sdc
}
read_sdc $mode_sdc
source $platform_dir/setRC.tcl

# Estimate wires as the extraction with the platform's rules will find them
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
