Release 1.3
===========

Release 1.3 is commit d47ea24. It was made from a fresh clone of that commit with an empty ``build/`` (a link to an
empty folder), the locked limits and testbench present beside the clone (``signoff lock``: LOCK PASS), and one whole
``signoff`` run at a time on the machine, with four layout threads (the Makefile's default). The RTL, the testbench
and the slice's layout are release 1.2's. Release 1.3 puts a clock entry cell at each of the top's clock pins, widens
the spacing of the core clock trunk's nets and trims the trunk at both corners (``runs/clock_entry.rst``), checks
the top's views at SS, TT and FF and with two more ``clk`` drivers (``runs/views.rst``), and moves the release
sections of the README to ``runs/release_history.rst``.

Runs
----

=====  ===================================================  =========  ========================================
Run    Command                                              Time       Result
=====  ===================================================  =========  ========================================
c11    ``make signoff`` on a fresh clone of 1df3d0d         11 min     stopped: the floorplan check failed the
                                                                       placed slice (below)
c12    ``make signoff`` on a fresh clone of d47ea24         44.2 min   every step passed (below)
g7     ``signoff run signoff/pcx_slice.toml --release``     9.6 min    SIGNOFF PASS
g8     ``signoff run signoff/pcx_top.toml --release``       29.6 min   SIGNOFF PASS
v8     ``make handoff RUN=rel13``, on commit 0536315        3.3 min    MANIFEST PASS, 45 files; view check PASS
m4     ``make model``                                       6.4 min    all four models as expected
c13    release 1.2 (5f5b286), fresh clone, one ``make       7.8 min    final DEF and GDS of both levels equal
       build/pcx_top/final.gds`` from an empty ``build/``              b30's and r32's
=====  ===================================================  =========  ========================================

c11 stopped after the slice's sign-off had passed: the floorplan check's new clock entry rule read the placed slice,
whose clock ports drive every register before the tree is built (``clk drives 883 pins``). Commit d47ea24 reports the
slice's clock pin wires on the routed DEF only; it changes no layout.

c12 rebuilt both levels from the RTL in one ``make signoff`` call. The final DEF and GDS of both levels have the
SHA-256 of b30 and r33 (slice DEF 6fbc9488..., GDS afe25817..., top DEF 36cf9c6b..., GDS cbacbe0e...), so every
figure of those runs holds for the release, and ``runs/signoff.csv`` is the release's: the ``record`` check of c12
compared the figures of each level with it and passed. Besides sign-off, c12 passed the scan shift of all 9 slice
chains and 77 top chains, the reset checks of both levels, flat timing in every mode at SS and FF with every slice
port inside its budget (``PORT BUDGETS PASS``), the clock reports of both levels alone and flat, the scan table, the
SLVT share (0% at both levels) and the floorplan checks of both levels' pins, placed and routed DEFs, the top's
clock entry rule included.

Verdicts
--------

.. code-block:: text

   c12  SIGNOFF PASS pcx_slice: 30 passed; not applicable: antenna, rebuilt, levels, faults
   c12  SIGNOFF PASS pcx_top: 31 passed; not applicable: antenna, rebuilt, faults
   g7   SIGNOFF PASS pcx_slice: 30 passed; not applicable: antenna, rebuilt, levels, faults
   g8   SIGNOFF PASS pcx_top: 31 passed; not applicable: antenna, rebuilt, faults
   v8   VIEW CHECK PASS SS, TT and FF, each with the constraints' clk driver, BUFx3_ASAP7_75t_R and BUFx5_ASAP7_75t_R
   v8   MANIFEST PASS: 45 files, 336022640 bytes, 14 estimates, run rel13, commit 0536315
   m4   model: all passed

Both release runs wrote ``release: true`` and the verdict PASS to their reports. v8 ran in the same tree after a
fast-forward to commit 0536315, which changes only the hand-off readme's file table after d47ea24; its view tables
equal a4's, since g8 timed the same layout as q4's timing group.

Figures
-------

Sign-off's figures of b30 and r33, which ``runs/signoff.csv`` holds (``signoff run --record``; the slice's rows are
b30's), against release 1.2:

==============================  ==============  ==============  ==============  ==============
Figure                          Slice, 1.3      Slice, 1.2      Top, 1.3        Top, 1.2
==============================  ==============  ==============  ==============  ==============
setup at SS, ``func``           +13.3 ps        +13.3 ps        +27.1 ps        +25.8 ps
hold at FF                      +6.5 ps         +6.5 ps         +6.4 ps         +4.3 ps
placed cells                    22,311          22,311          26,138          26,469
synthesized cells               18,306          18,306          15,057          15,057
power at SS, ``workload``       24.70 mW        24.70 mW        207.96 mW       208.04 mW
IR drop, VDD and VSS            0.31%, 0.28%    0.31%, 0.28%    0.89%, 1.25%    0.89%, 1.25%
wire length                     272,985 um      272,985 um      949,609 um      968,920 um
clock pin to first gate         47.0, 47.6 um   47.0, 47.6 um   1.0, 1.4 um     120.4, 50.0 um
==============================  ==============  ==============  ==============  ==============

Placed cells of the whole block: 204,626 (release 1.2: 204,957). Flat timing (f23 on r33's layout, sign-off's
parasitics): passes in every mode at SS and FF with every slice port inside its budget in all eight places; func
setup +15.9 ps at SS, hold +8.1 ps at FF (release 1.2, f21: +15.1 and +6.9). The core clock's arrivals at the eight
slice ``clk`` pins spread over 6.6 ps at FF and 8.7 ps at SS (``make clock-report``; release 1.2: 8.2 and 10.1).

``make ci`` on a clean clone of the record commit fdf8467 with an empty home folder (run ci12) passed: 8 passed, 0
failed.

What was not run
----------------

* Releases 1.0 and 1.1 were not rebuilt this time; release 1.2 was (c13).
* No placement seed but the default was tried.
