source [file join [file dirname [info script]] common.tcl]

read_libraries
read_verilog $::env(STAGE_INPUT)
link_design $design
read_sdc $::env(SDC_FILE)

# the core stops a row short of the long edges, so that their ground rails lie whole inside the die
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $core_margin $die_width [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# projected utilization with every flop in its scan form
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set scan_growth 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match DFFHQN* [$master getName]]} {
    set scan_growth [expr {$scan_growth + $area / 2}]
  }
}
set core_area [expr {$die_width * ($die_height - 2 * $core_margin)}]
puts [format "floorplan: %.1f x %.1f um, cells and macros %.0f um2, projected utilization %.1f%% (target %d%%)" \
  $die_width $die_height $cell_area [expr {100 * ($cell_area + $scan_growth) / $core_area}] $utilization_target]

save_stage
