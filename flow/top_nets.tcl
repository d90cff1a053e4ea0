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

# clock balance between the slices and the spine: the arrival midway between early and late, and the slices' mean
# register arrival (clk pin plus the slice's own mean, from slice_clock_file) less the top's own mean
proc mid_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 [get_pins $pin]]
  if {[scan [string range $text [string first "(clk ^) r " $text]+10 end] %f:%f early late] != 2} {
    error "no rising clk arrival at $pin: $text"
  }
  return [expr {($early + $late) / 2}]
}

proc slice_lag {corner} {
  global slice_rows slice_clock_insertion
  set slices [concat {*}$slice_rows]
  set sum 0.0
  foreach slice $slices {
    set sum [expr {$sum + [mid_arrival $slice/clk $corner]}]
  }
  return [expr {$sum / [llength $slices] + [dict get $slice_clock_insertion $corner] - [mean_clock_arrival clk $corner]}]
}

proc report_balance {} {
  puts [format "clock balance: slices' registers lag the spine's by %+.1f ps at FF and %+.1f ps at SS" \
    [slice_lag fast] [slice_lag slow]]
}
