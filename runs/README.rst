Runs
====

Every run that reached a new stage or decided something, in order. Slack is at SS for setup and at FF for hold,
in ps, with 27 ps and 8 ps of uncertainty, 5% derates, scan flops and clock gates. Placement runs have ideal clocks
and no hold figure. Routed figures are sign-off's on the extracted layout where a sign-off run exists, else the stage
log's. Overflow is the global route's after its last pass. DRC counts the routing rule violations that sign-off's
routing check found, or the detailed router's own count where no sign-off ran, with the DRC deck's markers in
parentheses. Each record gives the cause and fix. The releases, with their commits, runs and figures side by side,
are given in ``release_history.rst``.

===  =====  =======  =============  =====  =======  =====  ========  =======  =====  =============================
Run  Level  Commit   Stage          WNS    TNS      Hold   Overflow  DRC      Area   Record
===  =====  =======  =============  =====  =======  =====  ========  =======  =====  =============================
s1   slice  b546350  placement      -40.4  -159     n/a    n/a       n/a      55%    ``slice_placement.rst``
s2   slice  991cbbb  placement      +45.7  0        n/a    0         n/a      55%    ``slice_placement.rst``
s3   slice  577d179  placement      +50.5  0        n/a    0         n/a      54.7%  ``slice_placement.rst``
t3   top    f25ad0c  placement      -298   n/a      n/a    n/a       n/a      n/a    ``top_crossbar_stations.rst``
t6   top    2f7ff18  placement      +70.0  0        n/a    0         n/a      65%    ``top_crossbar_stations.rst``
b1   slice  f4c8ede  sign-off       -81    n/a      -0.8   n/a       n/a      57%    ``slice_route.rst``
b2   slice  f4c8ede  sign-off       -112   n/a      +2.5   0         4        57%    ``slice_route.rst``
b4   slice  df5556c  sign-off       +25    0        +7.7   0         4 (0)    57%    ``slice_route.rst``
p1   top    d611062  placement      +18.0  0        n/a    0         n/a      64.8%  ``top_route.rst``
r1   top    464e689  global route   -43.5  -10,348  -16.0  0         n/a      65%    ``top_route.rst``
r2   top    464e689  sign-off       +15.4  0        -0.8   0         270 (3)  65%    ``top_route.rst``
b5   slice  a91b4b3  sign-off       +22.2  0        +6.4   0         0 (0)    57%    ``slice_route.rst``
b6   slice  5f3558b  sign-off       +36.3  0        +7.2   0         0 (0)    57%    ``slice_route.rst``
b7   slice  b6a0c0d  sign-off       +36.3  0        +7.2   0         0 (0)    57%    ``slice_route.rst``
r3   top    05116d9  sign-off part  +8.2   0        +3.5   0         0 (0)    65%    ``top_route.rst``
r5   top    67be653  sign-off part  +8.2   0        +3.5   0         0 (0)    65%    ``top_route.rst``
c1   slice  67be653  sign-off       +36.3  0        +7.2   0         0 (0)    57%    ``signoff_clean.rst``
c1   top    0c72b81  sign-off       +8.2   0        +3.5   0         0 (0)    65%    ``signoff_clean.rst``
c2   top    7363a9c  sign-off       +8.2   0        +3.5   0         0 (0)    65%    ``signoff_clean.rst``
b8   slice  c4ac336  sign-off       +28.4  0        +2.8   0         0 (0)    57%    ``top_port_buffers.rst``
r8   top    a4483d6  routed         n/a    n/a      n/a    0         8        65%    ``top_port_buffers.rst``
r12  top    f965217  final          +22.6  0        +4.1   0         0        65%    ``top_port_buffers.rst``
b12  slice  f926c06  sign-off       +12.5  0        +1.9   0         0 (0)    57%    ``top_port_buffers.rst``
r16  top    f926c06  sign-off       +19.5  0        -3.6   0         6 (0)    65%    ``top_port_buffers.rst``
r20  top    a89a20a  sign-off part  +23.9  0        +3.8   0         4        65%    ``top_port_buffers.rst``
r25  top    a89a20a  sign-off part  +20.4  0        +3.7   0         2        65%    ``top_port_buffers.rst``
r26  top    7a2ff89  sign-off       +20.1  0        +7.0   0         0 (0)    65%    ``signoff_clean.rst``
c3   top    32301e2  sign-off       +20.1  0        +7.0   0         0 (0)    65%    ``signoff_clean.rst``
b13  slice  9b40667  routed         +8.5   0        +2.0   n/a       0        58%    ``slice_credit.rst``
b14  slice  9b40667  routed         +2.3   0        +5.3   n/a       0        57%    ``slice_credit.rst``
b15  slice  9b40667  routed         +4.5   0        +3.1   n/a       0        57%    ``slice_credit.rst``
b16  slice  82759e6  sign-off part  +15.3  0        +0.4   n/a       0        57%    ``slice_credit.rst``
b17  slice  82759e6  routed         +9.7   0        +2.8   n/a       0        57%    ``slice_credit.rst``
b18  slice  82759e6  routed         +11.8  0        +6.6   n/a       0        57%    ``slice_credit.rst``
b19  slice  82759e6  routed         +8.2   0        +2.6   n/a       0        57%    ``slice_credit.rst``
b20  slice  1edfbd5  sign-off part  +12.2  0        +2.0   0         0        57%    ``slice_scan_order.rst``
b21  slice  n/a      final          +2.8   0        +7.6   0         0        57%    ``slice_scan_order.rst``
b24  slice  67aeb8c  sign-off       +7.0   0        +7.0   0         0 (0)    57%    ``signoff_clean.rst``
b25  slice  67aeb8c  routed         +6.2   0        +3.5   n/a       0        57%    ``slice_credit.rst``
b26  slice  67aeb8c  routed         +13.0  0        +5.7   n/a       0        57%    ``slice_credit.rst``
b27  slice  67aeb8c  routed         +10.0  0        +4.3   n/a       0        57%    ``slice_credit.rst``
r27  top    67aeb8c  sign-off       +25.2  0        +1.6   0         0 (0)    65%    ``signoff_clean.rst``
r28  top    a401dfa  sign-off       +17.9  0        +6.1   0         0 (0)    65%    ``signoff_clean.rst``
r29  top    cbb5bfb  stopped        +35.9  0        +4.6   0         n/a      65%    ``top_clock_trunk.rst``
b28  slice  3329c78  sign-off       +7.0   0        +7.0   0         0 (0)    57%    ``signoff_clean.rst``
r30  top    3329c78  sign-off       +37.9  0        +4.7   0         0 (0)    65%    ``signoff_clean.rst``
k2   slice  f862142  sign-off part  +7.0   0        +7.0   0         0        57%    ``eco_stage.rst``
k3   top    f862142  final          +10.2  0        +8.6   0         0        65%    ``eco_stage.rst``
k4   top    n/a      sign-off part  +31.8  0        +5.2   0         0        65%    ``eco_stage.rst``
h1   slice  221196f  final          +0.3   0        +7.2   0         n/a      n/a    ``slice_repair.rst``
h2   slice  221196f  final          +5.0   0        +7.3   0         n/a      n/a    ``slice_repair.rst``
h3   slice  221196f  sign-off part  +11.0  0        +5.7   0         0        56%    ``slice_repair.rst``
h4   slice  221196f  final          +12.1  0        -0.1   0         n/a      n/a    ``slice_repair.rst``
h5   slice  221196f  final          -16.0  n/a      +7.1   0         n/a      n/a    ``slice_repair.rst``
h6   slice  221196f  sign-off part  +10.9  0        +5.6   0         0        56%    ``slice_repair.rst``
h7   slice  221196f  sign-off part  +10.4  0        +8.2   0         0        56%    ``slice_repair.rst``
h8   slice  91cc577  sign-off part  +11.0  0        +8.1   0         0        56%    ``slice_repair.rst``
h9   slice  8e93477  final          +2.8   0        +4.6   0         n/a      56%    ``slice_repair.rst``
h10  slice  8e93477  sign-off part  +12.4  0        +5.6   0         0        56%    ``slice_repair.rst``
h11  slice  n/a      sign-off part  n/a    n/a      -3.3   0         n/a      56%    ``slice_repair.rst``
w1   top    d247819  final          +14.4  0        +6.4   0         0        65%    ``spine_repeaters.rst``
w9   top    b8f30ea  final          +24.1  0        +6.2   0         0        65%    ``spine_repeaters.rst``
g1c  top    97ad859  sign-off part  +8.5   0        -4.1   n/a       n/a      65%    ``clock_gating.rst``
n1   top    4fd44e9  final          +28.3  0        -4.6   0         0        65%    ``repair_recovery.rst``
n7   top    7676ffe  final          +37.9  0        +7.1   0         0        65%    ``repair_recovery.rst``
n9   slice  6337718  sign-off part  +13.0  0        +6.4   0         0        56%    ``repair_recovery.rst``
n9   top    6337718  sign-off part  +22.1  0        +3.6   0         0        65%    ``repair_recovery.rst``
n12  top    d22f76c  final          +37.2  0        n/a    0         0        65%    ``repair_recovery.rst``
b29  slice  d22f76c  sign-off       +13.0  0        +6.4   0         0 (0)    56%    ``release_1_1.rst``
r31  top    d22f76c  sign-off       +22.4  0        +3.8   0         0 (0)    65%    ``release_1_1.rst``
j1   slice  6d9f3ae  sign-off part  +13.3  0        +6.5   0         0        56%    ``extraction.rst``
j1   top    6d9f3ae  sign-off part  +25.8  0        +4.3   0         0        65%    ``extraction.rst``
j2   top    n/a      final          +26.5  0        +6.4   0         0        65%    ``credit_window.rst``
j3   top    n/a      final          +9.6   0        -1.7   0         0        65%    ``credit_window.rst``
j4   top    n/a      final          -3.7   n/a      -1.6   0         0        65%    ``credit_window.rst``
j5   top    n/a      final          +15.2  0        +2.9   0         0        65%    ``credit_window.rst``
j6   top    n/a      final          +5.3   0        -0.1   0         0        65%    ``credit_window.rst``
j7   top    n/a      final          +9.1   0        +0.8   0         0        65%    ``credit_window.rst``
j8   top    n/a      final          +12.4  0        +3.3   0         0        65%    ``credit_window.rst``
j9   top    n/a      eco            +22.8  0        +3.1   0         0        65%    ``credit_window.rst``
j10  top    n/a      stopped        n/a    n/a      n/a    n/a       n/a      n/a    ``credit_window.rst``
j11  top    n/a      final          +6.1   0        +5.0   0         0        65%    ``credit_window.rst``
j12  top    a8cefb6  final          +27.3  0        +1.5   0         0        65%    ``credit_window.rst``
b30  slice  3b0b0a0  sign-off       +13.3  0        +6.5   0         0 (0)    56%    ``release_1_2.rst``
r32  top    3b0b0a0  sign-off       +25.8  0        +4.3   0         0 (0)    65%    ``release_1_2.rst``
q0   slice  n/a      final          +14.6  0        +3.0   0         0        56%    ``clock_entry.rst``
q1   top    n/a      final          +5.9   0        +0.8   0         0        65%    ``clock_entry.rst``
q2   top    n/a      final          +20.9  0        +4.8   0         0        65%    ``clock_entry.rst``
q3   top    n/a      final          +26.5  0        +5.5   0         0        65%    ``clock_entry.rst``
q4   top    6731ad7  sign-off part  +27.1  0        +6.4   0         0        65%    ``clock_entry.rst``
q5   top    n/a      sign-off part  +38.7  0        +4.1   0         0        65%    ``clock_entry.rst``
r33  top    383180d  sign-off       +27.1  0        +6.4   0         0 (0)    65%    ``release_1_3.rst``
u1   slice  n/a      final          +22.0  0        +9.1   0         0        55%    ``spare_cells.rst``
u1   top    n/a      final          +25.5  0        +3.9   0         0        65%    ``spare_cells.rst``
u2   slice  n/a      final          +17.8  0        -2.5   0         0        55%    ``spare_cells.rst``
u2   top    n/a      final          +7.3   0        +6.0   0         0        65%    ``spare_cells.rst``
u3   top    n/a      global route   n/a    n/a      n/a    0         n/a      65%    ``spare_cells.rst``
y1   slice  n/a      sign-off part  +12.1  0        +9.0   0         n/a      55%    ``spare_cells.rst``
u5   slice  n/a      final          +16.7  0        +0.5   0         0        55%    ``spare_cells.rst``
y3   slice  n/a      sign-off part  +20.6  0        +0.9   0         n/a      55%    ``spare_cells.rst``
u6   top    n/a      final          +13.7  0        +5.7   0         0        65%    ``spare_cells.rst``
u7   slice  ca6869a  final          +9.1   0        +9.1   0         0        55%    ``spare_cells.rst``
u8   top    n/a      final          +5.4   0        -0.4   0         0        65%    ``spare_cells.rst``
u9   top    ca6869a  final          +16.2  0        +5.5   0         0        65%    ``spare_cells.rst``
y4   slice  ca6869a  sign-off       +7.7   0        +9.0   0         0 (0)    55%    ``release_1_4.rst``
y5   top    ca6869a  sign-off       +16.1  0        +5.5   0         16       65%    ``release_1_4.rst``
u10  top    d00f503  final          +18.8  0        +6.6   0         0        65%    ``release_1_4.rst``
y5b  top    d00f503  sign-off       +23.0  0        +6.8   0         0 (0)    65%    ``release_1_4.rst``
y6   slice  8f0c90d  sign-off       +8.6   0        +9.0   0         0 (0)    55%    ``release_1_4_1.rst``
y6b  slice  a6153bb  sign-off       +8.6   0        +9.0   0         0 (0)    55%    ``release_1_4_1.rst``
y7   top    d2c94be  sign-off       +23.0  0        +6.8   0         0 (0)    65%    ``release_1_4_1.rst``
x1   slice  2d4adf4  sign-off       +8.6   0        +9.0   0         0 (0)    55%    ``release_1_4_2.rst``
x7   top    97da3cf  sign-off part  +23.0  0        +6.8   0         0        65%    ``release_1_4_2.rst``
z5   slice  97da3cf  sign-off       +7.7   0        +9.0   0         0 (0)    55%    ``release_1_4_2.rst``
z5   top    97da3cf  sign-off       +23.0  0        +6.8   0         0 (0)    65%    ``release_1_4_2.rst``
z5b  slice  401bb30  sign-off       +8.6   0        +9.0   0         0 (0)    55%    ``release_1_4_2.rst``
z5b  top    401bb30  sign-off       +23.0  0        +6.8   0         0 (0)    65%    ``release_1_4_2.rst``
z10  slice  cad5a2c  sign-off       +15.1  0        +4.9   0         0 (0)    55%    ``release_1_5.rst``
z10  top    cad5a2c  sign-off       +18.8  0        +4.2   0         0 (0)    65%    ``release_1_5.rst``
z11  slice  24f87b2  sign-off       +15.1  0        +4.9   0         0 (0)    55%    ``integration_figures.rst``
z11  top    24f87b2  sign-off       +18.8  0        +4.2   0         0 (0)    65%    ``integration_figures.rst``
z12  slice  7dafbf6  sign-off       +15.1  0        +4.9   0         0 (0)    55%    ``retired_reset_bench.rst``
z12  top    7dafbf6  sign-off       +18.8  0        +4.2   0         0 (0)    65%    ``retired_reset_bench.rst``
===  =====  =======  =============  =====  =======  =====  ========  =======  =====  =============================

