Slice scan order and hold buffers
=================================

The routed slice of run b12 carried 2,616 hold buffers against about 18,100 cells from synthesis, of which 8,813 are
scan flops. The scan chains are stitched by place after the first global placement, before the clock tree exists, so
the order of each chain knows nothing of the tree. Runs b20 to b22 reorder each slice chain by clock leaf once the
tree is built.

Cause
-----

Each hold buffer of b12 was followed downstream, through further hold buffers and port buffers, to the pins that it
serves. The repair added 1,028 of them in the clock tree stage, 952 after global routing and 636 on extracted wires.

===========================================  ========
Pins served                                  Buffers
===========================================  ========
Scan input (``SI``) of a scan flop           1,682
Data input (``D``) of a scan flop            608
Combinational logic in front of a flop       275
SRAM pins                                    51
Output ports                                 0
===========================================  ========

Of the 1,682 buffers on scan inputs, 1,660 sit on the 8,804 hops from one flop's ``QN`` to the next flop's ``SI``.
The other 22 were not traced to a hop. What decides whether a hop needs a buffer is
whether both flops hang on the same leaf buffer of the tree. On b12, 2,305 hops shared a leaf and not one of them
had a hold buffer (the least hold slack among them was +11.1 ps at FF). Of the 6,499 hops between two leaves, 1,647
had one or more buffers. Between two leaves the timer takes back the early and late derates only on the common part
of the two clock paths, and the rest, with the 8 ps of uncertainty and the scan input's own hold time, eats the
clock-to-output delay. A hop of b12 without a buffer, at FF on extracted wires:

.. code-block:: text

   108.7   core_rdata[1]$_DFFE_PP_/CLK    early, from clkbuf_leaf_53_clk
    30.7   core_rdata[1]$_DFFE_PP_/QN     clock to output, arrival 139.4
   128.9   core_rdata[27]$_DFFE_PP_/CLK   late, from clkbuf_leaf_56_clk
     8.0   clock uncertainty
   -12.9   clock reconvergence pessimism  common path down to clkbuf_leaf_24_clk
     8.7   library hold time              SI, required 132.8
     6.6   slack (MET)

The scan input's hold time at FF is +8 to +9 ps on these paths and clock to ``QN`` 31 to 39 ps. The clock arrival
difference between neighbouring flops is small, because the tree is built with 20 ps of skew at most. Taken as the
mean of the early and late arrival at FF, capture minus launch, it lay between -13 and +13 ps on every hop of b12.
Hops between leaves needed buffers well before a difference of 20 ps:

==================  =====  ========  ========
Difference (ps)     Hops   Buffered  Share
==================  =====  ========  ========
-13 to -5           678    3         0.4%
-4 to -2            1,502  163       11%
-1 to +1            2,864  546       19%
+2 to +4            967    599       62%
+5 to +7            396    250       63%
+8 to +13           92     86        93%
==================  =====  ========  ========

The functional constraints hold ``scan_en`` at 0, yet the scan inputs are timed, because the library's scan flops
carry a setup and a hold check on ``SI`` without a condition. Sign-off times them in the func mode as well (its
worst hold path of b12 at SS ends on ``u_ring_node.core_rdata[27]$_DFFE_PP_/SI``).

Fix
---

``flow/scan_reorder.tcl`` runs in the clock tree stage right after the tree is built and before any timing repair.
It walks each chain in the netlist from its scan input port, through the buffers and inverters that placement repair
put on the scan hops, to its scan output port. Each chain keeps its registers, its clock, its two ports and its first
and last flop, and a synchronizer's two stages stay together. The flops in between are grouped by the cell that
drives their clock pin. From the first flop the chain goes each time into the leaf with the nearest flop and, inside
that leaf, from each flop to the nearest one left. Every ``SI`` is then connected straight to its new predecessor's
``QN`` net, the scan output's port buffer to the new last flop, and ``build/pcx_slice/scan_chains.txt`` is written
again. The stitched order is read from the netlist rather than from the list, so that the stage gives the same
result however often it runs.

In the clock tree stage of b20, hops between leaves fell from 6,499 to 1,167 and the buffers on scan inputs from
334 to 88, while the other kinds stayed where they were (504 on ``D`` against 507).

Results
-------

=============================================  ===========  ===========
Figure                                         b12          b20
=============================================  ===========  ===========
Hold buffers                                   2,616        1,463
On scan inputs                                 1,682        427
On data inputs                                 608          636
In combinational logic                         275          289
On SRAM pins                                   51           111
On output ports                                0            0
Added at tree, global route, extracted wires   1,028, 952,  776, 687, 0
                                               636
Setup repair cells (``rebuffer``, ``remap``)   1,821        1,818
Scan hops between two leaves                   6,499        1,167
Scan hop length, placed (um)                   11,933       30,150
Routed wire length (um)                        252,433      273,249
Setup WNS, sign-off (ps)                       +12.5        +12.2
Hold WNS, sign-off (ps)                        +1.9         +2.0
Utilization after the last repair              57.2%        56.9%
Overflow, router violations                    0, 0         0, 0
=============================================  ===========  ===========

Slack is from ``signoff run signoff/pcx_slice.toml --only slack,electrical`` on each routed DEF, worst over every
mode and corner. Both runs pass both checks, and in both the worst setup and hold path is ``rst_n`` to
``core_rst_n$_DFF_P_/D``, which the reorder does not touch. In b20 the repair on extracted wires tried 213 buffers
for its 2 ps hold margin, gained nothing at the reset input (+1.9 ps) and was undone, so no buffers came from that
step. ``make scan-shift-slice`` passes on b20:

.. code-block:: text

   SCAN SHIFT PASS: 9 chains, 12 loads

The same netlist shifted against the chain list of b12 fails in every chain (5,602 to 6,214 mismatches in each core
chain), so the check follows the new order. ``scripts/check_floorplan.py`` on the routed DEF of b20 finds nine
complete chains of 1,085 flops (133 in the ring chain) with no synchronizer first stage at a chain end.

Run b21 added a cost for going into a leaf that the clock reaches later than the current one (late arrival at SS).
It shifted few hops at the tree, and the routed slice came out with 1,775 hold buffers (521 on scan inputs) and
+2.8 ps of setup in the stage log, so it was dropped. Run b22 is the committed script again from the clock tree
stage on and gave a DEF identical to b20's. An earlier trial that ordered the leaves by where the stitched chain first
reached them moved the chain ends away from the ports and left -155 ps of setup at ``scan_out[7]`` before repair, so
the first and last flops are now kept.

Weaknesses and what was not checked
-----------------------------------

The reordered hops are 2.5 times as long as the stitched ones, and the routed wire grew 8%. The greedy order leaves
some leaves behind and comes back for them, and 265 hops are longer than 20 um. A hop between leaves still needs a
buffer in one case of three. The hold buffers on SRAM pins rose from 51 to 111 in a repair that the reorder does not
feed directly, and the cause was not found. Only the slack and electrical checks of sign-off were run. Equivalence,
DRC, LVS, the clock and IR checks, the slice's timing views and abstract, and the top level (its timing with the new
slice, flat timing and the top's scan shift through the slice lists) were not run on b20.
