set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "(no level)"}]
set failures {}

proc fail {message} {
  puts "POWER GROUPS FAIL $::level: $message"
  exit 1
}

# a pin as the workload names it
proc activity_name {object} {
  return [string map {\\ {} / .} [get_full_name $object]]
}

# a cell's pin by the library's pin name
proc cell_pin {instance pattern} {
  foreach pin [get_pins -of_objects $instance] {
    if {[string match $pattern [get_property $pin lib_pin_name]]} {
      return $pin
    }
  }
  return ""
}

foreach name {LEVEL LIB_FILES DATABASE SPEF SDC ACTIVITY SIGNOFF_REPORT MACRO_MW TOLERANCE_PCT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
foreach name {DATABASE SPEF SDC ACTIVITY SIGNOFF_REPORT} {
  if {![file readable $::env($name)]} {
    fail "$name $::env($name) can't be read"
  }
}
set blocks [expr {[info exists ::env(BLOCK_GROUPS)] ? $::env(BLOCK_GROUPS) : {}}]
dict for {block path} $blocks {
  if {![file readable $path]} {
    fail "groups of block $block ($path) can't be read"
  }
}

# libraries, routed database, extracted wires, functional constraints
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DATABASE)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# workload activity
# Sign-off writes a toggle rate per second and a duty for every pin of the simulated netlist, with dots for the
# hierarchy and the pin separator, and ends the file with the loop that applies them. That loop calls a timer command
# which the router lacks, so the file is parsed here and any line that is neither a rate nor the loop stops the report.
set apply_loop [lmap line [split {
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
} \n] { string trim $line }]
set unread {}
set activity_file [open $::env(ACTIVITY)]
while {[gets $activity_file line] >= 0} {
  if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name toggles duty]
      && [string is double -strict $toggles] && [string is double -strict $duty]} {
    set activity([subst -nocommands -novariables $name]) [list $toggles $duty]
  } elseif {[string trim $line] ni $apply_loop} {
    lappend unread $line
  }
}
close $activity_file
if {[llength $unread]} {
  fail "[llength $unread] lines of $::env(ACTIVITY) not read, the first: [lindex $unread 0]"
}
if {![array size activity]} {
  fail "$::env(ACTIVITY) gives no activity"
}

# rates are given per second and set per ns
set_cmd_units -time ns
set annotated 0
foreach pin [get_pins -hierarchical *] {
  set name [activity_name $pin]
  if {[info exists activity($name)]} {
    lassign $activity($name) toggles duty
    set_power_activity -pins $pin -density [expr {$toggles * 1e-9}] -duty $duty
    incr annotated
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[get_property $port direction] eq "input" && [info exists activity($name)]} {
    lassign $activity($name) toggles duty
    set_power_activity -input_ports $port -density [expr {$toggles * 1e-9}] -duty $duty
    incr annotated
  }
}

# every connected pin of a cell with a library model must carry the workload's activity
# The timer keeps a defined clock's own rate on the pins of an ungated clock net and ignores the workload there. The
# bench runs the clock at its constrained period, so such a pin passes when the two rates agree within 1%.
set pins 0
set from_clock 0
set unannotated {}
set instances [get_cells *]
foreach instance $instances {
  if {[get_property $instance liberty_cell] eq ""} continue
  foreach pin [get_pins -of_objects $instance] {
    if {![llength [get_nets -quiet -of_objects $pin]]} continue
    incr pins
    lassign [get_property $pin activity] density duty origin
    if {$origin eq "user"} continue
    set name [activity_name $pin]
    if {$origin eq "clock" && [info exists activity($name)]
        && abs($density - [lindex $activity($name) 0]) <= 0.01 * [lindex $activity($name) 0]} {
      incr from_clock
      continue
    }
    lappend unannotated "[get_full_name $pin] ($origin)"
  }
}
puts "activity: [array size activity] entries in [file tail $::env(ACTIVITY)], $annotated set, $pins pins of cells,\
  $from_clock of them at their clock's rate, [llength $unannotated] without"
