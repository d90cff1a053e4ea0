source [file join [file dirname [info script]] common.tcl]

# Routing of release 1.4.2's new connections in a session of its own, read from the DEF with the stubs cut. Every
# other net is made special, its wires becoming special wires that the router keeps as they are. New nets are routed
# whole, on M2 and M3.
read_libraries
read_def $::env(STAGE_INPUT)
read_sdc $::env(SDC_FILE)
set_wire_estimates
set block [ord::get_db_block]

proc hold_net {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
}

# new pins of each net, and the new nets
set branches {}
set new_nets {}
set list [open $::env(CREDIT_CHANGES)]
foreach line [split [string trim [read $list]] \n] {
  lassign $line kind name inst pin
  if {$kind eq "branch"} {
    dict lappend branches $name "$inst/$pin"
  } elseif {$kind eq "new"} {
    dict set new_nets $name 1
  }
}
close $list

# A net that gained pins keeps its old wires as its own special wires, which the router joins but leaves as they are,
# so that only its new wiring is routed.
set routed $new_nets
set list [open [file rootname $::env(STAGE_OUTPUT)].branches w]
foreach name [dict keys $branches] {
  if {[dict exists $new_nets $name]} continue
  set net [$block findNet $name]
  hold_net $net
  $net clearSpecial
  dict set routed $name 1
  puts $list $name
}
close $list

set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} continue
  hold_net $net
  incr held
}
puts "credit route: $held nets held, routed: [dict keys $routed]"

set_routing_layers -signal M2-M3
global_route -verbose
detailed_route -output_drc [file rootname $::env(STAGE_OUTPUT)].drc.rpt -verbose 1
write_def $::env(STAGE_OUTPUT)
