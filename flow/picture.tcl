set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_64x256.lef
foreach lef [split [string trim [expr {[info exists ::env(EXTRA_LEFS)] ? $::env(EXTRA_LEFS) : ""}]]] {
  read_lef $lef
}
read_def $::env(DEF)

# placement with pins and blockages, without the grid, or the signal wires of a routed level
set hidden_layers {}
if {[info exists ::env(HIDE_LAYERS)]} {
  foreach layer $::env(HIDE_LAYERS) {
    lappend hidden_layers -display_option [list Layers/$layer false]
  }
}
if {[info exists ::env(SHOW_WIRES)]} {
  save_image -width 2000 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} {*}$hidden_layers \
    $::env(IMAGE)
} else {
  save_image -width 2000 -display_option {{Nets/*} false} -display_option {{Shape Types/Routing/*} false} $::env(IMAGE)
}

# the straps alone on black, to be laid over a picture whose signal wires would hide them
if {[info exists ::env(GRID_IMAGE)]} {
  save_image -width 2000 -display_option {{Layers/*} false} -display_option {{Layers/M5} true} \
    -display_option {{Layers/M6} true} -display_option {{Nets/*} false} -display_option {{Nets/Power} true} \
    -display_option {{Nets/Ground} true} -display_option {{Instances/*} false} -display_option {{Blockages/*} false} \
    $::env(GRID_IMAGE)
}

# estimated wire congestion
if {[info exists ::env(HEATMAP_IMAGE)]} {
  save_image -width 2000 -display_option {{Nets/*} false} -display_option {{Instances/StdCells/*} false} \
    -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} $::env(HEATMAP_IMAGE)
}
