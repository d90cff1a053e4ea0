# the run record judges a stage only by the checks that suit it
# At the top each slice's slice_id pins are tied, and the slice's timing model then warns that gates inside it may
# switch as one (STA-3793). The pins are static by design and no arc of the model starts from them. ring_access,
# test_mode and scan_en are held by case analysis, and repair leaves their nets alone (RSZ-9702); all three are static
# in every mode.
set allowed {}
if {$::env(DESIGN_NAME) eq "pcx_top"} {
  set allowed {STA-3793 RSZ-9702}
}
check_run -allow $allowed $::env(STAGE_CHECKS)
source $::env(STAGE_SCRIPT)
