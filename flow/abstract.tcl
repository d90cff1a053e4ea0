source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db $::env(STAGE_INPUT)

# Shapes within a micron of the edge stay as drawn and the rest is closed. Grown by the default factor, a slice wire
# beside an engine pin merged into an obstruction 3 nm from the pin, which the top's router then could not reach.
# The wire pieces that overlap a pin then join it (scripts/abstract_pins.py): left as obstructions with no net, a
# 95 nm piece beside each slice's ring_in[42] pin met the end of the top's wire on that pin in sign-off's routing
# check (16 end-of-line markers on M4, run y5).
write_abstract_lef -bloat_factor 1 -edge_detail 1.0 $::env(VIEW)
