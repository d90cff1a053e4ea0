source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] top_nets.tcl]

load_stage
set_signal_wire_estimate

set seed 1
if {[info exists ::env(PLACE_SEED)]} {
  set seed $::env(PLACE_SEED)
}
global_placement -timing_driven -density $place_density -random_seed $seed

# one tie cell beside each load, since the top ties every slice_id from one cell per value
set tie_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TIE* $master]} {
    dict set tie_masters $master [expr {[string match TIEHI* $master] ? "H" : "L"}]
  }
}
dict for {master output} $tie_masters {
  repair_tie_fanout [get_lib_pins */$master/$output]
}

estimate_parasitics -placement
report_stage

save_stage
