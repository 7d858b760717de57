# Router's slack at the worst endpoints of sign-off
# One session a mode and corner: setup at the slow corner, hold at the fast one.
source flow/settings.tcl
set input_db $::env(CORRELATION_DB)
set endpoints $::env(CORRELATION_ENDPOINTS)
set output $::env(CORRELATION_OUTPUT)
set mode $::env(CORRELATION_MODE)
set corner $::env(CORRELATION_CORNER)
source flow/open_corner.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
read_mode_sdc $mode
set check [expr {$corner eq "slow" ? "setup" : "hold"}]
set delay [expr {$corner eq "slow" ? "max" : "min"}]

set wanted {}
set listing [open $endpoints]
foreach line [split [read $listing] \n] {
  if {$line eq ""} continue
  lassign $line line_mode line_check line_corner slack start end
  if {$line_mode eq $mode && $line_check eq $check} {
    lappend wanted $end
  }
}
close $listing
if {![llength $wanted]} {
  error "Correlation: no $mode $check endpoint in $endpoints"
}

set handle [open $output w]
foreach end $wanted {
  set target [get_pins -quiet $end]
  if {$target eq {}} {
    set target [get_ports -quiet $end]
  }
  if {$target eq {}} {
    error "Correlation: no pin or port $end"
  }
  with_output_to_variable text { report_checks -to $target -path_delay $delay -format end -digits 4 }
  if {![regexp {([-0-9.]+)\s+\((MET|VIOLATED)\)} $text -> slack]} {
    error "Correlation: no slack for $end: $text"
  }
  puts $handle "$mode $check $end $slack"
}
close $handle
puts "Correlation: router slacks of $mode $check at $corner written to $output"