Runs t1 to t6 used a registered placeholder for the sequencer, which did not exist yet, and decided only the crossbar
floorplan. Run r2 is listed with sign-off's figures. Its stage log gave +5.2 ps and -4.7 ps, with the slices timed by
their views at both corners in one session. A "sign-off part" run checks routing, DRC, LVS, slack, electrical and
clocks alone. Runs c1 and c2 are ``make signoff`` from a clean checkout. Flat timing of r2, r3 and r5 with the routed slice is
in ``flat_timing.rst`` (runs f1 to f3). Run f3 passes in every mode at both corners with every slice port inside its
budget. Runs b8 to b12 and r8 to r20 widened the slice's engine budgets and buffered the top's engine ports
(``top_port_buffers.rst``). Runs r8 and r9 ran on flow changes that a4483d6 and 38637e0 then committed, and the
slices b9 to b11 and tops r13 to r19 between the commits listed, each on the working tree of its record.
Runs v1 (commit 7ba6fa8) and v2 (commit 64aafe8) are ``make handoff`` on slice b12 and top r26. They built no layout
again, and their record (``handoff.rst``) compares the top's Liberty with the routed top and with sign-off's timing at
the engine ports.

Runs h1 to h8 change the slice's hold repair on the working tree of commit 221196f, and h8 is commit 91cc577
(``slice_repair.rst``). Their "sign-off part" is sign-off's timing checks alone. Runs h1, h2, h4 and h5 give the flow's
final figures, and their area was not read.