if {[llength $unannotated]} {
  fail "[llength $unannotated] pins without workload activity, the first: [lrange $unannotated 0 4]"
}

# kinds of cells, by the same naming rules as the cell count
set listing [join [lmap instance $instances { string cat [get_full_name $instance] " " [get_property $instance ref_name] }] \n]
set block_masters [concat [dict keys $::env(MACRO_MW)] [dict keys $blocks]]
set kinds [exec python3 -c {
import sys
sys.path.insert(0, sys.argv[1])
from cell_kinds import kind_of
for line in sys.stdin:
    name, master = line.split()
    print(kind_of(name, master, sys.argv[2:]))
} [file dirname [file normalize [info script]]] {*}$block_masters << $listing]
set kinds [split $kinds \n]
if {[llength $kinds] != [llength $instances]} {
  fail "[llength $kinds] kinds for [llength $instances] cells"
}

# power of each cell
# A hardened block has no power model in its view, so each instance takes its own level's groups. An SRAM gets its
# Liberty power and, as in sign-off, the assumed figure added on top for each instance.
set group_of {clock tree gate gate register register logic logic tie tie spare spare repeater repeater setup setup
  slew slew hold hold port port macro macro fill fill tap fill}
set macro_mw $::env(MACRO_MW)
foreach group {tree gate clockpin register logic tie spare repeater setup slew hold port macro fill} {
  set own($group) {0.0 0.0 0.0}
}
set assumed 0.0
proc add_power {group internal switching leakage} {
  global own
  lassign $own($group) total_internal total_switching total_leakage
  set own($group) [list [expr {$total_internal + $internal}] [expr {$total_switching + $switching}] \
    [expr {$total_leakage + $leakage}]]
}

set scene [sta::cmd_scene]
set registers {}
set unclassified {}
set block_count {}
foreach instance $instances kind $kinds {
  set name [get_full_name $instance]
  set master [get_property $instance ref_name]
  if {$kind eq "None"} {
    lappend unclassified "$name ($master)"
    continue
  }
  if {$kind eq "macro" && [dict exists $blocks $master]} {
    dict incr block_count $master
    continue
  }
  if {$kind eq "macro"} {
    if {![dict exists $macro_mw $master]} {
      lappend unclassified "$name ($master has no assumed power)"
      continue
    }
    set assumed [expr {$assumed + 1e-3 * [dict get $macro_mw $master]}]
  }
  lassign [sta::instance_power $instance $scene] internal switching leakage
  set cell_power($name) [list $internal $switching $leakage]
  if {$kind eq "register"} {
    lappend registers $instance
    continue
  }
  add_power [dict get $group_of $kind] $internal $switching $leakage
}
if {[llength $unclassified]} {
  fail "[llength $unclassified] cells of no kind, the first: [lrange $unclassified 0 4]"
}

# register clock pins
# The timer gives no power by pin, so each register is counted again with its clock pin held still, and the
# difference is the internal power of the clock edge inside it. The timer keeps a clock's own rate on a pin that the
# clock reaches without a gate, so the clocks are deleted for this count, after every cell has been counted.
set clock_names [lmap clock [all_clocks] { get_full_name $clock }]
delete_clock [all_clocks]
set clock_pins {}
foreach register $registers {
  set name [get_full_name $register]
  set pin [cell_pin $register CLK]
  if {$pin eq ""} {
    fail "register $name has no CLK pin"
  }
  dict set clock_pins $name $pin
  lassign $activity([activity_name $pin]) toggles duty
  set_power_activity -pins $pin -density [expr {$toggles * 1e-9}] -duty $duty
}
foreach register $registers {
  set running($register) [lindex [sta::instance_power $register $scene] 0]
}
foreach register $registers {
  set_power_activity -pins [dict get $clock_pins [get_full_name $register]] -density 0 \
    -duty [lindex $activity([activity_name [dict get $clock_pins [get_full_name $register]]]) 1]
}
foreach register $registers {
  set name [get_full_name $register]
  lassign $cell_power($name) internal switching leakage
  set clock_pin_power($name) [expr {$running($register) - [lindex [sta::instance_power $register $scene] 0]}]
  add_power clockpin $clock_pin_power($name) 0.0 0.0
  add_power register [expr {$internal - $clock_pin_power($name)}] $switching $leakage
}

