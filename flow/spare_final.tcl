source [file join [file dirname [info script]] common.tcl]

# the changed slice from the spliced DEF
read_libraries
read_def $::env(STAGE_INPUT)
save_stage
