# Nets that join a port to slice pins and nothing else. They cross only the margin between the die edge and the
# slice row, where no row stands, so a cell that repair puts on one lands far away.
proc engine_port_nets {} {
  global slice_master
  set block [ord::get_db_block]
  set nets {}
  foreach port [get_ports *] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![llength [$net getITerms]]} continue
    if {[lsort -unique [lmap pin [$net getITerms] { [[$pin getInst] getMaster] getName }]] eq $slice_master} {
      lappend nets $net
    }
  }
  return $nets
}

# repair leaves the scan enable tree and the engine port nets alone
proc hold_nets {nets} {
  foreach net $nets {
    $net setDoNotTouch 1
  }
}

proc release_nets {nets} {
  foreach net $nets {
    $net setDoNotTouch 0
  }
}
