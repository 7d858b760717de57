# Router's slack at the worst endpoints of sign-off
source flow/settings.tcl
set input_db $::env(CORRELATION_DB)
set endpoints $::env(CORRELATION_ENDPOINTS)
set output $::env(CORRELATION_OUTPUT)
source flow/open_corners.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

set wanted {}
set listing [open $endpoints]
foreach line [split [read $listing] \n] {
  if {$line eq ""} continue
  lassign $line mode check corner slack start end
  dict lappend wanted $mode [list $check $end]
}
close $listing

set handle [open $output w]
foreach mode {func shift} {
  set ::clock_tree_built 1
  if {$mode eq "func"} {
    unset_case_analysis [get_ports scan_en]
  }
  read_sdc constraints/mts_sorter.$mode.sdc
  set_propagated_clock [all_clocks]
  foreach item [dict get $wanted $mode] {
    lassign $item check end
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    set scene [expr {$check eq "setup" ? "slow" : "fast"}]
    set target [get_pins -quiet $end]
    if {$target eq {}} {
      set target [get_ports -quiet $end]
    }
    if {$target eq {}} {
      error "Correlation: no pin or port $end"
    }
    with_output_to_variable text { report_checks -to $target -path_delay $delay -scene $scene -format end -digits 4 }
    if {![regexp {([-0-9.]+)\s+\((MET|VIOLATED)\)} $text -> slack]} {
      error "Correlation: no slack for $end: $text"
    }
    puts $handle "$mode $check $end $slack"
  }
}
close $handle
puts "Correlation: router slacks written to $output"
