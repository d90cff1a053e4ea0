Release 1.2
===========

Release 1.2 is commit 5f5b286. It was made from a fresh clone of that commit with an empty ``build/`` (a link to an
empty folder), the locked limits and testbench present beside the clone (``signoff lock``: LOCK PASS), and one whole
``signoff`` run at a time on the machine, with four layout threads (the Makefile's default). The RTL and the testbench
are release 1.0's. Release 1.2 changes the stages that extract and time wires, the views, flat timing and the build's
order (``runs/extraction.rst``, ``runs/views.rst``, ``runs/flat_timing.rst``); the floorplan, the clock structure
and the function are release 1.1's.

Runs
----

=====  ===================================================  =========  ========================================
Run    Command                                              Time       Result
=====  ===================================================  =========  ========================================
c7     ``make signoff``                                     44.2 min    every step passed (below)
c8     ``make build/pcx_top/final.gds``, one call, another  9.9 min    the same final DEF and GDS at both levels
       fresh clone with an empty ``build/``                            as b30 and r32
g5     ``signoff run signoff/pcx_slice.toml --release``     11.5 min    SIGNOFF PASS
g6     ``signoff run signoff/pcx_top.toml --release``       23.8 min    SIGNOFF PASS
v7     ``make handoff RUN=rel12``                           2.3 min    MANIFEST PASS, 38 files; view check FAIL
m3     ``make model``                                       6.6 min    all four models as expected
c9     release 1.1 (e79a606), fresh clone, slice and top    6.6 min    final DEF and GDS of both levels equal
       in two make calls                                               b29's and r31's
c10    release 1.0 (0ba8683), the same                      5.9 min    slice DEF and GDS and top DEF equal
                                                                       c4's
=====  ===================================================  =========  ========================================

c7 rebuilt both levels from the RTL in one ``make signoff`` call. The final DEF and GDS of both levels have the SHA-256
of b30 and r32 (slice DEF 6fbc9488..., GDS afe25817..., top DEF a66388ce..., GDS 4ba1105d...), so every figure of those
runs holds for the release, and ``runs/signoff.csv``, which b30 and r32 wrote with ``--record``, is the release's: the
``record`` check of c7 compared the figures of each level with it and passed. c8, one ``make
build/pcx_top/final.gds`` from an empty ``build/`` in another clone of the same commit, gave the same four files.
Besides sign-off, c7 passed the scan shift of all 9 slice chains and 77 top chains, the reset checks of both levels,
flat timing in every mode at SS and FF with every slice port inside its budget (``PORT BUDGETS PASS``), the clock
reports of both levels alone and flat, the scan table, the SLVT share (0% at both levels) and the floorplan checks
of both levels' pins, placed and routed DEFs.

v7 wrote the whole hand-off and its manifest, and its view check failed: the top's views read the engine inputs'
setup up to 2.38 ps (SS) and 2.03 ps (FF), and the engine outputs' hold up to 1.93 and 1.65 ps, optimistic against
g6 (``runs/views.rst``, where a3 gave the same figures on the same layout). ``make handoff`` exits with that failure.

``make ci`` on a clean clone of 5f5b286 with an empty home folder (run ci10) passed 7 steps and failed ``early-top``:
sign-off's early run of the top now found the slice's slow view, which the top's synthesis builds, and missed the
typical one. Commit 1b7e658 has ``early-top`` build all of the slice's views; it changes no layout. The record
commit's ``make ci``, on a clean clone of 1f66c53 with an empty home folder (run ci11), passed: 8 passed, 0 failed.

Verdicts
--------

.. code-block:: text

   c7  SIGNOFF PASS pcx_slice: 30 passed; not applicable: antenna, rebuilt, levels, faults
   c7  SIGNOFF PASS pcx_top: 31 passed; not applicable: antenna, rebuilt, faults
   g5  SIGNOFF PASS pcx_slice: 30 passed; not applicable: antenna, rebuilt, levels, faults
   g6  SIGNOFF PASS pcx_top: 31 passed; not applicable: antenna, rebuilt, faults
   v7  MANIFEST PASS: 38 files, 338159446 bytes, 14 estimates, run rel12, commit 5f5b286
   v7  HANDOFF FAIL: the view check failed, see build/handoff/views/
   m3  model: all passed

Both release runs wrote ``release: true`` and the verdict PASS to their reports.

Figures
-------

Sign-off's figures of b30 and r32, which ``runs/signoff.csv`` holds (``signoff run --record``), against release 1.1:

==============================  ==============  ==============  ==============  ==============
Figure                          Slice, 1.2      Slice, 1.1      Top, 1.2        Top, 1.1
==============================  ==============  ==============  ==============  ==============
setup at SS, ``func``           +13.3 ps        +13.0 ps        +25.8 ps        +22.4 ps
hold at FF                      +6.5 ps         +6.4 ps         +4.3 ps         +3.8 ps
placed cells                    22,311          22,287          26,469          26,212
synthesized cells               18,306          18,306          15,057          15,026
power at SS, ``workload``       24.70 mW        24.70 mW        208.0 mW        207.9 mW
IR drop, VDD and VSS            0.31%, 0.28%    0.31%, 0.28%    0.89%, 1.25%    0.89%, 1.25%
wire length                     272,985 um      273,275 um      968,920 um      965,454 um
==============================  ==============  ==============  ==============  ==============

Placed cells of the whole block: 204,957 (release 1.1: 204,508). Flat timing (f21, sign-off's parasitics): passes in
every mode at SS and FF with every slice port inside its budget in all eight places; func setup +15.1 ps at SS, hold
+6.9 ps at FF (release 1.1's layouts on the same parasitics, f22: +16.1 and +7.5).

What was not run
----------------

* Release 1.0's and 1.1's commits were rebuilt (c9, c10) but not signed off again; their layouts equal those that
  their release runs signed off.
* The typical corner was not compared with any flow figure.
