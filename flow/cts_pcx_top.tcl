source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] top_nets.tcl]

load_stage_corners
set_signal_wire_estimate

# port buffers
# The engine ports have theirs from the margin rows. These are kept from repair, which once took the buffer of
# ring_rst_n out again and left the synchronizer's first stage on the port.
set port_buffer BUFx2_ASAP7_75t_R
set buffered 0
set port_buffers {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in {clk ring_clk}} continue
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
  set pins [$net getITerms]
  set masters [lsort -unique [lmap pin $pins { [[$pin getInst] getMaster] getName }]]
  set direction [get_property $port direction]
  if {[llength $pins] == 1} {
    set master [lindex $masters 0]
    if {[string match {BUF*} $master] || ($direction eq "output" && [string match {INV*} $master])} continue
  }
  if {$direction eq "input"} {
    lappend port_buffers [insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] -buffer_name port_buffer_$buffered -net_name port_net_$buffered]
  } else {
    lappend port_buffers [insert_buffer -buffer_cell $port_buffer -load_pins $port -buffer_name port_buffer_$buffered -net_name port_net_$buffered]
  }
  incr buffered
}
set_dont_touch $port_buffers
puts "port buffers: $buffered"
detailed_placement

# clock trees
# The core clock reaches the slices through the trunk placed before placement, and the tree builder grows the tree
# of the spine's registers and clock gates from the mux output, balanced against the trunk and the slices' own
# insertion delay. The ring tree grows from the ring_clk port on the east edge.
set clock_buffers [lmap size {4f 6f 12f 16f 24} { string cat BUFx$size _ASAP7_75t_L }]
set spare_flops [detach_spare_flops]
clock_tree_synthesis -buf_list $clock_buffers -max_skew 20 -max_slew 55
report_cts -out_file [file rootname $::env(STAGE_OUTPUT)].cts.rpt
attach_spare_flops $spare_flops

# The tree builder aims the spine's registers at the slices' latest registers, and lands them 10 to 12 ps behind the
# mean of the slices' own registers (run e8), where every port budget counts from. Stages added ahead of the trunk's
# root after the tree is built bring the slices level.
set trunk_root [[ord::get_db_block] findInst clock_trunk_root]
for {set stage 0} {$stage < $clock_trunk_delay_stages} {incr stage} {
  $trunk_root setDoNotTouch 0
  set delay [insert_buffer -buffer_cell $clock_trunk_master -load_pins [get_pins clock_trunk_root/A] \
    -buffer_name clock_trunk_delay$stage -net_name clock_trunk_delay${stage}_net]
  $trunk_root setDoNotTouch 1
  set net [[$trunk_root findITerm A] getNet]
  assign_ndr -ndr clock_trunk -net [$net getName]
  $net setDoNotTouch 1
  [[ord::get_db_block] findInst [get_full_name $delay]] setDoNotTouch 1
}

detailed_placement

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# insertion delay at the slices
# Each slice's clk pin arrival plus its model's own tree delay, against the spine registers, in ps at the slow corner.
proc report_slice_clocks {} {
  global slice_rows
  report_clock_latency -scenes slow -include_internal_latency -digits 1
  foreach slice [concat {*}$slice_rows] {
    foreach clock_pin {clk ring_clk} {
      set pin [get_pins $slice/$clock_pin]
      puts [format "%s/%s arrival %.1f (rise) %.1f (fall)" $slice $clock_pin \
        [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]
    }
  }
}

proc report_tree {} {
  foreach corner {slow fast} {
    puts "corner $corner"
    report_clock_latency -scenes $corner -digits 1
    report_clock_skew -scenes $corner -digits 1
    report_clock_skew -scenes $corner -hold -digits 1
  }
  report_slice_clocks
}
report_tree
report_slack

# timing repair
set kept_nets [scan_enable_nets]
hold_nets $kept_nets
repair_timing -setup -setup_margin 10
repair_timing -hold -max_buffer_percent 40
release_nets $kept_nets

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_tree
report_slack
report_stage

save_stage