Run f15 repeats the flat timing of r26 and b12 and writes the least margin of each slice port group against its
budget, and run k1 measures the core clock arrival in ``ring`` mode (``flat_timing.rst``).

Runs k2 to k4 try the eco stage: k2 and k3 rebuilt the slice and the top with it, and k4 took r30's routed top
through it in a scratch copy of the tree, against b28's slice views (``eco_stage.rst``).

Run b20 ran on the working tree of 1edfbd5, and b22 rebuilt the same layout from that commit. Run b21 ran on a
reorder variant that was not committed. ``signoff.csv`` holds the figures that ``signoff run --record`` wrote for
each level.

Runs b24 to b27 rebuilt the slice with its credit cells moved to the pin after global placement, on four placement
seeds; b24 is the default seed, and commits up to cbb5bfb rebuild it to the same DEF and GDS. Runs e12 to e24 built
the top on it with the flow's own timing, the clock balance at global route from e16, and sign-off's slack and
electrical checks alone on e19, e20, e22, e23 and e24 (``top_clock_trunk.rst``). Run r27 is the whole sign-off of
e17, which failed ``electrical`` on the scan enable tree's slew; r28 of e20, which passed, but whose top chains failed
the floorplan check's balance rule; r29 of e24, stopped after its flat timing failed (its figures are the slack and
electrical run's); r30 of e25, which passed. b28 is the slice's sign-off at commit 3329c78, whose layout is b24's
(same DEF and GDS); its run with ``--record`` wrote the slice's figures again (``signoff_clean.rst``).

