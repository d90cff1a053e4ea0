Top placement: where the crossbar stations stand
================================================

Runs t1 to t6 placed ``pcx_top`` on an 858.0 x 286.0 um die (3:1, spine 59.976 um) with the slice's abstract and slow
timing view from run s3. The sequencer RTL did not exist yet, so these runs used a registered placeholder for
``pcx_sequencer`` with shallow logic. The crossbar, ring station, reset and clock logic were the real RTL. The
figures of the placeholder's own paths mean nothing; the runs decided the crossbar floorplan only.

The plan placed crossbar station d beside slice d. Runs t1 to t3 held each station in a region there. The placer keeps
every other cell out of a region, so the repeaters of the eight source buses could only stand in the channels between
the station regions, and the bus trees zig-zagged along the spine (325, 241, 424, 620 and 540 um segments). The worst
path ran from ``u_slice7``'s destination decode to station 7.

.. code-block:: text

   t3  place_detail  wns -298 ps   u_slice7 xbar_out_dest -> u_crossbar.u_station7 (one AND-OR level)

Run t4 removed every region. The placer gathered all eight stations at the spine centre (x 390 to 450 um), where each
source bus is shortest to all of them. Each transfer is then two hops of at most about 375 um: source register to the
station register in one cycle, and station register to the destination slice's ``xbar_in`` register in the next. The
latency table does not change, because the station register was already one stage. Runs t5 and t6 kept regions for the
sequencer and the ring station only, fixed the core clock mux at the spine centre, and set the ring output ports level
with the last slice's ring pins.

====  ==================================================  ========  ======  ==================================
Run   Change                                              WNS ps    TNS ps  Trial global route
====  ==================================================  ========  ======  ==================================
t1    station regions hold their registers only           -1,491    n/a     not run
t2    regions take the fan-in cones and QN inverters      -348      n/a     not run
t3    chains return to their ports on any edge            -298      n/a     not run
t4    no regions                                          +70       0       not run
t5    sequencer and ring station regions, mux at centre   +46.4     0       +37.4 ps, overflow 0, peak 118%
t6    ring output ports level with slice 7                +70.0     0       +19.2 ps, overflow 0, peak 117%
====  ==================================================  ========  ======  ==================================

In t6 1,459 nets cross the spine's midline against 2,187 tracks on M4 and M6, and the worst path is ``tess_valid`` of
slices 4 to 7 inside the slice's timing view. Settings that did not help and were left out: M4/M5 wire values at
placement (-1,648 ps), keeping the long-wire buffers through repair (-2,817 ps), no wire length limit (-1,317 ps), a
25 fF load on the slice's spine outputs (-2,406 ps) and a second setup repair (-310 ps).

The station placement is an architecture change, reviewed in the design review table (crossbar stations at the spine
centre). The top must be placed again with the real sequencer.
