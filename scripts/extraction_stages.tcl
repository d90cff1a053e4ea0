source [file join [file dirname [info script]] .. flow common.tcl]

# Clock stage delays and worst slacks of a routed level on given parasitics, at one corner in a session of its own,
# for the comparison of two extractions (scripts/spef_compare.py). A stage runs from a clock cell's input to the next
# cell's input, so it holds the cell and the net that it drives. At the top the stages are the clock trunk's, at the
# slice the first levels of the core clock tree. Environment besides the stage's: SPEF_FILE, CORNER, TAG, OUT.
read_libraries
read_db $::env(STAGE_INPUT)
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# late and early rise arrival of clk at a pin, from the timer's report
proc clk_arrival {pin} {
  with_output_to_variable text [list report_arrival $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clk arrival at $pin: $text"
  }
  return [list $early $late]
}

# the cell inputs that a clock cell's output drives
proc driven_inputs {inst} {
  set net [[[ord::get_db_block] findInst $inst] findITerm Y]
  set loads {}
  foreach iterm [[$net getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $loads]
}

switch $design {
  pcx_top {
    set stages [lsort [lmap inst [[ord::get_db_block] getInsts] {
      if {![string match clock_trunk_* [$inst getName]]} continue
      $inst getName
    }]]
  }
  pcx_slice {
    set stages {clkbuf_0_clk clkbuf_leaf_0_clk}
  }
}

set out [open $::env(OUT) w]
foreach inst $stages {
  lassign [clk_arrival $inst/A] from_early from_late
  foreach load [driven_inputs $inst] {
    lassign [clk_arrival $load] to_early to_late
    puts $out [join [list $::env(TAG) $::env(CORNER) stage $inst $load [format %.2f [expr {$to_early - $from_early}]] \
      [format %.2f [expr {$to_late - $from_late}]]] \t]
  }
}
puts $out [join [list $::env(TAG) $::env(CORNER) slack setup [format %.2f [worst_slack -max]]] \t]
puts $out [join [list $::env(TAG) $::env(CORNER) slack hold [format %.2f [worst_slack -min]]] \t]
close $out
