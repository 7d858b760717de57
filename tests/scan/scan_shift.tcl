# Scan shift simulation of a stitched netlist
#
# tclsh tests/scan/scan_shift.tcl NETLIST CHAINS OUTPUT_DIR [SEED]

if {[llength $argv] < 3 || [llength $argv] > 4} {
  puts stderr "usage: tclsh tests/scan/scan_shift.tcl NETLIST CHAINS OUTPUT_DIR \[SEED\]"
  exit 2
}
lassign $argv netlist chains_file output_dir seed
if {$seed eq ""} {
  set seed 1
}
set script_dir [file dirname [file normalize [info script]]]
set threads 4
set margin 16

proc fail {message} {
  puts "SCAN FAIL: $message"
  exit 1
}

# Check the inputs
foreach file [list $netlist $chains_file] {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "missing or empty input $file"
  }
}
if {![info exists ::env(FLOW_HOME)]} {
  fail "FLOW_HOME is not set, so the kit's cell models cannot be found"
}
set cell_dir $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell
set cell_models [lsort [glob -nocomplain $cell_dir/asap7sc7p5t_AO_*.v $cell_dir/asap7sc7p5t_OA_*.v \
  $cell_dir/asap7sc7p5t_INVBUF_*.v $cell_dir/asap7sc7p5t_SIMPLE_*.v]]
