Slice repair cells
==================

The released slice b28 places 23,751 cells, of which 18,179 come from synthesis (registers, clock gates, logic and
ties). Repair adds 4,162: 1,793 counted as setup repair, 4 for slew and 2,365 hold cells, which is 22.9% of the cells
from synthesis (``scripts/cell_kinds.py``). Runs h1 to h10 look for the causes and take the repair below 15% while
sign-off keeps the margins of b28, setup +6.95 ps and hold +7.03 ps.

Hold cells in b28
-----------------

Each hold cell belongs to a chain, the cells that one net drives through hold cells alone. For every chain the worst
hold path through its first cell was read at FF, with the routed SPEF of b28, and sorted by its start and end. The
delay that a chain needs is that of the chain less the path's slack, and a chain that needs -7 ps or less is not
needed to keep 7 ps of hold. Two chains in series on one path each count the other's delay, so these figures are
estimates. Lag is the capture register's clock arrival at FF less the mean of the slice's registers (122.4 ps).

=================================  =====  ======  ========  ==========  ========  =======
Start and kind of path             Cells  Chains  Not       Chain       Needed    Lag
                                                  needed    delay (ps)  (ps)      (ps)
=================================  =====  ======  ========  ==========  ========  =======
register into SRAM                 765    467     273       37.1        -6.0      +6.5
scan hop, register to register     694    646     351       17.2        -6.8      +11.8
hull in to first register          387    145     1         36.6        +19.6     +4.5
crossbar in to first register      305    127     0         36.3        +12.4     +7.8
register to output port            129    129     60        17.0        -4.2      n/a
register to register, data         35     35      35        12.2        -12.8     +10.6
scan core in to first register     23     8       0         41.6        +19.4     +9.5
spine pop to first register        15     5       0         42.4        +18.1     +10.2
slice_id to first register         9      3       0         38.7        +17.2     +12.0
core reset                         2      1       0         23.3        +14.9     +9.7
scan ring in                       1      1       0         16.8        +9.6      +4.7
total                              2,365  1,567   720
=================================  =====  ======  ========  ==========  ========  =======

At SS every group has more hold slack, so FF binds throughout.

Causes
------

Repair padded ends that met hold. At global route b28 had 110 ends under the 3 ps margin, the worst at -7.9 ps, and
hold repair put in 883 buffers. After detailed routing one end was under its 2 ps margin and repair put in 136.
Repair keeps slack in hand at ends that meet the margin narrowly unless told otherwise, so 720 cells (30%) sit on
chains that the final layout does not need, most of them on scan hops and SRAM inputs.

Chains of two or three buffers stood where one delay cell would serve. The kit's delay cells ``HB1xp67`` to
``HB4xp67`` are barred with every other ``*xp*`` cell, and repair had only ``BUFx2`` and ``BUFx4``, 12 to 20 ps at
FF each. An engine or crossbar input needs 12 to 20 ps and took 2.4 to 2.7 buffers on average.

The port inputs need delay because of their budgets. A hull input may arrive 5 ps before the mean clock arrival and a
spine input at it, the capture register's clock reaches it 4 to 12 ps after the mean, and hold time and uncertainty
add 7 and 8 ps. The early derate on the reference register's clock and the late derate on the capture register's add
about 10 ps more at FF. The port buffer and its wire give 10 to 15 ps, which leaves 12 to 20 ps for hold cells. Only
a hold share outside the slice of about 20 ps instead of -5 ps or 0 would remove them, which is a change of the port
budgets and is not made here.

The SRAM inputs need 50 ps of hold at the SRAM. Their data come from ``u_ingress`` registers that the tree clocks
about 14 ps before the mean, while the SRAM clock pins lag it by 3 to 8 ps. Timing-driven placement had put a buffer
on one of the two SRAM pins of 525 data nets, and these add delay that hold repair would otherwise have added.

