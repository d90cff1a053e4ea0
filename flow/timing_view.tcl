source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db $::env(STAGE_INPUT)

# parasitics first: the constraints' port delays count from the mean clock arrival at the time they are read
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

write_timing_model -library_name [file rootname [file tail $::env(VIEW)]] -cell_name $design $::env(VIEW)
