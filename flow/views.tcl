# Hand-off views of the routed block
source flow/settings.tcl
set view [expr {[info exists ::env(VIEW)] ? $::env(VIEW) : ""}]
set input_db [expr {[info exists ::env(VIEW_DB)] ? $::env(VIEW_DB) : "build/eco/mts_sorter.odb"}]
set output [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "build/views"}]
file mkdir $output
if {$view in {sdc sdc_check}} {
  set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : ""}]
  if {$mode ni {func shift}} {
    error "Views: VIEW_MODE must be func or shift, not '$mode'"
  }
  set sdc_file $output/mts_sorter.$mode.sdc
  set summary_file $output/sdc_$mode.summary
}
if {$view in {model check}} {
  set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : ""}]
  set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : ""}]
  if {$mode ni {func shift} || $corner ni {SS FF}} {
    error "Views: VIEW_MODE must be func or shift and VIEW_CORNER SS or FF, not '$mode' and '$corner'"
  }
  set library mts_sorter_${mode}_$corner
  set model $output/mts_sorter.$mode.$corner.lib
}

# Constraints in force
# The clocks, the ports' case values and the clocks at each port are compared between the
# session that writes a mode's SDC and the one that reads it back.
proc constraint_summary {} {
  sta::worst_slack_cmd max
  set summary {clock {} case {} domains {}}
  foreach clock [all_clocks] {
    dict set summary clock [get_name $clock] [get_property $clock is_generated]
  }
  foreach port [get_ports *] {
    set name [get_name $port]
    set value [sta::pin_case_logic_value [[sta::top_instance] find_pin $name]]
    if {$value in {0 1}} {
      dict set summary case $name $value
    }
    set domains [lsort [lmap clock [get_property $port clock_domains] { get_name $clock }]]
    if {[llength $domains]} {
      dict set summary domains $name $domains
    }
  }
  return $summary
}

proc worst_slacks {} {
  list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]
}

