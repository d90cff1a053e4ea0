Release 1.4.2
=============

Release 1.4.2 is commit 401bb30; the commits after it add records, documents, and the target that writes its
hashes. A beat credit that ``pcx_egress`` drops at a count of 8 sets ERRORS bit 2 and
changes nothing else: ``returned_beat`` and ``egress_taken`` take ``credit_accepted`` in place of ``credit_returned``
(specification, Accepted credits; interface specification, Tessellator port, Concurrent requests and Open
behaviour; review row S15). In releases 1.4 and 1.4.1 four such credits gave an ``egress_taken`` pulse for a record
that the tessellator had not taken, which left the destination's W[d] wrapped until a core reset. The change is made
as a second metal-only change, on release 1.4.1's changed slice. Release 1.4.1's patches, bench, model, scripts and
configurations stay as at its release.

Sources and bench
-----------------

The patch set is ``eco/dropped_credit/`` (the RTL and the bench; the Python model holds no beat credits). ``make
eco2-source`` copies release 1.4.1's patched sources from ``build/eco/source`` and applies it in
``build/eco2/source``, whose synthesis is the equivalence reference. The bench sends one, four and five dropped
credits on every slice in mid-traffic and covers each meeting of the interface table. It fails on release 1.4.1's
copy, and its 13 mutants of the changed lines are all caught (``runs/dropped_credit_bench.rst``, runs k15-1 to
k15-12).

The change
----------

