Slice clock tree, routing and sign-off
======================================

Runs b1 to b4 took ``pcx_slice`` from detailed placement (run s3) through the clock trees, routing, extraction, the
GDS and the timing views, and ran the whole sign-off on each result. Run b5 is the same flow after the SRAM gap below.

Clock trees
-----------

The tree builder's own choice of RVT buffers put the registers 298 to 308 ps behind the ``clk`` pin at SS. With LVT
buffers the insertion fell to 209 to 228 ps, and the hold repair before routing fell from -47 ns to -12 ns of total
negative slack. The SRAM clock pins stay on the register tree's net. Hung by hand from the nearest leaf with a buffer
of their own, they arrived 70 to 100 ps late. Left on the net, the tree builder clocks them inside the registers'
spread (196 to 232 ps against 186 to 239 ps at SS, estimate).

Sign-off runs
-------------

Run b1 failed on 57 ports without a buffer of their own and on -0.8 ps of hold at FF. The clock tree stage now puts a
buffer on every switching port, and the global route repair keeps 3 ps of hold margin. Run b2 then failed setup on
the spine inputs at the 712 ps outside delay of the first budgets, and on ``slice_id`` into the ring station:

.. code-block:: text

   fail setup/func/SS: -0.11249 ns (at least 0), slice_id[2] to ring_station[2]$_DFF_P_/D; 136 of 18831 endpoints miss

The hold buffers that a minimum input delay of 0 ps needs at the fast corner cost about 90 ps at SS, which the 150 ps
share of the first budgets could not hold. The spine and scan inputs now have 600 ps outside (262 ps in the slice),
and ``slice_id`` 100 ps on ``clk`` alone. A repair on extracted wires after detailed routing took the misses at the
old budget from 136 to 31 endpoints before the budget change made them pass. Run b3 read files that changed under it
and is not counted. Run b4 passed every layout and timing check but one:

.. code-block:: text

   fail rules/Metal_Spacing/M4: 3 ... _09070_ and inst:u_queue.u_west0.u_ram at 33.227 61.224 um
   fail rules/Short/M4: 1 ... _09070_ and inst:u_queue.u_west1.u_ram at 33.209 61.260 um

The two SRAMs of each column abutted at y = 61.2 um, and pins 0.048 um from the shared edge could not be entered
cleanly. Run b5 stands them 0.96 um apart (20 M4 tracks, so that the lower SRAM's pins stay on tracks; a 1.08 um gap
left 1,042 pins off track) and routes with no violation.

=====  ===========================================  =========  ======  =======  ========  ===  =================
Run    Change                                       Setup ps   TNS ps  Hold ps  Overflow  DRC  Sign-off
=====  ===========================================  =========  ======  =======  ========  ===  =================
b1     first clock tree and routing                 -81        n/a     -0.8     n/a       n/a  FAIL (ports, hold)
b2     port buffers, hold margin 3 ps               -112       n/a     +2.5     0         4    FAIL (setup)
b4     spine inputs 600 ps, slice_id 100 ps         +25        0       +7.7     0         4    FAIL (routing)
b5     SRAMs 0.96 um apart                          +22.2      0       +6.4     0         0    FAIL (record only)
b6     engine ports keep 20 ps each way             +36.3      0       +7.2     0         0    PASS
b7     6 ns outside in shift, same layout           +36.3      0       +7.2     0         0    PASS
=====  ===========================================  =========  ======  =======  ========  ===  =================

Setup and hold are sign-off's figures on the extracted layout, worst over every mode and corner. DRC counts the
router's violations. Run b5 passed 27 checks, among them bench, coverage, gatesim, mutants, equiv, rtl, crossings,
slack, clocks, electrical, routing, DRC, LVS, power (25.3 mW) and IR drop, and failed only ``record``, because
``runs/signoff.csv`` had no row yet. The scan shift through all nine chains (eight of 1,085 flops and one of 133) and
the four-state reset check passed on the routed netlist of run b4. Fill of the SRAM model's layout was not checked,
because the kit ships no GDS for fakeram7_64x256, and every path through an SRAM rests on its typical-only view.

Run b6 rebuilt the slice from synthesis after its engine ports got 20 ps each way for the difference between the
levels' clock arrivals (see ``flat_timing.rst``), and was recorded with ``signoff run --record``:

.. code-block:: text

   SIGNOFF PASS pcx_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   setup_slack_ns=0.036338 hold_slack_ns=0.007248 power_mw=25.687 ir_drop_pct=0.337 clock_skew_ns=0.0234

Run b7 is the same layout after the shift constraints gave every slice port 6 ns outside and the engine ports their
20 ps hold margin in shift too. It passed again with the same recorded figures (``runs/signoff.csv``), and shift setup
slack went from 4,443 to 3,443 ps. The bench had gained the checks of ``mutants.rst`` by then.
