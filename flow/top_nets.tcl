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