Before the change starts, ``make release-141`` checks release 1.4.1's changed slice DEF and GDS and its top GDS
against ``runs/release_1_4_1.sha256``, which ``make release-141-hashes`` wrote from the working build. Its figures
equal those of the fresh-clone build z2 of release 1.4.1. ``scripts/credit_taps.py`` found the registers by name and
four pins in the gates of ``returned_beat`` and ``egress_taken`` that read ``credit_returned`` (``_18843_``) or its
inverse (``net1746``), and the accepted credit among the nets of the credit counter (``_18789_``, a NOR2 that feeds the
counter's adder alone). It simulated the moves before writing them. ``flow/credit_change.tcl`` moved the pins and took
the nearest free spare inverter (``spare_07_inv_0``, about 15 um from the three loads) for the inverse:

.. code-block:: text

   credit move _28188_/A2 from _18843_ (up to M5) to accepted
   credit move _28188_/B3 from net1746 (up to M6) to accepted_n
   credit move _28189_/A2 from net1746 (up to M6) to accepted_n
   credit move _28190_/B from net1746 (up to M6) to accepted_n
   CREDIT TAPS PASS: 4 pins move, next states of 3 registers as wanted

Every wire was kept through the rewiring. ``scripts/stub_cut.py`` then cut the stubs of the pins that left a net, and
only those:

.. code-block:: text

   stub cut _18843_: 1 pins lost, 2 kept; removed or shortened: M2 1 M3 2 M4 2 M5 1 VIA12 1 VIA23 2 VIA34 2 VIA45 2
   stub cut net1746: 3 pins lost, 3 kept; removed or shortened: M2 4 M3 4 M4 2 M5 1 VIA12 3 VIA23 4 VIA34 3 VIA45 2
   stub cut spare_07_tie_net: 1 pins lost, 24 kept; removed or shortened: VIA12 1

``net1746`` leaves its trunk on M6 and M5 for the three moved pins by a VIA45 at (114.444, 36.108) and runs down M5 to
y 20.7; ``_18843_`` reaches ``_28188_`` over M4 and M5 from (114.309, 36.099). The new net
``eco2_credit_accepted_n`` and the new branches of ``_18789_`` were routed on M2 and M3 in a session of their own, with
every other net held as special wiring and ``_18789_``'s own wiring held as its special wiring, so that the router
added the branches alone (0 violations), and ``scripts/branch_splice.py`` added them to the layout.
``scripts/eco_masks.py`` compared the changed slice's DEF with release 1.4.1's, shapes removed and added both:

.. code-block:: text

   layer  start shapes  changed shapes  only in start  only in change
   M1            77528           77530              5               7  changed
   M2           296460          296528             16              84  changed
   M3           281302          281357             17              72  changed
   M4           137846          137833             13               0  changed
   M5            79714           79708              6               0  changed
   M6            21424           21424              0               0  same
   V1            77129           77131              5               7  changed
   V2           117435          117476              6              47  changed
   V3            59104           59099              5               0  changed
   V4            33299           33295              4               0  changed
   V5            14413           14413              0               0  same
   masks changed: M1 M2 M3 M4 M5 V1 V2 V3 V4
   ECO MASKS PASS

The new wiring needs M1 to M3, V1 and V2. M4, M5, V3 and V4 only lose shapes: the cut stubs of ``net1746`` and
``_18843_``. The frozen table's ``layers`` holds V5 and up. Cutting the stubs is what keeps the moved pins off their
old nets; a stub left in place would short the two nets, so no attempt was made to keep those masks.

The spares left in the slice after both changes (``spares_used.rpt``): 39 inverters, 39 NAND2, 40 NOR2, 20 AOI21, 20
OAI21, 20 AO22, 20 buffers, 21 hold buffers, 28 spare flops on ``clk`` and 3 on ``ring_clk``.

The change's own paths (``make eco2-paths``), slack in ps, max and min, the same in every mode at each corner but for
the mode's period:

==========================  ============  ============  ============  ============
Net                         func SS max   func SS min   func FF max   func FF min
==========================  ============  ============  ============  ============
``_18789_``                 +266.8        +212.2        +572.5        +95.9
``eco2_credit_accepted_n``  +337.7        +280.3        +608.6        +122.8
==========================  ============  ============  ============  ============

Checks written for the change, each seen to fail on a bad input (x10): ``credit_taps.py`` on the changed netlist
(``CREDIT TAPS FAIL: no pin reads the returned credit``), ``stub_cut.py`` on a DEF with a kept pin's via taken out
(``the wiring does not connect the net's pins before the cut``) and with a lost pin that the net still has, and
``branch_splice.py`` on a routed net with a pin less (``connects other pins in the two DEFs``). ``make release-base``
and ``make release-141`` each failed on a hash file with one wrong figure (x2, x3):

.. code-block:: text

   build/pcx_slice/final.def: FAILED
   make: *** [Makefile:205: release-base] Error 1
   build/eco/pcx_slice/final.def: FAILED
   make: *** [flow/eco2_layout.mk:17: build/eco2/pcx_slice/base.txt] Error 1

Views
-----

The view check's SS optimism of +1.06 ps on release 1.4.1 came mostly (0.77 ps) from the router's timer, which read
the late clock arrival at sign-off's reference register earlier than sign-off does. Against flat timing the slice's
own view adds a genuine error: it lumps the slice's ``clk`` wire into its pin, so the slices' clock reads about 2 ps
late at SS through the views. The check now holds the views to sign-off and to flat timing of both levels, and
release 1.4.2's top views carry a margin measured on release 1.4.1 (``runs/views.rst``, runs a6 to a8). The new check
fails on release 1.4.1's views at SS, TT and FF against flat timing (a6).

Clean-clone release run
-----------------------

A clone of 97da3cf with the lock present and an empty ``build/`` ran ``make signoff SIGNOFF_FLAGS=--record
NUM_CORES=8`` (z5). It built both levels from the RTL, signed off release 1.4's slice and top (SIGNOFF PASS, 29 and 30
items) and passed the slice's and the top's scan shift, reset, flat timing, clock report, cell kinds, scan table and
SLVT share, and then stopped on the floorplan check of the top's placed DEF:

.. code-block:: text

   FAIL scan enable tree (148 nets): 1 problem(s)
        scan enable net net2325 drives 49 pins, more than 48
   make: *** [Makefile:175: signoff] Error 2

That placed DEF has the SHA-256 of the working build's, so release 1.4 has had this miss since its release. The
spares stage put a spare flop on a scan enable net of 48 pins; repair splits the net before routing, and in the
routed top no net with a scan enable load has more than 44 pins. Commit 401bb30 lets the check name a known problem
word for word, report it and fail when it is gone (x11: the right text passes as known, a wrong one fails twice).
The same clone was brought to 401bb30 and made the rest (z5b): the top's two floorplan checks, then ``make signoff-eco
signoff-eco2 SIGNOFF_FLAGS=--record``, 72 minutes, exit 0. The commits between 97da3cf and 401bb30 change that check,
the Makefile line that calls it, the picture target and the specification, and no input of a layout or of a
configuration.

==================================  =============================================================================
Step of z5 and z5b                  Result
==================================  =============================================================================
release 1.4, slice and top          SIGNOFF PASS; setup +7.7 and +23.0, hold +9.0 and +6.8; 24.80 and 208.78 mW
``make release-base``               all four layout hashes of release 1.4 OK
release 1.4.1, slice and top        SIGNOFF PASS; setup +8.6 and +23.0, hold +9.0 and +6.8; 24.69 and 207.44 mW
release 1.4.1's checks              flat timing passes, port budgets pass, scan shift 77 chains
``make release-141``                the changed slice's DEF and GDS and the top's GDS OK
release 1.4.2, slice and top        SIGNOFF PASS; setup +8.6 and +23.0, hold +9.0 and +6.8; 24.69 and 207.44 mW
release 1.4.2's checks              flat timing passes (setup +20.6 at SS, hold +6.0 at FF), port budgets pass,
                                    scan shift 77 chains, view check 12 of 12 cases
==================================  =============================================================================

The verdicts of z5, z5b and the two ``--release`` runs g13 and g14, in that order:

.. code-block:: text

   SIGNOFF PASS pcx_slice: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pcx_top: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS pcx_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pcx_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS pcx_slice_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pcx_top_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS pcx_slice_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pcx_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults

The layouts of release 1.4.2 from z5b equal those of the working build (slice DEF 822e6885, GDS cfc3b9ea), and
``make release-142-hashes`` wrote ``runs/release_1_4_2.sha256`` from them for a later change. The signoff records of
z5 and z5b wrote ``signoff.csv``; the rows of releases 1.4 and 1.4.1 came out equal to those already recorded.

Release 1.4.2 against release 1.4.1, both from z5b:

=================================  ========================  ========================
Figure                             Release 1.4.2             Release 1.4.1
=================================  ========================  ========================
slice setup, hold                  +8.622, +8.981            +8.555, +8.980
top setup, hold                    +22.985, +6.810           +22.985, +6.810
flat setup at SS, hold at FF       +20.6, +6.0               +20.6, +6.0
placed cells, slice                22,329                    22,329
power, slice and top, mW           24.6929, 207.4398         24.6928, 207.4390
slice wire length, um              271,901                   271,876
=================================  ========================  ========================

The change's own cells and wires add 0.0001 mW in the slice and 0.0008 mW at the top. The bench's ``workload`` run is
unchanged from release 1.4.1's, so the activity is that of the same run.

Sign-off's mutant draw on the slice caught 28 of 30 and 19 of 20 in control logic in all three releases, and left the
same three survivors each time: a bit of tag FIFO entry 98 in ``pcx_queue``, ``in_valid`` and ``busy`` in the ring
station's send and start logic. They were not analysed for this release.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 6 50 44

   * - Run
     - Command
     - Result
   * - x1
     - ``signoff run signoff/pcx_slice_eco2.toml`` in the working tree, before the bench patch
     - 29 passed; record failed, since ``signoff.csv`` had no row yet; setup +8.6, hold +9.0
   * - x2
     - ``make release-base`` with a hash file that has one wrong figure
     - fails: ``build/pcx_slice/final.def: FAILED``
   * - x3
     - ``make release-141`` with a hash file that has one wrong figure
     - fails: ``build/eco/pcx_slice/final.def: FAILED``
   * - x4
     - ``make flat-timing FLAT_SLICE=build/eco2/pcx_slice FLAT=build/eco2/flat``
     - FLAT PASS in every mode at SS and FF, setup +20.6, hold +6.0, port budgets pass
   * - x5
     - ``make scan-shift-top GATE_SLICE=build/eco2/pcx_slice``
     - SCAN SHIFT PASS: 77 chains
   * - x7
     - ``signoff run signoff/pcx_top_eco2.toml --only timing,lock,frozen,lvs,routing,macros``
     - 13 passed, setup +23.0, hold +6.8
   * - x9
     - ``make view-check`` on release 1.4.2's views against x7 and flat timing
     - 12 of 12 cases pass
   * - x10
     - the change's scripts on bad inputs (above)
     - each fails with its message
   * - x11
     - ``check_floorplan.py`` on the top's placed DEF with ``--known``, right and wrong text
     - PASS with the problem known; FAIL twice with a wrong text
   * - z4
     - a clean clone of 2d4adf4, ``make signoff-slice signoff-top signoff-eco``
     - stopped by hand after the slice, when the view check changed; not used
   * - z5
     - a clean clone of 97da3cf, ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8``
     - release 1.4 PASS at both levels; stopped on the top's placed floorplan check (54 min)
   * - z5b
     - the same clone at 401bb30: the top's floorplan checks, ``make signoff-eco signoff-eco2 SIGNOFF_FLAGS=--record``
     - releases 1.4.1 and 1.4.2 PASS at both levels with their checks (72 min)
   * - g13
     - ``signoff run signoff/pcx_slice_eco2.toml --release`` in the same clone
     - SIGNOFF PASS pcx_slice_eco2: 30 passed, record included (8.7 min)
   * - g14
     - ``signoff run signoff/pcx_top_eco2.toml --release`` in the same clone
     - SIGNOFF PASS pcx_top_eco2: 31 passed, record included (24.1 min)
   * - v10
     - ``make handoff RUN=rel142`` in the same clone
     - MANIFEST PASS: 49 files, run rel142, commit 29b9017-dirty (the clone's new records were not committed yet); view check 12 of 12 cases
   * - m6
     - ``make model`` in the same clone
     - all models as expected (6.9 min)
   * - ci15
     - ``.ci/run`` in a fresh clone of 9ec6c20, empty home
     - 12 passed, 0 failed, 29.7 min beside z5
   * - ci16
     - ``.ci/run`` in a fresh clone of 1d9952d, the record commit, empty home
     - 12 passed, 0 failed, 24.0 min

Runs k15-1 to k15-12 are the bench's (``dropped_credit_bench.rst``), a6 to a8 the views' (``views.rst``), and o6
and o7 the power comparison of release 1.4.1 (``release_1_4_1.rst``).
