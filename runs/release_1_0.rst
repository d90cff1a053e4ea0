Release 1.0
===========

Release 1.0 is commit 0ba8683. It was made from a fresh clone of that commit at the repository's sibling folder, with
an empty ``build/`` (a link to an empty folder), the locked limits present beside the clone, and one whole ``signoff``
run at a time on the machine, with four layout threads (the Makefile's default).

Runs
----

=====  ===================================================  =========  ========================================
Run    Command                                              Time       Result
=====  ===================================================  =========  ========================================
c4     ``make signoff``                                     42 min     every step passed (below)
g1     ``signoff run signoff/pcx_slice.toml --release``     10.5 min   SIGNOFF PASS
g2     ``signoff run signoff/pcx_top.toml --release``       25.8 min    SIGNOFF PASS
v3     ``make handoff RUN=rel1``                            2.8 min    MANIFEST PASS
m1     ``make model``                                       6.7 min    all four models as expected
=====  ===================================================  =========  ========================================

c4 rebuilt both levels from the RTL. The slice's final DEF and GDS and the top's final DEF have the same SHA-256 as the
working-tree runs b28 and r30 (slice DEF b66c8bc1..., GDS 534aebd9..., top DEF f1a1fdfd...), so every figure of
those runs holds for the release.

Verdicts
--------

.. code-block:: text

   c4  SIGNOFF PASS pcx_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   c4  SIGNOFF PASS pcx_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   g1  SIGNOFF PASS pcx_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   g2  SIGNOFF PASS pcx_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both release runs wrote ``release: true`` and the verdict PASS to their reports. The top's checks in g2:

.. code-block:: text

   PASS lock 2/2, size 2/2, structure 6/6, crossings 9/9, equiv 6/6, placement 4/4, design 14/14, rtl 6/6,
   parasitics 3/3, bench 16/16, electrical 19/19, slack 54/54, corners 14/14, coverage 3/3, grid 7/7, macros 7/7,
   gatesim 24/24, power 4/4, lvs 7/7, clocks 24/24, exceptions 3/3, constrained 26/26, sdc 30/30, ir 2/2,
   routing 6/6, mutants 2/2, drc 3/3, levels 1/1, goals 3/3, record 17/17
   N/A rebuilt, frozen, antenna (the kit has no antenna rules), faults

In c4, ``lock`` compared both limits files with the lock and passed, and ``record`` compared every recorded figure
with ``runs/signoff.csv`` (from b28 and r30) and passed. Figures of c4, as sign-off wrote them:

.. code-block:: text

   pcx_slice: synth_cells=18306 die_area_um2=19444 cell_area_um2=4786.3 wire_length_um=2.7376e+05 power_mw=24.905
              setup_slack_ns=0.006953 hold_slack_ns=0.007032
   pcx_top:   synth_cells=15215 die_area_um2=2.4539e+05 cell_area_um2=3664.9 wire_length_um=9.0341e+05
              power_mw=208.52 setup_slack_ns=0.03792 hold_slack_ns=0.00471

Flat timing by mode and corner
------------------------------

.. code-block:: text

   FLAT PASS func slow     worst setup slack 22.1 ps, worst hold slack 18.6 ps
   FLAT PASS func fast     worst setup slack 150.7 ps, worst hold slack 6.0 ps
   FLAT PASS ring slow     worst setup slack 1569.1 ps, worst hold slack 18.6 ps
   FLAT PASS ring fast     worst setup slack 2037.0 ps, worst hold slack 6.0 ps
   FLAT PASS shift slow    worst setup slack 5069.1 ps, worst hold slack 18.6 ps
   FLAT PASS shift fast    worst setup slack 5537.0 ps, worst hold slack 6.0 ps
   PORT BUDGETS PASS: 18 groups in 3 modes at 2 corners, every group within its budget

The budget report is the same as f19's, line for line; the integration notes give its table.

The project's own checks in c4
------------------------------

.. code-block:: text

   SCAN SHIFT PASS: 9 chains, 12 loads                  (slice)
   RESET PASS: control outputs known for 64 core cycles after a reset of 8 ring cycles   (slice)
   SCAN SHIFT PASS: 77 chains, 12 loads                 (top, slices included)
   RESET PASS: control outputs known for 64 core cycles after a reset of 8 ring cycles   (top)
   CLOCK REPORT PASS pcx_slice, pcx_top and flat, slow and fast; slice clk pins spread 3.7 ps SS, 2.7 ps FF
   placed cells without fill, taps, macros: slice 23,751, top 27,988; repair against logic 22.9% and 71.7%
   SLVT 0.0% at both levels (slice 23,751 cells, top 27,988)
   floorplan checks of both levels' pins, placed and routed DEFs: 0 checks failed

Hand-off
--------

.. code-block:: text

   MANIFEST PASS: 34 files, 352768889 bytes, 14 estimates, run rel1, commit 0ba8683

The hand-off in ``build/handoff`` holds both levels' GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, floorplan DEF
with pins and the SDCs of the three modes, the slice's partition constraints as budgets, the port budget report and
the six flat timing reports. The manifest lists each with its size, SHA-256, run and commit, and marks the 14 files that
rest on the SRAM's typical-only view as estimates. Nothing of it is committed.

One slice
---------

All eight slice instances use one netlist, one GDS and one abstract. This was checked on the hand-off files with the
klayout Python module and text searches: the top's GDS holds one cell ``pcx_slice``, placed 8 times in ``pcx_top``;
the top's DEF has 8 components of master ``pcx_slice``; the top's netlist instantiates ``pcx_slice`` 8 times and
defines no module of that name, and the slice's netlist defines it once; the slice's LEF has one macro ``pcx_slice``.
The merge places the one slice GDS of g1's judgement, and ``levels`` in c4 and g2 found the slice's own run had
judged that GDS.

Failed or not run
-----------------

- Nothing failed in c4, g1, g2, v3 or m1.
- The Liberty of the top was not compared again with the top's sign-off timing at its engine ports for this release;
  that comparison (``handoff.rst``) was made on r26. The views were rewritten by v3 from the release layouts.
- A typical-corner timing run of the top was not made apart from sign-off's own TT corner.
- ``make ci`` ran on a clean clone of 0ba8683 with an empty home folder (run ci5): 8 passed, 0 failed.
