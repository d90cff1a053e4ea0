Gate-level scan shift and reset checks
======================================

Both checks simulate routed netlists in four states with the kit's cell models and no cell timing, through the
simulator command line in ``tools/simulation.mk``. At the top, the top's netlist is read with the routed slice netlist
as the module behind ``u_slice0`` to ``u_slice7``. The runs below used the files of run c2, a clean-checkout build of
commit 7363a9c (``build/pcx_top/final.v``, ``build/pcx_slice/final.v`` and the ``scan_chains.txt`` of each level),
with the scripts and benches of commit 9116e9a. The scripts were called directly, not through ``make``.

The slice's scan shift was run again on slice run b12 (commit f926c06, ``build/pcx_slice/final.v`` and its
``scan_chains.txt``) once the slice bench took the position-coded loads described below. Its passing run went through
``make scan-shift-slice``, which found every layout stage's inputs unchanged and rebuilt nothing, and its bad cases
called ``scripts/scan_shift.py`` directly.

Scan shift
----------

The top has 77 chains. Chain c of ``u_sliceS`` is top bit 9S + c, and its register list is the slice's chain file
with the instance name in front. Each slice's scan pins reach the die ports through buffers alone in the c2 netlist,
with no inverter. Chains 72 to 75 (689 or 690 flops) are the top's own on the core clock, and chain 76 (134 flops)
runs on ``ring_clk``, which gives 73,396 scan flops in all. The bench holds the shift mode of the top's shift
constraints (``ring_access`` 0, ``test_mode`` 1, ``scan_en`` 1) and pulses ``clk`` and ``ring_clk`` together at
100 MHz.

A bench that loads one random pattern finds two exchanged registers of a chain list only when they happen to hold
different bits. The slice bench first did so, and on the c2 netlist five of eight swaps of neighbouring registers in
slice chain 3, tried one at a time, passed it. Both benches therefore load 12 patterns. The first is random, and in
each of the other 11 every flop holds one bit of its position in the chain, inverted by a random bit for each chain
and pattern. Two positions of a chain differ in at least one of these bits, so an exchange is always found. After each
load the QN pin of every flop is read through its hierarchical name, and ``scan_out`` is compared in every shift
cycle, with a last pass to unload. An exchange in the list leaves ``scan_out`` as it is, because the stitched chain
itself is unchanged, so only the flop checks find it.

On b12 the swaps were made again from its own chain file, each a copy with registers i and i + 1 of chain 3
exchanged, for eight values of i spread along the chain. The one-load bench of commit 9116e9a, run on the same
netlist for comparison, passed six of them. The coded bench failed all eight, each on chain 3 alone:

====  ================================================================  ========  ========
i     Registers exchanged                                               One load  12 loads
====  ================================================================  ========  ========
0     ``u_send.xbar_out_data[118]`` and ``[119]``                       FAIL      FAIL, 2
150   ``u_queue.g_entry[121].entry[21]`` and ``g_entry[73].entry[21]``  FAIL      FAIL, 2
300   ``u_queue.g_entry[86].entry[28]`` and ``g_entry[84].entry[25]``   PASS      FAIL, 2
450   ``u_queue.g_entry[71].entry[26]`` and ``g_entry[47].entry[26]``   PASS      FAIL, 2
600   ``u_queue.g_entry[19].entry[28]`` and ``g_entry[83].entry[28]``   PASS      FAIL, 4
750   ``u_queue.g_entry[120].entry[1]`` and ``g_entry[88].entry[1]``    PASS      FAIL, 4
900   ``u_queue.g_entry[37].entry[21]`` and ``g_entry[63].entry[21]``   PASS      FAIL, 2
1083  ``u_queue.head_work[5]`` and ``[6]``                              PASS      FAIL, 8
====  ================================================================  ========  ========

The last column gives the mismatches counted on chain 3. With i even the two positions differ only in bit 0, so the
first coded load finds them, while a random load finds them half the time. Positions 1083 and 1084 differ in bits 0
to 2, so three coded loads find them, and the random first load happened to find them as well (the bench prints five
mismatches of a chain at most):

.. code-block:: text

   ERROR chain 3 flop 1083 pass 0 is 1, expected 0
   ERROR chain 3 flop 1084 pass 0 is 0, expected 1
   ERROR chain 3 flop 1083 pass 1 is 0, expected 1
   ERROR chain 3 flop 1084 pass 1 is 1, expected 0
   ERROR chain 3 flop 1083 pass 2 is 1, expected 0
   CHAIN 3: 1085 flops, 8 mismatches

The coded loads take the slice's run from 2.4 to 3.7 s with the one-load bench to 7.5 to 12.1 s, each run with four
threads and one at a time.

