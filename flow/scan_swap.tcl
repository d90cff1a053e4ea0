source [file join [file dirname [info script]] common.tcl]

load_stage

set block [ord::get_db_block]
set library [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# every flop takes its scan twin of the same drive and threshold
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* $name]} continue
  if {![regexp {^DFF([HL])QNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $name -> edge drive suffix]} {
    error "[$inst getName]: $name has no scan twin"
  }
  set twin [$library findMaster SDF${edge}x${drive}_$suffix]
  if {$twin eq "NULL"} {
    error "[$inst getName]: no SDF${edge}x${drive}_$suffix in the library"
  }
  # the scan twin has two more pins, so it replaces the flop under the same name and in the same region
  set instance_name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $instance_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  incr swapped
}
puts "scan swap: $swapped flops"

save_stage
