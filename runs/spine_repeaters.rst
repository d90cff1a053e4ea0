Top spine wires: planned repeaters
==================================

The spine wires run from the slice pins on the spine edges of the slices to the crossbar stations and the
sequencer at the die centre. Release 1.0's top (r30) left their buffering to repair, and repair is 71.7% of the
logic from synthesis there (10,563 cells against 14,728). This record counts that repair by wire, derives a
repeater plan from the kit's figures, and judges the plan, built by ``flow/spine_repeaters_pcx_top.tcl``, against
r30. The slice is b28 throughout.

Repair on the spine wires in r30
--------------------------------

``scripts/spine_repair.py`` reads a routed DEF and gives each repair cell (named as ``scripts/cell_kinds.py``
names them) the wire that it serves. It follows the cell's input back and its output forward through buffers and
inverters until it meets a slice pin, a die port, a register or other logic. A cell between a slice output and
the top's logic counts for that output, and a cell ahead of a slice input counts for that input. The length of a
wire is the Manhattan distance from the slice pin to the farthest cell at its other end. On r30's ``final.def``:

.. code-block:: text

   class       cells  setup   slew   hold  bits  per bit  near um  far um  max um
   xbar_out     3328   2749    550     29  1056     3.15    187.2   246.7   416.5
   xbar_in      1820   1272    548      0  1032     1.76    179.3   179.3   356.8
   head          554    334    198     22   248     2.23    220.7   220.7   492.7
   pop            76     59     17      0    40     1.90    136.4   136.4   470.0
   egress         31     17     11      3    16     1.94    182.4   182.4   451.6
   reset          24     19      5      0
   scan          992    509    312    171
   ring          950    635    231     84
   other        2788   1917    387    484
   total       10563
   spine wires: 5809 repair cells on 2392 bits

The spine wires take 5,809 of the 10,563 repair cells. Per bit, the end slices carry most of them: 4.4 to 4.8
on the crossbar outputs of slices 0, 3, 4 and 7 (321 to 361 um), against 1.2 to 2.0 on slices 1, 2, 5 and 6
(131 to 172 um). The crossbar inputs of slices 1 and 5, whose stations stand within 45 um of the pins, have none.
"Other" is the sequencer's grant and ranking logic, the stations' select fan-out and the ring station, none of
which is a spine wire.

Counting the same on each stage's DEF shows where the cells come from. Timing-driven global placement already
adds 8,462 repair cells, the placement repair brings the total to 10,892, and the clock tree and global routing
stages change it by less than 1,000. The spine wires carry 6,858 cells after placement and 5,809 at the end.
Both placement steps price every wire at the platform's mean wire values (``set_wire_rc -signal``, 32.3 ohm/um
and 0.173 fF/um) and cut wires at 100 um (``max_wire_length``). A plan that only acts at global routing would
therefore come too late.

Plan
----

Wire figures are the kit's layer values that the flow loads from the platform's ``setRC.tcl`` for global-route
estimates. Vias are counted as one stack from M1 to the layer at each end of a segment.

=====  ===========  ============  ================
Layer  ohm/um       fF/um         Stack from M1
=====  ===========  ============  ================
M4     20.3         0.189         51.6 ohm
M5     19.3         0.172         63.4 ohm
M6     11.9         0.176         75.2 ohm
M7     12.5         0.147         83.4 ohm
=====  ===========  ============  ================

Buffer figures are read from the SS Liberty at 40 ps input slew, by a straight line through the delay and the
output transition between 11.5 and 46.1 fF (mean of rise and fall). LVT is free in this design and RVT is slower.
None of these cells is in ``DONT_USE_CELLS``.

====================  ========  =======  ========  ==================
Cell                  Rd ohm    Cin fF   t0 ps     Slew slope ohm
====================  ========  =======  ========  ==================
BUFx4_ASAP7_75t_L     1,152     0.53     37.6      2,428
BUFx6f_ASAP7_75t_L    768       1.16     25.2      1,651
BUFx8_ASAP7_75t_L     620       0.82     34.7      1,237
BUFx12f_ASAP7_75t_L   422       2.26     24.6      874
BUFx16f_ASAP7_75t_L   346       2.26     28.0      695
BUFx12f_ASAP7_75t_R   521       2.18     32.3      1,057
====================  ========  =======  ========  ==================