Runs e1 to e11 built the top with a designed core clock trunk and without the router's crosstalk buffering, on
slice b12 and, from e10, on the reordered slice of b20, with the flow's own timing and ``make clock-report`` alone
(``top_clock_trunk.rst``). Runs e1 to e9 ran on the working tree between commits 931bd16 and 4b23b80, e10 and e11 on
changes that were not committed.

Release 1.0 is commit 0ba8683: run c4 is ``make signoff`` in a fresh clone of it, g1 and g2 are ``signoff run
--release`` of the slice and the top in the same tree, v3 is ``make handoff RUN=rel1`` and m1 ``make model``
(``release_1_0.rst``). c4 rebuilt the layouts of b28 and r30 with the same SHA-256, so the rows of b28 and r30 hold for
it.

Release 1.0.1 is commit 141391e: run c5 rebuilt both levels in a fresh clone of it with the final DEF and GDS of c4,
and v4 is ``make handoff RUN=v4`` in the same tree (``release_1_0_1.rst``). Run v5 compares the top's Liberty with the
routed top and with the release's sign-off timing at the engine ports (``handoff.rst``).

Runs h1 to h11 take the slice's hold repair to its causes (``slice_repair.rst``), k2 to k4 make the closing repair a
stage of its own (``eco_stage.rst``), w1 to w12 plan the top's spine repeaters (``spine_repeaters.rst``; their
commit messages call them s1 to s12) and g1c gates the sequencer's work queues at synthesis, which was not kept
(``clock_gating.rst``). h9 and h10 ran on an SRAM clock move and h11 on a reset input fix, neither of which was kept,
and g1c on commits that stay off the main line. Runs n1 to n12 build these together (``repair_recovery.rst``; their
commit messages call them i1 to i9), and b29 and r31 are the whole sign-off of the last of them with ``--record``,
which wrote ``signoff.csv``.

