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

# reset input register
# The rst_n port delays count from a register near the mean arrival, behind a clock gate, whose clock grows more from
# FF to SS than the plain leaf that the tree gives the register behind the pin. On that leaf the register came 33 ps
# early at SS and 21 ps late at FF, and the hold cells on its input, which grow more still, left 14.7 ps of setup and
# 3.5 ps of hold (l1). Higher up the tree it is early at both corners and its input needs no hold cells, so it takes
# the level of the tree that leaves both checks the most room over their margins, among the levels that keep it
# within the skew that sign-off allows a port register from the mean arrival at each corner (two levels up it came
# 48 ps early at SS against sign-off's 44.45, z7). It starts as SDFHx4, since repair had swapped it for SDFHx1,
# whose hold time is 6.6 ps longer at FF (l1, l2), and is left to repair after that: kept from repair it read 10.0 ps
# of setup and 4.4 ps of hold in sign-off (l14), left to it 15.1 and 4.9 ps (l15).
proc reset_input_slack {check} {
  get_property [lindex [find_timing_paths -through [get_ports rst_n] -path_delay $check] 0] slack
}

proc reset_input_offset {pin} {
  set offset 0.0
  foreach corner {slow fast} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    if {[scan [string range $text [string first "(clk ^) r " $text]+10 end] %f:%f early late] != 2} {
      error "no rising clk arrival at [get_full_name $pin]: $text"
    }
    set offset [expr {max($offset, abs(($early + $late) / 2 - [mean_clock_arrival clk $corner]))}]
  }
  return $offset
}

if {[info exists reset_input_register]} {
  lassign $reset_input_margins setup_margin hold_margin
  set register [[ord::get_db_block] findInst $reset_input_register]
  $register swapMaster [[ord::get_db] findMaster $reset_input_master]
  set clock_pin [$register findITerm CLK]
  set net [$clock_pin getNet]
  set best {}
  for {set level 0} {$level <= 3} {incr level} {
    set setup [reset_input_slack max]
    set hold [reset_input_slack min]
    set offset [reset_input_offset [get_pins $reset_input_register/CLK]]
    puts [format "reset input register on %s: setup %.1f, hold %.1f, %.1f ps from the mean" [$net getName] $setup \
      $hold $offset]
    set room [expr {min($setup - $setup_margin, $hold - $hold_margin)}]
    if {$offset <= $reset_input_skew && ($best eq "" || $room > [lindex $best 0])} {
      set best [list $room $net]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
    $clock_pin disconnect
    $clock_pin connect $net
    estimate_parasitics -placement
  }
  if {$best eq ""} {
    error "no level of the tree keeps $reset_input_register within $reset_input_skew ps of the mean arrival"
  }
  $clock_pin disconnect
  $clock_pin connect [lindex $best 1]
  estimate_parasitics -placement
  puts "reset input register: clock from [[lindex $best 1] getName]"
}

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
place_input_cells_at_pins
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
