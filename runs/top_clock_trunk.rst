Top clock trunk and repair cells
================================

Runs e1 to e11 rebuilt the top on slice b12 (e10 and e11 on the reordered slice of b20) to replace the one-call core
clock tree by a designed trunk and to find why the top placed more repair cells than logic. Figures are the flow's
own on extracted wires and ``make clock-report`` on the final database, setup at SS and hold at FF, in ps. East-west is the mean of the four east slices' clk pin arrivals less the west
four's. None of
these runs has been through sign-off.

Repair cells
------------

``make cell-kinds`` counts the placed cells of a final DEF by kind. On r26 the top had 40,207 placed cells, of which
22,863 were repair: 15,892 slew buffers, 5,513 setup repair cells, 769 length buffers and 689 hold buffers, against
15,000 cells from synthesis. Global route's design repair alone had put 17,525 buffers on 14,945 nets, reporting
11,295 nets into or over blocks that needed sharper edges. That is the router's crosstalk cure on nets that reach or
cross the hardened slices, which no limit of this design asks for. With it turned off at the top (e2), the same repair
inserted 37 buffers.

The setup repair that remains sits on the wires between the spine and the slices. On e8, 5,873 of the 8,230 setup
buffers and 1,507 of the 1,973 slew buffers drive nets that reach a slice pin, which lie up to 380 um from the
crossbar stations at the spine centre. These are repeaters that the floorplan needs, not a fault of the flow.

Hold buffers rose to 4,138 in e8, 3,753 of them at global route for 1,297 endpoints, most of them engine outputs.
There the tree of the spine registers was estimated at 371 ps at FF against 312 ps once routed, while the trunk to
the slices was estimated within a few ps, so hold repair answered misses that the routed top does not have. Run e10
repaired hold on extracted wires alone and placed 397 hold buffers, but left the east slices' ``hull_tag`` inputs
3.4 ps short of hold at FF (slices 2, 3 and 6), so that change was not committed.

Slice run b20 reordered the slice's scan chains by clock leaf after its tree and took its hold buffers from 2,616 to
1,463 (``slice_scan_order.rst``).

==============================  ======  ======  ======  ======  ======
Top cells by kind               r26     e5      e8      e9      e10
==============================  ======  ======  ======  ======  ======
From synthesis                  14,825  14,469  14,743  14,732  14,511
Setup repair                    5,513   8,025   8,391   7,407   7,539
Slew and length repair          16,661  2,373   2,901   2,492   2,690
Hold repair                     689     864     4,138   3,170   397
Placed, without fill and taps   40,207  28,242  32,698  30,327  27,669
==============================  ======  ======  ======  ======  ======

Core clock trunk
----------------

A stage ahead of placement (``flow/clock_trunk_pcx_top.tcl``) finds the clock mux, the slices' clk pins and the rows
by query, and fixes a root buffer halfway between two half buffers, each halfway between its two columns, with a
column buffer on the spine's middle line under each pair of facing clk pins. Each pin is reached through the same
four stages and the same wire: 190 um on M6 to each half, 95 um to each column and 30 um on M7 to each pin. The
spine's registers and clock gates stay on the mux output, and the tree builder grows their tree from there.

Letting the tree builder grow only the leaves below register taps failed. With the taps and the clock gates' nets
listed (e2), each tree was built alone and some waited for hold, so the gated registers' trees ended 104 to 292 ps
below their taps. With the taps alone (e3), the gates' nets got no tree and a register saw a 326 ps edge. Placed
after the tree (e5), the trunk buffers were legalized up to 8.6 um off the middle line, so the trunk is now fixed
before placement (e6).

=====  ===========================================  ============  ============  ========  ========
Run    Change                                       Pins, SS      Pins, FF      East-     Flow
                                                    min to max    min to max    west FF   hold
=====  ===========================================  ============  ============  ========  ========
r26    one tree for every sink                      274.8-284.3   163.1-171.2   +0.4      n/a
e7     trunk fixed before placement                 296.0-304.5   175.6-181.9   +5.2      +7.2
e8     double width and spacing asked for           293.0-299.0   174.8-179.2   +3.4      +3.4
e9     one stage ahead of the root after the tree   316.9-328.3   188.2-196.6   +7.4      +2.8
=====  ===========================================  ============  ============  ========  ========

