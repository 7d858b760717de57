# Abort disable ECO: slack through each patch gate
# Times one mode at one corner on sign-off's extraction and gives the worst setup or hold path
# through the output of every gate that the ECO placed on a spare.
source flow/settings.tcl
set input_db build/eco3/final/mts_sorter.odb
set mode $::env(PATHS_MODE)
set corner $::env(PATHS_CORNER)
set output $::env(PATHS_OUTPUT)
source flow/open_corner.tcl
read_spef -corner $corner [file join [string trim [exec cat build/eco3/final/extraction.txt]] parasitics [dict get {slow SS fast FF} $corner].spef]
read_mode_sdc $mode
set block [ord::get_db_block]
set delay [dict get {slow max fast min} $corner]

# Report the worst path through each gate's output pin
set handle [open $output w]
foreach name [split [string trim [exec cat build/eco3/patch/patch_cells.txt]] \n] {
  set inst [$block findInst $name]
  set pin [expr {[string match *flop* $name] ? "QN" : "Y"}]
  set paths [find_timing_paths -through [get_pins $name/$pin] -path_delay $delay -group_path_count 1]
  if {[llength $paths] == 0} {
    puts $handle [format "%-22s %-6s %-5s %s" $name $mode $corner "no path"]
    continue
  }
  set path [lindex $paths 0]
  puts $handle [format "%-22s %-6s %-5s %8.1f ps  %s -> %s" $name $mode $corner \
    [expr {[sta::time_sta_ui [$path slack]]}] [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
}
close $handle
puts "Paths: $mode at $corner written to $output"
