source [file join [file dirname [info script]] common.tcl]

load_stage

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# sram columns
set west {}
set east {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  if {[string match $sram_west_column [$inst getName]]} {
    lappend west $inst
  } elseif {[string match $sram_east_column [$inst getName]]} {
    lappend east $inst
  } else {
    error "sram [$inst getName] matches neither column pattern"
  }
}
if {[llength $west] != 2 || [llength $east] != 2} {
  error "expected two srams in each column, found [llength $west] west and [llength $east] east"
}

set master [[lindex $west 0] getMaster]
set sram_width [expr {[$master getWidth] / double($dbu)}]
set sram_height [expr {[$master getHeight] / double($dbu)}]

# both columns hang from the engine edge, a row above the core; the mirrored west column turns its pins east
set column_bottom [expr {$die_height - 2 * $sram_height - $sram_gap}]
foreach column [list $west $east] x [list 0 [expr {$die_width - $sram_width}]] orientation {MY R0} {
  set y $column_bottom
  foreach inst $column {
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    set y [expr {$y + $sram_height + $sram_gap}]
  }
}

check_macro_placement [concat $west $east]

# strips under the columns carry the ring wires only, so they lose their rows
set strip_width [expr {$sram_width + $macro_halo_x}]
set bottom [expr {round($column_bottom * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $bottom} continue
  set site [$row getSite]
  set site_width [$site getWidth]
  set first [expr {int(ceil($strip_width * $dbu / $site_width))}]
  set last [expr {int(floor(($die_width - $strip_width) * $dbu / $site_width))}]
  set name [$row getName]
  set orientation [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [expr {$first * $site_width}] [$box yMin] $orientation HORIZONTAL \
    [expr {$last - $first}] $site_width
}
create_blockage -region [list 0 0 $strip_width $column_bottom]
create_blockage -region [list [expr {$die_width - $strip_width}] 0 $die_width $column_bottom]

save_stage
