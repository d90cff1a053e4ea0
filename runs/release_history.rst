Release history
===============

Jorhat-PCX has had nine releases: 1.0, 1.0.1, 1.1, 1.2, 1.3, 1.4, 1.4.1, 1.4.2 and 1.5. Their commits, runs and figures
are given below, newest first, and the record of each run is listed in ``runs/README.rst``.

Release 1.5
-----------

Release 1.5 is commit cad5a2c, a new base built again from its RTL. Its RTL holds release 1.4.1's ERRORS bit 3 and
release 1.4.2's accepted-credit rule, written in by hand and proven equal to release 1.4.2's patched sources (hf16-1).
The work FIFO bound is proven (hf16-5) and asserted at every ``egress_taken`` pulse by a wrapper around the bench
(k16-4), which gained extra, held and kept credits and tests that catch sign-off's three survivors. A clean clone made
one ``make signoff`` with ``--record``, and both levels and every project check passed (z10). ``--release`` passed at
both levels (g15, g16). ``make handoff`` passed with its view check (v11), ``make model`` passed (m7), and ``make ci``
passed (ci17, ci18). Commit fb62d42 records its layouts' hashes and is its rebuild point (``runs/release_1_5.rst``).

Rebuild points
--------------

Commit fb62d42 is the rebuild point of release 1.5: its ``make signoff`` checks both levels' layouts against
``runs/release_1_5.sha256``. Commit 6f574c2 is the rebuild point of releases 1.4, 1.4.1 and 1.4.2. Its ``make signoff`` builds release 1.4 from
the RTL and both changes on it, and checks each release's layouts against ``runs/release_1_4.sha256``,
``runs/release_1_4_1.sha256`` and ``runs/release_1_4_2.sha256``. A fresh clone of it rebuilt all three to their
hashes (z6), and the 1.4.2 check failed on a hash file with one wrong figure (x12, ``runs/rebuild_point_1_4.rst``).
The patch sets, change stages and configurations of releases 1.4.1 and 1.4.2 left main after it, and stay there.

Release 1.4.2
-------------

Release 1.4.2 is commit 401bb30. A beat credit dropped at a count of 8 no longer advances ``returned_beat`` or raises
``egress_taken``. The change is a second ECO, on release 1.4.1's changed slice: four pins move to the accepted credit
or to its inverse from one spare inverter, the moved pins' stubs are cut, and the new wires run on M1 to M3. Its RTL
and bench patches in ``eco/dropped_credit/`` apply to a copy of release 1.4.1's patched sources. The top's views
carry a measured margin and pass the view check against sign-off and flat timing. A clean clone made ``make signoff`` with
``--record``: it stopped once on the top's placed floorplan check, a miss of release 1.4 that no earlier run had
shown, and after the commit that names it made the rest (z5, z5b). All six configurations passed, releases 1.4 and
1.4.1 rebuilt to their hashes, and ``--release`` passed for both 1.4.2 configurations (g13, g14); ``make handoff``
passed with its view check (v10) and ``make model`` passed (m6)
(``runs/release_1_4_2.rst``).

Release 1.4.1
-------------

Release 1.4.1 is commit d2c94be. Bit 3 of each slice's ERRORS register flags an accepted patch of domain 3. The
change is an ECO on release 1.4's routed slice that rewires 12 spare cells and changes the masks M1 to M4 and V1 to
V3 alone, with its RTL, bench and model change as patches in ``eco/`` applied to a copy. Sign-off of its own
configurations: slice PASS (y6b), top PASS (y7), and with ``--release`` (g9, g10) (``runs/release_1_4_1.rst``).

Release 1.4
-----------

Release 1.4 is commit d00f503. It adds spare cells at both levels (326 in the slice, 438 at the top), placed after
detailed placement with the logic held and on their clocks' trees and chains (``runs/spare_cells.rst``). A fresh
clone rebuilt its layouts to the recorded SHA-256 (z1). Sign-off: slice PASS (y4), top PASS (y5b), and with
``--release`` (g11, g12). The slice reads +7.7 ps of setup and +9.0 ps of hold, the top +23.0 and +6.8; both miss
release 1.3's setup, which the README lists as open (``runs/release_1_4.rst``).