# blocks, each instance with its own level's groups
foreach group [array names own] {
  set whole($group) $own($group)
}
set whole_assumed $assumed
dict for {block path} $blocks {
  set count [expr {[dict exists $block_count $block] ? [dict get $block_count $block] : 0}]
  if {!$count} {
    fail "block $block is not placed"
  }
  set seen {}
  set block_file [open $path]
  set lines [split [string trim [read $block_file]] \n]
  close $block_file
  foreach line $lines {
    if {[string match "#*" $line]} continue
    lassign [split $line \t] group internal switching leakage
    if {$group eq "assumed" && [string is double -strict $leakage]} {
      set whole_assumed [expr {$whole_assumed + $count * 1e-3 * $leakage}]
    } elseif {[info exists whole($group)] && [string is double -strict $internal] && [string is double -strict $switching]
              && [string is double -strict $leakage]} {
      lassign $whole($group) total_internal total_switching total_leakage
      set whole($group) [list [expr {$total_internal + $count * 1e-3 * $internal}] \
        [expr {$total_switching + $count * 1e-3 * $switching}] [expr {$total_leakage + $count * 1e-3 * $leakage}]]
    } else {
      fail "line of $path not read: $line"
    }
    lappend seen $group
  }
  if {[llength [lsort -unique $seen]] != [array size own] + 1} {
    fail "$path gives [llength [lsort -unique $seen]] groups, not [expr {[array size own] + 1}]"
  }
  puts "block $block: $count instances, groups from [file tail $path]"
}

# tables
set labels {
  tree     "clock tree buffers and inverters"
  gate     "clock gates"
  clockpin "register clock pins"
  register "registers, less clock pins"
  logic    "logic from synthesis"
  tie      "tie cells"
  spare    "spare cells"
  repeater "planned spine repeaters"
  setup    "setup repair"
  slew     "slew, load and length repair"
  hold     "hold repair"
  port     "port buffers"
  macro    "SRAMs, Liberty"
  fill     "fill, decap and taps"
}
proc print_table {title table_name extra} {
  global labels
  upvar 1 $table_name table
  puts "\n$title (mW)"
  puts [format "%-34s %9s %9s %9s %9s" group internal switching leakage total]
  set sums {0.0 0.0 0.0}
  foreach {group label} $labels {
    lassign $table($group) internal switching leakage
    puts [format "%-34s %9.3f %9.3f %9.3f %9.3f" $label [expr {1e3 * $internal}] [expr {1e3 * $switching}] \
      [expr {1e3 * $leakage}] [expr {1e3 * ($internal + $switching + $leakage)}]]
    set sums [lmap sum $sums part [list $internal $switching $leakage] { expr {$sum + $part} }]
    if {$group eq "clockpin"} {
      set clock [expr {1e3 * ([::tcl::mathop::+ {*}$table(tree)] + [::tcl::mathop::+ {*}$table(gate)] \
        + [::tcl::mathop::+ {*}$table(clockpin)])}]
      puts [format "%-34s %9s %9s %9s %9.3f" "  clock network" "" "" "" $clock]
    }
  }
  puts [format "%-34s %9s %9s %9s %9.3f" "SRAMs, assumed per instance" "" "" "" [expr {1e3 * $extra}]]
  lassign $sums internal switching leakage
  set total [expr {1e3 * ($internal + $switching + $leakage + $extra)}]
  puts [format "%-34s %9.3f %9.3f %9.3f %9.3f" total [expr {1e3 * $internal}] [expr {1e3 * $switching}] \
    [expr {1e3 * $leakage}] $total]
  return $total
}
puts "\npower by group: $level, [file tail $::env(DATABASE)], SS libraries, [file tail $::env(SDC)], workload activity"
set own_total [print_table "$level, own cells" own $assumed]
set total $own_total
if {[dict size $blocks]} {
  set total [print_table "$level with [join [lmap {block count} $block_count { string cat "$count x $block" }] {, }]" \
    whole $whole_assumed]
}

