The top's views against sign-off
================================

``make view-check`` (part of ``make handoff``) times a parent netlist that holds the top as its Liberty view, with
every engine port where sign-off put it, and sets each port's worst slack beside sign-off's, at SS and at FF
(``scripts/view_check.tcl``, ``scripts/view_check.py``). It fails where a view is more than 1 ps optimistic, that is
where the parent's slack exceeds sign-off's, on any engine port: setup and hold of ``hull_valid``, ``hull_data``,
``hull_tag`` and ``tess_credit``, and setup and hold of ``hull_ready``, ``tess_valid`` and ``tess_data``, which the
outputs' clock-to-output delays set.

How the parent is set up
------------------------

* The routed top is timed on its final parasitics and the functional constraints, one corner a session. It gives each
  engine input's external arrival (the constraints count it from a reference register near the mean clock arrival),
  each engine output's external delay, and the clock arrival at that register and at the one that sign-off chose
  (sign-off's timing table names it). The parent moves every delay onto sign-off's register: late arrival for max,
  early for min, without reconvergence credit, as sign-off reads them.
* The parent keeps the functional constraints' clock, uncertainty, driving cell, load and derates, and reads the
  kit's libraries of the corner and the top's view of that corner.
* Sign-off's figures are the worst slack over the paths that start at each input port or end at each output port
  in its timing table of the functional mode at that corner.
* The routed session's own input slacks lie within 1.6 ps of sign-off's at SS and 0.3 ps at FF (printed with each
  run); its output slacks are not compared, since the router reads an output delay against the other arrival of the
  reference register than sign-off does (``runs/handoff.rst``, release 1.0).

Runs
----

===  ====================================================  ===================================================
Run  Views                                                 Worst optimism, ps (port group, check)
===  ====================================================  ===================================================
a2   release 1.1 (r31's views, g4's sign-off), the views   SS: inputs' hold +12.6 to +13.6, outputs' setup
     written on the router's own extraction                +10.7 to +11.1; FF: inputs' hold +10.6 to +11.1,
                                                           outputs' setup +10.1 to +10.2. Fails.
a3   j1's views, written on sign-off's extraction with     SS: inputs' setup +2.36 to +2.38, outputs' hold
     the parasitics read before the constraints            +1.78 to +1.93; FF: inputs' setup +2.03, outputs'
                                                           hold +1.44 to +1.65. Fails.
a4   q4's views (release 1.3's layout), with entry cells   SS +0.94, TT +0.58, FF +0.31 (inputs' setup);
     at the clock pins, against q4's sign-off timing       other drivers at most +0.13. Passes.
     group
a5   q5's views and sign-off timing group                  SS +0.92, TT +0.57, FF +0.32; other drivers at
                                                           most +0.13. Passes.
===  ====================================================  ===================================================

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

Not checked
-----------

* Before release 1.3 the typical view was not checked, and no parent drove ``clk`` with a cell other than the
  constraints'.
* Sign-off never times the other two drivers, so their reference is the router's timer.
