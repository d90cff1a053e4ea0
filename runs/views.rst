The top's views against sign-off
================================

``make view-check`` (part of ``make handoff``) times a parent netlist that holds the top as its Liberty view, with
every engine port where a reference put it, and sets each port's worst slack beside the reference's, at SS, TT and FF
(``scripts/view_check.tcl``, ``scripts/view_check.py``). There are two references: sign-off's timing table, and flat
timing of both levels on their own parasitics. The check fails where a view is more than 1 ps optimistic against
either, that is where the parent's slack exceeds the reference's, on any engine port (against sign-off at SS, the
engine inputs' hold and the engine outputs' setup may read up to 1.3 ps, and against flat timing the engine
inputs' setup and the engine outputs' hold up to 2.4, 2.1 and 1.2 ps at SS, TT and FF, for the reasons given under
release 1.5):
setup and hold of
``hull_valid``, ``hull_data``, ``hull_tag`` and ``tess_credit``, and setup and hold of ``hull_ready``, ``tess_valid``
and ``tess_data``, which the outputs' clock-to-output delays set. Every output file names its reference, and its last
line gives the views' worst optimism and worst pessimism over all engine ports.

How the parent is set up
------------------------

* The routed top is timed on its final parasitics and the functional constraints, one corner a session. It gives each
  engine input's external arrival (the constraints count it from a reference register near the mean clock arrival),
  each engine output's external delay, and the clock arrival at that register. The parent moves every delay onto
  sign-off's register (sign-off's timing table names it): late arrival for max, early for min, without reconvergence
  credit, as sign-off reads them. The arrivals there are read by OpenROAD's timer, which sign-off runs, in a session
  of their own on the top's DEF, since the router's timer reads them up to 0.8 ps earlier (a6). That session must
  choose sign-off's register and meet sign-off's mean arrival there within 0.02 ps, or the check fails.
* Against flat timing, a session reads both levels as ``scripts/flat_timing.tcl`` does and gives the same figures from
  its own reference register, which lies inside a slice. Its worst slack of every engine port group must equal the
  flat timing report's, where that corner has one (SS and FF). The reference is that session again under exactly the
  parent's port delays.
* The parent keeps the functional constraints' clock, uncertainty, driving cell, load and derates, and reads the
  kit's libraries of the corner and the top's view of that corner.
* Sign-off's figures are the worst slack over the paths that start at each input port or end at each output port
  in its timing table of the functional mode at that corner.
* The routed session's own output slacks are not compared, since the router reads an output delay against the other
  arrival of the reference register than sign-off does (``runs/handoff.rst``, release 1.0).

Runs
----

======  ====================================================  ===================================================
Run     Views                                                 Worst optimism, ps (port group, check)
======  ====================================================  ===================================================
a2      release 1.1 (r31's views, g4's sign-off), the views   SS: inputs' hold +12.6 to +13.6, outputs' setup
        written on the router's own extraction                +10.7 to +11.1; FF: inputs' hold +10.6 to +11.1,
                                                              outputs' setup +10.1 to +10.2. Fails.
a3      j1's views, written on sign-off's extraction with     SS: inputs' setup +2.36 to +2.38, outputs' hold
        the parasitics read before the constraints            +1.78 to +1.93; FF: inputs' setup +2.03, outputs'
                                                              hold +1.44 to +1.65. Fails.
a4      q4's views (release 1.3's layout), with entry cells   SS +0.94, TT +0.58, FF +0.31 (inputs' setup);
        at the clock pins, against q4's sign-off timing       other drivers at most +0.13. Passes.
        group
a5      q5's views and sign-off timing group                  SS +0.92, TT +0.57, FF +0.32; other drivers at
                                                              most +0.13. Passes.
a6      release 1.4.1's views (build/eco, y7's sign-off       Against sign-off: SS +0.29, TT +0.19, FF +0.13.
        tables), the check with both references               Against flat timing: SS +2.00, TT +1.74, FF +1.01
                                                              (inputs' setup, outputs' hold). Fails.
