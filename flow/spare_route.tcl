source [file join [file dirname [info script]] common.tcl]

# Routing of the changed nets in a session of its own, read from the rewired DEF. Every other net is made special,
# its wires becoming special wires that the router keeps as they are, since the router otherwise moves neighbours'
# wires on any layer. The changed nets are routed on M2 and M3. A tapped net that already runs on M4 is routed again
# whole and may keep M4, so the masks from V4 up stay as released.
set eco_signal_layers {M2 M3}

read_libraries
read_def $::env(STAGE_INPUT)
read_sdc $::env(SDC_FILE)
set_wire_estimates
set block [ord::get_db_block]

set route_nets {}
set list [open $::env(ECO_ROUTE_NETS)]
foreach name [split [string trim [read $list]] \n] {
  if {[$block findNet $name] eq "NULL"} {
    error "no net $name"
  }
  dict set route_nets $name 1
}
close $list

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

set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $route_nets [$net getName]]} continue
  hold_net $net
  incr held
}
puts "spare route: $held nets held, [dict size $route_nets] routed"

set_routing_layers -signal [join $eco_signal_layers -]
global_route -verbose
detailed_route -output_drc [file rootname $::env(STAGE_OUTPUT)].drc.rpt -verbose 1
write_def $::env(STAGE_OUTPUT)