North and south pins of one column arrive within 0.1 ps of each other in every run. The east pins arrive later,
although the routed halves match in length and layer (190 um on M6 each, e7): the east half net carried 26.0 fF
against the west's 22.2 fF, from its neighbours. The router did not keep the double width and spacing asked for in
e8 and e9 (DRT-9973: double width is not in the kit's width tables, and the rule's spacing goes with it). A rule of
double spacing alone (e11) stopped at the trunk stage, because the rule gave M1 no width (ODB-1003).

In e8 the tree builder put the spine registers 134.6 ps after the slice pins at FF, 10 to 12 ps behind the slices'
own registers (their insertion delay is about 124 ps), and the top's own timing read that as hold misses at the engine
outputs. One stage ahead of the trunk's root, added after the tree (e9), brought the spine registers to 122.5 ps
after the pins.

Runs e12 to e17
---------------

These rebuilt the slice with the credit cells of ``slice_credit.rst`` and the top on it. Flow figures as above; the
slice pins' and the spine registers' figures are ``make clock-report``'s late arrivals.

=====  ==================================================  ============  ============  ========  ============
Run    Change                                              Pins, SS      Pins, FF      East-     Flow setup,
                                                           min to max    min to max    west FF   hold
=====  ==================================================  ============  ============  ========  ============
e12    slice with the credit region during placement;      316.0-322.5   188.5-193.0   +4.3      +4.7, -9.5
       trunk rule of double spacing at single width
e13    e12, and hold cells on every slice's engine inputs  n/a           n/a           n/a       +5.3, +5.0
e14    slice with the credit cells moved after placement   327.1-330.1   194.2-195.9   +1.0      +17.8, +8.7
e15    e14's design, the slice built at another thread     325.3-331.2   191.2-195.5   +4.1      -2.3, -0.4
       count
e16    e15, and the clock balance at global route          365.4-370.5   215.7-219.5   +3.4      +25.9, -1.6
e17    e16, and hold cells on every slice's hull inputs    341.9-347.1   202.3-206.0   +3.7      +32.7, +5.8
=====  ==================================================  ============  ============  ========  ============

A rule of double spacing at the layers' own width (e12) stood, where the rule of double width had been dropped, and
the east-west difference fell from +7.4 to +3.4 to +4.3 ps. With the credit cells held in their region from the
start of global placement, the slice's registers arrived about 10 ps later at FF, and the top's hold into every
slice's hull inputs missed by up to 9.5 ps (e12), at the west slices too. Moving the cells after global placement
(e14, e15) restored the slice's tree.

e14 and e15 are one design; only the slice's global placement ran on another thread count, so its layout differed.
The routed trunk reached the slice pins within 2 ps of each other in both, but the tree builder's tree for the
spine's registers came out 28 ps apart at SS (mean 532.2 against 560.7 ps) and 20 ps at FF, and the engine ports, whose
die delays count from those registers' mean, moved with it: the credit inputs from +17.8 to -2.3 ps of setup and the
tessellator outputs to -0.4 ps of hold. At the clock tree stage the tree builder's estimate of the trunk was 14 and
53 ps above its routed delay in the two builds, so the balance could not be set there.

The top now measures the balance on globally routed wires (``flow/route_global_pcx_top.tcl``): the slices' mean,
from their clk pins and the slice's own mean register arrival (``build/pcx_slice/clock_insertion.tcl``, written from
the routed slice), against the mean of the spine's registers, both midway between early and late at FF. It adds
``BUFx16f_ASAP7_75t_L`` stages ahead of the trunk's root, or ahead of the spine tree's root, until the slices lag
by 5 ps within 6 ps. In e16 two trunk stages took the lag from -21.3 to +1.6 ps at FF (+18.5 ps at SS), and the
hull inputs of the east slices then missed hold by 1.6 ps: at a lag near zero these inputs keep only about 2 ps,
since the die port's zero hold delay, the top's buffer and the derates on the long clock paths leave little. With
the hull inputs of all eight slices on the hold cells that the east slices had in r26 (e17), one stage took the lag
from -8.0 to +3.2 ps, and the top flow met setup with 32.7 ps and hold with 5.8 ps. The credit inputs keep the fast
buffer, because the slice now holds its own delay cell on that path.