Release 1.1 is commit e79a606: run c6 is ``make signoff`` in a fresh clone of it, g3 and g4 are ``signoff run
--release`` of the slice and the top in the same tree, v6 is ``make handoff RUN=rel11`` and m2 ``make model``
(``release_1_1.rst``). c6 rebuilt the layouts of b29 and r31 with the same SHA-256, so the rows of b29 and r31 hold for
it.

Run a1 compares the router's extraction of b29 and r31 with sign-off's net by net, and j1 rebuilt both levels with
the eco and final stages on sign-off's extraction (``extraction.rst``); its "sign-off part" is sign-off's timing
group alone, into a folder of its own. Runs j2 to j12 try the top's clock trunk for the credit inputs' window in
scratch copies of the tree, on j1's slice (``credit_window.rst``); their figures are the final stage's, whose worst
SS setup from j3 on is an engine output that the router reads about 50 ps below sign-off, and j9's the eco stage's.
Runs a2 and a3 are ``make view-check`` on release 1.1's views and on j1's (``views.rst``). Runs b30 and r32 are the
whole sign-off, with ``--record``, of the layouts that release 1.2 rebuilds; they wrote ``signoff.csv``. Run f21 is
``make flat-timing`` on them, and f22 the same script on release 1.1's layouts with g3's and g4's parasitics
(``flat_timing.rst``). Runs c7 to c10, g5, g6, v7 and m3 are in ``release_1_2.rst``.

