Release 1.4.1
=============

Release 1.4.1 is commit d2c94be. It sets bit 3 of each slice's ERRORS register when a patch of domain 3 is accepted
(specification, Release 1.4.1 change; interface specification, ERRORS), made as an ECO on release 1.4's routed
slice. Release 1.4's RTL, bench, model and scripts stay as they are. The change of the RTL, the bench and the model is
the three patches in ``eco/``, which ``make eco-source`` applies to a copy in ``build/eco/source``; the copy's
synthesis is the equivalence reference (``build/eco/pcx_slice/synth.v``). The top's database does not change. The
change's scripts stand as of commit a6153bb; the commits after it up to d2c94be change the top's configuration and
documents alone.

The change
----------

``scripts/eco_taps.py`` found the ten taps in release 1.4's routed netlist: the register outputs by the registers'
names, the ERRORS address decode (``_18095_``) by simulating the nets of the read data's fan-in, and of equal nets the
one routed lowest. ``flow/spare_change.tcl`` rewired the nearest free spares (``spares_used.rpt``):

=================  =======================  ==========================================
Role               Spare                    Cluster
=================  =======================  ==========================================
ERRORS bit 3       ``spare_03_flop_0``      03, beside the register bank
next state         AOI21, INV (reset)       03
clear              NAND2 (write), NOR2      03
hold               AO22                     03
event              NAND2                    03
ERRORS select      NAND2                    04
read capture       INV, OAI21               04
domain 3           NOR2, buffer             14, beside the beat registers
=================  =======================  ==========================================

The buffer came in after run y6, whose electrical check read 379 ps of slew at SS (limit 320) on the pin that the
NOR2 drove over 100 um. The 23 changed nets were routed on M2 and M3 in a session of their own with every other net
held as special wiring, and their wiring was spliced into the rewired layout. ``scripts/eco_masks.py`` compared the
changed slice's DEF with release 1.4's layer by layer:

.. code-block:: text

   masks changed: M1 M2 M3 M4 V1 V2 V3
   ECO MASKS PASS

M4 and V3 changed on the two tapped nets that run on M4 in release 1.4 (``last_taken``, ``core_rst_n``), which were
routed again whole. Every layer from V4 up is held by the frozen table's ``layers``.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Run
     - Command
     - Result
   * - o1
     - ``signoff run signoff/pcx_slice_eco.toml --only equiv,frozen,structure``
     - structure, equivalence with the copy's synthesis and frozen (16 items) passed, on the change before the buffer
   * - y6
     - ``signoff run signoff/pcx_slice_eco.toml --record``
     - failed electrical (slew, above); every other check passed
   * - y6b
     - the same, after the buffer
     - SIGNOFF PASS: no cell added, removed, resized or moved, 24 nets routed again, equivalence with the copy's synthesis, RTL check with the copy's RTL and the copy's bench on the changed netlist
   * - y7
     - ``signoff run signoff/pcx_top_eco.toml --record``
     - SIGNOFF PASS, the changed slice in all eight places and its level run (y6b) found
   * - o2
     - ``make flat-timing FLAT_SLICE=build/eco/pcx_slice``
     - every mode at SS and FF passes, every port group within its budget
   * - o3
     - ``make scan-shift-top GATE_SLICE=build/eco/pcx_slice``
     - SCAN SHIFT PASS: 77 chains
   * - o4
     - ``make eco-paths``
     - the change's nets: setup +223 ps or more, hold +45 ps or more, in every mode at SS and FF (below)
   * - o5
     - ``make view-check`` with the changed slice's views
     - in v9: VIEW CHECK FAIL at SS (+1.06 ps), PASS at TT and FF and with the other ``clk`` drivers
   * - z1
     - fresh clone of d00f503: ``make release-base eco-source eco-slice eco-slice-views eco-top``
     - both levels rebuilt, all four layout hashes OK, the change applied (11.8 min)
   * - z2
     - the same clone at a6153bb, the same command
     - release-base OK again; the changed slice's DEF and GDS and the top's GDS equal the working tree's
   * - m5
     - ``make model``
     - all models as expected
   * - ci13
     - ``.ci/run`` in a fresh clone of a6153bb, empty home
     - 10 passed, 0 failed, 21.0 min
   * - ci14
     - ``.ci/run`` in a fresh clone of 8ec8e53, empty home
     - 10 passed, 0 failed, 24.2 min beside two sign-off runs
   * - v9
     - ``make handoff RUN=rel141``
     - MANIFEST PASS, 45 files; the view check failed at SS, so make handoff failed
   * - g9
     - ``signoff run signoff/pcx_slice_eco.toml --release``
     - SIGNOFF PASS pcx_slice_eco: 30 passed, record included
   * - g10
     - ``signoff run signoff/pcx_top_eco.toml --release``
     - SIGNOFF PASS pcx_top_eco: 31 passed, levels and record included
   * - g11
     - ``signoff run signoff/pcx_slice.toml --release``
     - SIGNOFF PASS pcx_slice: 30 passed, record included
   * - g12
     - ``signoff run signoff/pcx_top.toml --release``
     - SIGNOFF PASS pcx_top: 31 passed, record included