Runs e19 to e24 then closed the misses that sign-off found on e17 (run r27). Its electrical check failed on the scan
enable tree: a ``BUFx2`` drove 14 SE pins over 108 um with 384 ps of slew at SS against 320 ps. Design repair at global
route had kept that tree apart, and a net held constant by case analysis has no slew to repair. It now runs with the
tree free and ``scan_en`` out of case analysis (e20), and with 20% of the limit in hand (e24), since with 10% sign-off
still read one net of the tree 15% over (e22). Post-route repair keeps 6 ps of hold and 15% of slew in hand (e23):
sign-off read a scan input of slice 7 4.4 ps below the router's own hold on e22. Sign-off also showed that the hull
inputs' hold at FF and the credit inputs' setup at SS pull the lag apart: +1.6 and +25.2 ps at a lag of +3.2 ps at FF
(r27), and credit +3.6 ps at -8.0 ps (e19). The target is now -5 ps at FF, and the root buffer's drive trims what the
stages leave: ``BUFx16f``, ``BUFx12f``, ``BUFx10`` or ``BUFx8``, which span about 10 ps at FF. The stages and the
trim are chosen together, since e21 took a stage to -0.9 ps where the trim alone reaches -5.1 ps (e22). e21 also
stitched the top's core chains to equal lengths (690 and 689 registers), where sharing by nearest edge had left 723 and
657 and failed the floorplan check (r28).

=====  ==========================================  ===========  ============  ================================
Run    Balance                                     Lag at FF,   Pins, FF      Sign-off slack and electrical
                                                   SS
=====  ==========================================  ===========  ============  ================================
e19    target -3 ps, no stage                      -8.0, -9.1   n/a           setup +3.6, hold +6.9; 71 SE pins
                                                                              over the slew limit
e20    trim by the root: ``BUFx10``                -2.8, +5.9   195.3-197.7   setup +17.9, hold +6.1; pass
e22    chains by share; trim ``BUFx8``             -5.1, +18.6  n/a           hold -2.2 (``scan_in[71]``); 2
                                                                              pins over the slew limit
e23    e22 with post-route margins                 -5.1, +18.6  n/a           hold +5.5; 2 pins over the slew
                                                                              limit
e24    e23 with 20% slew margin at global route    -5.1, +18.6  196.6-198.9   setup +35.9, hold +4.6; pass
e25    e24 with the slice outputs buffered         -5.1, +18.6  196.4-199.1   setup +37.9, hold +4.7; pass
=====  ==========================================  ===========  ============  ================================

The lag is the balance's own figure at global route, midway between early and late. e20 went through the whole
sign-off as r28 and e25 as r30. The whole run of e24 (r29) was stopped once its flat timing had failed on a slice
output's budget (``flat_timing.rst``, f18), and e25 buffers such outputs at the pin. On e25 the east slices' clk
pins arrive 1.9 ps after the west ones at FF.

==============================  ======  ======  ======
Top cells by kind               e9      e17     e25
==============================  ======  ======  ======
From synthesis                  14,732  14,689  14,699
Setup repair                    7,407   7,493   7,511
Slew and length repair          2,492   2,565   2,259
Hold repair                     3,170   496     793
Placed, without fill and taps   30,327  27,801  27,988
==============================  ======  ======  ======

The hold buffers fell from 3,170 to 496 and 793 because hold repair now sees the spine and the slices balanced. The
setup and slew repair remains the repeaters on the spine-to-slice wires described above. e25 also has 122 buffers at
slice outputs, counted with the port buffers.

Not done
--------

- e1 to e16 were not signed off; e17 is the top of the sign-off runs listed in ``runs/README.rst``.
- The east-west offset (+3.7 ps at FF in e17) is not explained beyond the east half net's larger capacitance. The
  engine inputs' hold cells now serve all eight slices, so no slice is treated apart.
- The ring clock tree is still the tree builder's, from the ``ring_clk`` port. Its slice pins arrived within 6.1 ps
  of each other at FF in e9. A designed ring structure was not built.