if {$view eq "abstract"} {
  puts "Views: abstract and parasitics of $input_db"
  read_db $input_db

  # Write the abstract
  write_abstract_lef -bloat_occupied_layers $output/mts_sorter.lef

  # Extract the routed wires
  # The eco stage's route.spef was extracted ahead of its repair and lacks the hold buffers, so the
  # final layout is extracted again here.
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $output/mts_sorter.spef

} elseif {$view eq "sdc"} {
  puts "Views: constraints of $mode as timed on the routed design"

  # Read the routed design at SS
  foreach library $slow_libs {
    read_liberty $library
  }
  read_db $input_db
  read_spef $output/mts_sorter.spef

  # Read the mode's constraints against the built tree
  # The port budgets name the register at each clock's mean arrival, which the constraints find
  # with a procedure of the sign-off installation. The timer writes that register's pin by name,
  # so the written file needs neither the procedure nor the installation.
  set ::clock_tree_built 1
  read_sdc constraints/mts_sorter.$mode.sdc
  set_propagated_clock [all_clocks]
  lassign [worst_slacks] setup hold
  puts [format "Views: %s with the block's constraints, setup WNS %.1f ps, hold WNS %.1f ps at SS" $mode $setup $hold]

  # Record what the read-back must find
  set handle [open $summary_file w]
  puts $handle [constraint_summary]
  close $handle

  # Write the constraints
  write_sdc -digits 4 $sdc_file.full

  # Drop the ports' driving cells
  # A port's driving cell would be counted into every arc of the model, and again by the driver
  # that the top places there.
  set handle [open $sdc_file.full]
  set lines [split [read -nonewline $handle] "\n"]
  close $handle
  file delete $sdc_file.full
  set handle [open $sdc_file w]
  puts $handle "# Sorter constraints, $mode mode, as timed on the routed block"
  set command ""
  set dropped 0
  foreach line $lines {
    append command $line "\n"
    if {[string index $line end] eq "\\"} continue
    if {[regexp {^\s*set_driving_cell\M} $command]} {
      incr dropped
    } else {
      puts -nonewline $handle $command
    }
    set command ""
  }
  close $handle
  puts "Views: wrote $sdc_file without its $dropped driving cells"

} elseif {$view eq "sdc_check"} {
  puts "Views: $sdc_file read back with the views alone"

  # Read the netlist view
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
  }
  foreach library $slow_libs {
    read_liberty $library
  }
  read_verilog $output/mts_sorter.v
  link_design mts_sorter
  read_spef $output/mts_sorter.spef

  # Refuse unresolved references
  # The chip's session has none of the block's own script files, and the timer only warns about a
  # name that matches nothing. While the SDC is read, a sourced file and an empty match are errors,
  # except for the timer's own look-ups with -quiet.
  rename source ::views_source
  proc source {args} {
    error "the SDC sources [lindex $args end], which a session with the views alone lacks"
  }
  set finders {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach finder $finders {
    rename $finder ::views_$finder
    proc $finder {args} [format {
      set found [::views_%1$s {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        error "%1$s $args matches nothing"
      }
      return $found
    } $finder]
  }
  set failed [catch {read_sdc $sdc_file} message]
  rename source {}
  rename ::views_source source
  foreach finder $finders {
    rename $finder {}
    rename ::views_$finder $finder
  }
  if {$failed} {
    error "Views: $sdc_file does not read back: $message"
  }

  # Compare with the writing session
  set handle [open $summary_file]
  set expected [read -nonewline $handle]
  close $handle
  set found [constraint_summary]
  foreach key {clock case domains} {
    set wrong {}
    dict for {name value} [dict get $expected $key] {
      if {![dict exists $found $key $name] || [dict get $found $key $name] ne $value} {
        lappend wrong $name
      }
    }
    dict for {name value} [dict get $found $key] {
      if {![dict exists $expected $key $name]} {
        lappend wrong $name
      }
    }
    if {[llength $wrong]} {
      error "Views: $sdc_file and the block's constraints differ in $key on [llength $wrong]: [lrange $wrong 0 9]"
    }
  }

  # Time the netlist view
  lassign [worst_slacks] setup hold
  set clocks [dict get $found clock]
  set line [format "%-5s SDC: %d clocks, %d generated, case analysis on %s, %d clocked ports, setup WNS %.1f ps, hold WNS %.1f ps at SS" \
    $mode [dict size $clocks] [llength [lsearch -all [dict values $clocks] 1]] \
    [join [dict keys [dict get $found case]] " and "] [dict size [dict get $found domains]] $setup $hold]
  set report [open $output/check_sdc_$mode.txt w]
  puts $report $line
  close $report
  puts "Views: $line"

} elseif {$view eq "model"} {
  puts "Views: timing model of $mode at $corner"

  # Check the constraints
  set sdc_file $output/mts_sorter.$mode.sdc
  set handle [open $sdc_file]
  set constraints [read $handle]
  close $handle
  if {[regexp -line {^\s*set_driving_cell} $constraints]} {
    error "Views: $sdc_file sets a driving cell"
  }

  # Read one corner's libraries
  # A session with both corners gives the fast model slow-corner figures, so each model is written
  # in a session of its own. The memories' typical view serves either corner.
  foreach vt {LVT RVT SLVT} {
    foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_${date}.lib*]
    }
  }
  foreach macro $macro_masters {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
  }
  read_db $input_db
  read_spef $output/mts_sorter.spef

  # Time the port budgets
  read_sdc $sdc_file
  lassign [worst_slacks] setup hold
  puts [format "Views: %s %s without port drivers, setup WNS %.1f ps, hold WNS %.1f ps" $mode $corner $setup $hold]

  # Write the model
  write_timing_model -library_name $library -cell_name mts_sorter $model

} elseif {$view eq "check"} {
  # Read the abstract's signal pins
  # Each model is read back alone, since a second library with the same cell keeps the first one's pins.
  read_lef $tech_lef
  read_lef $output/mts_sorter.lef
  set master [[ord::get_db] findMaster mts_sorter]
  if {$master eq "NULL"} {
    error "Views: $output/mts_sorter.lef has no macro mts_sorter"
  }
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      dict set pins [$mterm getName] [string map {inout bidirect} [string tolower [$mterm getIoType]]]
    }
  }

  # Read the model back
  read_liberty $model
  set ports {}
  foreach port [get_lib_pins $library/mts_sorter/*] {
    dict set ports [get_name $port] [get_property $port direction]
  }

  # Match its ports to the abstract
  set wrong {}
  dict for {name direction} $pins {
    if {![dict exists $ports $name] || [dict get $ports $name] ne $direction} {
      lappend wrong $name
    }
  }
  dict for {name direction} $ports {
    if {![dict exists $pins $name]} {
      lappend wrong $name
    }
  }
  if {[llength $wrong]} {
    error "Views: $model and the abstract differ on [llength $wrong] ports: [lrange $wrong 0 9]"
  }

  # Count its arcs
  set roles {setup 0 hold 0 {Reg Clk to Q} 0}
  foreach arc_set [[get_lib_cells $library/mts_sorter] timing_arc_sets] {
    dict incr roles [$arc_set role]
  }
  foreach role {setup hold {Reg Clk to Q}} {
    if {[dict get $roles $role] == 0} {
      error "Views: $model has no $role arc"
    }
  }
  set line [format "%-20s %4d ports as in the abstract, %4d setup, %4d hold and %4d clock-to-output arcs" \
    $library [dict size $ports] [dict get $roles setup] [dict get $roles hold] [dict get $roles {Reg Clk to Q}]]
  set report [open $output/check_${mode}_$corner.txt w]
  puts $report $line
  close $report
  puts "Views: $line"

} else {
  error "Views: VIEW must be abstract, sdc, sdc_check, model or check, not '$view'"
}