A segment of length l driven by a repeater into the next one takes
t = t0 + (Rd + Rv)(cl + Cin) + 0.38 rcl² + 0.69 rlCin + Rv Cin, with Rv the via stack. The optimum distance is
sqrt((t0 + (Rd + 2Rv) Cin) / 0.38rc). The slew at the far end, w0 + Sslope (cl + Cin) + 0.9 rcl² + 2.2 rlCin,
must stay below 256 ps, the 320 ps limit less the 20% that the repair at global routing keeps in hand.

=====  ====================  ============  =========  ==================
Layer  Cell                  Optimum um    ps/mm      Longest for slew
=====  ====================  ============  =========  ==================
M4     BUFx6f_ASAP7_75t_L    134           563        220 um
M4     BUFx12f_ASAP7_75t_L   133           509        231 um
M5     BUFx12f_ASAP7_75t_L   143           474        249 um
M6     BUFx4_ASAP7_75t_L     220           569        262 um
M6     BUFx6f_ASAP7_75t_L    182           447        288 um
M6     BUFx8_ASAP7_75t_L     211           464        302 um
M6     BUFx12f_ASAP7_75t_L   181           393        310 um
M6     BUFx16f_ASAP7_75t_L   191           397        316 um
M7     BUFx12f_ASAP7_75t_L   192           363        332 um
=====  ====================  ============  =========  ==================

Over the slices only M7 is open, and the top's M5, M6 and M7 straps take part of those layers in the spine. The
spine's horizontal runs therefore lie on M4 and M6, with short vertical hops on M5 or M7 between the slice edge
and the run. The plan takes ``BUFx12f_ASAP7_75t_L``, the fastest cell for its size, at 200 um. That is within 10%
of the optimum on M6 (181 um, 393 ps/mm) and still meets the slew limit if the router puts the run on M4 (231 um).
BUFx16f gains nothing over it.

The timing budgets do not set the count. The top's share at SS, less 5% derate, leaves 403 ps for a crossbar
output wire (712 ps less 255 ps of station logic and 20 ps of setup), 511 ps for a crossbar input or pop wire
(600 ps less 60 ps of clock to output) and 658 ps for a head or egress wire. The longest wire of each class,
368 um from an end slice's crossbar pins to the die centre, takes 172 ps on M6 with one repeater at the pin, well
inside its budget, but its slew reaches 342 ps. With two repeaters it takes 145 ps on M6 (196 ps on M4) at
127 ps of slew (201 ps on M4). The slew limit alone sets the count.

Each spine wire longer than 120 um to the die centre (the Manhattan distance from the slice pin to the middle of
the spine at x = 429 um) gets ceil(length / 200 um) repeaters, the first at the pin and the rest along the path.
Shorter wires are left to repair, since a 120 um wire meets the slew limit from any driver that repair would
choose.

==========  ========  =============  ====================
Class       Planned   r30 repair     r30 against plan
==========  ========  =============  ====================
xbar_out    1,320     3,328          2.52
xbar_in     1,290     1,820          1.41
head        358       554            1.55
pop         50        76             1.52
egress      20        31             1.55
Total       3,038     5,809          1.91
==========  ========  =============  ====================

r30's repair on these wires is 91% above the plan, far outside 10%, so the plan was built.

Flow change
-----------

``flow/spine_repeaters_pcx_top.tcl`` runs as a stage of its own between the power grid and global placement. It
finds each spine pin of each slice by query, measures its distance to the die centre, and inserts the chain:
an output's chain takes over the loads of its net in turn, an input's chain grows from the pin toward the driver.
Each repeater is placed on the free site nearest its planned point (into the spine by 8 um, along the spine to
the centre column, then to the middle line), fixed there, and kept from repair together with the nets of its
chain, so that neither placement step prices these wires at the mean wire values. The settings stand in
``flow/settings_pcx_top.tcl``. ``scripts/cell_kinds.py`` counts the repeaters as a kind of their own, apart from
repair.

Runs
----

