# Power grid
source flow/settings.tcl
set input_db build/tapcell/mts_sorter.odb
source flow/open.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
lassign $m5_strap width spacing pitch offset
add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
lassign $m6_strap width spacing pitch offset
add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $offset
lassign $m7_strap width spacing pitch offset
add_pdn_stripe -grid core -layer M7 -width $width -spacing $spacing -pitch $pitch -offset $offset

# Bump straps
# The bumps form one 50 um array with VDD and VSS alternating in both directions. M8 and M9 carry
# pairs of straps, VSS then VDD, at a ninth of the bump pitch. A pair is centred on every bump row
# and column, so that each 16 um pad covers three straps of its own rail. The offset places the
# centre of a pair's first strap.
set core [$block getCoreArea]
set pair_half [expr {($bump_strap_width + $bump_strap_spacing) / 2}]
set m8_offset [expr {fmod($bump_offset_y - $pair_half - [$core yMin] / double($dbu), $bump_strap_pitch)}]
set m9_offset [expr {fmod($bump_offset_x - $pair_half - [$core xMin] / double($dbu), $bump_strap_pitch)}]
add_pdn_stripe -grid core -layer M8 -width $bump_strap_width -spacing $bump_strap_spacing \
  -pitch $bump_strap_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $bump_strap_width -spacing $bump_strap_spacing \
  -pitch $bump_strap_pitch -offset $m9_offset

# Vias between the layers
# Wider cut pitches between M6 and M7 and between M8 and M9 keep the via arrays to the kit's spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $via_cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $via_cut_pitch_m8_m9

# Macro straps
# The macros' supply pins are M4 stripes, reached by M5 straps over each macro.
set macro_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_names [[$inst getMaster] getName]
  }
}
define_pdn_grid -macro -cells [lsort -unique $macro_names] -name macros -voltage_domains CORE \
  -halo {0 0 0 0} -grid_over_boundary
lassign $m5_strap width spacing pitch offset
add_pdn_stripe -grid macros -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db build/pdn/mts_sorter.odb