Release 1.3
-----------

Release 1.3 is commit d47ea24, and it is signed off. From a clean clone of that commit, with the locked limits and
testbench present, one ``make signoff`` rebuilt slice b30 and top r33 with SIGNOFF PASS at both levels and the
project's checks (run c12). ``signoff run ... --release`` gave SIGNOFF PASS at both levels (g7, g8), ``make handoff
RUN=rel13`` wrote the hand-off with its view check passing (v8), and ``make model`` passed (m4)
(``runs/release_1_3.rst``).

Release 1.3 changes no function and no pin. Each of the top's clock ports drives an entry cell at its pin, the
``clk`` one on 13 short rows at the north end of the channel between slices 1 and 2, so that the top's timing views
see a gate at the pin: the views now come within 1 ps of sign-off at every engine port at SS, TT and FF and with a
weaker or stronger ``clk`` driver (``runs/views.rst``). The trunk's nets take four times the spacing, and its root
and delay stage are trimmed together toward a lag window at FF and at SS (``runs/clock_entry.rst``). The slice keeps
release 1.2's layout. The top reads +27.1 ps of setup and +6.4 ps of hold (release 1.2: +25.8 and +4.3).

Release 1.2
-----------

Release 1.2 is commit 5f5b286, and it is signed off. From a clean clone of that commit, with the locked limits and
testbench present, one ``make signoff`` rebuilt both levels from the RTL to the layouts of b30 and r32 (same DEF and
GDS SHA-256) with SIGNOFF PASS at both levels and the project's checks (run c7), and one ``make
build/pcx_top/final.gds`` in another empty clone gave the same top (run c8). ``signoff run ... --release`` gave
SIGNOFF PASS at both levels (runs g5 and g6), ``make handoff RUN=rel12`` wrote the hand-off and its manifest and
failed its view check (v7), and ``make model`` passed (m3) (``runs/release_1_2.rst``). ``make ci`` failed one step on
that commit and passes on the record commit, whose fix changes no layout.

Release 1.2 changes no function and no floorplan. Its stages time what sign-off times: the eco and final stages read
the layout's parasitics as sign-off extracts them (OpenROAD's extractor with the kit's rules and via values, where the
router's extractor read the slice 8.5% heavier and the top's east trunk net 18% lighter; ``runs/extraction.rst``),
and every session reads the parasitics before the constraints, whose port delays count from the mean clock arrival.
The final stage now agrees with sign-off within 1.5 ps at the top in every mode and corner and within 0.5 ps on the
slice's functional setup at SS and every hold. The views, flat timing and the hand-off's SPEF read those parasitics,
and ``make handoff`` checks the views against sign-off at the engine ports. The top's synthesis depends on the slice's
views by a rule, so one make call builds either level from an empty ``build/``. The slice's SRAM clock pins lost the
extra hold uncertainty that covered the old extraction difference. The credit inputs' window was tried by the trunk's
structure in eleven runs without reaching release 1.0's setup, and the views stay about 2 ps optimistic on one side of
each engine port (``README.rst``, Open items).

Release 1.1
-----------

Release 1.1 is commit e79a606, and it is signed off. From a clean clone of that commit, with the locked limits and
testbench present, ``make signoff`` rebuilt both levels from the RTL to the layouts of b29 and r31 (same DEF and GDS
SHA-256) with SIGNOFF PASS at both levels and every project check passing (run c6). ``signoff run ... --release``
gave SIGNOFF PASS at both levels (runs g3 and g4), ``make handoff RUN=rel11`` passed its manifest (v6) and ``make
model`` passed (m2), all in the same tree (``runs/release_1_1.rst``).

Release 1.1 takes the repair down at its causes and keeps function: the RTL and the locked testbench are release
1.0's. The slice's hold repair treats only the ends that miss, with the kit's delay cells, and guards the hull inputs
for the top. The top places a planned repeater every 200 um on its spine wires and prices its other wires as M4. The
closing repair is a stage of its own, ``eco``, which sign-off's ``frozen`` check compares with the routed database
ahead of it at both levels. Placed cells fall from 217,996 to 204,508, repair from 22.9% to 14.8% of the slice's logic
and from 71.7% to 38.1% of the top's, and power at SS from 208.5 to 207.9 mW. The whole sign-off of the
layouts, runs b29 and r31, passed at both levels (``runs/repair_recovery.rst``). Some margins of release 1.0 are not
kept, and the total stays above 200,000 cells (``README.rst``, Open items).