Run w1 (plan as above, nets held through global routing)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stage placed 3,038 repeaters on 1,842 wires. Placement repair then found 1,110 long wires and 389 slew misses,
against 2,937 and 745 in r30, and inserted 1,495 buffers against 3,633.

.. code-block:: text

   spine repeaters: 3038 on 1842 wires, BUFx12f_ASAP7_75t_L every 200.0 um
   [INFO RSZ-0037] Found 1110 long wires.
   [INFO RSZ-0038] Inserted 1495 buffers in 1343 nets.
   slice outputs buffered: 15
   worst slack max -4.77
   worst slack min 6.51

At global routing, against r30 at the same stage:

=====================================  ==========  ==========
Figure                                 r30         w1
=====================================  ==========  ==========
Setup repair                           7,511       3,627
Slew, load and length repair           2,259       1,144
Hold repair                            793         715
Repair on spine wires                  5,809       825
Planned repeaters                      0           3,038
Slice outputs buffered at the pin      122         15
Placed cells without fill and taps     27,988      26,211
Repair against logic from synthesis    71.7%       36.3%
Repair and repeaters against it        71.7%       56.5%
WNS at SS, ps                          +21.9       -4.8
TNS at SS, ps                          0           -17.6
Worst hold, ps                         +5.6        +6.5
Overflow after the last pass           0           0
Die above 100% of routing capacity     1.0%        2.3%
Wire length                            985,209 um  1,016,767 um
=====================================  ==========  ==========

The five failing endpoints are the ``tess_credit`` inputs of slices 0, 1, 3, 4 and 5, which start at die ports and
pass only an engine port buffer. None is a spine wire. The clock balance at global routing gave the spine tree a
stage of its own and ended with the slices lagging the spine by -5.7 ps at FF and -4.1 ps at SS, against -5.1 and
+18.6 ps in r30. The credit inputs want the slices late at SS, and with the lag 23 ps smaller they miss by up to
4.8 ps. The spine wires themselves meet setup, and their repair fell from 5,809 to 825 cells.

Repair without the repeaters is 36.3% of the logic, below the target of half. Counted as repair, the repeaters
bring it to 56.5%, which is above half.

Global routing had no overflow and setup missed only on the credit inputs, by 4.8 ps, so w1 went on to the final
stage. Detailed routing ended with no violation and no antenna fault, the repair after it added no cell, and the
credit inputs met once the routed wires were extracted.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   u_slice0/tess_credit (pcx_slice)     1180.77 1166.37   14.39 (MET)
   worst slack max 14.39
   worst slack min 6.37

==========================  ==========  ==========
Final stage log             r30         w1
==========================  ==========  ==========
WNS at SS, ps               +24.3       +14.4
TNS at SS, ps               0           0
Worst hold, ps              +6.0        +6.4
Router DRC count            0           0
Worst setup endpoint        tess_data   tess_credit
==========================  ==========  ==========

The 10 ps lost against r30 is the credit inputs' share of the clock balance, not the spine. Sign-off gave r30
+37.9 ps, so the stage log reads about 14 ps low on this design.

Round 2: repair at its causes
-----------------------------

Each change set below was judged at global routing on top of the one before it, unless the run is marked as
withdrawn. The repair counts are those of ``scripts/cell_kinds.py`` on the DEF of global routing. Percentages are of
the 14,728 cells of logic from synthesis, without and with the 3,038 planned repeaters.