a7      release 1.4.1's layouts with their views given        Against sign-off: SS +0.19, TT +0.19, FF +0.10
        the margin of release 1.4.2                           (inputs' hold). Against flat timing: SS +0.01,
        (``scripts/view_margin.py``)                          TT -0.06, FF -0.06. Passes.
a8      release 1.4.2's slice (build/eco2) with the top's     Against flat timing and with the other drivers as
        views written and given their margin in a scratch     a7, to 0.01 ps. Against sign-off as a7, but read
        folder, before the top's sign-off of release 1.4.2    on y7's tables, so not a figure of release 1.4.2.
hv16-1  release 1.5 built from its RTL without an entry cell  Against sign-off: SS +1.09, TT +0.43, FF +0.35.
        at the slice's ``clk`` pin, against its own           Against flat timing: SS +2.34, TT +2.02, FF +1.14
        sign-off timing group                                 (inputs' setup, outputs' hold). Fails.
hv16-2  release 1.5 with the slice's entry cell, against its  Against sign-off: SS +1.06, TT +0.80, FF +0.42
        own sign-off timing group                             (inputs' hold). Against flat timing: SS +0.25,
                                                              TT +0.31, FF +0.31. Fails at SS against sign-off.
hv16-3  hv16-2's views, the check with the late clock limit   As hv16-2. Passes.
        of 1.3 ps against sign-off at SS
======  ====================================================  ===================================================

The check was seen to fail on release 1.1's views (v7a). Reading the parasitics as sign-off extracts them took the
error from 10 to 14 ps down to about 2 ps, and turned its sign: a3 is pessimistic on the inputs' hold (1.3 to 1.8 ps)
and optimistic on their setup.

What is left
------------

On a3 the parent's clock at the view's ``clk`` pin comes about 2 ps later than sign-off's at every engine port, at
both corners, in the same direction for inputs and outputs: the inputs' setup and the outputs' hold read optimistic,
the inputs' hold and the outputs' setup pessimistic. The clk pin sits on the die's north edge in the 10 um channel
between two slices, and its net runs about 118 um down the channel to the first clock buffer on the spine (12 to 14
fF, 1.7 kOhm). Sign-off drives that resistive net from the constraints' driving cell (``BUFx4_ASAP7_75t_R``): on
j8's ``tess_credit[7]`` at FF the driver took 15.5 ps and the wire the rest. The view reduces the net to a pin
capacitance (12.0 fF on j8, 13.5 fF on j1), and its arcs start at the pin with the wire's delay from an ideal source;
the parent's driver into the lumped capacitance took 9.5 ps. The sum came out 1.9 ps later than sign-off's. Attempts:

* The view writer takes no driving cell: a view written with one on ``clk`` came out identical.
* A parent timed by OpenROAD's timer instead of the router's gave the same slacks to 0.01 ps, so the parent's timer
  is not the cause.
* A buffer at the pin, so that the view's pin would see a gate and not the wire (runs j5 to j12), could not stand
  there: no row reaches the channel, and the buffer landed on the spine. Rows in the channel change the floorplan,
  which this release kept.

Until the pin's wire is driven from inside the level, a parent that times the top by its views should keep 3 ps more
margin at the engine inputs' setup and the engine outputs' hold; the hold side of the inputs and the setup side of
the outputs read pessimistic.

Clock entry cells
-----------------

Release 1.3 drives every clock pin's net of the top from an entry cell at the pin (``clock_entry.rst``): the ``clk``
pin's wire to its first gate fell from 120.4 um to 1.0 um. The view's ``clk`` pin now sees the cell's input (2.3 fF),
and the 140 um wire behind it lies inside the view's arcs. The check covers the typical view against sign-off's TT
timing as well, and times the parent with ``clk`` driven one size weaker (``BUFx3_ASAP7_75t_R``) and one stronger
(``BUFx5_ASAP7_75t_R``) than the constraints' cell. Sign-off times the constraints' driver only, so those two cases
are set against the routed top timed with the same driver under exactly the parent's port delays. Each table gives
every port group's most optimistic and most pessimistic port, since pessimism costs the parent margin too.

On a4 every engine port lies within 1 ps of sign-off at SS, TT and FF. The largest optimism is +0.94 ps at SS, on the
engine inputs' setup, and the largest pessimism -1.09 ps at SS, on ``tess_valid`` setup. The routed top, timed by the
router's timer under the same port delays, lies 0.80 to 0.85 ps from sign-off on those inputs at SS, so most of what
remains is the difference between the two timers, not the view: against the routed top the views with the other two
drivers read at most +0.13 ps optimistic and -0.99 ps pessimistic. The driver no longer moves the error (BUFx3
against BUFx5 on a4: within 0.05 ps on every input group). On release 1.2's views the same cases read 1.64 to 2.21 ps
optimistic (``make view-check`` with the release 1.2 build named, in a scratch folder).

a4 (release 1.3), ps, view less sign-off for the constraints' driver:

===========  =====  ===============  ===============  ===============
Port group   Check  SS               TT               FF
===========  =====  ===============  ===============  ===============
hull_valid   setup  +0.84 to +0.92   +0.47 to +0.56   +0.25 to +0.30
hull_valid   hold   +0.63 to +0.69   +0.44 to +0.50   +0.20 to +0.25
hull_data    setup  +0.84 to +0.94   +0.47 to +0.58   +0.25 to +0.31
hull_data    hold   +0.62 to +0.70   +0.44 to +0.50   +0.20 to +0.25
hull_tag     setup  +0.85 to +0.93   +0.47 to +0.57   +0.26 to +0.30
hull_tag     hold   +0.63 to +0.68   +0.44 to +0.50   +0.20 to +0.25
tess_credit  setup  +0.87 to +0.94   +0.48 to +0.57   +0.26 to +0.30
tess_credit  hold   +0.62 to +0.68   +0.44 to +0.49   +0.20 to +0.24
hull_ready   setup  -0.74 to -0.31   -0.16 to -0.12   -0.27 to -0.13
hull_ready   hold   -0.21 to -0.18   -0.03 to +0.03   -0.48 to -0.22
tess_valid   setup  -1.09 to -0.77   -0.67 to -0.65   -0.51 to -0.21
tess_valid   hold   -0.56 to -0.04   -0.30 to -0.20   -0.40 to -0.33
tess_data    setup  -1.02 to -0.26   -0.64 to -0.13   -0.52 to -0.13
tess_data    hold   -0.61 to -0.06   -0.37 to +0.11   -0.45 to -0.11
===========  =====  ===============  ===============  ===============

The hand-off's ``views/`` folder holds the tables of the release's own views, which ``make handoff`` writes again.

Two references and the views' margin
------------------------------------

Release 1.4's top, and release 1.4.1's with the changed slice, failed the check at SS (v9): the engine inputs' setup
read +1.04 to +1.06 ps optimistic against sign-off, where release 1.3 read +0.94. Path reports of ``hull_data[972]``
at SS, from the routed top in the router's timer and from sign-off's files in OpenROAD's timer, split the +1.06 ps:

==============================================================  ========  =============================
Part of the view's slack less sign-off's, ``hull_data[972]``    ps        Where it comes from
==============================================================  ========  =============================
Late clk arrival at sign-off's reference register               +0.77     the parent's port delays
Capture clock at ``u_slice7/clk``, routed top                   +0.16     inside the view's arcs
Setup arc of the slice's view at ``u_slice7/hull_data[76]``     -0.02     inside the view's arcs
The view against the routed top under the same port delays      +0.15     the view's reduction
Sum, as the check read it                                       +1.06
==============================================================  ========  =============================

Most of it is the check's own port delays and not the view. Sign-off's timer reads the late ``clk`` arrival at its
reference register (``u_crossbar.u_station2.out_data[112]``) as 545.65 ps, the router's as 544.88 ps. The difference
starts at the clock mux, whose late output slew is 68.4 ps in sign-off's timer and 65.3 ps in the router's, so the
first buffer of the core tree (``clkbuf_0__04549_``) takes 0.63 ps longer in sign-off. The early arrivals agree to
0.07 ps. Since the check set the parent's inputs 400 ps after the router's late arrival, every engine input arrived
0.77 ps early in the parent at SS (0.41 ps at TT, 0.21 ps at FF), and every input's setup read that much optimistic.
Sign-off's edited sequential libraries (the clock gates' falling arc without its condition) do not move this path:
OpenROAD's timer gives 181.1228 ps of slack with the kit's libraries and with sign-off's.

The check now moves the port delays onto sign-off's register at the arrivals that OpenROAD's timer reads. On
release 1.4.1's views (a6) the worst optimism against sign-off is then +0.29 ps at SS, and the routed top under the
same delays lies within 0.15 ps of sign-off on every input's setup and 0.34 ps on every input's hold.

Sign-off times the slices through the slice's timing view, which the same view step writes, so the check also holds
the views to flat timing. There a6 failed at every corner. The views read the engine inputs' setup and the engine
outputs' hold up to 2.0 ps optimistic at SS, 1.7 ps at TT and 1.0 ps at FF, and the inputs' hold and the outputs'
setup 1.0 to 3.4 ps pessimistic, so the slices' registers see their clock later through the slice's view than in flat
timing. The column buffers of the clock trunk drive the slices' ``clk`` pins. Through the slice's view each drives a
lumped pin capacitance of 10.3 fF, and in flat timing the slice's own wire to its first clock buffer
(``clkbuf_0_clk``), about 1.3 kOhm and 8.0 fF. The buffers' outputs come about 2.1 ps later at SS (2.6 ps for late
arrivals) and 1.4 ps later at FF with the view. This is the effect that release 1.2's top views showed at the top's
own ``clk`` pin (a3). The slice has no entry cell at its ``clk`` pin, and release 1.4.2 changes metal only, so the
slice's view stays as it is, and so does sign-off, which reads it.

