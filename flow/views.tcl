# Hand-off views of the routed block
source flow/settings.tcl
set view [expr {[info exists ::env(VIEW)] ? $::env(VIEW) : ""}]
set input_db build/eco/mts_sorter.odb
set output build/views
file mkdir $output
if {$view in {model check}} {
  set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : ""}]
  set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : ""}]
  if {$mode ni {func shift} || $corner ni {SS FF}} {
    error "Views: VIEW_MODE must be func or shift and VIEW_CORNER SS or FF, not '$mode' and '$corner'"
  }
  set library mts_sorter_${mode}_$corner
  set model $output/mts_sorter.$mode.$corner.lib
}

if {$view eq "abstract"} {
  puts "Views: abstract and parasitics of $input_db"
  read_db $input_db

  # Write the abstract
  write_abstract_lef $output/mts_sorter.lef

  # Extract the routed wires
  # The eco stage's route.spef was extracted ahead of its repair and lacks the hold buffers, so the
  # final layout is extracted again here.
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $output/mts_sorter.spef

} elseif {$view eq "model"} {
  puts "Views: timing model of $mode at $corner"

  # Check the constraints
  # A port's driving cell would be counted into every arc of the model, and again by the driver
  # that the top places there.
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

  # Time the port budgets against the built tree
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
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
  error "Views: VIEW must be abstract, model or check, not '$view'"
}
