Release 1.5
===========

Release 1.5 is commit cad5a2c, a new base built again from its RTL through every stage. Its RTL holds the two
metal-only changes of release 1.4: ERRORS bit 3 for an accepted patch of domain 3, and the accepted-credit rule of
``pcx_egress`` (specification, Domain 3 flag and Accepted credits). Main builds and signs off release 1.5 alone, with
``signoff/pcx_slice.toml`` and ``signoff/pcx_top.toml``. Commit f2bc748 holds every layout input of release 1.5, and
cad5a2c adds the integration notes' chain lengths, which ``make signoff`` checks.

Rebuild point of the 1.4 series
-------------------------------

Commit 6f574c2 checks release 1.4.2's changed slice and top GDS against ``runs/release_1_4_2.sha256`` in ``make
signoff``. A fresh clone of it rebuilt releases 1.4, 1.4.1 and 1.4.2 to their hashes (z6), and the check failed on a
hash file with one wrong figure (x12, ``rebuild_point_1_4.rst``). The 1.4 series' patch sets, change stages,
configurations, benches, mutant runs and the metal-only scripts then left main (7980754). The hash files stay in
``runs/`` as records.

Function and proofs
-------------------

Both changes were written into ``rtl/`` by hand (905b537), and the Python model gained ``acceptance_errors``. ``make
rtl-equivalence`` builds release 1.4.2's slice from the rebuild point's RTL and patch sets and proves ``rtl/`` equal to
it; it fails on sources without either change (hf16-1, hf16-2). ``make fifo-bound`` proves by k-induction that the
beat credits stay in 0 to 8 and that the sequencer's work FIFO holds 1 to 6 entries at every ``egress_taken`` pulse,
and fails on release 1.4.1's credit rule (hf16-5, hf16-6, ``formal_1_5.rst``). That W[d] never wraps is argued from
it, not proven. The interface specification's open behaviour is corrected, and review row S16 covers the bound.

The bench holds both changes' cases and adds extra credits below a count of 8, four credits never returned and eight
withheld and returned, on one slice and on several at once (``credit_bound_bench.rst``). ``make bound-bench`` runs
the bench's twelve runs under a wrapper that asserts the bound at every pulse of every destination (41,888 pulses,
k16-4), since sign-off's bench takes no reference into the design. Sign-off's three survivors are caught by a padded
round of slice 2's tag FIFO and a request behind a response (``mutant_survivors.rst``). On the merged bench the slice
reads 100% of lines and branches and catches 30 of 30 and 20 of 20 mutants of the draw (k16-1), and ``make
change-mutants`` catches 28 of 28 mutants of the changed lines with one proven equal (k16-3).

Implementation
--------------

=============================================  =====================  =====================
Figure                                         Release 1.5 (z10)      Release 1.4.2 (z5b)
=============================================  =====================  =====================
slice setup at SS, hold at FF                  +15.1, +4.9            +8.6, +9.0
top setup at SS, hold at FF                    +18.8, +4.2            +23.0, +6.8
flat timing, setup and hold                    +15.8, +9.1            +20.6, +6.0
placed cells, slice and in all                 23,038, 210,919        22,329, 205,215
power at SS, slice and top                     25.21, 211.64 mW       24.69, 207.44 mW
IR drop, slice and top                         0.35%, 1.27%           as release 1.4
spare cells, slice and top                     324, 466               326, 438
=============================================  =====================  =====================

* The register behind ``rst_n`` takes the level of its clock tree that leaves its setup and hold the most room,
  within sign-off's port register skew. Two levels up it read +17.6/+9.6 (l12) but lay 48 ps from the mean arrival,
  which sign-off's clocks check failed in z7; one level up the slice reads +15.1/+4.9.
* Spare flops take a scan enable net with room, so no scan enable net exceeds 48 pins at any stage, and the
  floorplan check names no known problem.
* A buffer that is the only load of a slice input pin moves to the pin (l9: a hold cell 22 um away put the hull
  inputs over their budget), and the top's eco stage holds slice inputs to their budgets.
* The top's lag windows were set five times (l5 to l17). None reached release 1.3's setup and release 1.4.2's hold
  at the top together; the release keeps the one that held the top's hold and flat hold best (l17).
* The views carry no margin. A slice clock entry cell brought them within 0.31 ps of flat timing (hv16-2) but cost
  the top's engine ports 20 ps (l11), so it was not kept; the view check holds the views to committed figures from
  hv16-1 (``views.rst``).

Placed cells and power are above release 1.4 because the slice's synthesis of the changed RTL gives 18,918 cells
against release 1.4's 18,306, as release 1.4.2's synthesis of its patched sources did, and the workload run is
release 1.4.2's (8,253.8 ns).

The release run
---------------

A clean clone of cad5a2c, with the locked limits present, made one ``make signoff SIGNOFF_FLAGS=--record`` (z10):
SIGNOFF PASS at both levels with every project check (scan shift of all 77 chains, reset of both levels, flat timing
in every mode with every port budget met, clock report, cell kinds, scan table, SLVT share and the floorplan checks at
pins, placement and routing). Its ``--record`` runs wrote ``runs/signoff.csv``. Its layouts equal the hashes of ``runs/release_1_5.sha256``, which z9's build had written. Three earlier clean clones
did not reach the end: z7 failed the slice's clocks check (the reset input register two levels up its tree), z8 was
stopped to change the top's lag windows, and z9 passed sign-off at both levels and stopped on the integration notes'
scan table, whose top chain lengths were an earlier top's.

``make handoff RUN=rel15`` in the clone of z9, whose layouts carry the same hashes, passed with its view check, 12 of
12 cases, and a manifest of 49 files (v11). The commit it names is marked dirty because that tree held z9's
``runs/signoff.csv``. Worst optimism of the views, view less reference, ps:

==========  ===========  ===========  ===========
Reference   SS           TT           FF
==========  ===========  ===========  ===========
sign-off    +0.59        +0.25        +0.21
flat        +1.91        +1.60        +1.01
==========  ===========  ===========  ===========

``make model`` passed in the same tree (m7): every model passed and the stale-pop model failed as it should. A
fresh clone of the rebuild point fb62d42 built both levels from an empty ``build/``, and ``make release-check``
found all four hashes equal (rp15)::

    build/pcx_slice/final.def: OK
    build/pcx_slice/final.gds: OK
    build/pcx_top/final.def: OK
    build/pcx_top/final.gds: OK

``signoff run signoff/pcx_slice.toml --release`` and ``signoff run signoff/pcx_top.toml --release`` in the tree of
z10 gave SIGNOFF PASS with 30 checks at the slice (g15) and 31 at the top (g16).

``make release-check`` failed on a copy of ``runs/release_1_5.sha256`` with one digit of the slice DEF's hash changed
and passed on the file itself (x13, x14)::

    build/pcx_slice/final.def: FAILED
    sha256sum: WARNING: 1 computed checksum did NOT match
    make: *** [Makefile:203: release-check] Error 1

``.ci/run`` passed 12 of 12 steps with an empty home folder in fresh clones of 39214a6 (ci17, 31.9 minutes) and
f2bc748 (ci18, 35.3 minutes), each beside a release build.