A scan hop needs hold where the capture register's leaf lags the launching one by about 25 ps or more, since a
``SDFH`` gives 40 to 55 ps from clock to ``QN`` at FF. The chains follow the clock leaves, but 1,658 hops still cross
leaves, mostly between the queue entries' gated branches.

Setup repair in b28
-------------------

Of the 1,793 setup repair cells, 1,650 were put in by timing-driven global placement, on a rough placement with ideal
clocks, and 130 by the rebuilt logic at detailed placement. By what they drive, the placement's cells are:

===========================================  =====
Cells put in by global placement             Count
===========================================  =====
fanout trees of nets with 8 loads or more    604
one SRAM pin of a fanout-two data net        525
scan enable tree                             382
splits of nets with fewer loads              126
reset distribution                           13
===========================================  =====

The placed design met setup by 54 ps at SS, and these are in the main load trees and SRAM data splits rather than
setup repair. The scan enable tree is needed, since the port reaches every register.

Runs
----

Each run rebuilds the slice from the changed stage on (``make build/pcx_slice/final.odb``), all from commit 221196f
with the changes listed. Slacks are the flow's own from ``final.log`` (setup at SS, hold at FF), and cells by kind
are from ``cell_kinds.py`` on ``final.def``.

h1
  Hold repair only at ends that miss its margin, at every stage: 0 ps at the tree, 8 ps at global route, 7 ps after
  detailed routing. Hold cells fell to 1,312, but the reset input ``rst_n`` to ``core_rst_n`` took two more buffers
  after routing and setup fell to +0.25 ps.
h2
  As h1, and hold repair at global route and after routing may not take setup below 10 ps. Setup +4.95 ps, hold
  +7.28 ps, 1,314 hold cells.
h3
  As h2, and hold repair may use ``HB1xp67`` to ``HB4xp67``. Hold cells 693, one to a chain on average. Setup
  +12.59 ps and hold +5.70 ps, the latter on ``core_rst_n``, where the 10 ps of setup stopped repair.
h4
  As h3, and global placement without its own buffering (``-keep_resize_below_overflow 0``), with the scan enable
  and test mode trees repaired out of case analysis at detailed placement. Setup repair fell to 64 cells and the
  load repair rose to 739, but hold cells on the SRAM inputs rose from 142 to 543, since the placement's buffers had
  given those paths their delay. The reset input's window closed to about 12 ps, and hold ended at -0.14 ps.
h5
  As h4, with the core reset register held at its pin behind an ``HB4xp67_ASAP7_75t_R``, as the credit input is.
  The register landed on an early branch (187.9 ps at SS against 238.6 ps for the reference), the delay cell took
  103 ps at SS, and setup missed by 15.95 ps. The tree also came out with 534 buffers instead of 1,054, which was
  not looked into. h4 and h5 were taken back.
h6
  As h3, and repair after routing aims at 9 ps of hold, since sign-off read hold into the SRAM pins 1.4 ps below the
  flow on h3, with 9 ps of setup kept.
h7
  As h6 with 12 ps of hold after routing. Hold cells rose to 1,101 and the share to 16.0%.
h8
  As h6, and for the repair after routing alone the SRAM clock pins take 12 ps of hold uncertainty instead of 8 ps,
  since sign-off read the SRAM data inputs of h6 4.3 ps below the flow. The long nets from the placement's buffers
  into the east SRAMs gave the difference, for example ``rebuffer808`` to ``u_east1`` ``wd_in[109]``, 29.6 ps in the
  flow against 26.7 ps in sign-off, with 19.4 fF on the net.
h9
  As h8, and the clock tree stage hangs the leaf buffer of each SRAM clock pin higher on its own branch, on the net
  nearest to 50 ps before the mean register arrival at SS (``sram_clock_lead``), and removes the buffers that this
  leaves without loads. The SRAM clocks came 26 to 41 ps earlier at SS, hold cells fell to 662 and hold at the SRAM
  data inputs rose from 12.9 ps to 22.4 ps at least. Setup fell to +2.76 ps on ``xbar_out_dest[0]``: the leaf buffer
  of ``u_east1`` now hung on ``clknet_leaf_19_clk``, which also feeds the clock gate of the output ports' reference
  registers, whose clock came about 3 ps later. Hold at the output then took an ``HB1xp67`` (41 ps at SS) where
  none had been needed.
