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

Not done
--------

- No run of this trunk has been through sign-off, flat timing or the gate-level checks.
- The east-west offset of 3.4 to 7.4 ps at FF is not explained beyond the east half net's larger capacitance, and e10
  shows it costs hold at the east slices' engine inputs once hold repair waits for extraction.
- The ring clock tree is still the tree builder's, from the ``ring_clk`` port. Its slice pins arrived within 6.1 ps
  of each other at FF in e9. A designed ring structure was not built.
