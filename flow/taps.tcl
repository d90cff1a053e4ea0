source [file join [file dirname [info script]] common.tcl]

load_stage

tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

save_stage
