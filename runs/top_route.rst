Top clock tree and routing
==========================

Runs r1 and r2 took ``pcx_top`` from the detailed placement with the real sequencer (worst placed slack +18.0 ps)
through the clock trees, global and detailed routing and extraction. That placement had been made with the slice's
abstract of 23:19; both runs read the timing views of the routed slice of 23:40. Run r3 rebuilt the top from
synthesis with the abstract and views of 23:40 (placed slack +17.3 ps). Every figure below is the stage log's,
timed with the slow and the fast corner loaded together, the slices by their timing views.

Clock trees
-----------

The core tree grows from the clock mux at the spine centre and the ring tree from the ``ring_clk`` port on the east
edge. The tree builder takes each slice's ``clk`` pin as a sink with the insertion delay of the slice's timing model,
so it reaches the slice pins ahead of the spine registers by about that delay. As first built, the slice pin branches
were mostly wire and the spine branches mostly cells, and the two parted at the fast corner. Timed by the slice models,
the engine inputs then missed hold at FF by 19 ps (the slice registers late against the spine registers that the top's
port delays count from):

.. code-block:: text

   cts (tree as built)   hold  u_slice3/hull_data[111]  -14.4 ps after repair, FF
   cts (tree as built)   setup u_slice7/hull_data[39]   -40.4 ps (hold buffer hold18120, 138.8 ps at SS)

The margins between the die edge and the slice rows and the channels between slices hold no rows, so a hold buffer on
an engine net lands far from it, and the hull path lost its setup. Run r1 held the spine branches back by two more
buffers where they leave the slice branches. The engine inputs then met hold, but the engine outputs missed it
(``tess_data`` at FF, slices early), and the backend's global route repair put hold buffers on the ``tess_data`` nets:

.. code-block:: text

   r1 route_global  tess_data[704]  setup -43.5 ps  (hold38881 BUFx2_ASAP7_75t_R, 125.1 ps, 22.9 fF at the slice pin)
   r1 route_global  tess_data[47]   hold  -16.0 ps  FF

Run r2 holds the spine branches back by one buffer, and every stage keeps the nets that join a port to slice pins
alone (``flow/top_nets.tcl``): the clock tree stage's repair, the top's own global route stage and the repair on
extracted wires after detailed routing.

Results
-------

=====  ============  ========  =========  ========  =========  ===========  ========  ==============
Run    Stage         WNS ps    TNS ps     hold ps   hold TNS   overflow     DRC       area um2
=====  ============  ========  =========  ========  =========  ===========  ========  ==============
r1     route_global  -43.5     -10,348    -16.0     -792       0            n/a       160,226 (65%)
r2     cts           -54.4     -629       -7.7      -641       n/a          n/a       158,978 (65%)
r2     route_global  -57.3     -552       -19.8     -2,202     0            n/a       160,139 (65%)
r2     route_detail  +5.2      0          -4.7      n/a        n/a          0         n/a
r2     final         +5.2      0          -4.7      -10.6      n/a          n/a       160,140 (65%)
r3     cts           -28.4     -124       -5.3      -368       n/a          n/a       159,048 (65%)
r3     route_global  -48.1     -130       -0.5      -6.9       0            n/a       160,236 (65%)
r3     final         +0.8      0          +6.1      0          n/a          8         160,236 (65%)
r5     final         +8.4      0          +6.1      0          n/a          8         160,237 (65%)
=====  ============  ========  =========  ========  =========  ===========  ========  ==============

The r2 global route left 44 tracks over on the first pass, 0 after the extra passes; the tightest gcell is 117% at
(427.5, 156.2) um, at the station cluster, and 1.1% of the die is above 100%. Detailed routing ended with 0
violations and 942,014 um of wire (M2 236,881, M3 103,767, M4 302,308, M5 61,744, M6 214,028, M7 23,282). The repair
on extracted wires took the setup slack from -27.1 ps to +5.2 ps (``u_sequencer.outstanding``, the work update).

Clock figures of r2 on the extracted wires (late arrivals):

=========  ======  ==================================  ===========
Clock      Corner  Spine registers, min / mean / max   Slice pins
=========  ======  ==================================  ===========
clk        SS      476.2 / 494.0 / 503.5 (2,758)       274 to 283
clk        FF      287.6 / 295.5 / 304.4               161 to 170
ring_clk   SS      626.8 / 628.1 / 629.2 (134)         550 to 559
ring_clk   FF      395.9 / 397.2 / 398.0               351 to 357
=========  ======  ==================================  ===========

The slice pins come 211 to 220 ps ahead of the spine mean at SS and 126 to 134 ps at FF, against the slice's own
insertion delay of about 210 ps and 126 ps.

Sign-off
--------

