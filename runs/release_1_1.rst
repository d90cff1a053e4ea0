Release 1.1
===========

Release 1.1 is commit e79a606. It was made from a fresh clone of that commit with an empty ``build/`` (a link to an
empty folder), the locked limits and testbench present beside the clone, and one whole ``signoff`` run at a time on
the machine, with four layout threads (the Makefile's default). The RTL and the testbench are release 1.0's, and
``signoff lock`` passed on the clone and on a checkout of release 1.0's commit 0ba8683.

Runs
----

=====  ===================================================  =========  ========================================
Run    Command                                              Time       Result
=====  ===================================================  =========  ========================================
c6     ``make signoff``                                     46.6 min   every step passed (below)
g3     ``signoff run signoff/pcx_slice.toml --release``     10.5 min   SIGNOFF PASS
g4     ``signoff run signoff/pcx_top.toml --release``       23.9 min   SIGNOFF PASS
v6     ``make handoff RUN=rel11``                           3.0 min    MANIFEST PASS
m2     ``make model``                                       7.1 min    all four models as expected
=====  ===================================================  =========  ========================================

c6 rebuilt both levels from the RTL. The final DEF and GDS of both levels have the SHA-256 of the working-tree runs b29
and r31 (slice DEF 5c1efbb4..., GDS 01743672..., top DEF 688b0359..., GDS c00987d1...), so every figure of those runs
holds for the release, and ``runs/signoff.csv``, which b29 and r31 wrote with ``--record``, is the release's: the
``record`` check of c6 compared all 17 figures of each level with it and passed.

Verdicts
--------

.. code-block:: text

   c6  SIGNOFF PASS pcx_slice: 30 passed; not applicable: antenna, rebuilt, levels, faults
   c6  SIGNOFF PASS pcx_top: 31 passed; not applicable: antenna, rebuilt, faults
   g3  SIGNOFF PASS pcx_slice: 30 passed; not applicable: antenna, rebuilt, levels, faults
   g4  SIGNOFF PASS pcx_top: 31 passed; not applicable: antenna, rebuilt, faults

Both release runs wrote ``release: true`` and the verdict PASS to their reports. Against release 1.0, ``frozen`` now
runs at both levels: it compares the final layout with the routed database ahead of the eco stage and found no change
of ports, logic, clock tree, pins, pin order or outline. Figures of c6, as sign-off wrote them:

.. code-block:: text

   pcx_slice: synth_cells=18306 die_area_um2=19444 cell_area_um2=4645 wire_length_um=2.7327e+05 power_mw=24.702
              setup_slack_ns=0.013045 hold_slack_ns=0.006404
   pcx_top:   synth_cells=15026 die_area_um2=2.4539e+05 cell_area_um2=3879.6 wire_length_um=9.6545e+05
              power_mw=207.89 setup_slack_ns=0.022375 hold_slack_ns=0.003806

Flat timing by mode and corner
------------------------------

.. code-block:: text

   FLAT PASS func slow     worst setup slack 20.8 ps, worst hold slack 22.2 ps
   FLAT PASS func fast     worst setup slack 149.1 ps, worst hold slack 8.2 ps
   FLAT PASS ring slow     worst setup slack 1498.7 ps, worst hold slack 22.2 ps
   FLAT PASS ring fast     worst setup slack 1985.7 ps, worst hold slack 8.2 ps
   FLAT PASS shift slow    worst setup slack 4998.7 ps, worst hold slack 22.2 ps
   FLAT PASS shift fast    worst setup slack 5485.7 ps, worst hold slack 8.2 ps
   PORT BUDGETS PASS: 18 groups in 3 modes at 2 corners, every group within its budget

These are the figures of run f20 on b29 and r31, which the integration notes' budget table gives.

The project's own checks in c6
------------------------------

.. code-block:: text

   SCAN SHIFT PASS: 9 chains, 12 loads                  (slice)
   RESET PASS: control outputs known for 64 core cycles after a reset of 8 ring cycles   (slice)
   SCAN SHIFT PASS: 77 chains, 12 loads                 (top, slices included)
   RESET PASS: control outputs known for 64 core cycles after a reset of 8 ring cycles   (top)
   CLOCK REPORT PASS pcx_slice, pcx_top and flat, slow and fast; slice clk pins spread 4.9 ps SS, 3.6 ps FF
   placed cells without fill, taps, macros: slice 22,287, top 26,212; repair against logic 14.8% and 38.1%
   SCAN TABLE PASS
   SLVT 0.0% at both levels (slice 22,287 cells, top 26,212)
   floorplan checks of both levels' pins, placed and routed DEFs: 0 checks failed

Hand-off
--------

.. code-block:: text

   SCAN TABLE PASS
   MANIFEST PASS: 36 files, 368185170 bytes, 14 estimates, run rel11, commit e79a606

The hand-off holds the files of release 1.0.1 for the new layouts: both levels' GDS, LEF, Liberty at SS, TT and FF,
netlist, SPEF, floorplan DEF, SDC of the three modes and scan chain file, the slice's partition constraints as
budgets, the port budget report and the six flat timing reports. Nothing of it is committed.

Targets
-------

======================================  =====================  ==================  =====================
Target                                  Release 1.0            Release 1.1         Met
======================================  =====================  ==================  =====================
cells as placed, at most 200,000        217,996                204,508             no, open
slice repair below 15% of its logic     22.9%                  14.8%               yes
top repair below half of its logic      71.7%                  38.1% (58.5% with   yes; no with the
                                                               the repeaters)      repeaters counted
outlines as released                    19,443.9, 245,388 um2  the same            yes
power at SS below release 1.0           24.9, 208.5 mW         24.7, 207.9 mW      yes
slice setup / hold at least 1.0's       +7.0 / +7.0 ps         +13.0 / +6.4 ps     hold no, open
top setup / hold at least 1.0's         +37.9 / +4.7 ps        +22.4 / +3.8 ps     no, open
flat func setup SS / hold FF            +22.1 / +6.0 ps        +20.8 / +8.2 ps     setup no, open
every slice port in its budget          passes                 passes              yes
scan shift of 77 chains, reset checks   pass                   pass                yes
======================================  =====================  ==================  =====================

The missed targets, the attempts made on each and what limits them are in the README's open items and in
``repair_recovery.rst``.

Failed or not run
-----------------

- Nothing failed in c6, v6 or the other runs above.
- The top's Liberty views of release 1.1 were not compared with its sign-off at the engine ports (``handoff.rst``
  holds release 1.0's comparison).
- Release 1.0's commit was not rebuilt again. Its RTL and testbench are this release's, and ``signoff lock`` passed on
  it with the present lock.
