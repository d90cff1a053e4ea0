source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

load_stage_corners

# port buffers
# Every switching port gets a buffer of its own, because sign-off wants one between each port and the gates or flops
# behind it. Clock ports are left to the tree.
set port_buffer BUFx2_ASAP7_75t_R
set buffered 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in {clk ring_clk}} continue
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set pins [$net getITerms]
  set master ""
  if {[llength $pins] == 1} {
    set master [[[lindex $pins 0] getInst] getMaster]
    set master [$master getName]
  }
  set direction [get_property $port direction]
  if {[string match {BUF*} $master] || ($direction eq "output" && [string match {INV*} $master])} continue
  if {$direction eq "input"} {
    insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] -buffer_name port_buffer_$buffered -net_name port_net_$buffered
  } else {
    insert_buffer -buffer_cell $port_buffer -load_pins $port -buffer_name port_buffer_$buffered -net_name port_net_$buffered
  }
  incr buffered
}
puts "port buffers: $buffered"
detailed_placement

# clock trees
# The tree is built of LVT buffers. With the tree builder's own pick of RVT ones the registers sat 300 ps behind the
# clock pin at SS against 220, and the derates on that delay come off every port's setup and hold window.
# The SRAM clock pins stay on the net, so the tree builder takes them as leaves of the register tree.
set clock_buffers [lmap size {4f 6f 12f 16f 24} { string cat BUFx$size _ASAP7_75t_L }]
clock_tree_synthesis -buf_list $clock_buffers -max_skew 20 -max_slew 55
report_cts -out_file [file rootname $::env(STAGE_OUTPUT)].cts.rpt

# scan chains by clock leaf
source $flow_dir/scan_reorder.tcl

# port budgets against the built tree
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# insertion delay and skew
proc report_tree {} {
  foreach corner {slow fast} {
    puts "corner $corner"
    report_clock_latency -scenes $corner -digits 1
    report_clock_skew -scenes $corner -digits 1
    report_clock_skew -scenes $corner -hold -digits 1
    foreach pin [get_pins *u_ram/clk] {
      puts [get_full_name $pin]
      report_arrival -scene $corner $pin
    }
  }
}
report_tree
report_slack

# timing repair
set enable_nets [scan_enable_nets]
foreach net $enable_nets {
  $net setDoNotTouch 1
}
repair_timing -setup -setup_margin 10
repair_timing -hold -max_buffer_percent 40
foreach net $enable_nets {
  $net setDoNotTouch 0
}

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_tree
report_slack
report_stage

save_stage
