# Dispatch stall ECO: new cells
source flow/settings.tcl
set input_db build/eco/mts_sorter.odb
source flow/open.tcl
set block [ord::get_db_block]
set db [ord::get_db]
source build/eco1/delta/delta.tcl
file mkdir build/eco1/add
source flow/eco1_cells.tcl

# Instance of a netlist name, whose brackets the database may hold escaped
proc find_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "ECO: no instance $name in the start database"
  }
  return $inst
}

# Net of a delta token
# A port's net is the one behind its input buffer, which keeps the port's single buffer load.
proc token_net {block token} {
  lassign $token kind first second
  switch $kind {
    new {
      set net [$block findNet $first]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $first]
      }
    }
    output -
    input {
      set iterm [[find_inst $block $first] findITerm $second]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "ECO: $first/$second has no net in the start database"
      }
    }
    port {
      set net [[$block findBTerm $first] getNet]
      set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
      if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} {
          set net [[$buffer findITerm Y] getNet]
        }
      }
    }
    default {
      error "ECO: unknown token $token"
    }
  }
  return $net
}

# Add the cells of the delta
# New flops come in as the kit's scan flop of the same drive and threshold, as the scan swap makes
# them. Their scan pins are joined in the scan stage.
set touched {}
set eco_names {}
set added 0
set swapped 0
foreach cell $eco_cells {
  lassign $cell name master_name connections
  if {[regexp $scan_master_pattern $master_name -> drive vt]} {
    set master_name SDFHx${drive}_ASAP7_75t_$vt
    incr swapped
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no master $master_name"
  }

  # Escape the brackets of a register's name, as the database holds those of the start
  set name [string map {[ \\[ ] \\]} $name]
  if {[$block findInst $name] ne "NULL"} {
    error "ECO: $name is already in the start database"
  }
  set inst [odb::dbInst_create $block $master $name]
  dict set eco_names [$inst getName] 1
  foreach connection $connections {
    lassign $connection pin token
    set net [token_net $block $token]
    [$inst findITerm $pin] connect $net
    dict set touched [$net getName] 1
  }
  incr added
}
puts "ECO: $added cells added, $swapped of them scan flops"

# Move the changed register inputs to the new logic
set reconnected 0
foreach entry $eco_reconnect {
  lassign $entry name pin token
  set iterm [[find_inst $block $name] findITerm $pin]
  set old [$iterm getNet]
  set net [token_net $block $token]
  $iterm disconnect
  $iterm connect $net
  dict set touched [$old getName] 1
  dict set touched [$net getName] 1
  incr reconnected
}
puts "ECO: $reconnected register inputs reconnected"

# Check that every new cell has all its logic inputs
foreach cell $eco_cells {
  set inst [$block findInst [lindex $cell 0]]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL" && $pin ni {CLK SI SE}} {
      error "ECO: [$inst getName]/$pin is open"
    }
  }
}
global_connect

set listing [open build/eco1/add/touched_nets.txt w]
puts $listing [join [lsort [dict keys $touched]] \n]
close $listing
write_eco_cells build/eco1/add/eco_cells.txt $eco_names
write_db build/eco1/add/mts_sorter.odb