Runs q0 to q5 put a clock entry cell at the clock pins and trim the trunk toward a lag window at FF and SS
(``clock_entry.rst``): q0 gave the slice entry cells and was not kept, q1 to q5 built the top on b30's slice, q5 in a
scratch worktree. Their figures are the final stage's, whose worst SS setup on q1 to q3 is an engine output that the
router reads about 60 ps below sign-off, except where the stage reads "sign-off part", sign-off's timing group alone
into a folder of its own. Runs a4 and a5 are ``make view-check`` on q4's and q5's views (``views.rst``). Run r33 is
the whole sign-off, with ``--record``, of q4's layout, which release 1.3 rebuilds; it wrote the top's rows of
``signoff.csv``, and the slice keeps b30's. Run f23 is ``make flat-timing`` on q4's layouts, which c12 rebuilt.
Runs c11 to c13, g7, g8, v8, m4 and ci12 are in ``release_1_3.rst``.

Runs u1 to u9 place spare cells and build both levels with them (``spare_cells.rst``); their figures are the final
stage's, and u4 (a slice on which the chains took a spare by a buffer that also fed logic) was not kept. Runs y1 and
y3 are sign-off's timing group alone on u3's and u5's slices. Run u7's slice and u9's top are the layouts of release
1.4 but for the abstract, which changed after y5's routing check failed on u9 (``release_1_4.rst``); u10 is the
top built again with it, and the release's top. Runs y4 and y5b are the release's whole sign-off with ``--record``,
which wrote ``signoff.csv``, and w1 to w3 the project's checks on them. Runs y6, y6b and y7 are release 1.4.1's
configurations, o1 to o5 its partial sign-off, flat timing, scan shift, own paths and view check, z1 and z2 the fresh
clone, m5 ``make model``, ci13 ``.ci/run`` in a fresh clone and v9 ``make handoff`` (``release_1_4_1.rst``).

