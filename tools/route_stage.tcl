# Stages from the clock tree on load the slow and the fast libraries together. The fast ones time a few XOR and XNOR
# arcs under conditions that the slow ones, linked first, lack, and the timer keeps the slow arcs there (STA-1122).
# Commands that name no corner take the first one, which is the slow corner (STA-1556). Sign-off times each corner
# alone, so both messages pass here.
# The technology LEF's metal density rules have no step in the router (DRT-9890), and the kit has no antenna rules
# (ANT-9700). Density is left to the decks, and the antenna check stays in the flow for a kit that has rules.
check_run -allow {STA-1122 STA-1556 DRT-9890 ANT-9700} $::env(STAGE_CHECKS)
# Hold repair otherwise pads ends that already meet the margin, which took 883 buffers for 110 failing ends at
# global route on b28.
set ::hold_repair_options {-hold_missed_only}
source $::env(STAGE_SCRIPT)
