source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db $::env(STAGE_INPUT)

# Shapes within a micron of the edge stay as drawn and the rest is closed. Grown by the default factor, a slice wire
# beside an engine pin merged into an obstruction 3 nm from the pin, which the top's router then could not reach.
write_abstract_lef -bloat_factor 1 -edge_detail 1.0 $::env(VIEW)