Runs x1 to x11 are release 1.4.2's change in the working tree: x1 its slice configuration, x7 the top's in part, and
the others the project's checks and failing cases (``release_1_4_2.rst``). Run z5 is ``make signoff`` with
``--record`` in a clean clone, which stopped after release 1.4's sign-off on the top's placed floorplan check, and
z5b the rest of it in the same clone: the rows give release 1.4 from z5 and release 1.4.2 from z5b, whose release
1.4.1 rows equal y6b and y7. Runs g13 and g14 are ``--release`` of release 1.4.2's configurations, v10 ``make
handoff``, m6 ``make model`` and ci15 and ci16 ``.ci/run``. Runs k15-1 to k15-12 are the change's bench
(``dropped_credit_bench.rst``), a6 to a8 the views (``views.rst``) and o6 and o7 a power comparison
(``release_1_4_1.rst``).

Run z6 is the layout steps of ``make signoff`` in a fresh clone of 6f574c2, the rebuild point of releases 1.4, 1.4.1
and 1.4.2, which rebuilt all three to their hashes, and x12 that clone's 1.4.2 hash check failing on a wrong figure
(``rebuild_point_1_4.rst``).

Runs l1 to l17 build release 1.5 in the working tree from commit 905b537 on, with the flow's final figures and, where
named, sign-off's timing group alone into a folder of its own (``release_1_5.rst``): l1 to l4 move the slice's reset
input register up its tree, l5 to l13 set the top's lag windows, the slice's input cells and the top's budget repair,
l11 tries a slice clock entry cell, and l14 to l17 keep the reset input register within sign-off's port register
skew. Runs hv16-1 to hv16-3 are the views (``views.rst``), hb16-1 to hb16-5 the bench (``credit_bound_bench.rst``),
hm16-1 to hm16-6 the mutants (``mutant_survivors.rst``, ``change_mutants.rst``) and hf16-1 to hf16-6 the proofs
(``formal_1_5.rst``). Runs k16-1 and k16-2 are sign-off's bench, coverage and mutants on the merged bench of both
levels, k16-3 ``make change-mutants`` and k16-4 ``make bound-bench``. Runs z7 to z10 are ``make signoff`` with
``--record`` in clean clones: z7 (1cf83a6) stopped on the slice's clocks check, z8 (861ed63) was stopped after its
slice passed, to change the top's lag windows, z9 (f2bc748) passed sign-off at both levels and stopped on the
integration notes' scan table, and z10 (cad5a2c) is the release. Runs x13 and x14 are ``make release-check`` failing
on a wrong hash and passing, g15 and g16 ``--release``, v11 ``make handoff``, m7 ``make model``, rp15 the layout steps of
the rebuild point fb62d42 in a fresh clone, and ci17 and ci18 ``.ci/run`` (``release_1_5.rst``).

Run z11 is ``make signoff`` with ``--record`` in a clean clone of 24f87b2, which rebuilt release 1.5's layouts to their
hashes and gives the integration notes' figures (``integration_figures.rst``). Runs g17 and g18 are ``--release`` in its
tree, and ci19 ``.ci/run`` on 38dd863 (12 of 12 steps with an empty home folder, 38.9 minutes beside g17 and g18).

Runs k17-1 to k17-5 are the bench's check of RETIRED after a core reset at the carry, on the design and on a copy
with the carry flag's reset removed, and z12 is ``make signoff`` with ``--record`` in a clean clone of 7dafbf6, which
signed off both levels with that bench and rebuilt release 1.5's layouts to their hashes. Runs g19 and g20 are
``--release`` in its tree, and ci20 ``.ci/run`` on 7dafbf6 (``retired_reset_bench.rst``).