h10
  As h9, and a move that shifts any register clock by more than 1 ps at SS (``sram_clock_disturbance``) is taken
  back and the next net up the branch is tried. Three SRAMs moved 17 to 18 ps earlier at SS, with no register
  moving more than 0.4 ps. ``u_west1`` stays where the tree put it, since every net above its leaf buffer shifted
  other registers by 8 ps or more. Hold cells fell to 592 and the share to 12.9%. Of the hold cells, 34 now lead
  into an SRAM pin, against 259 in h8, and the SRAM inputs keep at least 199 ps of setup at SS (``addr_in`` of
  ``u_east1``). The flow's worst hold is ``rst_n`` to ``core_rst_n`` at +3.37 ps, with +16.6 ps of setup on the
  same end, where the setup margin of the repair stops it as in h3 to h8.

=====  ======  =====  ======  =====  ======  ==========  ===========  ===========
Run    Setup   Slew   Hold    Port   Clock   Repair      Setup, SS    Hold, FF
       repair         cells   buf.   tree    share       (ps)         (ps)
=====  ======  =====  ======  =====  ======  ==========  ===========  ===========
b28    1,793   4      2,365   349    1,061   22.9%       +9.70        +5.87
h1     n/a     n/a    1,312   n/a    n/a     n/a         +0.25        +7.22
h2     1,764   4      1,314   349    1,061   17.0%       +4.95        +7.28
h3     1,799   4      693     349    1,061   13.7%       +12.59       +5.70
h4     64      739    1,252   307    1,046   11.2%       +12.10       -0.14
h5     78      747    798     307    541     8.9%        -15.95       +7.07
h6     1,799   4      762     349    1,061   14.1%       +12.59       +5.70
h7     1,799   4      1,101   349    1,061   16.0%       +12.58       +5.70
h8     1,799   4      869     349    1,061   14.7%       +12.59       +5.70
h9     1,773   3      662     349    1,056   13.4%       +2.76        +4.57
h10    1,755   4      592     349    1,059   12.9%       +12.50       +3.37
h11    1,802   4      488     350    1,059   12.6%       +17.39       -6.29
=====  ======  =====  ======  =====  ======  ==========  ===========  ===========

h1 was read from the stage logs only (hold cells inserted), and its cells by kind were not counted. TNS is 0 in
every run but h4 and h5, global routing ends without overflow and the detailed router reports no violation in h3
and h6 to h8. The flow's hold of h3 and h6 to h8 stays at +5.70 ps on ``core_rst_n``, where the setup that repair
keeps stops it, and sign-off reads that end higher (below).

The hold cells of h8 by start and kind, read as above (needed delay against 0 ps of slack):

=================================  =====  ======  ========  =======
Start and kind of path             Cells  Chains  Needed    Lag
                                                  (ps)      (ps)
=================================  =====  ======  ========  =======
scan hop, register to register     320    319     -2.5      +14.9
register into SRAM                 259    255     -1.3      +5.5
hull in to first register          132    132     +18.4     +3.9
crossbar in to first register      82     80      +12.8     +11.2
register to output port            56     56      -2.5      n/a
other port inputs                  20     17
total                              869    859
=================================  =====  ======  ========  =======

Nearly every chain is one cell, and its delay is what the 9 ps that repair aims at (12 ps into the SRAMs) asks for.

Sign-off
--------

``signoff run signoff/pcx_slice.toml --only timing``, each with an output folder of its own, passed parasitics,
electrical, slack and corners on h3, h6, h7 and h8. On h8 it ran to its end, and exceptions, constrained, clocks
(port register skew included) and sdc passed as well (SIGNOFF PARTIAL, 8 passed). Its worst slacks over the three modes:

