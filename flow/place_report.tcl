source [file join [file dirname [info script]] common.tcl]

load_stage

# a trial global route of the placed design, not kept
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
global_route -verbose -allow_congestion -congestion_report_file [file rootname $::env(STAGE_INPUT)].congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format end
