# The router's repair also buffers nets into and over hardened blocks against crosstalk (RSZ-9972), a cure that no
# limit of this design asks for. At the top it put 17,525 buffers on 14,945 nets in global routing (run r26), more
# than the top's own logic, so the top turns that part off.
set top_design_settings {set_signoff_parts -noise_cures 0}

# the run record judges a stage only by the checks that suit it
# At the top each slice's slice_id pins are tied, and the slice's timing model then warns that gates inside it may
# switch as one (STA-3793). The pins are static by design and no arc of the model starts from them. ring_access,
# test_mode and scan_en are held by case analysis, and repair leaves their nets alone (RSZ-9702); all three are static
# in every mode.
set allowed {}
if {$::env(DESIGN_NAME) eq "pcx_top"} {
  set allowed {STA-3793 RSZ-9702}
  set ::design_settings $top_design_settings
}
check_run -allow $allowed $::env(STAGE_CHECKS)
source $::env(STAGE_SCRIPT)
