# Scan chain description
source flow/settings.tcl
set input_db [expr {[info exists ::env(CHAIN_DB)] ? $::env(CHAIN_DB) : "build/eco/mts_sorter.odb"}]
set chain_list [expr {[info exists ::env(CHAIN_LIST)] ? $::env(CHAIN_LIST) : "build/scan_chains/scan_chains.txt"}]
set output [expr {[info exists ::env(CHAIN_OUTPUT)] ? $::env(CHAIN_OUTPUT) : "build/views/scan"}]

proc fail {message} {
  puts "Chains FAIL: $message"
  exit 1
}

# Remove the tables of an earlier run
foreach file {chains.txt chains.csv chain_flops.csv} {
  file delete $output/$file
}

# Read the routed design and the cells' functions
foreach file [list $input_db $chain_list] {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "missing or empty input $file"
  }
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $input_db
set block [ord::get_db_block]
puts "Chains: read $input_db"

# Read the chain list
# A chain is a header line, chain K scan_in[K] scan_out[K] LENGTH, followed by its flops in shift
# order from scan_in, one a line.
set listed {}
set listed_length {}
set chain -1
set handle [open $chain_list]
set line_number 0
while {[gets $handle line] >= 0} {
  incr line_number
  if {[string trim $line] eq ""} continue
  if {[regexp {^chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+)$} $line -> number in out length]} {
    if {$number != $chain + 1 || $in != $number || $out != $number} {
      fail "$chain_list:$line_number: chain $number out of order or on the wrong ports"
    }
    set chain $number
    dict set listed $chain {}
    dict set listed_length $chain $length
  } elseif {[regexp {^  (\S+)$} $line -> flop] && $chain >= 0} {
    dict lappend listed $chain $flop
  } else {
    fail "$chain_list:$line_number: line not understood: $line"
  }
}
close $handle
if {[dict size $listed] != $scan_chains} {
  fail "$chain_list holds [dict size $listed] chains, expected $scan_chains"
}
dict for {chain flops} $listed {
  if {[llength $flops] != [dict get $listed_length $chain]} {
    fail "$chain_list: chain $chain lists [llength $flops] flops against its length [dict get $listed_length $chain]"
  }
}
puts "Chains: read $scan_chains chains from $chain_list"

# Classify a cell by its Liberty function
# A stage on a scan path is a buffer (A), an inverter (!A) or a scan flop, whose SI-to-QN polarity
# comes from the next_state of its Liberty flip-flop with SE high.
proc output_function {master pin} {
  set cell [lindex [get_lib_cells -quiet */$master] 0]
  if {$cell eq ""} {
    return ""
  }
  set port [lindex [get_lib_pins -quiet -of_objects $cell -filter "name == $pin"] 0]
  if {$port eq ""} {
    return ""
  }
  return [string map {" " "" "(" "" ")" ""} [get_property $port function]]
}
proc liberty_text {master} {
  global slow_libs
  foreach lib $slow_libs {
    if {![string match *SEQ* [file tail $lib]]} continue
    if {![info exists ::liberty_cache($lib)]} {
      set handle [open $lib rb]
      set text [read $handle]
      close $handle
      if {[string match *.gz $lib]} {
        set text [zlib gunzip $text]
      }
      set ::liberty_cache($lib) $text
    }
    set start [string first "cell ($master)" $::liberty_cache($lib)]
    if {$start >= 0} {
      set end [string first "\n  cell (" $::liberty_cache($lib) [expr {$start + 1}]]
      return [string range $::liberty_cache($lib) $start [expr {$end < 0 ? "end" : $end}]]
    }
  }
  return ""
}

# What a flop captures: the constant of a tie cell on its D input, or data
proc flop_captures {inst} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return data
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[string match TIELO* [$master getName]]} {
      return 0
    }
    if {[string match TIEHI* [$master getName]]} {
      return 1
    }
  }
  return data
}

