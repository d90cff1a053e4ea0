Spare cells
===========

Release 1.4 adds spare cells at both levels (``flow/spares.tcl``), so that a logic fix found after the base masks
are made can be a metal-only change. The plan, its lattice and its reach rule are in the specification (Floorplan,
Spare cells), and its review is row S13 of ``doc/design_review.rst``. The stage was tried in three places of the flow
before it found its own, because spares placed among the logic moved the registers and with them both clock trees.

Where the stage stands
----------------------

===  ===========================================  ==========================================================
Run  Spares                                       Result
===  ===========================================  ==========================================================
u1   after global placement, spare flops as       slice tree 10 ps longer at SS (mean register arrival
     sinks of the tree builder at both levels     217.2 ps against 206.9 in release 1.3), slice setup +22.0 ps
                                                  and hold +9.1 ps at the router; the top's slices lagged the
                                                  spine by +7.6 ps at FF and +28.0 ps at SS after extraction,
                                                  which left the credit inputs +25.5 ps of setup and +3.9 ps
                                                  of hold at the router
u2   after global placement, spare flops hung on  slice tree as in 1.3 (207.2 ps), but the spine's registers
     leaf nets after the tree at both levels      came 14 ps earlier at FF than in 1.3, the lag started at
                                                  +3.6 ps at FF and -3.4 ps at SS, and no trim met both
                                                  windows: top setup +7.3 ps at the router
u3   as u2, the top's spare flops as sinks, and   the lag started at +18.0 ps at FF and +20.0 ps at SS, and
     spare cells in a region joining its group    the balance ended at +19.2 and +33.4 ps; stopped after
                                                  global route
u5   after detailed placement, with every other   the logic keeps the places it has without spares, spare
     cell held, spare flops hung after the tree   flops join the scan chains beside their nearest register;
                                                  slice setup +20.6 ps and hold +0.9 ps in sign-off (y3), on
                                                  ``rst_n`` into ``core_rst_n``
u6   as u5 at the top                             the lag started at +12.8 ps at FF and +22.2 ps at SS, ended
                                                  at +6.8 and +20.5 ps after extraction; top setup +13.7 ps
                                                  (engine outputs), hold +5.7 ps at the router
u7   as u5, the eco stage mending the slice's     slice setup +9.1 ps and hold +9.1 ps at the router, +7.7
     reset input                                  and +9.0 ps in sign-off (y4)
u8   as u6, with RVT trim masters                 lag +10.3 ps at FF and +29.7 ps at SS; top setup +5.4 ps
                                                  and hold -0.4 ps at the router
u9   as u8, lag windows at the middle of the      lag +4.4 and +10.4 ps; top setup +16.2 ps and hold +5.5 ps
     measured relations                           at the router; sign-off's routing check failed (y5)
u10  as u9, with the abstract's pin pieces        lag +3.1 and +17.8 ps; top setup +23.0 ps and hold +6.8 ps
     joined to the pins                           in sign-off (y5b)
===  ===========================================  ==========================================================

In u1 to u3 the spare cells stood among the logic before detailed placement, which moved 2,900 registers by up to
3 um and the sequencer's cells by more, and the tree builder then grew another tree. The top balances the slices'
lag against its spine at FF and at SS within two windows, and a spine tree that changes its delay from FF to SS by
10 ps more or less than release 1.3's leaves no pair of trim masters inside both (``clock_entry.rst``). Since u5 the
spares go into the placed level's free sites with every other cell held, and the spare flops stay out of the tree
builder and join the nearest ungated leaf of their clock once the tree is built.

The stage at u3 also put clusters into the sequencer's region, whose cells the detailed placer keeps inside and
other cells outside, so 12 of the top's clusters were split over up to 12.7 um. A cell placed in a region now joins
its group.

Review
------

The plan was read once before the release build (row S13). The review found that placement after the stage moved
35 registers more than 2 um further from their nearest spare flop (up to 2.97 um), so the build reach went from 18 to
16.5 um, that repair may resize spare flops, so a cluster is complete by kind and count and not by master, and that
the top's keep-out stopped 5 um short of the west end zone, so it now ends at the slices' west edge (x 53.928).

Timing with the spares
----------------------

Every build with spare cells timed differently, since the trees and the repair followed the placement, and two
windows bound the result. In the slice the ``rst_n`` input is timed against the latest register at SS and the
earliest at FF, and the leaf that ``core_rst_n`` took left 22.5 ps for SS setup and FF hold together, where release
1.3's left about 28. The eco stage therefore trims the hold buffers on a path short of its setup aim and mends ends
that repair leaves short of hold (``flow/eco.tcl``), which gave +7.7 and +9.0 ps. At the top the spine's tree grew 5
to 10 ps less from FF to SS than release 1.3's, so no trim of the trunk met the credit inputs' setup at SS, their hold
at FF and the engine outputs' setup at SS together; the trim masters gained RVT buffers and the lag windows moved to
the middle of the relations that u6 and u8 measured (``flow/settings_pcx_top.tcl``). The README lists both misses.