The top's configuration reads a copy of release 1.4's top DEF with the changed slice's GDS, LEF and views in all
eight places. Its frozen table keeps the top's ports, netlist, logic and clock tree against release 1.4's netlist:
with the released DEF as its start, sign-off stopped because the start was the final layout itself (y7's first two
attempts), and ``make release-base`` holds the top's DEF and GDS to release 1.4's SHA-256 instead.

The bench of the change (``eco/domain_error_bench.patch``) adds phases to existing runs, so the bench keeps 12 runs:
domain 3 on each engine in each partitioning mode, 320 patches of the other domains that never set the bit, RW1C
writes, a culled domain-3 patch with zero or NaN outer factors, the meetings of the event with a clearing write in one
cycle, with the end of a core reset and with a ring reset, and every read through the ring. Where an existing check
read ERRORS as 0 in a run that sends domain-3 patches, it now expects bit 3. ``scripts/eco_mutants.py`` plants 11
mutants of the changed lines, and the patched bench catches all 11; sign-off's own draw hits none of them. It was
seen to fail on a bench that missed one (``clear_of_bit_2_stuck`` survived the first version of the bench).

Figures
-------

The paths through the change's nets, worst over its 11 nets (``build/eco/pcx_slice/paths.tsv``, o4), in ps:

=====  ==========  =========  ==========  =========
Mode   Setup, SS   Hold, SS   Setup, FF   Hold, FF
=====  ==========  =========  ==========  =========
func   +223.2      +102.8     +553.9      +45.5
ring   +4,334.2    +102.8     +4,664.9    +45.5
shift  +9,334.2    +102.8     +9,664.9    +45.5
=====  ==========  =========  ==========  =========

Spare cells of the slice left free after the change, of 23 clusters' (a spare whose nets run above M3 is not counted
free): 40 of 46 inverters, 39 of 46 NAND2, 40 of 46 NOR2, 20 of 23 each of AOI21, OAI21 and AO22, 20 of 23 buffers,
21 of 23 hold buffers, 28 of 46 spare flops on ``clk`` and 3 of 4 on ``ring_clk``.

=====================================  =======================  =======================  ======================
Figure                                 Release 1.4.1            Release 1.4              Runs
=====================================  =======================  =======================  ======================
slice setup at SS, hold at FF          +8.6, +9.0 ps            +7.7, +9.0 ps            y6b, y4
top setup at SS, hold at FF            +23.0, +6.8 ps           +23.0, +6.8 ps           y7, y5b
flat, func setup at SS, hold at FF     +20.6, +6.0 ps           +20.6, +5.9 ps           o2, w1
slice cells added, removed, resized,   0, 0, 0, 0; 24 nets      n/a                      y6b
moved; nets routed again
placed cells, slice                    22,329, of them 12       22,329                   y6b, y4
                                       spares in use
power at SS, slice and top             24.69 and 207.44 mW       24.80 and 208.78 mW      y6b, y7, y4, y5b
=====================================  =======================  =======================  ======================

The changed slice's power reads 0.11 mW below release 1.4's in its ``workload`` run; the cause was not looked
into.