# groups for the level above
if {[info exists ::env(OUTPUT)]} {
  set out [open $::env(OUTPUT) w]
  puts $out "# group\tinternal_mw\tswitching_mw\tleakage_mw, the assumed SRAM power in the last column"
  foreach group [lsort [array names whole]] {
    puts $out [join [concat $group [lmap part $whole($group) { expr {1e3 * $part} }]] \t]
  }
  puts $out "assumed\t0\t0\t[expr {1e3 * $whole_assumed}]"
  close $out
}

# sign-off's figure for the same layout
set report_file [open $::env(SIGNOFF_REPORT)]
set report [read $report_file]
close $report_file
set def [file rootname $::env(DATABASE)].def
set def_hash [lindex [exec sha256sum $def] 0]
if {![regexp "\"build/$level/final.def\": \"(\[0-9a-f\]+)\"" $report -> signed_hash]} {
  lappend failures "sign-off's report names no build/$level/final.def"
} elseif {$signed_hash ne $def_hash} {
  lappend failures "sign-off's report is of another layout ($def differs)"
}
if {![regexp {"power_mw": ([-0-9.eE+]+)} $report -> signed_power]} {
  fail "no power_mw in $::env(SIGNOFF_REPORT)"
}
set tolerance $::env(TOLERANCE_PCT)
set difference [expr {100.0 * ($total - $signed_power) / $signed_power}]
puts [format "\ntotal %.3f mW, sign-off %.3f mW, difference %+.2f%% (limit %.1f%%)" $total $signed_power $difference \
  $tolerance]
if {abs($difference) > $tolerance} {
  lappend failures [format "total %.3f mW is %+.2f%% from sign-off's %.3f mW" $total $difference $signed_power]
}

# clock network
# Each clock sink is traced back through single-input cells to the nearest clock gate and to its root, a clock port
# or a cell of more inputs (the clock mux). Memoized by net, since a leaf net feeds tens of sinks.
proc trace_clock {pin} {
  global traced clock_nets
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return [list {} "unconnected [get_full_name $pin]"]
  }
  set key [get_full_name $net]
  if {[info exists traced($key)]} {
    return $traced($key)
  }
  set clock_nets($key) $net
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$driver eq ""} {
    set result [list {} [get_full_name [lindex [get_ports -quiet -of_objects $net] 0]]]
  } else {
    set cell [get_cells -of_objects [lindex $driver 0]]
    set inputs [lmap input [get_pins -of_objects $cell -filter "direction == input"] {
      if {![llength [get_nets -quiet -of_objects $input]]} continue
      set input
    }]
    if {[string match ICG* [get_property $cell ref_name]]} {
      set clock_input [cell_pin $cell CLK]
      set result [list [get_full_name $cell] [lindex [trace_clock $clock_input] 1]]
    } elseif {[llength $inputs] == 1} {
      set result [trace_clock [lindex $inputs 0]]
    } else {
      set result [list {} [get_full_name $cell]]
    }
  }
  set traced($key) $result
  return $result
}

set sinks [dict values $clock_pins]
foreach instance $instances kind $kinds {
  if {$kind eq "gate" || $kind eq "spare" && [cell_pin $instance CLK] ne ""} {
    lappend sinks [cell_pin $instance CLK]
  } elseif {$kind eq "macro"} {
    foreach clock $clock_names {
      lappend sinks {*}[get_pins -quiet [get_full_name $instance]/$clock]
    }
  }
}
foreach pin $sinks {
  trace_clock $pin
}