Wire estimate during placement (w2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both placement steps and the clock tree stage's repair priced signal wires at the platform's mean of 32.3 ohm/um and
0.173 fF/um. Placement-time parasitics of w1 were compared with its global-route estimate and its extraction, per
um of each net's placement length:

=================================  ==========  ==========  ==========
Nets of 100 um or more on w1       Placement   Global      Extracted
                                               route
=================================  ==========  ==========  ==========
Repeater chains (2,105), ohm/um    32.8        31.7        25.3
Repeater chains, fF/um             0.173       0.255       0.237
Other nets (356), ohm/um           32.7        26.1        19.7
Other nets, fF/um                  0.175       0.188       0.169
=================================  ==========  ==========  ==========

The nets that placement repairs came out of extraction near M4's values (20.3 ohm/um, 0.189 fF/um), so the top's
placement stages and its clock tree stage now price signal wires as M4 (``signal_wire_layer`` in
``flow/settings_pcx_top.tcl``, applied by top placement scripts of their own, since the shared ones also build the
slice). The repeater chains are not priced this way, being held, and read more capacitance when routed because the
spine is crowded.

Length limit (w3)
~~~~~~~~~~~~~~~~~

Placement repair cut wires at 100 um, well under the length below which the router itself warns that cuts add
delay (213 um on the M4 estimate). The limit is now 230 um, the longest M4 wire that a
``BUFx12f_ASAP7_75t_L`` drives within 256 ps of slew. Placement repair then found 63 long wires instead of 1,259.

Clock balance (w5 to w9)
~~~~~~~~~~~~~~~~~~~~~~~~

w3 met setup at global routing but left the slices' ``tess_data`` outputs 1.1 ps of hold at FF, with the slices
lagging the spine by -6.6 ps. Moving the target to -2 ps (w5) cleared that at global routing, but the routed layout
missed hold on the hull inputs of slice 2 by 4.6 ps:

.. code-block:: text

   clock balance: slices' registers lag the spine's by -1.7 ps at FF and +32.5 ps at SS
   u_slice2/hull_tag[13] (pcx_slice)   -4.64 slack (VIOLATED)

Read from the extracted layout, the slices lagged by +16.9 ps at FF and +51 ps at SS. The plain layer values of
global routing put the spine's tree 56 ps later at FF than extraction did and the slices' clk pins 38 ps later, so
the lag shifted by 19 ps between the two, against 10 ps in r30. w6 gave the clock tree stage the platform's mean
again, to see whether the M4 estimate had shaped the tree. The tree kept its size (145 buffers against 144), the shift
stayed at 20 ps, and that stage's repair added 1,013 buffers instead of 239, so w6 was withdrawn. w8 kept the plain
values and aimed 19 ps early (-14.5 ps), which worked but bought 1,123 hold cells at global routing on paths that
extraction then found safe.

w9 has global routing estimate from the kit's extraction rules, which the stage hook in ``tools/`` sets, and aims at
+6 ps at FF, near r30's extracted lag of +4.8 ps. The balance took one trunk stage
and read +4.2 ps at FF, and extraction gave -0.8 ps, a shift of 5 ps. The slack right after routing moved from
-72.9 to +6.8 ps (setup) and from -25.7 to +2.1 ps (hold), so that repair at global routing added 45 buffers and 135
hold cells in place of several hundred. An earlier attempt (w7) set the rules ahead of the flow's own
``set_wire_rc -clock`` line, which ends them. Its estimates stayed as before, three trunk stages went in, and the
routed layout missed setup by 19.8 ps and hold by 21.7 ps.

Placement repair kept (w4, withdrawn)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Timing-driven global placement inserts about 2,800 of the cells counted as setup repair (713 of them on ring wires,
in chains of up to three ``BUFx2`` and ``BUFx3`` cells). w4 had the placer keep none of its repairs. Placement repair
and global routing then did the work on worse placements, with 5,857 repair cells and hold at -10.0 ps, so the
placer keeps its repairs.

Repeater chains released at global routing (w10)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Post-route repair on w9 left 684 pins over the 320 ps slew limit at SS, 540 of them repeater inputs, up to
580 ps (w1 had 705 and r30 none). The chains are held from every repair. The worst chain segments are about 235 um
routed, some 100 um of it on M2, where the plan assumed M6 or M4. w10 releases the chain nets at global routing.
Design repair then inserted 1,127 buffers on them, and no pin was over its limit after post-route repair. However,
flat timing failed one slice input on its budget:

.. code-block:: text

   u_slice3/xbar_in_data[8]       input  max share 627.1 limit 600.0 over by 27.1
   FLAT FAIL func slow: 1 pins over their budget

w10 was withdrawn. The chains need a spacing for the layers that the router really gives them, not a later repair.

Denser repeater chains (w11, failed)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the worst routed segment (235 um for 200 um planned, 103 um of it on M2, 77 um on M4 and 22 um on M6) the
slew formula above reaches 256 ps at about 160 um routed, or 135 um planned, close to the M4 optimum of 133 um. w11
set ``spine_repeater_distance`` to 135 um. The repeater stage stopped before global placement, because the spine had
no free site within its search window for one of the about 4,400 repeaters. The error message itself then failed on a
missing variable, which is mended. The spacing stays at 200 um.

Post-route hold margin (w12, withdrawn)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

w12 raised the hold margin of post-route repair from 6 to 7 ps, to lift w9's flat hold of +5.4 ps. The stage then
read +7.1 ps with 3 more hold cells, but flat timing still read +5.37 ps on the same path, which starts at the die
port ``scan_in[75]`` and ends on ``u_ring_node.reg_wdata[15]``. Flat timing counts that port from the mean over both
levels' registers, and the stage from the top's own, so a margin in the stage does not reach it. w12 was withdrawn.

Figures
~~~~~~~

====================================  ========  ========  ========  ========  ========  ========
Figure                                w1        w2        w3        w5        w8        w9
====================================  ========  ========  ========  ========  ========  ========
Setup repair                          3,627     2,694     3,020     3,332     3,319     3,020
Slew, load and length repair          1,144     1,496     812       794       793       785
Hold repair                           715       1,133     624       512       1,123     349
Repair against logic                  36.3%     35.1%     29.5%     30.7%     34.7%     27.5%
Repair and repeaters against logic    56.5%     55.2%     49.7%     50.9%     54.8%     47.7%
Placed cells without fill and taps    26,211    26,029    25,156    25,335    25,924    24,845
Lag at global routing, FF, ps         -5.7      -6.0      -6.6      -1.7      -13.4     +4.2
Lag at global routing, SS, ps         -4.1      +6.6      +20.3     +32.5     +13.7     +21.6
Global routing WNS, ps                -4.8      +5.9      +14.6     +11.1     +7.8      +27.1
Global routing hold, ps               +6.5      +3.3      +1.1      +5.8      -5.1      +6.8
Final stage WNS, ps                   +14.4                         +1.8      +22.5     +24.1
Final stage hold, ps                  +6.4                          -4.6      +7.9      +6.2
Extracted lag, FF, ps                                               +16.9     +4.6      -0.8
Extracted lag, SS, ps                                               +51.0     +32.7     +15.9
Flat func setup at SS, ps                                                     +18.1     +18.0
Flat func hold at FF, ps                                                      +7.8      +5.4
Port budgets                                                                  PASS      PASS
====================================  ========  ========  ========  ========  ========  ========

Release 1.0 (r30) had 10,563 repair cells (71.7%), 27,988 placed cells, +24.3 ps and +6.0 ps at the final stage,
flat timing at +22.1 ps and +6.0 ps. w4 ended global routing at +0.4 ps and -10.0 ps with 38.7% (58.8%), and w10
at the final stage at +23.5 ps and +6.2 ps with 36.1% (56.2%).

w9 is the best configuration, with repair at 27.5% of the logic (47.7% with the repeaters), both below half. It
misses two of the release's margins in flat timing. The credit inputs of slices 0 and 4 read +18.0 ps against
+22.1 ps. Flat timing counts these ports from the mean over both levels' registers, and the same path read +18.1 ps
on w8 with a lag 17 ps larger at SS, so it turns on where slices 0 and 4 sit among all the registers, not on the
balance target. Flat hold at FF is +5.4 ps against +6.0 ps, from the die port ``scan_in[75]`` to a scan input of the ring station
(``u_ring_node.reg_wdata[15]``), which flat timing counts from another reference than the stage does (w12).

Not checked
-----------

Sign-off's timing was not run on any round 2 layout, since none keeps every margin of the release. Sign-off's
electrical check was not run either, and w9 would fail it on the 684 pins over the slew limit (540 of them repeater
inputs), as w1 would on its 705. Flat timing, the clock report, the floorplan checks and the cell count were run on
w8, w9 and w10, and the clock report and the floorplan checks passed on all three. Each change was judged on one
placement seed. The extraction rules at global routing were compared with extraction only through the clock balance
and the stage's slack. The spacing that M2 asks for did not fit the spine (w11), and a wider search for free sites or
chains kept off M2 was not tried. The run names w1 and on repeat those of the early slice placement runs in
``runs/README.rst`` and need other names before this record lands.