The sign-off run on r2 (``signoff run signoff/pcx_top.toml``, 00:04 to 00:28) ended ``SIGNOFF FAIL``, with 23 checks
passed:

.. code-block:: text

   FAIL  electrical   fail port_buffers: 2209 ports meet logic with no buffer or pad between: hull_data[0], ...
   FAIL  slack        fail hold/func/FF: -0.000807 ns (at least 0), hull_data[477] to u_slice3/hull_data[93]
   FAIL  lvs          fail shorts: 14 shorts: _03506_ to net27630, _04343_ to net1306, clknet_leaf_1_ring_clk to ...
   FAIL  routing      rules/Short/M2: 68, Short/M3: 55, Short/M5: 42, ... _03092_ and inst:u_slice0 at 232.857 183.060 um
   FAIL  drc          rule/M6.S.2: 2 at (804.08, 106.08); rule/V5.S.1-2-3: 1 at (804.08, 106.08)
   FAIL  levels       build/signoff/pcx_slice/report.json says FAIL
   ERROR record       runs/signoff.csv has no row for pcx_top
   figures: setup_slack_ns=0.015389 hold_slack_ns=-0.000807 router_violations=270 ir_drop_pct=1.28 power_mw=212.1
            clock_skew_ns=0.0206 port_skew_ns=0.0055 clock_slew_ps=41.0 cell_area_um2=4358.7 wire_length_um=942014

The routing, LVS and DRC faults all lie at the slices' edges, against obstructions of the slice's new abstract that
the r2 database did not hold: r2 had been placed with the abstract of 23:19 and routed against it. Run r3 rebuilt the
top from synthesis on the abstract of 23:40, and its router ended with 8 violations, all one pin of the slice
(``tess_data[83]`` in each place, M3 spacing to the slice at the engine edge, 0.003 um beside the pin). The port
buffer fault is the floorplan's: the engine ports lie over their slice pins with no rows between (see below).

Run r5 took r3's global route through detailed routing again, with a second repair on extracted wires that aims
30 ps over and takes any gain (flat timing counts port delays from an earlier mean, see ``runs/flat_timing.rst``).
It ended with 954,645 um of wire and the same 8 router markers.

On r3, ``signoff run signoff/pcx_top.toml --only routing,lvs,drc,slack,electrical,clocks`` (00:39 to 01:07) passed
five of the six checks. The router's 8 markers at ``tess_data[83]`` are not in sign-off's own routing check.

.. code-block:: text

   PASS  slack        54 of 54 items passed
   PASS  lvs          7 of 7 items passed
   PASS  clocks       24 of 24 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   FAIL  electrical   fail port_buffers: 2209 ports meet logic with no buffer or pad between: hull_data[0], ...
   figures: wire_length_um=9.5464e+05 period_ns=0.889 setup_slack_ns=0.008246 hold_slack_ns=0.003503

On r5 the same checks (01:26 to 01:54) ended ``SIGNOFF PARTIAL``: slack, LVS, clocks, routing and DRC pass, and the
port buffer fault is open on the pending list.

.. code-block:: text

   OPEN  electrical   fail port_buffers: 2209 ports meet logic with no buffer or pad between [open: ...]
   PASS  slack        54 of 54 items passed
   PASS  lvs          7 of 7 items passed
   PASS  clocks       24 of 24 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   figures: wire_length_um=9.5465e+05 setup_slack_ns=0.008246 hold_slack_ns=0.003503

Open
----

The worst hold of r2 is ``tess_data[216]`` at FF, -4.7 ps, from ``u_slice1`` by its timing view. In r3 it is +6.1 ps,
with the engine port holds at +12.4 ps (``hull_data``) and +14.3 ps (``tess_data``). The engine ports count from the
spine registers' mean arrival, about 300 ps deep at FF, and the 5% derates on that depth take about 30 ps of the hold
window that the slice's engine budgets leave (``hull_*`` and ``tess_credit`` need the slice's registers no later than
the mean, ``tess_*`` no earlier). Neither side can take a cell at the top, so the margin must come from the slice's
engine budgets, which now keep 20 ps each way.

Sign-off wants a buffer at every port, and the 2,209 engine ports can take none where they stand. The margin rows
above and below the slices lie under placement blockages and hold no taps. A BUFx2 at each engine pin would cost
about 12 to 15 ps at SS, which the engine outputs have (45 ps of setup slack at ``tess_data``), but the engine inputs
would then overrun their budgets in flat timing (``hull_data`` has 4.9 ps of margin, ``tess_credit`` 1.2 ps), so the
slice's engine input budgets would need a share for the top's buffer. The scan ports of slices 2, 3, 6 and 7 stand on the west edge, about
700 um from slices 3 and 7, and their functional paths met only after the repair on extracted wires.