# clock nets: wire and pin capacitance, and the wire's share of the switching power of each net's driver
set wire_cap 0.0
set pin_cap 0.0
set wire_power 0.0
set tree_cells {}
set tree_power {}
foreach key [array names clock_nets] {
  set net $clock_nets($key)
  set wire [get_property $net wire_capacitance]
  set load [get_property $net pin_capacitance]
  set wire_cap [expr {$wire_cap + $wire}]
  set pin_cap [expr {$pin_cap + $load}]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$driver eq ""} continue
  set cell [get_full_name [get_cells -of_objects $driver]]
  if {[info exists cell_power($cell)] && $wire + $load > 0} {
    set wire_power [expr {$wire_power + [lindex $cell_power($cell) 1] * $wire / ($wire + $load)}]
  }
}
set below_gate {0 0.0}
foreach instance $instances kind $kinds {
  if {$kind eq "clock"} {
    set output [get_pins -of_objects $instance -filter "direction == output"]
    set net [get_nets -quiet -of_objects $output]
    if {$net ne "" && [info exists traced([get_full_name $net])] && [lindex $traced([get_full_name $net]) 0] ne ""} {
      set below_gate [list [expr {[lindex $below_gate 0] + 1}] \
        [expr {[lindex $below_gate 1] + [::tcl::mathop::+ {*}$cell_power([get_full_name $instance])]}]]
    }
    set master [get_property $instance ref_name]
    dict incr tree_cells $master
    set name [get_full_name $instance]
    dict set tree_power $master [expr {([dict exists $tree_power $master] ? [dict get $tree_power $master] : 0.0) \
      + [::tcl::mathop::+ {*}$cell_power($name)]}]
  }
}
puts "\nclock network: [array size clock_nets] nets, wire [format %.1f $wire_cap] fF, pins [format %.1f $pin_cap] fF,\
  wire share of switching [format %.3f [expr {1e3 * $wire_power}]] mW"
puts [format "tree cells below a clock gate: %d, %.3f mW" {*}[lreplace $below_gate 1 1 [expr {1e3 * [lindex $below_gate 1]}]]]
puts [format "%-28s %7s %9s" "tree cell" count "mW"]
foreach master [lsort [dict keys $tree_cells]] {
  puts [format "%-28s %7d %9.3f" $master [dict get $tree_cells $master] [expr {1e3 * [dict get $tree_power $master]}]]
}

# clock pins of macros, which the tree reaches like a register's
foreach instance $instances kind $kinds {
  if {$kind ne "macro" || [dict exists $blocks [get_property $instance ref_name]]} continue
  foreach clock $clock_names {
    set pin [get_pins -quiet [get_full_name $instance]/$clock]
    if {$pin eq ""} continue
    lassign [trace_clock $pin] gate root
    puts [format "macro clock pin %s: %s, %.3f mW internal" [get_full_name $pin] \
      [expr {$gate eq "" ? "no gate, root $root" : "below $gate"}] [expr {1e3 * [lindex $cell_power([get_full_name $instance]) 0]}]]
  }
}

# registers by clock gate
# A register that no gate covers takes every clock edge. Synthesis names a register that the rtl loads under an
# enable with an E in its type ($_DFFE_PP_, $_SDFFE_PP0P_), and a gate could take over that enable. A gate can't
# close on a cycle in which the register changes, so the share of cycles in which the busiest bit of a group
# toggles bounds the saving from above. The bound leaves out the gates themselves, whose number follows the rtl's
# enables and is not in the netlist.
set gate_count 0
foreach kind $kinds {
  if {$kind eq "gate"} {
    incr gate_count
  }
}
set modules {}
set ungated {}
foreach register $registers {
  set name [get_full_name $register]
  set pin [dict get $clock_pins $name]
  lassign [trace_clock $pin] gate root
  regexp {^(.*?)(\$_(\w+?)_\w*)?$} $name -> base - type
  set state [expr {$gate ne "" ? "gated" : ([regexp {E$} $type] ? "enable" : "plain")}]
  regsub {(\[\d+\])+$} $base {} base
  regsub -all {\[\d+\]} $base {[*]} base
  set module [expr {[string first . $base] >= 0 ? [string range $base 0 [string last . $base]-1] : "(top)"}]
  dict update modules $module counts {
    dict incr counts $state
  }
  if {$state eq "gated"} continue

  set net [get_nets -of_objects $pin]
  set driver [get_full_name [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]]
  set loads [llength [get_pins -of_objects $net -filter "direction == input"]]
  set share [expr {[info exists cell_power($driver)] ? [lindex $cell_power($driver) 1] / $loads : 0.0}]
  set clock_toggles [lindex $activity([activity_name $pin]) 0]
  set output_toggles [lindex $activity([activity_name [cell_pin $register Q*]]) 0]
  set busy [expr {$clock_toggles > 0 ? 2.0 * $output_toggles / $clock_toggles : 1.0}]
  set key [list $base $root $state]
  if {![dict exists $ungated $key]} {
    dict set ungated $key [list 0 0.0 0.0 0.0]
  }
  lassign [dict get $ungated $key] count pins leaf most
  dict set ungated $key [list [incr count] [expr {$pins + $clock_pin_power($name)}] [expr {$leaf + $share}] \
    [expr {max($most, $busy)}]]
}

