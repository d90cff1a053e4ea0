source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

load_stage_corners
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# fill
# Filler and decap cells go in ahead of the router, so that it sees their metal and no later cell lands beside a wire.
set fill_cells {}
foreach vt {L R} {
  lappend fill_cells {*}[lmap size {10 6 4 2 1} { string cat DECAPx$size _ASAP7_75t_$vt }] FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
check_placement -verbose

# detailed route
set drc_report [file rootname $::env(STAGE_OUTPUT)].drc.rpt
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
detailed_route -output_drc $drc_report -verbose 1

# antennas
# ASAP7's technology file has no antenna rules, so this finds nothing unless the kit gains them.
check_antennas -report_file [file rootname $::env(STAGE_OUTPUT)].antenna.rpt

save_stage
