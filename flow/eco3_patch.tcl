# Abort disable ECO: gates on spare cells
source flow/settings.tcl
set input_db build/eco2/final/mts_sorter.odb
source flow/open.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set output build/eco3/patch
file mkdir $output
source flow/eco2_cells.tcl

# Pins of each spare kind
set kind_pins {
  inv {A} nand {A B} nor {A B} aoi {A1 A2 B1 B2} oai {A1 A2 B1 B2}
  and {A B} or {A B} xor {A B} buf {A} flop {D}
}

proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Net of a table reference: a net name, INSTANCE/PIN, or @gate for a patch gate's output
proc find_net {block reference} {
  global gate_nets
  if {[string index $reference 0] eq "@"} {
    set gate [string range $reference 1 end]
    if {![dict exists $gate_nets $gate]} {
      error "ECO: gate $gate is used before the table defines it"
    }
    return [dict get $gate_nets $gate]
  }
  set net [$block findNet $reference]
  if {$net ne "NULL"} {
    return $net
  }
  set split [string last / $reference]
  if {$split > 0} {
    set inst [$block findInst [string range $reference 0 [expr {$split - 1}]]]
    if {$inst ne "NULL"} {
      set iterm [$inst findITerm [string range $reference [expr {$split + 1}] end]]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        return [$iterm getNet]
      }
    }
  }
  error "ECO: no net $reference in release 1.4's netlist"
}

# Root of a flop's clock, through clock buffers and inverters
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while 1 {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV|HB)} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Read the table
set table {}
set cuts {}
set handle [open eco/abort_disable/gates.txt]
while {[gets $handle line] >= 0} {
  set line [string trim [regsub {#.*} $line ""]]
  if {$line eq ""} continue
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    gate {
      lassign $words - name kind
      if {![dict exists $kind_pins $kind]} {
        error "ECO: gate $name has an unknown kind $kind"
      }
      set pins {}
      set options {}
      foreach word [lrange $words 3 end] {
        lassign [split $word =] key value
        if {[lsearch -exact [dict get $kind_pins $kind] $key] >= 0} {
          dict set pins $key $value
        } else {
          dict set options $key $value
        }
      }
      if {[lsort [dict keys $pins]] ne [lsort [dict get $kind_pins $kind]]} {
        error "ECO: gate $name does not give every input of a $kind"
      }
      lappend table [list $name $kind $pins $options]
    }
    cut {
      lassign $words - inst_name pin_name from to
      lappend cuts [list $inst_name $pin_name $from $to]
    }
    default {
      error "ECO: unread line in the gate table: $line"
    }
  }
}
close $handle
puts "ECO: [llength $table] gates and [llength $cuts] cut pins in the table"

# Check every cut pin against release 1.4's netlist
set cut_cells {}
foreach cut $cuts {
  lassign $cut inst_name pin_name from to
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "ECO: no cell $inst_name for a cut pin"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $from} {
    error "ECO: $inst_name/$pin_name is not on net $from"
  }
  dict lappend cut_cells [string range $to 1 end] $inst
}

# Free spares by kind
# A spare is free while its output is open, or a flop while its D pin is on its cluster's tie.
set free {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_([a-z]+)(\d+)$} [$inst getName] - cluster kind]} continue
  if {$kind eq "tie"} continue
  if {$kind eq "flop"} {
    set net [[$inst findITerm D] getNet]
    set used [expr {$net eq "NULL" || ![string match spare_*_tie0_low [$net getName]]}]
  } else {
    set used [expr {[[$inst findITerm Y] getNet] ne "NULL"}]
  }
  if {!$used} {
    dict lappend free $kind $inst
  }
}