=====  ===========  ===========  ============================================================
Run    Setup (ps)   Hold (ps)    Worst hold end
=====  ===========  ===========  ============================================================
b28    +6.95        +7.03        (release sign-off)
h3     +11.0        +5.67        SRAM data inputs from ``u_ingress``
h6     +10.9        +5.61        SRAM data inputs from ``u_ingress``
h7     +10.4        +8.19        ``rst_n`` to ``core_rst_n``
h8     +11.0        +8.07        scan hop ``g_entry[89].entry[1]`` to ``g_entry[81].entry[1]``
h10    +12.4        +5.6         ``rst_n`` to ``core_rst_n`` at FF
h11    n/a          -3.3         ``rst_n`` to ``core_rst_n`` at FF (slack failed)
=====  ===========  ===========  ============================================================

Worst setup is ``rst_n`` to ``core_rst_n`` at SS in every run. h8, commit 91cc577, keeps both margins of b28 with
2,672 repair cells, 14.7% of the cells from synthesis, against 4,162 and 22.9%.

On h10 parasitics, electrical, slack and corners passed. Its hold of +5.6 ps on ``core_rst_n`` is below the +7.03
ps of b28, so h10 keeps 2,410 repair cells (12.9%) but is not a release candidate until that end is mended. h8
remains the layout that keeps both margins.

Reset input window (h11)
------------------------

On h10 sign-off takes the reference register of the ``rst_n`` input delay per corner: ``u_send.following[1][60]``
at SS (226.0 ps, late derate, behind the clock gate ``u_send.u_hold_gate``) and ``u_queue.g_entry[38].entry[27]``
at FF (113.6 ps, early derate, behind ``g_entry[38].u_gate``). The register ``core_rst_n`` is clocked at 190.9 ps at
SS (early) and 134.2 ps at FF (late) through ``clkbuf_leaf_5_clk``, a buffer whose delay is mostly wire (43.5 ps at
SS, 37.2 ps at FF). The clocks take 35.1 ps of setup at SS and 20.6 ps of hold at FF. Sign-off reads the end as
follows:

=====================  ==========  ==========
h10 path               SS, setup   FF, hold
=====================  ==========  ==========
port buffer and wire   40.4 ps     16.2 ps
``hold2511`` HB2xp67   58.8 ps     24.6 ps
slack                  +12.4 ps    +5.6 ps
=====================  ==========  ==========

Every cell on the path is about 2.4 times slower at SS than at FF, so 1 ps of hold costs about 2.6 ps of setup, and
the two slacks together stay near 18 ps whichever repair cell is used. Cells were swapped on the h10 layout in a
timing session per corner with sign-off's libraries, parasitics and constraints (it reproduced +12.37 and +5.63 ps).
Of 256 pairs of port cell and delay cell, four give at least 8 ps on both sides:

=========================  =========================  ==========  ==========
Port cell                  Cell at the register       SS, setup   FF, hold
=========================  =========================  ==========  ==========
``HB2xp67_ASAP7_75t_L``    ``BUFx2_ASAP7_75t_L``      +10.8 ps    +9.0 ps
``HB2xp67_ASAP7_75t_L``    ``BUFx3_ASAP7_75t_L``      +11.7 ps    +8.7 ps
``BUFx2_ASAP7_75t_R``      ``HB3xp67_ASAP7_75t_L``    +8.7 ps     +9.4 ps
``BUFx4_ASAP7_75t_L``      ``HB3xp67_ASAP7_75t_L``    +15.0 ps    +8.5 ps
=========================  =========================  ==========  ==========

One cell alone misses (``HB4xp67_ASAP7_75t_L`` at the port: +6.1 and +10.8 ps). The first pair gains only from the
slow delay cell driving the 25 um wire from the pin at (94.0, 0.5) to the register at (102.9, 17.3).