Release 1.4.2's top views therefore carry a margin at the engine ports (``scripts/view_margin.py``). The script adds
a margin to every engine input's setup constraint and takes one off every engine output's early clock-to-output
delay. Each covers a6's worst optimism against flat timing, and the output margin is 5% larger, because the parent's
early derate takes 5% off it. The view records its margins in a comment.

======  ======================  ==============================  ==========================  ======================
Corner  a6, inputs' setup (ps)  Margin on inputs' setup (ps)    a6, outputs' hold (ps)      Margin on outputs' hold
======  ======================  ==============================  ==========================  ======================
SS      +1.91                   2.0                             +2.00                       2.1
TT      +1.61                   1.7                             +1.74                       1.9
FF      +1.01                   1.1                             +0.79                       0.9
======  ======================  ==============================  ==========================  ======================

Run a7 is the check on release 1.4.1's layouts with those views. Every case passes. The margin costs pessimism
against sign-off, which reads the slice's view itself.

========================  =================  =================  =================  =================
Worst figure, ps          SS                 TT                 FF                 Reference
========================  =================  =================  =================  =================
v9, old check             +1.06              +0.50              +0.34              sign-off
a6, optimism              +0.29 / +2.00      +0.19 / +1.74      +0.13 / +1.01      sign-off / flat
a6, pessimism             -0.60 / -3.36      -0.40 / -2.44      -0.37 / -1.70      sign-off / flat
a7, optimism              +0.19 / +0.01      +0.19 / -0.06      +0.10 / -0.06      sign-off / flat
a7, pessimism             -2.55 / -3.36      -2.15 / -2.44      -1.22 / -1.70      sign-off / flat
========================  =================  =================  =================  =================

