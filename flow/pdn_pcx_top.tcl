source [file join [file dirname [info script]] common.tcl]

load_stage

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps of the top's own logic, M7 to M9 over the whole die; the M9 straps are fed from the bumps
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch [expr {2 * $strap_pitch}] -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch $upper_strap_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch $upper_strap_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the kit's deck wants wider cut spacing than the default vias above M6
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices: the M7 straps land on their M6 supply pins
# The halo on the engine side is only the gap to the margin rows, so that rails and straps reach the port buffers.
# For a mirrored slice the grid reads the halo in the slice's own frame but checks it against the rows in the die's,
# so the south row gets the small halo on both long edges.
foreach orient {R0 MX} halo [list [list $macro_halo_x $macro_halo_y $macro_halo_x $margin_row_gap] \
    [list $macro_halo_x $margin_row_gap $macro_halo_x $margin_row_gap]] {
  define_pdn_grid -name slices_$orient -macro -cells $slice_master -orient $orient -voltage_domains CORE -halo $halo
  add_pdn_connect -grid slices_$orient -layers {M6 M7} -cut_pitch 0.078
}

pdngen

# every supply pin on its net, every grid shape joined
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage
