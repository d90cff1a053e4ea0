source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db $::env(STAGE_INPUT)

write_abstract_lef $::env(VIEW)
