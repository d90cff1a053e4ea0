source [file join [file dirname [info script]] common.tcl]

load_stage

tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# margin rows
# The halo cuts every row out of the 5 um margins, and the engine port buffers need rows there. Each slice gets
# rows of its own width between its engine edge and the die edge, stopping short of the slice, with end caps and
# taps in the pattern that tapcell uses: one tap every other row at the tap distance, offset by half in the others.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set tap [[ord::get_db] findMaster $tap_master]
set tap_width [$tap getWidth]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set gap [expr {round($margin_row_gap * $dbu)}]
set core [$block getCoreArea]
set tap_step [expr {int($tap_distance * $dbu / $site_width) * $site_width}]

set levels {}
foreach row [$block getRows] {
  dict set levels [[$row getBBox] yMin] [$row getOrient]
}

set margin_rows 0
set margin_taps 0
foreach name [concat {*}$slice_rows] {
  set box [[$block findInst $name] getBBox]
  set north [expr {[$box yMin] > [$core yMax] / 2}]
  set x_begin [expr {(([$box xMin] + $site_width - 1) / $site_width) * $site_width}]
  set x_end [expr {([$box xMax] / $site_width) * $site_width}]
  set sites [expr {($x_end - $x_begin) / $site_width}]
  foreach y [lsort -integer [dict keys $levels]] {
    if {$north ? ($y < [$box yMax] + $gap || $y + $row_height > [$core yMax])
               : ($y + $row_height > [$box yMin] - $gap || $y < [$core yMin])} continue
    set orient [dict get $levels $y]
    set row_name "MARGIN_ROW_${name}_[expr {$y / $row_height}]"
    odb::dbRow_create $block $row_name $site $x_begin $y $orient HORIZONTAL $sites $site_width
    incr margin_rows

    set flipped [expr {$orient eq "MX"}]
    set places [list [list $x_begin $orient] \
      [list [expr {$x_end - $tap_width}] [expr {$flipped ? "R180" : "MY"}]]]
    for {set x [expr {$x_begin + ($flipped ? 2 * $tap_step : $tap_step)}]} {$x + 2 * $tap_width <= $x_end} \
        {incr x [expr {2 * $tap_step}]} {
      lappend places [list $x $orient]
    }
    foreach place $places {
      lassign $place x cell_orient
      set cell [odb::dbInst_create $block $tap "MARGIN_TAP_${name}_[expr {$y / $row_height}]_$margin_taps"]
      $cell setOrient $cell_orient
      $cell setLocation $x $y
      $cell setPlacementStatus FIRM
      incr margin_taps
    }
  }
}
puts "margin rows: $margin_rows rows, $margin_taps end caps and taps"

save_stage