puts "\nregisters by clock gate: gated, ungated with an rtl enable, ungated without"
puts [format "%-32s %9s %9s %9s %9s" module registers gated enable plain]
set sums {0 0 0 0}
foreach module [lsort [dict keys $modules]] {
  set counts [dict get $modules $module]
  set row [lmap state {gated enable plain} { expr {[dict exists $counts $state] ? [dict get $counts $state] : 0} }]
  set row [linsert $row 0 [::tcl::mathop::+ {*}$row]]
  set sums [lmap sum $sums part $row { expr {$sum + $part} }]
  puts [format "%-32s %9d %9d %9d %9d" $module {*}$row]
}
puts [format "%-32s %9d %9d %9d %9d" all {*}$sums]

# ungated registers, largest bound first
# Each group counts its clock pins and its share of the leaf nets' switching.
set rows {}
dict for {key value} $ungated {
  lassign $key base root state
  lassign $value count pins leaf most
  lappend rows [list $base $root $state $count $pins $leaf $most [expr {(1.0 - min($most, 1.0)) * ($pins + $leaf)}]]
}
set rows [lsort -real -decreasing -index 7 $rows]
puts [format "\nungated registers: %d groups, %d clock gates of %.4f mW each on average" [llength $rows] $gate_count \
  [expr {$gate_count ? 1e3 * [::tcl::mathop::+ {*}$own(gate)] / $gate_count : 0.0}]]
puts [format "%-40s %-18s %-6s %6s %8s %8s %6s %8s" register root rtl count "pins mW" "leaf mW" busy "bound mW"]
set shown 0
foreach state {enable plain} {
  set listed 0
  set rest {0 0.0 0.0}
  foreach row [lsearch -all -inline -index 2 $rows $state] {
    lassign $row base root - count pins leaf most bound
    if {$state eq "enable" || [incr listed] <= 15} {
      puts [format "%-40s %-18s %-6s %6d %8.4f %8.4f %6.3f %8.4f" $base $root $state $count [expr {1e3 * $pins}] \
        [expr {1e3 * $leaf}] $most [expr {1e3 * $bound}]]
    } else {
      set rest [list [expr {[lindex $rest 0] + $count}] [expr {[lindex $rest 1] + $pins}] [expr {[lindex $rest 2] + $bound}]]
    }
  }
  if {[lindex $rest 0]} {
    puts [format "%-40s %-18s %-6s %6d %8.4f %8s %6s %8.4f" "other groups" "" $state [lindex $rest 0] \
      [expr {1e3 * [lindex $rest 1]}] "" "" [expr {1e3 * [lindex $rest 2]}]]
  }
  set sum [::tcl::mathop::+ 0.0 {*}[lmap row [lsearch -all -inline -index 2 $rows $state] { lindex $row 7 }]]
  set pin_sum [::tcl::mathop::+ 0.0 {*}[lmap row [lsearch -all -inline -index 2 $rows $state] { lindex $row 4 }]]
  puts [format "ungated, %s: clock pins %.3f mW, bound %.3f mW" $state [expr {1e3 * $pin_sum}] [expr {1e3 * $sum}]]
}

# verdict
if {[llength $failures]} {
  foreach failure $failures {
    puts "  $failure"
  }
  puts "POWER GROUPS FAIL $level: [llength $failures] problems"
  exit 1
}
puts "POWER GROUPS PASS $level"
