Release 1.4.1
=============

Release 1.4.1 is commit d2c94be. It sets bit 3 of each slice's ERRORS register when a patch of domain 3 is accepted
(specification, Domain 3 flag; interface specification, ERRORS), made as an ECO on release 1.4's routed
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

The changed slice's power reads 0.11 mW below release 1.4's in its ``workload`` run, for the reason given in the next
section.

Power against release 1.4
-------------------------

Sign-off's power figure is the mean power of the final netlist over the whole ``workload`` test of the configuration's
own testbench (seed 1, with the rates of ``u_slice7`` for the slice), so the length of that run is its divisor.
Release 1.4.1's configurations run the copy's testbench, whose ``workload`` test differs from release 1.4's in one
place. After the drain, ``check_counters()`` now reads ERRORS of each slice once more, for bit 3. The new phases of
the change's bench belong to other tests. The eight reads add 640 ns (128 ring cycles, 720 core cycles), and
sign-off's ``workload_ns`` is 8,253.8 against 7,613.8.

The traffic itself is unchanged. Of the 78,455 slice pins that toggle, 73,294 toggle exactly as often in y6b as in y4.
The others are the clock pins that run free (1,288), the idle noise that the hull model drives on ``hull_data`` and
``hull_tag`` while ``valid`` is low, with the input registers and logic behind it (2,946 pins, about 360 toggles more
each), and 927 pins of the ring, the register reads and the change's own gates. The same switching is thus spread over
a run 8.4% longer, while the SRAM clock pins, the ungated tree and the register clock pins keep their rate. The
slice's energy for the run rises from 188.80 to 203.81 nJ (``workload_energy_nj``), so the added 640 ns draw 23.4 mW,
which is below the mean of 24.8 mW and lowers it. The lower figure is therefore no saving, and release 1.4.1 spends
more energy on the same workload. The top's DEF and SPEF are the same in y5b and y7, and each slice is counted at its
own run's figure, so the top falls by eight times the slice's drop and by the same dilution of its own cells.

The causes were separated in the router, which computed the power again from each run's DEF, SS parasitics, port loads
and activity file, with the activity exchanged between the layouts (o6 for the slice, o7 for the top). A third
activity keeps release 1.4's toggle count on every pin over release 1.4.1's length, with the free-running clock pins
at their own rate. Every run's own pair gave sign-off's figure within 0.0004 mW, at the top for its own cells, since
sign-off counts each slice at its own run's figure. The slice in o6, with the four SRAMs' assumed 2 mW each, in mW:

=================  ====================================  ========  ==============
Layout             Activity                              Power     Sign-off
=================  ====================================  ========  ==============
release 1.4        release 1.4                           24.7975   24.7976 (y4)
release 1.4.1      release 1.4                           24.7980
release 1.4        release 1.4.1                         24.6922
release 1.4.1      release 1.4.1                         24.6927   24.6928 (y6b)
release 1.4        1.4's counts over 1.4.1's length      24.6349
=================  ====================================  ========  ==============

The difference, release 1.4.1 less release 1.4, in mW:

=======================================  ====================  =========================
Cause                                    Slice (o6)            Top's own cells (o7)
=======================================  ====================  =========================
the same toggles over a longer run       -0.1626               -0.5156
activity of the added 640 ns             +0.0574               +0.0175
changed slice (layout, or its views)     +0.0005               0.0000
total                                    -0.1048               -0.4981
sign-off                                 -0.1048 (y4 to y6b)   -0.4981 (y5b to y7)
=======================================  ====================  =========================

With its eight slices at -0.1048 mW each (-0.8381 mW), the top falls by 1.3362 mW, as sign-off's 208.7752 and 207.4390
mW in y5b and y7 give.

In the slice the dilution falls on the registers (0.079 mW), the synthesis logic (0.036 mW), the setup buffers (0.021
mW) and the tree below the clock gates (0.015 mW). The SRAMs, 20.66 mW of the figure, lose 0.003 mW, since their clock
pins charge on every edge. The added 640 ns cost 0.057 mW, nearly all in the cells that the idle noise reaches: the
port buffers, the ingress registers, which load ``hull_data`` on every cycle, and the logic behind them. The ring
reads and the change's own gates cost less than 0.001 mW. At the top the spine repeaters (0.246 mW) and the slew and
length repair buffers (0.067 mW) take most of the dilution. The ``--release`` runs g9 to g12 read the same activity
files and give the same figures.

The simulations were not run again. The eight reads as the cause of the longer run rest on the testbench patch and on
the count of ring clock edges. The split between the first two causes depends on the third activity keeping release
1.4.1's duties, but their sum does not. Sign-off was not run. Power figures of two releases compare only where their
``workload`` tests are alike.
