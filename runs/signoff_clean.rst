Sign-off from a clean checkout
==============================

Run c1 was ``make signoff`` in a fresh clone of commit 67be653 with an empty ``build/``, one whole ``signoff`` run
at a time on the machine. The slice went from RTL to GDS and views and passed:

.. code-block:: text

   SIGNOFF PASS pcx_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Its scan shift through all nine chains, its four-state reset check, the SLVT share (0%) and the floorplan check then
passed. The top stopped at global placement, because the layout hook that its placement stages run through had no
allowance for two warnings that its routing stages already allowed:

.. code-block:: text

   [ERROR LPN-0300] flow/place_global.tcl line 5, global_placement: --no-guess stops here.
   STA-3793 tied pins may make gates within a model switch as one, unseen here: u_slice0/slice_id[0] ...

Earlier top runs had passed those stages only because the routing stages' settings leaked into them. Commit 0c72b81
gives the placement stages the same two allowances with their reasons, and ``make signoff-top`` continued in the same
tree. The changed hook made the slice's stages run again, with the same layout (its DEF kept the same SHA-256), but
the merge wrote the slice's GDS again with a new time stamp. The top's run then failed ``levels``, since no run of the
slice had judged that file:

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail pcx_slice: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL pcx_top (not signed off): 27 passed; failed: levels; open: electrical, record

Every other check of the top passed: bench, coverage (99.4% of lines, 99.1% of branches), mutants (96.7% and 85%),
gatesim, equiv, rtl, crossings, routing (0 violations), DRC, LVS, slack (setup +8.2 ps, hold +3.5 ps), clocks, IR
drop and goals. ``electrical`` (the engine ports' buffers) and ``record`` are on the pending list. The IR drop of this
run (0.43%) and its power (9.85 mW) leave the slices' own power out, because the slice's run did not count for this
GDS. Run r2 (1.28% with the slices' 25.7 mW each) is the figure to use until the next whole run. Flat timing, the
top's SLVT share and its floorplan check were not reached, since ``make`` stops at a failed run.

Commit 7363a9c writes both GDS files without time stamps, so that the same layout gives the same bytes (two merges
of the slice gave equal SHA-256). Run c2 repeated ``make signoff`` in the same tree from that commit. Only the GDS files were written again, and
both levels ran whole:

.. code-block:: text

   SIGNOFF PASS pcx_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF OPEN pcx_top (not signed off): 28 passed; open: electrical, record; not applicable: frozen, antenna, rebuilt, faults
   FLAT PASS func slow     worst setup slack 18.8 ps, worst hold slack 18.7 ps
   FLAT PASS func fast     worst setup slack 143.2 ps, worst hold slack 6.0 ps

``levels`` now passes, and the top's power (215.3 mW) and IR drop (1.30%) count the slices' own runs. Flat timing
passed in all three modes at both corners, and the SLVT share (0%) and floorplan checks of both levels passed. The
top stays open on its engine port buffers and its ``record`` row.

Runs b12, r26 and c3
--------------------

With the engine port buffers in the top's margins and the slice budgets widened (``top_port_buffers.rst``), whole
runs in the working tree gave SIGNOFF PASS for the slice (b12, commit f926c06) and for the top (r26, commit 7a2ff89),
each with ``--record``, so ``runs/signoff.csv`` now holds both levels. Run c3 was ``make signoff`` in a fresh clone of
commit 32301e2 with an empty ``build/``. It rebuilt both levels with the same DEF files and the same slice GDS bytes as
b12 and r26, and every step passed:

.. code-block:: text

   SIGNOFF PASS pcx_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS pcx_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SCAN SHIFT PASS: 77 chains, 12 loads
   RESET PASS: control outputs known for 64 core cycles after a reset of 8 ring cycles
   FLAT PASS func slow     worst setup slack 17.7 ps, worst hold slack 23.3 ps
   FLAT PASS func fast     worst setup slack 145.8 ps, worst hold slack 6.6 ps

``record`` compared all 17 recorded figures of the top and passed. The slice's scan shift and reset checks, the SLVT
share (0% at both levels), the clock report at both levels and flat, and both floorplan checks passed as well. In the
clone ``lock`` had nothing to compare with, so it is not applicable there; it passed in runs b12 and r26. The slice's
scan shift in c3 still used the one-load bench, which 8caeece replaced after the clone was made.

Runs b24, b28 and r27 to r30
----------------------------

These signed off the layouts of the designed core clock trunk and of the slice with its credit cells at the pin, in
the working tree, one whole ``signoff`` run at a time, each with ``--record`` and with the lock present.

Slice run b24 (commit 67aeb8c) first failed ``record`` alone, since its figures differed from b12's (wire length
2.7376e+05 against 2.5243e+05 um), and then passed with ``--record``. Commits up to 3329c78 rebuild the same DEF and
GDS (SHA-256 compared), and run b28 on 3329c78 passed again:

.. code-block:: text

   SIGNOFF PASS pcx_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... die_area_um2=19444 ... power_mw=24.905 period_ns=0.889 setup_slack_ns=0.006953 hold_slack_ns=0.007032

Top run r27 (layout e17) failed ``electrical``: 56 pins of the scan enable tree over the 320 ps slew limit (384 ps at
SS). Run r28 (e20) passed, but its top chains failed the floorplan check's balance rule (723 against 657 registers).
Run r29 (e24) was stopped once its flat timing (f18) had failed a slice output's budget and its scan shift had failed
on a stale chain list (``top_clock_trunk.rst``, ``flat_timing.rst``). Run r30 (e25, commit 3329c78) passed:

.. code-block:: text

   SIGNOFF PASS pcx_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... die_area_um2=2.4539e+05 ... power_mw=208.52 period_ns=0.889 setup_slack_ns=0.03792 hold_slack_ns=0.00471
   PASS  lock         2 of 2 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        3 of 3 items passed

On the same layouts: ``make scan-shift-top`` (SCAN SHIFT PASS: 77 chains, 12 loads), ``make reset-top``,
``make scan-shift-slice`` (9 chains), ``make reset-slice``, flat timing f19 (every mode and corner, PORT BUDGETS PASS),
``make clock-report`` (every level and corner), ``make cell-kinds``, ``scripts/vt_share.py`` (0% SLVT at both levels),
``make floorplan-check`` and ``make floorplan-check-cases`` (23 of 23 bad inputs fail) all passed.