a7's figures against sign-off by port group (view less sign-off, ps):

============================  =================  =================  =================
Ports, check                  SS                 TT                 FF
============================  =================  =================  =================
engine inputs, setup          -1.80 to -1.71     -1.71 to -1.61     -1.06 to -0.97
engine inputs, hold           +0.13 to +0.19     +0.10 to +0.19     +0.03 to +0.10
engine outputs, setup         -0.60 to +0.07     -0.40 to +0.08     -0.37 to +0.03
engine outputs, hold          -2.55 to -1.87     -2.15 to -1.67     -1.22 to -0.85
============================  =================  =================  =================

and against flat timing:

============================  =================  =================  =================
Ports, check                  SS                 TT                 FF
============================  =================  =================  =================
engine inputs, setup          -0.41 to -0.09     -0.34 to -0.09     -0.29 to -0.09
engine inputs, hold           -2.36 to -2.07     -1.93 to -1.67     -1.20 to -1.00
engine outputs, setup         -3.36 to -2.14     -2.44 to -1.78     -1.70 to -1.13
engine outputs, hold          -1.05 to +0.01     -0.73 to -0.06     -0.45 to -0.06
============================  =================  =================  =================

a6 failed as follows (``check_slow_flat.txt``, ``summary.txt``)::

   hull_data    setup   1024    +1.91 (hull_data[570]          )    +1.73 (hull_data[369]          )  over
   hull_ready   hold       8    +2.00 (hull_ready[0]           )    +1.87 (hull_ready[6]           )  over
   VIEW CHECK FAIL SS against flat timing: worst optimism +2.00 ps (hull_ready[0] hold), worst pessimism -3.36 ps
   (hull_ready[0] setup); more than 1 ps optimistic at hull_valid setup (hull_valid[4] +1.80 ps); hull_data setup
   (hull_data[570] +1.91 ps); hull_tag setup (hull_tag[66] +1.91 ps); tess_credit setup (tess_credit[4] +1.90 ps);
   hull_ready hold (hull_ready[0] +2.00 ps); tess_valid hold (tess_valid[0] +1.57 ps); tess_data hold
   (tess_data[24] +1.60 ps)
   VIEW CHECK FAIL TT against flat timing: worst optimism +1.74 ps (hull_ready[0] hold), ...
   VIEW CHECK FAIL FF against flat timing: worst optimism +1.01 ps (hull_tag[116] setup), ...
   view check: 9 of 12 cases pass