proc scan_flop_inverts {master output_pin} {
  if {[info exists ::flop_inverts($master)]} {
    return $::flop_inverts($master)
  }
  set text [liberty_text $master]
  if {![regexp {ff\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)} $text -> state state_n] ||
      ![regexp {next_state\s*:\s*"([^"]+)"} $text -> next]} {
    error "no flip-flop group in the Liberty cell $master"
  }
  set function [output_function $master $output_pin]
  set values {}
  foreach scan_in {0 1} {
    set expression [string map {* && + ||} $next]
    foreach {pin value} [list SE 1 SI $scan_in D 0] {
      set expression [regsub -all "\\m$pin\\M" $expression $value]
    }
    set next_value [expr $expression]
    if {$function eq $state} {
      lappend values $next_value
    } elseif {$function eq $state_n || $function eq "!$state"} {
      lappend values [expr {!$next_value}]
    } else {
      error "output $output_pin of $master has the function '$function'"
    }
  }
  switch -- $values {
    {0 1} { set ::flop_inverts($master) 0 }
    {1 0} { set ::flop_inverts($master) 1 }
    default { error "$master does not pass SI to $output_pin with SE high" }
  }
  return $::flop_inverts($master)
}

# Find the one driver of a net, as an iterm, or the port when a primary input drives it
proc net_driver {net} {
  if {$net eq "NULL"} {
    error "an open pin"
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers $bterm
    }
  }
  if {[llength $drivers] != 1} {
    error "net [$net getName] has [llength $drivers] drivers"
  }
  return [lindex $drivers 0]
}
proc stage_input {inst master pin} {
  set function [output_function $master $pin]
  if {![regexp {^(!?)(\w+)$} $function -> invert input_pin] || [$inst findITerm $input_pin] eq "NULL" ||
      [[$inst findITerm $input_pin] getNet] eq "NULL"} {
    error "[$inst getName] ($master) has the function '$function', so it is no buffer or inverter"
  }
  return [list [[$inst findITerm $input_pin] getNet] [expr {$invert eq "!"}]]
}

# Walk back through buffers and inverters to the next scan flop or port
# It returns {kind name net inversions buffers inverters}, where kind is flop or port and net is
# the flop's SI net.
proc scan_stage {net} {
  set inversions 0
  set buffers 0
  set inverters 0
  while 1 {
    set driver [net_driver $net]
    if {[string match *dbBTerm* $driver]} {
      return [list port [$driver getName] "" $inversions $buffers $inverters]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set pin [[$driver getMTerm] getName]
    if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
      incr inversions [scan_flop_inverts $master $pin]
      return [list flop [$inst getName] [[$inst findITerm SI] getNet] $inversions $buffers $inverters]
    }
    lassign [stage_input $inst $master $pin] net invert
    if {$invert} {
      incr inversions
      incr inverters
    } else {
      incr buffers
    }
    if {$buffers + $inverters > 200} {
      error "more than 200 buffers and inverters in a row, the last [$inst getName]"
    }
  }
}

# Walk back from a flop's clock pin to its group mux
# The mux passes the shift clock of its group in shift and the capture clock otherwise. Buffers,
# inverters and clock gates on the way are passed, and the inversions counted.
proc clock_through {net stop} {
  set inversions 0
  for {set depth 0} {$depth < 100} {incr depth} {
    set driver [net_driver $net]
    if {[string match *dbBTerm* $driver]} {
      return [list port [$driver getName] $inversions]
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if {[regexp $stop $name]} {
      return [list cell $name $inversions]
    }
    set master [[$inst getMaster] getName]
    set pin [[$driver getMTerm] getName]
    if {[$inst findITerm GCLK] ne "NULL" && $pin eq "GCLK"} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    lassign [stage_input $inst $master $pin] net invert
    incr inversions $invert
  }
  error "clock net [$net getName] passes more than 100 cells"
}
proc flop_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  set key [$net getName]
  if {[info exists ::clock_of($key)]} {
    return $::clock_of($key)
  }
  lassign [clock_through $net {^u_clock\.u_(group_mux\d|ring_mux)\.u_cell$}] kind mux inversions
  if {$kind ne "cell"} {
    error "its clock comes from port $mux without a group mux"
  }
  set mux_inst [[ord::get_db_block] findInst $mux]
  lassign [clock_through [[$mux_inst findITerm A1] getNet] {^u_clock\.u_shift_gate\d\.u_cell$}] kind gate shift_inversions
  if {$kind ne "cell" || ![regexp {u_shift_gate(\d)\.} $gate -> group]} {
    error "the shift input of $mux comes from $gate, not from a shift clock gate"
  }
  lassign [clock_through [[$mux_inst findITerm B1] getNet] {^$}] kind capture capture_inversions
  if {$kind ne "port"} {
    error "the capture input of $mux comes from $capture, not from a port"
  }
  if {($inversions + $shift_inversions) % 2 || ($inversions + $capture_inversions) % 2} {
    error "its clock is inverted on the way from $mux"
  }
  set ::clock_of($key) [list $group $capture]
  return $::clock_of($key)
}

