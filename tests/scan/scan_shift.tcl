# Scan shift simulation of a stitched netlist
#
# SCAN_SIM=COMMAND tclsh tests/scan/scan_shift.tcl NETLIST CHAINS OUTPUT_DIR [SEED]

if {[llength $argv] < 3 || [llength $argv] > 4} {
  puts stderr "usage: tclsh tests/scan/scan_shift.tcl NETLIST CHAINS OUTPUT_DIR \[SEED\]"
  exit 2
}
lassign $argv netlist chains_file output_dir seed
if {$seed eq ""} {
  set seed 1
}
set script_dir [file dirname [file normalize [info script]]]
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
if {![info exists ::env(SCAN_SIM)] || [string trim $::env(SCAN_SIM)] eq ""} {
  fail "SCAN_SIM is not set, so there is no simulator command to run"
}
set simulator $::env(SCAN_SIM)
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

# Read the netlist's cells
# A statement ends at a semicolon. A net keeps the backslash of an escaped name, so it is never
# taken for a bit of a bus of the same spelling, while an instance name drops it, as the list does.
puts "reading $netlist"
set handle [open $netlist]
set text [read $handle]
close $handle
set statements [split $text ";"]
if {![regexp {^\s*module mts_sorter\s*\(} [lindex $statements 0]] || [string trim [lindex $statements end]] ne "endmodule"} {
  fail "$netlist does not hold the module mts_sorter alone"
}
set ports {}
set scan_list {}
set cells 0
foreach statement [lrange $statements 1 end-1] {
  set statement [string trim $statement]
  if {[regexp {^(input|output|inout|wire)\s} $statement -> kind]} {
    if {$kind ne "wire"} {
      lappend ports [regsub -all {\s+} $statement { }]
    }
    continue
  }

  # Split an instance into cell, name and pins
  set open [string first ( $statement]
  set header [string trim [string range $statement 0 $open-1]]
  set space [string first " " $header]
  set master [string range $header 0 $space-1]
  set name [string trim [string range $header $space end]]
  if {[string index $name 0] eq "\\"} {
    set name [string range $name 1 end]
  }
  if {$open < 0 || [string index $statement end] ne ")" || ![string is wordchar -strict $master] ||
      $name eq "" || [regexp {\s} $name]} {
    fail "$netlist: statement not understood: [string range $statement 0 120]"
  }
  if {[info exists cell_master($name)]} {
    fail "$netlist: instance $name appears twice"
  }
  set cell_master($name) $master
  incr cells
  if {[string match SDFH* $master]} {
    lappend scan_list $name
  }
  set body [string trim [string range $statement $open+1 end-1]]
  if {$body eq ""} continue
  if {[string index $body end] ne ")"} {
    fail "$netlist: pins of $name not understood"
  }
  foreach connection [split [string map {")," \x01} [string range $body 0 end-1]] \x01] {
    set connection [string trim $connection]
    set paren [string first ( $connection]
    set pin [string range $connection 1 $paren-1]
    set net [string trim [string range $connection $paren+1 end]]
    if {[string index $connection 0] ne "." || ![string is wordchar -strict $pin] || [string match {*[()]*} $net]} {
      fail "$netlist: pin of $name not understood: [string range $connection 0 120]"
    }
    if {$net eq ""} continue
    if {$pin in {Y Q QN CON SN GCLK H L}} {
      if {[info exists driver($net)]} {
        set shorted($net) 1
      }
      set driver($net) [list $name $master $pin]
    } elseif {$pin eq "A"} {
      set cell_input($name) $net
    } elseif {$pin eq "SI"} {
      set scan_input($name) $net
    }
  }
}
foreach port {{input [15:0] scan_in} {output [15:0] scan_out}} {
  if {$port ni $ports} {
    fail "$netlist does not declare $port"
  }
}
unset statements
puts "netlist: $cells cells read"

# Hold the chains against the netlist's scan flops
set scan_flops [llength $scan_list]
foreach name $scan_list {
  if {![dict exists $seen $name]} {
    fail "scan flop $name ($cell_master($name)) is in no chain"
  }
  dict unset seen $name
}
if {[dict size $seen] > 0} {
  fail "[dict size $seen] listed flops are not scan flops of the netlist, such as [lindex [dict keys $seen] 0]"
}
puts "netlist: $scan_flops scan flops, each in exactly one chain"

# Walk back from a net to the scan flop or scan input that drives it
# Hold repair can put buffers, delay cells and inverters on a scan path. The walk passes them and
# counts the inversions, and it stops at any other cell.
proc scan_source {net} {
  if {$net eq ""} {
    error "its SI pin is open"
  }
  set inversions 0
  set cells 0
  while {![regexp {^scan_in\[\d+\]$} $net]} {
    if {[info exists ::shorted($net)]} {
      error "net $net has more than one driver"
    }
    if {![info exists ::driver($net)]} {
      error "net $net has no driver"
    }
    lassign $::driver($net) name master pin
    if {[string match SDFH* $master]} {
      return [list $name [expr {$inversions + ($pin eq "QN")}] $cells]
    }
    if {![regexp {^(BUF|HB\d|INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$} $master -> kind] || $pin ne "Y" ||
        ![info exists ::cell_input($name)]} {
      error "net $net comes from $master $name, which is no buffer, inverter or scan flop"
    }
    if {$cells >= 100} {
      error "the path passes more than 100 buffers and inverters, the last $name"
    }
    if {$kind in {INV CKINV}} {
      incr inversions
    }
    incr cells
    set net $::cell_input($name)
  }
  return [list $net $inversions $cells]
}

# Trace every link of each chain against the list
# A chain of QN flops inverts once per flop, so the bench expects the parity of the chain length
# between scan_in and scan_out. Every other inverter on the path must come in pairs.
puts "tracing each chain from scan_out back to scan_in"
set differences {}
set path_cells 0
set links 0
dict for {chain flops} $chain_flops {
  set length [llength $flops]
  set previous "scan_in\[$chain\]"
  set inversions 0
  set found [llength $differences]
  for {set position 0} {$position <= $length} {incr position} {
    incr links
    if {$position < $length} {
      set flop [lindex $flops $position]
      set sink "flop [expr {$position + 1}] $flop"
      set net [expr {[info exists scan_input($flop)] ? $scan_input($flop) : ""}]
      set expected "the list puts $previous before it"
    } else {
      set sink "scan_out\[$chain\]"
      set net $sink
      set expected "the list ends with $previous"
    }
    if {[catch {scan_source $net} result]} {
      lappend differences "chain $chain $sink: $result"
    } else {
      lassign $result source count buffers
      incr inversions $count
      incr path_cells $buffers
      if {$source ne $previous} {
        lappend differences "chain $chain $sink shifts from $source, but $expected"
      }
    }
    set previous $flop
  }
  if {[llength $differences] == $found && $inversions % 2 != $length % 2} {
    lappend differences "chain $chain inverts $inversions times from scan_in to scan_out, but the bench expects the\
      parity of its $length flops"
  }
}
if {[llength $differences] > 0} {
  foreach difference [lrange $differences 0 9] {
    puts "SCAN FAIL: $difference"
  }
  set count [llength $differences]
  fail "the netlist's chains differ from the list at [expr {$count == 1 ? {one point} : "$count points"}]"
}
puts "netlist: $links links follow the list from scan_in to scan_out, through $path_cells buffers and inverters"

# Write a copy of the netlist on the RVT models
# The kit ships models for its RVT cells only, and the other thresholds have the same function.
regsub -all {(\m\w+_ASAP7_75t_)(L|SL)\M} $text {\1R} text
set handle [open $output_dir/netlist.v w]
puts -nonewline $handle $text
close $handle
unset text

# List the simulation's sources
set files $output_dir/files.f
set handle [open $files w]
puts $handle [join [concat $cell_models $memory_models $output_dir/netlist.v $script_dir/scan_tb.sv] \n]
close $handle

# Shift every chain twice its longest length and a margin
# The first pass loads each chain with a known pattern and the second unloads all of it.
set longest 0
set plusargs {}
dict for {chain length} $chain_length {
  lappend plusargs +length$chain=$length
  set longest [expr {max($longest, $length)}]
}
set shifts [expr {2 * $longest + $margin}]
lappend plusargs +shifts=$shifts +seed=$seed

# Run the simulation from one start state and check its log
proc simulate {start log_file} {
  puts "running $::shifts shifts per group with seed $::seed, registers start $start"
  set begin [clock seconds]
  set status [catch {exec {*}$::simulator $::files $start $::seed {*}$::plusargs > $log_file 2>@1}]
  puts "ran in [expr {[clock seconds] - $begin}] s"
  set handle [open $log_file]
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
  set chains [llength [regexp -all -line -inline \
    {^chain \d+ group \d+ length \d+ checked \d+ mismatches \d+ pass$} $log]]
  return [list [expr {$passed && !$status && $chains == 16}] $chains $log]
}

# Shift from unknown, then from a random start
# The run from unknown shows that no unknown reaches a checked bit. The toggle rates come from the
# random start, because unknown flops unload without a toggle and would understate the rate.
lassign [simulate unknown $output_dir/run_unknown.log] unknown_passed unknown_chains
lassign [simulate random $output_dir/run.log] random_passed random_chains log
set chains_passed [expr {min($unknown_chains, $random_chains)}]
set passed [expr {$unknown_passed && $random_passed}]

# Summarize
set handle [open $output_dir/scan_shift.txt w]
puts $handle "netlist [file normalize $netlist]"
puts $handle "chains [file normalize $chains_file]"
puts $handle "scan_flops $scan_flops"
puts $handle "shifts_per_group $shifts"
puts $handle "chains_passed $chains_passed"
foreach {match group rate} [regexp -all -line -inline {^activity group (\d+) toggles \d+ shifts \d+ rate (\S+)$} $log] {
  puts $handle "toggle_rate $group $rate"
}
puts $handle "result [expr {$passed ? {pass} : {FAIL}}]"
close $handle
if {!$unknown_passed} {
  fail "$unknown_chains of 16 chains passed from unknown, see $output_dir/run_unknown.log"
}
if {!$random_passed} {
  fail "$random_chains of 16 chains passed from a random start, see $output_dir/run.log"
}
if {[llength [regexp -all -line -inline {^activity group} $log]] != 4} {
  fail "the toggle rate of each group was not reported"
}
puts "SCAN PASS: 16 chains, $scan_flops flops, summary in $output_dir/scan_shift.txt"