# Map each gate onto the nearest free spare of its kind
# The anchor is the centre of the cells that the gate joins, existing cells and gates already
# mapped. A gate's loads among later gates are not yet placed, so a buffer row lists its loads
# first in the table.
set gate_nets {}
set gate_cells {}
set gate_distances {}
set touched {}
set report [open $output/patch.txt w]
puts $report [format "%-24s %-5s %-22s %9s %s" gate kind spare distance "free spares left in the cluster"]
foreach row $table {
  lassign $row name kind pins options
  set places {}
  dict for {pin reference} $pins {
    if {[string index $reference 0] eq "@" && ![dict exists $gate_nets [string range $reference 1 end]]} continue
    if {[string index $reference 0] eq "@" && [dict exists $gate_cells [string range $reference 1 end]]} {
      lappend places [centre [dict get $gate_cells [string range $reference 1 end]]]
    } else {
      set driver [net_driver [find_net $block $reference]]
      if {$driver ne "NULL"} {
        lappend places [centre [$driver getInst]]
      }
    }
  }
  if {[dict exists $cut_cells $name]} {
    foreach inst [dict get $cut_cells $name] {
      lappend places [centre $inst]
    }
  }
  foreach other $table {
    lassign $other other_name - other_pins
    if {[dict exists $gate_cells $other_name] && [lsearch -exact [dict values $other_pins] @$name] >= 0} {
      lappend places [centre [dict get $gate_cells $other_name]]
    }
  }
  if {[dict exists $options near]} {
    set near [dict get $options near]
    if {[string match *,* $near]} {
      set places [list [split $near ,]]
    } elseif {[$block findInst $near] ne "NULL"} {
      set places [list [centre [$block findInst $near]]]
    } else {
      error "ECO: gate $name is to go near $near, which is neither a place nor a cell"
    }
  }
  if {[llength $places] == 0} {
    error "ECO: gate $name joins no placed cell"
  }
  set anchor_x 0.0
  set anchor_y 0.0
  foreach place $places {
    set anchor_x [expr {$anchor_x + [lindex $place 0] / [llength $places]}]
    set anchor_y [expr {$anchor_y + [lindex $place 1] / [llength $places]}]
  }

  # Pick the nearest free spare, a flop only on a clock tree whose root matches its clock option
  set best NULL
  set best_distance 1e9
  if {![dict exists $free $kind]} {
    error "ECO: no free spare $kind for gate $name"
  }
  foreach inst [dict get $free $kind] {
    if {$kind eq "flop"} {
      set root [net_driver [clock_root $inst]]
      if {$root eq "NULL" || ![string match [dict get $options clock] [[$root getInst] getName]]} continue
    }
    lassign [centre $inst] x y
    set distance [expr {hypot($x - $anchor_x, $y - $anchor_y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "ECO: no free spare $kind fits gate $name"
  }
  dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $best]
  dict set gate_cells $name $best

  # Give the gate its output net
  if {$kind eq "flop"} {
    set net [[$best findITerm QN] getNet]
  } else {
    set net [odb::dbNet_create $block eco3_$name]
    [$best findITerm Y] connect $net
  }
  dict set gate_nets $name $net
  dict set touched [$net getName] 1

  dict set gate_distances $name $best_distance
  puts "ECO: gate $name on [$best getName], [format %.1f $best_distance] um from its anchor"
}

# Report each gate's spare with the free spares that its cluster keeps
foreach row $table {
  lassign $row name kind
  set inst [dict get $gate_cells $name]
  regexp {^spare_(\d+)_} [$inst getName] - cluster
  set left 0
  dict for {other_kind cells} $free {
    foreach other $cells {
      if {[string match spare_${cluster}_* [$other getName]]} {
        incr left
      }
    }
  }
  puts $report [format "%-24s %-5s %-22s %6.1f um %d" $name $kind [$inst getName] [dict get $gate_distances $name] $left]
}

# Join the gates' inputs
# Each input leaves its cluster's tie for the net that the table gives it.
foreach row $table {
  lassign $row name kind pins
  set inst [dict get $gate_cells $name]
  dict for {pin reference} $pins {
    set iterm [$inst findITerm $pin]
    set tie [$iterm getNet]
    if {$tie eq "NULL" || ![string match spare_*_tie0_low [$tie getName]]} {
      error "ECO: [$inst getName]/$pin is not on its tie"
    }
    dict set touched [$tie getName] 1
    $iterm disconnect
    set net [find_net $block $reference]
    $iterm connect $net
    dict set touched [$net getName] 1
  }
}

# Move the cut pins onto the gates' outputs
foreach cut $cuts {
  lassign $cut inst_name pin_name from to
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  $iterm disconnect
  $iterm connect [dict get $gate_nets [string range $to 1 end]]
  dict set touched $from 1
  puts "ECO: $inst_name/$pin_name moves from $from to [[dict get $gate_nets [string range $to 1 end]] getName]"
}
close $report

# Check that no spare tie is left without a load
foreach inst [$block getInsts] {
  if {[string match spare_*_tie0 [$inst getName]]} {
    set net [[$inst findITerm L] getNet]
    if {[llength [$net getITerms]] < 2} {
      puts "ECO: [$inst getName] drives no input now"
    }
  }
}

write_names $output/touched_nets.txt $touched
set patch_cells {}
foreach inst [dict values $gate_cells] {
  dict set patch_cells [$inst getName] 1
}
write_names $output/patch_cells.txt $patch_cells
puts "ECO: [dict size $gate_cells] spares used, [dict size $touched] nets touched"
write_db $output/mts_sorter.odb
write_verilog $output/mts_sorter.v
