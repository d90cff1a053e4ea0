# repair leaves the scan enable tree alone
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

proc set_signal_wire_estimate {} {
  global signal_wire_layer
  set_wire_rc -signal -layer $signal_wire_layer
}

# the router's own estimate settings for global routing, which the stage hook may give
proc route_estimates {} {
  if {[info exists ::route_estimates]} {
    eval $::route_estimates
  }
}