# Spell a name as the netlist does
# The database and the chain list escape the brackets of a name, which the netlist's escaped
# identifiers hold bare, so the tables give the names as the netlist has them.
proc plain {name} {
  return [regsub -all {\\(.)} $name {\1}]
}

# Trace each chain from scan_out back to scan_in
set scan_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
    dict set scan_flops [$inst getName] 1
  }
}
set chains_per_group [expr {$scan_chains / $scan_groups}]
set rows {}
set flop_rows {}
set capture_values {}
set traced {}
set differences {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set scan_in "scan_in\[$chain\]"
  if {$scan_out eq "NULL" || [$block findBTerm $scan_in] eq "NULL"} {
    fail "chain $chain has no port scan_in\[$chain\] or scan_out\[$chain\]"
  }
  set stages {}
  set net [$scan_out getNet]
  set sink "scan_out\[$chain\]"
  while 1 {
    if {[catch {scan_stage $net} stage]} {
      fail "chain $chain, at $sink: $stage"
    }
    lassign $stage kind name net inversions buffers inverters
    set stages [linsert $stages 0 [list $name $inversions $buffers $inverters]]
    if {$kind eq "port"} {
      if {$name ne $scan_in} {
        fail "chain $chain reaches port $name, not $scan_in"
      }
      break
    }
    if {[dict exists $traced $name]} {
      fail "chain $chain passes $name, which chain [dict get $traced $name] passes too"
    }
    dict set traced $name $chain
    set sink $name
  }

  # Sum the chain's stages from scan_in
  # Each stage holds a flop, or scan_in for the first, with the cells after it toward scan_out.
  set flops [lmap stage [lrange $stages 1 end] { lindex $stage 0 }]
  set length [llength $flops]
  if {$length == 0} {
    fail "chain $chain holds no flop"
  }
  set flop_inversions 0
  set buffers 0
  set inverters 0
  set groups {}
  set capture_clocks {}
  set tied 0
  set running [lindex $stages 0 1]
  set position 0
  set chain_rows {}
  foreach stage [lrange $stages 1 end] {
    lassign $stage name count
    incr position
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {[catch {flop_clock $inst} clock]} {
      fail "chain $chain, flop $name: $clock"
    }
    lassign $clock group capture
    dict incr groups $group
    dict incr capture_clocks $capture
    set captures [flop_captures $inst]
    if {$captures ne "data"} {
      incr tied
    }
    dict set capture_values [plain $name] $captures
    lappend chain_rows [list $chain $position [plain $name] $master clk_shift$group $capture $running]
    incr running $count
    incr flop_inversions [scan_flop_inverts $master QN]
  }
  foreach stage $stages {
    lassign $stage name count stage_buffers stage_inverters
    incr buffers $stage_buffers
    incr inverters $stage_inverters
  }
  set inversions $running

  # Count the inversions from each flop's output on to scan_out
  foreach row $chain_rows {
    lappend flop_rows [list {*}$row [expr {$inversions - [lindex $row 6] - [scan_flop_inverts [lindex $row 3] QN]}]]
  }
  if {[dict size $groups] != 1} {
    fail "chain $chain crosses shift groups: [dict keys $groups]"
  }
  set group [lindex [dict keys $groups] 0]
  if {$group != $chain / $chains_per_group} {
    fail "chain $chain shifts on clk_shift$group, but the chain's ports belong to group [expr {$chain / $chains_per_group}]"
  }

  # Hold the traced chain against the list
  set expected [dict get $listed $chain]
  if {$flops ne $expected} {
    for {set index 0} {$index < max($length, [llength $expected])} {incr index} {
      if {[lindex $flops $index] ne [lindex $expected $index]} break
    }
    lappend differences "chain $chain: position [expr {$index + 1}] holds [lindex $flops $index] in the design and\
      [lindex $expected $index] in the list ($length traced, [llength $expected] listed)"
  }
  set capture [join [lmap {clock count} [lsort -stride 2 $capture_clocks] { expr {"$clock $count"} }] ", "]
  lappend rows [list $chain "scan_in\[$chain\]" "scan_out\[$chain\]" clk_shift$group $group $length \
    $flop_inversions $inverters $buffers $inversions [expr {$inversions % 2 ? "inverted" : "true"}] \
    [plain [lindex $flops 0]] [plain [lindex $flops end]] $capture $tied]
  puts "Chains: chain $chain traced, $length flops, $inversions inversions"
}
if {[llength $differences]} {
  foreach difference $differences {
    puts "Chains FAIL: $difference"
  }
  fail "[llength $differences] of $scan_chains chains in the design differ from $chain_list"
}
set untraced {}
foreach name [dict keys $scan_flops] {
  if {![dict exists $traced $name]} {
    lappend untraced $name
  }
}
if {[llength $untraced]} {
  fail "[llength $untraced] scan flops lie on no chain, such as [lindex $untraced 0]"
}

