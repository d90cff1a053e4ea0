source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

load_stage_corners

# port buffers
# Every switching port gets a buffer of its own, because sign-off wants one between each port and the gates or flops
# behind it. Clock ports are left to the tree. A pinned input takes a delay cell instead, kept from repair, which
# gives its path the hold delay that repair would otherwise add in one to three buffers of its own choice.
set port_buffer BUFx2_ASAP7_75t_R
unset_dont_use [get_lib_cells [lmap {port cell} $port_delay_cells { string cat */ $cell }]]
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
  if {[dict exists $port_delay_cells $name]} {
    set buffer [insert_buffer -buffer_cell [dict get $port_delay_cells $name] -net [get_nets [$net getName]] \
      -buffer_name port_buffer_$buffered -net_name port_net_$buffered]
    set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
    $inst setDoNotTouch 1
    if {$name in $pinned_inputs} {
      [[ord::get_db_block] findGroup pinned_$name] addInst $inst
    }
  } elseif {$direction eq "input"} {
    insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] -buffer_name port_buffer_$buffered -net_name port_net_$buffered
  } else {
    insert_buffer -buffer_cell $port_buffer -load_pins $port -buffer_name port_buffer_$buffered -net_name port_net_$buffered
  }
  incr buffered
}
puts "port buffers: $buffered"
set_dont_use [get_lib_cells [lmap {port cell} $port_delay_cells { string cat */ $cell }]]
detailed_placement

# clock trees
# The tree is built of LVT buffers. With the tree builder's own pick of RVT ones the registers sat 300 ps behind the
# clock pin at SS against 220, and the derates on that delay come off every port's setup and hold window.
# The SRAM clock pins stay on the net, so the tree builder takes them as leaves of the register tree.
set clock_buffers [lmap size {4f 6f 12f 16f 24} { string cat BUFx$size _ASAP7_75t_L }]
set spare_flops [detach_spare_flops]
clock_tree_synthesis -buf_list $clock_buffers -max_skew 20 -max_slew 55
report_cts -out_file [file rootname $::env(STAGE_OUTPUT)].cts.rpt
attach_spare_flops $spare_flops

# scan chains by clock leaf
source $flow_dir/scan_reorder.tcl

# pinned inputs
# The register and the logic of each pinned input take fixed cells and are kept from repair, since sizing and
# threshold swaps on this short path moved its setup slack by up to 14 ps between builds. The tree must be built
# first, because a kept cell takes no new clock net.
foreach port $pinned_inputs {
  foreach inst [[[ord::get_db_block] findGroup pinned_$port] getInsts] {
    foreach {pattern master} $pinned_input_masters {
      if {[string match $pattern [[$inst getMaster] getName]]} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        break
      }
    }
    $inst setDoNotTouch 1
  }
}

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
# only ends that miss, since global route repairs hold again on better wires
repair_hold -hold_margin 0 -max_buffer_percent 40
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