h11 built the first pair: the port cell as a kept port delay cell, as for ``tess_credit``, and the buffer put in
before the register after the tree, with the three nets kept from repair. It failed in two ways.

- The placement put both cells together at (96.7, 7.3) and (96.9, 9.7), so the wire moved behind the buffer, and
  the register came out as ``SDFHx3_ASAP7_75t_L``. Sign-off's FF reference moved to ``u_queue.record[267]``, and hold
  read -3.3 ps (``hold/func/FF``, also ring and shift).
- The flow takes one reference register for both corners and read the end at -6.29 ps of hold. Since repair
  could no longer touch it, the routed repair undid both rounds ("Round 1 undone ... hold slack -6.301"), and
  145 other ends were left without their hold cells (488 hold cells, 12.6%).

The flow change was taken back and build/ rebuilt as h10. The SRAM clock move of h9 and h10 is not in release 1.1
either, because h10 left ``core_rst_n`` below the release's hold margin, and its commit stays off the main line. A deliberate fix needs the placement of both cells held
(the port cell at the pin and the buffer at the register), the register's cell fixed, and the flow's hold margin
check on this end set to what sign-off reads, or the post-route repair stops short again. The window of about 18 ps
is narrow against the few ps that the reference register and the register's size move between builds, so a clock
leaf for ``core_rst_n`` whose latency grows from FF to SS as the gated branches do remains the larger gain: at the
mean arrival on both corners the derates alone would cost about 33 ps instead of 56 ps.

Open points
-----------

The reset input ``rst_n`` has 162 ps in the slice at SS and needs about 33 ps of delay at FF. Whether its window
holds both margins depends on where placement puts ``core_rst_n`` and on its clock leaf: 18 ps in b28 and h3, 12 ps
in h4, 20 ps in h10. A fix needs the register near the pin and on a leaf near the mean arrival, which h5 did not get.
On h10 the window is lost mostly to the hold cell. Without it the end would have about 54 ps of setup and hold
together, but ``hold2511`` (``HB2xp67``) takes 59.3 ps at SS for 24.8 ps at FF. The register's leaf
``clknet_leaf_25_clk`` is 30 ps ahead of the reference register at SS (early derate) and 23 ps behind it at FF (late
derate), since the reference passes a clock gate. Choosing another ungated leaf within 40 um, by the sum of setup
and hold at the register's input, was tried at the tree stage: before hold repair the leaves differ by 2 ps at most
in that sum, and the far ones shift the registers of their leaf by 2 to 9 ps with the added wire. It was not kept.

Placement without its own buffering (h4) saved 440 repair cells but moved delay from placement buffers to hold cells
on the SRAM inputs. With the SRAM clocks of h10 earlier, that setting can be tried again, and ``u_west1`` still
needs a branch of its own that does not load the registers' nets. The 4 ps of extra hold uncertainty that the SRAM
clock pins take after routing was kept.

Scan hops across leaves could be ordered from later to earlier leaves. On the tree stage of h9 the arrivals at SS
of the two ends of a hop across leaves differ by -15 to +10 ps only, and hold under 9 ps occurs at every lag, since
the path below the common branch takes the derates. A reorder that steps only to leaves no later than the present
one took the hops across leaves with hold under 9 ps at that stage from 257 to 172, for 25% more hop length. A
stricter rule (4 ps earlier) left 257, because more hops fell back to any leaf. Neither was built.

Checks on h10: the slice's GDS and views were built, the scan shift passed on all 9 chains and the reset simulation
passed, and the floorplan check passed on ``pins.def`` (pins stage), ``place_detail.def`` and ``final.def`` (routed
stage). SLVT is 0.0% of 21,940 cells. ``make equiv-slice`` proves the placed netlist ``place_detail.v``, which the
tree stage follows, so the routed ``final.v`` was also proven equal to the RTL with the same job (scan enable held
at 0, clock and reset glitches not looked for).

Not checked: the whole sign-off, the top with the new slice, and placement seeds other than the default.