The new parts of the check were also seen to fail on bad inputs: a frame file with the router's arrivals (``mean clk
arrival 507.000 ps at u_crossbar.u_station2.out_data[112]$_DFF_P_/CLK, sign-off read 507.388 ps``), a flat report
with one group's slack moved by 0.1 ps (``hull_data setup 113.62 ps, the flat session read 113.52 ps``), a missing
flat report, a session file with a line cut short, and the margin script given a view that already holds a margin,
the slice's view, or another corner's view.

a6 and a7 ran with the targets of ``flow/handoff.mk`` from a clone, on the files of release 1.4.1's build (the top,
the changed slice and sign-off run y7), with a7's views written by ``scripts/view_margin.py`` from release 1.4.1's.
Each took about 3.5 minutes for twelve cases on 4 threads. a8 wrote release 1.4.2's top views as
``flow/timing_view.tcl`` writes them (the same commands give release 1.4.1's views byte for byte), gave them their
margin, and ran the check with release 1.4.2's slice. The top's sign-off of release 1.4.2 did not exist yet, so its
sign-off case read y7's tables. Release 1.4.2's slice view holds the same arcs as release 1.4.1's at every engine pin,
and its ``clk`` pin's tables differ by at most 0.01 ps, so the two sign-offs should agree at the engine ports, but
that was not measured.

Release 1.5: the slice's clk pin
--------------------------------

Run hv16-2 drove the slice's ``clk`` net from an entry cell, as release 1.3 drives the top's clock pins
(``clock_entry.rst``). The slice's stage ``clock_entry`` runs ``flow/clock_entry.tcl`` after the taps: a
``BUFx12f_ASAP7_75t_L``, the master of the tree's former root, is placed in the first row at the crossbar edge,
0.8 um from the pin, and every load of the pin moves behind it. The tree builder then grows the core tree from the
cell's output with its settings as before. The floorplan, outline, pins and power grid are unchanged. The ring
clock keeps its wire, since no engine port is timed on it. The rows near the pin take the cell, unlike the top's
channel, so no patch of rows is needed.

The view's ``clk`` pin now sees the cell's input, and the wire to the tree lies inside the view's arcs. Run hv16-1 is
release 1.5 built from its RTL (commit 905b537) without the cell, and hv16-2 the same with it.

==========================================================  ============================  ============================
Slice ``clk``                                               hv16-1                        hv16-2
==========================================================  ============================  ============================
Wire from the pin to its first gate                         68.1 um to ``clkbuf_0_clk``   0.8 um to ``clock_entry_clk``
Pin capacitance in the slice's view, SS / FF                10.21 / 10.67 fF              2.34 / 2.80 fF
Mean register clock arrival from the pin, SS / FF           210.8 / 124.9 ps              193.6 / 119.7 ps
==========================================================  ============================  ============================

Both builds ran ``make pcx_top-final`` and the top's views, sign-off's timing group of the top, ``make flat-timing``
and ``make view-check`` with that sign-off's tables. Worst figures over every engine port, view less reference, ps:

========================  =================  =================  =================  =================
Worst figure, ps          SS                 TT                 FF                 Reference
========================  =================  =================  =================  =================
hv16-1, optimism          +1.09 / +2.34      +0.43 / +2.02      +0.35 / +1.14      sign-off / flat
hv16-1, pessimism         -0.57 / -3.79      -0.31 / -2.97      -0.41 / -1.97      sign-off / flat
hv16-2, optimism          +1.06 / +0.25      +0.80 / +0.31      +0.42 / +0.31      sign-off / flat
hv16-2, pessimism         -0.44 / -1.35      -0.30 / -0.80      -0.40 / -0.64      sign-off / flat
========================  =================  =================  =================  =================

Against flat timing the cell took the views from 2.34 ps optimistic to 0.25 ps, and the pessimism from 3.79 ps to
1.35 ps. The views carry no margin (``scripts/view_margin.py`` is gone). hv16-1 failed four cases, hv16-2 one::

   VIEW CHECK FAIL SS against flat timing: worst optimism +2.34 ps (hull_ready[0] hold), worst pessimism -3.79 ps
   (hull_ready[0] setup); more than 1 ps optimistic at hull_valid setup (hull_valid[4] +2.25 ps); ...
   view check: 8 of 12 cases pass                                                              (hv16-1)

   VIEW CHECK FAIL SS against sign-off: worst optimism +1.06 ps (hull_data[44] hold), worst pessimism -0.44 ps
   (tess_valid[7] hold); more than 1 ps optimistic at hull_valid hold (hull_valid[0] +1.05 ps); hull_data hold
   (hull_data[44] +1.06 ps); hull_tag hold (hull_tag[15] +1.04 ps); tess_credit hold (tess_credit[0] +1.05 ps)
   view check: 11 of 12 cases pass                                                             (hv16-2)

What remains at SS against sign-off is not the view. hv16-2's views read at most 0.25 ps optimistic against flat
timing and 0.13 ps against the routed top under the same port delays, but the routed top itself, timed by the
router, lies 1.22 ps from sign-off on the inputs' hold and the outputs' setup at SS (0.93 ps at TT and 0.50 ps at
FF), and within 0.16 ps on the others. Both checks time the slices' late ``clk`` arrival. The two timers read
hv16-2's routed top on the same parasitics and constraints as follows:

==================================================  ========================  ========================
At SS, ps                                           Router's timer            OpenROAD's timer (sign-off)
==================================================  ========================  ========================
``u_clock_mux.u_mux/Y``, late arrival / slew        107.36 / 55.59            107.35 / 59.62
``u_slice0/clk``, late arrival                      328.81                    330.01
``u_slice0/clk``, early arrival                     285.37                    285.22
==================================================  ========================  ========================

The late arrival at every slice's ``clk`` pin comes 1.21 ps later in sign-off's timer, from the mux's late output
slew, as on release 1.4 (0.77 ps at its reference register). The view writer runs on the router's timer, so its views
carry that difference. A top view written by OpenROAD's timer from the DEF read 17 to 39 ps optimistic at SS, so that
writer was not taken further. The check therefore lets the inputs' hold and the outputs' setup read up to 1.3 ps
optimistic against sign-off at SS, the difference rounded up to 0.1 ps, and keeps 1 ps everywhere else
(``LATE_CLOCK_LIMITS`` in ``scripts/view_check.py``). A parent that times the top by its views at SS should keep
0.3 ps more hold margin at the engine inputs and setup margin at the engine outputs than the 1 ps of the target.
With that limit the check passed all twelve cases on hv16-2's files (hv16-3), and it failed on two bad parents made
from them::

   hull_data[44] hold made 0.3 ps more optimistic:
   VIEW CHECK FAIL SS against sign-off: worst optimism +1.36 ps (hull_data[44] hold), ...; over the limit at
   hull_data hold (hull_data[44] +1.36 ps, the limit 1.3)

   hull_data[596] setup made 0.8 ps more optimistic:
   VIEW CHECK FAIL SS against sign-off: worst optimism +1.10 ps (hull_data[596] setup), ...; over the limit at
   hull_data setup (hull_data[596] +1.10 ps, the limit 1)

A corner with no limit stops the check (``no late clock limit for corner XX``).

Other results of the two builds:

=================================================  ===========================  ===========================
Figure                                             hv16-1                       hv16-2
=================================================  ===========================  ===========================
Top, sign-off's timing group, setup / hold         +18.0 / +6.4 ps              +27.4 / +3.0 ps
Slice, sign-off's timing group, setup / hold       +13.7 / +4.1 ps              +20.1 / +0.1 ps
Slice, router's final stage, worst hold at FF      +3.85 ps                     -0.67 ps (``core_rst_n``)
Flat timing, port budgets at SS, ``func``          33 pins over                 11 pins over, up to 8.4 ps
Flat timing, worst hold at FF, ``func``            -2.0 ps (``ring_in[6]``)     +5.5 ps
Slice outputs buffered at the top's global route   4                            94
=================================================  ===========================  ===========================

* The slice's tree changed with its root, and its mean register arrival fell 17.2 ps at SS. ``core_rst_n`` stayed
  on a late leaf, 22.2 ps after the clock arrival that the input delay of ``rst_n`` counts from at FF (131.1 against
  108.9 ps). In sign-off its hold at FF fell from +4.1 to +0.1 ps and its setup at SS rose from +13.7 to +20.1 ps,
  and it is the worst path of the slice on both counts in both builds. This is the weakness of run q0
  (``clock_entry.rst``), and the leaf that clocks ``core_rst_n`` is where it must be mended.
* With the new slice, the top's count of the slices' output shares (``flow/route_global_pcx_top.tcl``), which
  counts from the slice's mean, put 94 outputs over 145 ps against 4. Six of them drive spine wires, whose held
  nets stopped the stage when a buffer was put on them. Their first spine repeater already stands at the pin, so the
  stage now leaves a held net alone and says so (``held by its spine repeater``).
* hv16-2 misses the flat port budgets at SS on ``hull_data[84]``, ``[90]`` and ``[92]`` of slices 0, 1, 4 and 5 (up
  to 468.4 ps against 460.0), the top's share of those inputs, and 12 pins in the ring mode. hv16-1 misses 33 and
  36 pins there.

Not checked
-----------

* Before release 1.3 the typical view was not checked, and no parent drove ``clk`` with a cell other than the
  constraints'. Before release 1.4.2 no view was held to flat timing.
* Sign-off never times the other two drivers, so their reference is the router's timer.
* Flat timing runs at SS and FF, so the flat session at TT has no report to agree with.
* Release 1.4.2's views were not checked against its own sign-off (a8 read release 1.4.1's tables). The margins
  rest on release 1.4.1's layouts, which differ from release 1.4.2's in a few nets inside the slice.