Release 1.0.1
-------------

Release 1.0.1 is commit 141391e. It brings the integration notes and the specification to the release's runs,
corrects the scan table (the top's chains 74 to 76 end on the east edge), and adds a scan chain file for each level to
the hand-off, against which ``make handoff`` checks that table. The top's Liberty views were compared again with the
release's sign-off at the engine ports (run v5). Its layouts are release 1.0's: a clean clone of
141391e rebuilt both levels with the final DEF and GDS SHA-256 of c4 (run c5), so release 1.0's sign-off stands for
them, and ``make handoff`` passed (run v4, ``runs/release_1_0_1.rst``). Release 1.0.1 changed no layout.

Release 1.0
-----------

Release 1.0 is commit 0ba8683, and it is signed off. From a clean clone of that commit, with the locked limits
present, ``make signoff`` rebuilt both levels from the RTL to the same layouts as the working-tree runs b28 and r30
(same DEF and GDS SHA-256) and gave SIGNOFF PASS at both levels with every project check passing (run c4), and
``signoff run signoff/pcx_slice.toml --release`` and ``signoff run signoff/pcx_top.toml --release`` gave SIGNOFF PASS as well
(runs g1 and g2). ``make handoff RUN=rel1`` wrote the hand-off with its manifest and ``make model`` passed in the same
tree (``runs/release_1_0.rst``). All eight slice instances use one netlist, one GDS and one abstract. The RTL is frozen
at commit 61f69a4 (``runs/rtl_freeze.rst``).

The top's core clock reaches the slices through a trunk fixed before placement, balanced at global route against the
spine's registers (``runs/top_clock_trunk.rst``); the slice's credit input register sits at its pin
(``runs/slice_credit.rst``); the top's own chains are stitched by half and end on the west and east edges.

Targets and results
-------------------

Release 1.0's figures are those of runs b28 and r30, which c4 rebuilt from a clean clone with the same layouts,
release 1.1's those of runs b29 and r31, release 1.2's those of runs b30 and r32, which c7 rebuilt, and release 1.3's
those of runs b30 and r33, which c12 rebuilt. Releases 1.0 and 1.1 read flat timing, clock insertion and clk pin
spread on the router's own extraction, releases 1.2 and 1.3 on sign-off's. Figures come from ``signoff`` unless the row names a project script. Slack is
in ps, setup at SS and hold at FF, with 27 ps and 8 ps of uncertainty and 5% derates. Figures of paths through the
SRAMs, and the power and IR drop, rest on the SRAM's typical-only timing view and its assumed 2 mW, so they are
estimates.

==========================================  ==================  ===================================  ===================================  =====================================  ====================================
Target                                      Limit               Release 1.0                          Release 1.1                          Release 1.2                            Release 1.3
==========================================  ==================  ===================================  ===================================  =====================================  ====================================
placed, setup at SS, ideal clocks           within -45 ps       slice +50.5, top +18.0 (s3, p1)      slice +48.7, top +76.7 (stage logs)  slice +48.7, top +69.0 (stage logs)    slice +48.7, top +50.0 (stage logs)
core clock, ``func``, setup at SS           889 ps, slack >= 0  slice +7.0, top +37.9                slice +13.0, top +22.4               slice +13.3, top +25.8                 slice +13.3, top +27.1
``ring`` mode, setup at SS                  5 ns                slice +1,446, top +1,576             slice +1,446, top +1,506             slice +1,446, top +1,684               slice +1,446, top +1,644
``shift`` mode, setup at SS                 10 ns               slice +3,446, top +5,076             slice +3,446, top +5,006             slice +3,446, top +5,184               slice +3,446, top +5,144
hold at FF, every mode                      >= 0                slice +7.0, top +4.7                 slice +6.4, top +3.8                 slice +6.5, top +4.3                   slice +6.5, top +6.4
flat timing, both levels, every mode        >= 0, budgets met   passes, setup +22.1, hold +6.0       passes, setup +20.8, hold +8.2       passes, setup +15.1, hold +6.9         passes, setup +15.9, hold +8.1
                                                                (f19)                                (f20)                                (f21; on sign-off's parasitics, where  (f23, on sign-off's parasitics)
                                                                                                                                          1.1 reads +16.1 and +7.5, f22)
