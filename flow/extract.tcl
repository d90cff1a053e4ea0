# Extracts a routed layout as sign-off does, in a session of its own: the kit's extraction rules, its via resistances
# from the platform's wire settings, and the layout read from the DEF. The router's own extractor gave the slice 8.5%
# more capacitance in total and the top's east clock trunk net 18% less than this extraction (runs/extraction.rst).
# Environment: TECH_LEF, LEF_FILES (cells, macros, blocks), PLATFORM_DIR, DEF, SPEF.
read_lef $::env(TECH_LEF)
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF)

# set_layer_rc -via gives a cut's resistance in kilohms; extraction takes the cut layer's own value in ohms
set via_values 0
set settings [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $settings] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
    incr via_values
  }
}
close $settings
if {$via_values == 0} {
  error "no via resistance in $::env(PLATFORM_DIR)/setRC.tcl"
}
puts "extraction: $via_values via layers given their resistance"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF)