* hv16-1 and hv16-2 are one build each, on the default placement seed, with sign-off's timing group only. No whole
  sign-off ran on either. ``make handoff`` was not run.
* The late clock limit rests on one build. The mux's slew, and so the timers' difference, follows the mux's load,
  which moved it from 0.77 to 1.21 ps between release 1.4 and release 1.5.

Release 1.5 without the entry cell
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The entry cell was built into both levels once more with the release's other changes (run l11). It grew the slice's
tree differently between the credit input register and the engine output registers, and the top's engine ports then
read 20 ps less setup and hold together: the router's final timing gave the top 13.4 ps of setup at SS on
``tess_data`` and -1.5 ps of hold at FF on ``tess_credit``, and flat timing 12.2 and 4.3 ps, where the build
without the cell gave 25.2 and 7.0 ps and flat timing 17.5 and 6.5 ps (l12). No lag window of the top's trunk meets
both sides with the cell. Release 1.5 therefore keeps the slice's ``clk`` pin as release 1.4 had it, and its top
views carry hv16-1's error against flat timing. The check holds the engine inputs' setup and the engine outputs' hold
to hv16-1's figures rounded up to 0.1 ps against flat timing (2.4, 2.1 and 1.2 ps at SS, TT and FF,
``FLAT_CLOCK_LIMITS`` in ``scripts/view_check.py``), and every other case to 1 ps, and it fails where the views'
optimism exceeds those figures. The views themselves carry no margin. Release 1.5 misses the 1 ps target on those
cases, which the README lists.