die ports into the block, hull and credit   462 and 284 ps      +37.9 or more (``tess_credit``)      +22.4 or more (``tess_credit``)      +25.8 or more (``tess_credit``)        +27.1 or more (``tess_credit``)
die ports out of the block                  462 and 284 ps      +75.9 or more (``tess_data``)        +102.0 or more (``tess_data``)       +89.7 or more (``tess_data``)          +91.8 or more (``tess_data``)
grant to first beat, no contention          at most 9 cycles    7 (bench ``latency``)                7                                    7                                      7
throughput, one patch per cycle             at least 0.995      0.9998 (bench ``workload``)          0.9998                               0.9998                                 0.9998
SLVT share of cells                         at most 28%         0% at both levels                    0% at both levels                    0% at both levels                      0% at both levels
slice outline                               19,700 um2          180.036 x 108.0 um, 19,443.9 um2     the same                             the same                               the same
top outline                                 248,000 um2         858.0 x 286.0 um, 245,388 um2        the same                             the same                               the same
slice shape and utilization                 5:3, 54%, M1 to M6  54.7% placed, M6 top                 55% placed, M6 top                   the same                               the same
top layers                                  M7, M9 power        signals to M7, M9 pins               the same                             the same                               the same
plain channels between slices               at most 12 um       9.9 to 10.04 um (t6)                 the same                             the same                               the same
static IR drop, slice                       1% of 3%            VDD 0.31%, VSS 0.33%                 VDD 0.31%, VSS 0.28%                 VDD 0.31%, VSS 0.28%                   VDD 0.31%, VSS 0.28%
static IR drop, top                         2% of 3%            VDD 0.89%, VSS 1.26%                 VDD 0.89%, VSS 1.25%                 VDD 0.89%, VSS 1.25%                   VDD 0.89%, VSS 1.25%
cells, slice (estimate 22,000)              44,000 planned      18,306 synthesized, 23,751 placed    18,306 synthesized, 22,287 placed    18,306 synthesized, 22,311 placed      18,306 synthesized, 22,311 placed
cells, top (estimate 16,000)                32,000 planned      15,215 synthesized, 27,988 placed    15,026 synthesized, 26,212 placed    15,057 synthesized, 26,469 placed      15,057 synthesized, 26,138 placed
cells as placed, eight slices and the top   about 190,000       217,996                              204,508                              204,957                                204,626
repair against logic from synthesis         slice 15%, top 50%  slice 22.9%, top 71.7%               slice 14.8%, top 38.1% (58.5% with   slice 15.0%, top 39.9% (60.4% with     slice 15.0%, top 37.4% (57.7% with
                                                                                                     the planned repeaters)               the planned repeaters)                 the planned repeaters)
clock insertion, ``clk`` at SS, mean                            slice 226.0, spine 534.7, flat       slice 226.9, spine 537.6, flat       slice 224.8, spine 564.9, flat         slice 224.8, spine 540.1, flat
                                                                550.4 ps (``make clock-report``)     539.1 ps                             576.6 ps (on sign-off's parasitics)    550.0 ps (on sign-off's parasitics)
slice clk pins, spread                      10 ps at FF         2.7 ps at FF (3.7 at SS)             3.6 ps at FF (4.9 at SS)             8.2 ps at FF (10.1 at SS), on          6.6 ps at FF (8.7 at SS), on
                                                                                                                                          sign-off's parasitics                  sign-off's parasitics