# Write the chain table as CSV and text, and each flop's place
proc csv_line {values} {
  join [lmap value $values { expr {[regexp {[,"]} $value] ? "\"[string map {\" \"\"} $value]\"" : $value} }] ,
}
file mkdir $output
set header {chain scan_in scan_out shift_clock group length flop_inversions inverters buffers inversions
  polarity first_flop last_flop capture_clocks tied_flops}
set source "Generated by flow/chain_description.tcl from $input_db and $chain_list"
set handle [open $output/chains.csv w]
puts $handle "# $source"
puts $handle [csv_line $header]
foreach row $rows {
  puts $handle [csv_line $row]
}
close $handle

set handle [open $output/chain_flops.csv w]
puts $handle "# $source"
puts $handle [csv_line {chain position flop cell shift_clock capture_clock inversions_to_si inversions_to_scan_out captures}]
foreach row $flop_rows {
  puts $handle [csv_line [list {*}$row [dict get $capture_values [lindex $row 2]]]]
}
close $handle

# Write the text tables
proc text_table {handle columns rows} {
  set widths [lmap column $columns { string length $column }]
  foreach row $rows {
    set widths [lmap width $widths value $row { expr {max($width, [string length $value])} }]
  }
  set format [join [lmap width $widths { expr {"%-${width}s"} }] "  "]
  set rule [join [lmap width $widths { string repeat = $width }] "  "]
  puts $handle $rule
  puts $handle [string trimright [format $format {*}$columns]]
  puts $handle $rule
  foreach row $rows {
    puts $handle [string trimright [format $format {*}$row]]
  }
  puts $handle $rule
}
set lengths [lmap row $rows { lindex $row 5 }]
set handle [open $output/chains.txt w]
puts $handle "Scan chains of mts_sorter"
puts $handle $source
puts $handle ""
puts $handle "[llength $rows] chains, [dict size $scan_flops] scan flops, [tcl::mathfunc::min {*}$lengths] to\
  [tcl::mathfunc::max {*}$lengths] flops a chain."
puts $handle ""
text_table $handle {chain scan_in scan_out clock group length inversions polarity first_flop last_flop} \
  [lmap row $rows { lmap index {0 1 2 3 4 5 9 10 11 12} { lindex $row $index } }]
puts $handle ""
puts $handle "Inversions count every inverting stage from scan_in to scan_out, one for each scan flop (SI to QN)"
puts $handle "and one for each inverter. With polarity true, scan_out shows the bit given at scan_in LENGTH shifts"
puts $handle "of the group before, and with polarity inverted, its complement."
puts $handle ""
text_table $handle {chain flop_stages inverters buffers capture_clocks tied_flops} \
  [lmap row $rows { lmap index {0 6 7 8 13 14} { lindex $row $index } }]
puts $handle ""
puts $handle "A tied flop has its D input on a tie cell, so it captures that constant in every capture cycle. The"
puts $handle "spare flops are tied low and capture 0. chain_flops.csv gives each flop's capture as 0, 1 or data."

close $handle
puts "Chains: [llength $rows] chains and [dict size $scan_flops] flops traced, written to $output"