Reset
-----

Both resets are held for 8 ``ring_clk`` cycles, the least length given in the Jorhat-PCX interface specification
(Resets, Minimum length), in ``func`` mode with ``clk`` at 889 ps and ``ring_clk`` at 5 ns. ``hull_data``,
``hull_tag``, ``scan_in`` and every field of ``ring_in`` but its valid bit are unknown, and ``hull_valid``,
``tess_credit`` and the flit valid bit are 0. The top's control outputs are ``hull_ready`` and ``tess_valid`` of each
engine and the flit valid bit ``ring_out[47]``. They are checked at the end of reset and in each of the 64 core cycles
after release. The whole of ``ring_out`` must also be zero at the end of reset, as the same section states.

Results
-------

=================  ===  ===========================================  ======================================  =============
Check              Run  Input                                        Result                                  Wall time
=================  ===  ===========================================  ======================================  =============
scan shift, top    c2   c2 chain files                               PASS, 77 chains, 0 mismatches           131 s
scan shift, top    c2   ``tests/cases/scan_chains_top_swapped.txt``  FAIL, chain 74, 4 mismatches            128 s
reset, top         c2   8 ring cycles                                PASS                                    2.6 s
reset, top         c2   ``tests/cases/reset_top_short.args``         FAIL, ``ring_out`` unknown              2.8 s
reset, top         c2   ``tests/cases/reset_none.args``              FAIL, ``ring_out`` unknown              2.7 s
scan shift, slice  b12  b12 chain file, ``make scan-shift-slice``    PASS, 9 chains, 12 loads, 0 mismatches  10.0 s
scan shift, slice  b12  ``tests/cases/scan_chains_reordered.txt``    FAIL, all 9 chains                      0.8 s
scan shift, slice  b12  b12 chain file, 8 swaps in chain 3           FAIL each, chain 3 alone                7.5 to 12.1 s
reset, slice       c2   8 ring cycles                                PASS                                    0.6 s
reset, slice       c2   ``tests/cases/reset_none.args``              FAIL, ``ring_out[47]`` unknown          0.6 s
=================  ===  ===========================================  ======================================  =============

The two scan runs of the top ran side by side, with four threads each. After reset the top showed
``hull_ready=11111111 tess_valid=00000000 ring_out[47]=0``. The swapped case is the c2 chain list of the top with
registers 10 and 11 of chain 74 exchanged:

.. code-block:: text

   ERROR chain 74 flop 10 pass 0 is 1, expected 0
   ERROR chain 74 flop 11 pass 0 is 0, expected 1
   ERROR chain 74 flop 10 pass 1 is 1, expected 0
   ERROR chain 74 flop 11 pass 1 is 0, expected 1
   CHAIN 74: 690 flops, 4 mismatches

The slice's case lists three registers in each chain, so it fails on the chains' length, with flops still unknown
after three shifts, rather than on their order.

Resets of 1 to 7 ring cycles were also run. The top fails up to 5 cycles and passes from 6, and the slice alone fails
at 1 and passes from 2. At the top the ring reset passes the two-flop synchronizer, two distribution stages and the
slice's own input register, so the ``ring_out`` register of slice 7 clears only at the sixth ``ring_clk`` edge.
``hull_ready`` and ``tess_valid`` were known even after one ring cycle (about five core cycles). The top's case stands
at 5 cycles, the longest that fails:

.. code-block:: text

   ERROR ring_out[47] is x at the end of reset (25000 ps)
   ERROR ring_out is xxxxxxxxxxxx at the end of reset, not all zero (25000 ps)
   ERROR ring_out[47] is x 1 core cycles after release (26640 ps)

Each script also failed as it must when the simulator could not be found (exit 2), was killed by a signal (exit 1),
exited 0 without the pass line (exit 1) or ran past its time limit (``--timeout 10``, exit 2), and when the top was
given one netlist (exit 2).

Not checked
-----------

Capture cycles, reset in ``ring`` mode and each reset alone, seeds other than 1, and cell and wire delays were not
simulated. ``tess_data`` and ``scan_out`` are not checked after reset. The make targets ``scan-shift-top`` and
``reset-top`` were only listed with ``make -n``, because both levels were being rebuilt. The swapped chain case fits
the c2 layout, and on a top stitched in another order it fails for more than the swap. The eight swapped slice chain
lists were made in the build folder from the b12 chain file and are not kept in ``tests/cases``, for the same reason.
Run c3 (``make signoff`` from a clean clone of 32301e2) ran ``scan-shift-top`` and ``reset-top`` through make on the
layout of r26, and both passed (77 chains, 12 loads; control outputs known after a reset of 8 ring cycles), as did the
slice's reset check on b12.