coverage, lines and branches                at least 90%        slice 100%, 100%; top 99.4%, 99.1%   slice 100%, 100%; top 99.4%, 99.1%   slice 100%, 100%; top 99.4%, 99.1%     slice 100%, 100%; top 99.4%, 99.1%
mutants caught, all and control             85%, 70%            slice 93.3%, 95%; top 96.7%, 85%     slice 93.3%, 95%; top 96.7%, 85%     slice 93.3%, 95%; top 96.7%, 85%       slice 93.3%, 95%; top 96.7%, 85%
power, ``workload`` at SS                   below release 1.0   slice 24.9 mW; top 208.5 mW          slice 24.70 mW; top 207.9 mW         slice 24.70 mW; top 208.0 mW           slice 24.70 mW; top 207.96 mW
sign-off verdict                            SIGNOFF PASS        PASS at both levels, and with        PASS at both levels, and with        PASS at both levels (b30, r32, c7),    PASS at both levels (b30, r33, c12),
                                                                --release (c4, g1, g2)               --release (c6, g3, g4)               --release (g5, g6)                     and with --release (g7, g8)
==========================================  ==================  ===================================  ===================================  =====================================  ====================================

The engine port budgets are the die's, from the port to the first register or from the last register to the port,
and the top's sign-off times every die port against them with the slices timed by their views. Flat timing (``make
flat-timing``, run f20 on r31 and b29) reads both final netlists with each slice's SPEF on all eight instances. It
passes in ``func``, ``ring`` and ``shift`` at SS and FF, and every slice port meets its written budget in all eight
places, the thinnest the hull inputs' setup with 12.1 ps to spare (f19 on release 1.0: 11.9 ps). ASAP7 has one set of
extraction rules, so both corners read the same SPEF files.

Cell kinds
----------

Placed cells by kind (``make cell-kinds`` on the final DEFs):

==========================================  ==========  ==========  ==========  ==========
Kind                                        Slice, 1.1  Top, 1.1    Slice, 1.0  Top, 1.0
==========================================  ==========  ==========  ==========  ==========
registers (scan flip-flops)                 8,813       2,892       8,813       2,892
clock gates                                 151         8           151         8
other logic from synthesis                  9,204       11,965      9,204       11,799
tie cells                                   11          29          11          29
clock trunk and tree buffers                1,061       172         1,061       243
port buffers (die ports and slice pins)     349         2,437       349         2,454
planned spine repeaters                     0           3,038       0           0
setup repair                                1,799       3,103       1,793       7,511
slew, load and length repair                4           1,875       4           2,259
hold repair                                 895         693         2,365       793
placed, without fill, taps and macros       22,287      26,212      23,751      27,988
==========================================  ==========  ==========  ==========  ==========

The slice's hold cells fell from 2,365 to 895, because repair no longer pads ends that meet its margin and one delay
cell stands where two or three buffers stood (``runs/slice_repair.rst``). The top's setup and slew repair fell from
9,770 to 4,978 cells with 3,038 planned repeaters on the spine wires in their place (``runs/spine_repeaters.rst``).

Open items carried
------------------

These open items of earlier releases stand in release 1.3 as they were:

* The slice's hold +6.5 ps stays below release 1.0's +7.0 (``rst_n`` to ``core_rst_n``, whose setup and hold window of
  about 18 ps the reset path's delay cell sets; h8, h11, n11).
* Placed cells stay above 200,000 (release 1.1's open item): the slice's setup repair (1,799 cells) and the chains'
  slew buffers are what is left to take.
* Clock gating at synthesis of the sequencer's queues saved 1.25 mW at the top but cost the engine ports' hold, and
  was not kept (``runs/clock_gating.rst``).
* The ring clock tree is the tree builder's. A chain against the ring's order was read and not built, because
  ``ring_out`` would then miss hold at the die port (``doc/spec.rst``, Clock structure).
* Four mutants change nothing visible at the ports or registers (``runs/mutants.rst``).
* SRAM timing, power and IR drop rest on the typical-only view of ``fakeram7_64x256`` and its assumed 2 mW, which
  sign-off adds to the view's own power (``runs/power_groups.rst``).
* The top's placement stages run scripts of their own (``flow/place_global_pcx_top.tcl``,
  ``flow/place_detail_pcx_top.tcl``), which repeat part of the slice's.