if {[llength $cell_models] != 4} {
  fail "expected four combinational cell files in $cell_dir, found [llength $cell_models]"
}
lappend cell_models $cell_dir/dff.v $cell_dir/empty.v $script_dir/scan_cells.v
set memory_models [lsort [glob -nocomplain [file dirname [file dirname $script_dir]]/models/*.v]]
if {[llength $memory_models] != 3} {
  fail "expected three memory models in models/, found [llength $memory_models]"
}
foreach file [concat $cell_models $memory_models] {
  if {![file isfile $file]} {
    fail "missing model $file"
  }
}
file mkdir $output_dir
set output_dir [file normalize $output_dir]

# Read the chains
# A chain is a header line, chain K scan_in[K] scan_out[K] LENGTH, followed by its flops in shift
# order from scan_in, one a line. The list escapes the brackets of a name, which the netlist
# writes bare, so the escapes are dropped here.
puts "reading chains from $chains_file"
set chain_flops {}
set chain_length {}
set chain -1
set handle [open $chains_file]
set line_number 0
while {[gets $handle line] >= 0} {
  incr line_number
  if {[string trim $line] eq ""} continue
  if {[regexp {^chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+)$} $line -> number in out length]} {
    if {$number != $chain + 1 || $in != $number || $out != $number} {
      fail "$chains_file:$line_number: chain $number out of order or on the wrong ports"
    }
    set chain $number
    dict set chain_length $chain $length
    dict set chain_flops $chain {}
  } elseif {[regexp {^  (\S+)$} $line -> flop] && $chain >= 0} {
    dict lappend chain_flops $chain [regsub -all {\\(.)} $flop {\1}]
  } else {
    fail "$chains_file:$line_number: line not understood: $line"
  }
}
close $handle
if {$chain != 15} {
  fail "$chains_file holds [expr {$chain + 1}] chains, expected 16"
}
set seen {}
dict for {chain flops} $chain_flops {
  if {[llength $flops] != [dict get $chain_length $chain]} {
    fail "chain $chain lists [llength $flops] flops against its length [dict get $chain_length $chain]"
  }
  foreach flop $flops {
    if {[dict exists $seen $flop]} {
      fail "flop $flop stands in chain [dict get $seen $flop] and chain $chain"
    }
    dict set seen $flop $chain
  }
}
puts "chains: 16, [dict size $seen] flops, lengths [join [dict values $chain_length] { }]"

# Hold the chains against the netlist's scan flops
# An escaped name in the netlist starts with a backslash, which is not part of the name.
puts "reading $netlist"
set handle [open $netlist]
set text [read $handle]
close $handle
set scan_flops 0
foreach {match master name} [regexp -all -inline -line {^\s*(SDFH\w+)\s+\\?(\S+)\s*\(} $text] {
  incr scan_flops
  if {![dict exists $seen $name]} {
    fail "scan flop $name ($master) is in no chain"
  }
  dict unset seen $name
}
if {[dict size $seen] > 0} {
  fail "[dict size $seen] listed flops are not scan flops of the netlist, such as [lindex [dict keys $seen] 0]"
}
puts "netlist: $scan_flops scan flops, each in exactly one chain"

# Write a copy of the netlist on the RVT models
# The kit ships models for its RVT cells only, and the other thresholds have the same function.
regsub -all {(\m\w+_ASAP7_75t_)(L|SL)\M} $text {\1R} text
set handle [open $output_dir/netlist.v w]
puts -nonewline $handle $text
close $handle
unset text

# Build the simulation, unless the same sources were built before
set build_dir $output_dir/obj
set sources [concat $cell_models $memory_models $output_dir/netlist.v $script_dir/scan_tb.sv]
set digest [exec sha1sum {*}$sources]
set stamp $build_dir/sources.sha1
if {[file isfile $stamp] && [file isfile $build_dir/scan_tb] && [read [open $stamp]] eq "$digest\n"} {
  puts "reusing the simulation built from the same sources in $build_dir"
} else {
  file delete -force $build_dir
  set command [list verilator --binary --timing -j $threads --top-module scan_tb \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --x-initial unique --x-assign unique \
    -CFLAGS -O1 -Mdir $build_dir -o scan_tb {*}$sources]
  puts "building the simulation in $build_dir"
  set start [clock seconds]
  if {[catch {exec {*}$command > $output_dir/build.log 2>@1} message]} {
    puts [exec tail -20 $output_dir/build.log]
    fail "the simulation did not build, see $output_dir/build.log"
  }
  set handle [open $stamp w]
  puts $handle $digest
  close $handle
  puts "built in [expr {[clock seconds] - $start}] s"
}

# Shift every chain twice its longest length and a margin
# The first pass loads each chain with a known pattern and the second unloads all of it.
set longest 0
set plusargs {}
dict for {chain length} $chain_length {
  lappend plusargs +length$chain=$length
  set longest [expr {max($longest, $length)}]
}
set shifts [expr {2 * $longest + $margin}]
lappend plusargs +shifts=$shifts +seed=$seed +verilator+rand+reset+2 +verilator+seed+$seed
puts "running $shifts shifts per group with seed $seed"
set start [clock seconds]
set status [catch {exec $build_dir/scan_tb {*}$plusargs > $output_dir/run.log 2>@1} message]
puts "ran in [expr {[clock seconds] - $start}] s"
set handle [open $output_dir/run.log]
set log [read $handle]
close $handle
set passed 0
foreach line [split $log \n] {
  if {[regexp {^(capture|shift|chain|groups|activity|SCAN)} $line]} {
    puts $line
  }
  if {$line eq "SCAN PASS"} {
    set passed 1
  }
}

# Summarize
set chain_lines [regexp -all -line -inline {^chain \d+ group \d+ length \d+ checked \d+ mismatches \d+ pass$} $log]
set handle [open $output_dir/scan_shift.txt w]
puts $handle "netlist [file normalize $netlist]"
puts $handle "chains [file normalize $chains_file]"
puts $handle "scan_flops $scan_flops"
puts $handle "shifts_per_group $shifts"
puts $handle "chains_passed [llength $chain_lines]"
foreach {match group rate} [regexp -all -line -inline {^activity group (\d+) toggles \d+ shifts \d+ rate (\S+)$} $log] {
  puts $handle "toggle_rate $group $rate"
}
puts $handle "result [expr {$passed && !$status && [llength $chain_lines] == 16 ? {pass} : {FAIL}}]"
close $handle
if {$status || !$passed || [llength $chain_lines] != 16} {
  fail "[llength $chain_lines] of 16 chains passed, see $output_dir/run.log"
}
if {[llength [regexp -all -line -inline {^activity group} $log]] != 4} {
  fail "the toggle rate of each group was not reported"
}
puts "SCAN PASS: 16 chains, $scan_flops flops, summary in $output_dir/scan_shift.txt"
