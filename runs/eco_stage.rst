The eco stage
=============

The repair on extracted wires that used to run inside detailed routing is now a stage of its own, ``eco``, between
``route_detail`` and ``final`` at both levels. ``route_detail`` ends on the routed database before any repair, and
``eco`` reads it, repairs it and writes ``eco.odb``, from which ``final`` continues. Sign-off's ``frozen`` check
compares the final layout with ``route_detail.def`` at each level.

The stage
---------

Each round of ``flow/eco.tcl`` extracts the routed wires, and stops when setup, hold, slew and load meet the level's
margins. Otherwise it removes the fill, opens an incremental global route and repairs slew and load
(``repair_design``), setup and hold (``repair_timing``). The new and resized cells are then legalized with every
other placed cell locked, the fill goes back, the wires of every net whose pins changed or moved are destroyed, and
the incremental global route and the detailed route take those nets. The clock nets are kept from repair, and at the
top the scan enable tree as well. The margins are those of the former repair:

=====  =========  ========  ==========  ======
Level  Setup aim  Hold      Slew        Rounds
=====  =========  ========  ==========  ======
slice  0 ps       2 ps      0%          3
top    30 ps      6 ps      15%         3
=====  =========  ========  ==========  ======

The top's setup aim of 30 ps is often out of reach. In runs k2 to k4 a round that found setup met and only short of
that aim ended the stage, because a later round can lose what the first gained and no round is taken back. Since
run k4 no round is run for that aim alone, and the slice's margins are those of run h8 (hold 9 ps with 9 ps of
setup kept, the kit's delay cells free for hold, and 4 ps more hold uncertainty at the SRAM clock pins), as
``repair_recovery.rst`` records. The stage writes
``eco_changes.rpt`` from the routed DEF and its own, with the cells added by kind and by master, the resized,
removed and moved cells, and the rerouted nets, which ``eco_rerouted_nets.txt`` lists.

Runs
----

Run k2 is the slice built from synthesis on the eco stage. Run k3 is the top built on k2. The slice's views changed
by a little (the mean register clock arrival at SS went from 208.0 to 208.1 ps), so the top was synthesized again, and
its netlist and every stage after it differ from r30. k3 therefore shows the stage at work, not a comparison with
r30. Run k4 is the top built in a scratch copy of the tree against the released slice views of b28. Its DEF files
through global routing equal r30's byte for byte, and its routed database before repair timed as r30's did, so k4
compares the eco stage with r30 on the same start. k2 starts from b28's routed database (the same global route DEF,
and the same slack before repair), so b28 shows the old repair on it. The old repair was also run in a scratch
session on k3's routed database.

Figures are the stage logs' (setup at SS, hold at FF, in ps) unless marked as sign-off's.

=====================  =============  ==========  ===========  ===========  =============
Run                    Routed start   Old repair  eco stage    final stage  Sign-off
=====================  =============  ==========  ===========  ===========  =============
k2 slice, against b28  +9.70 / +1.10  +9.70 /     +9.70 /      +9.71 /      +6.96 / +7.03
                                      +5.87       +6.44        +6.44        (b28: +6.95 /
                                                                            +7.03)
k3 top                 +10.15 /       +10.15 /    +10.15 /     +10.15 /     not run
                       +4.98          +8.60       +8.60        +8.60
k4 top, against r30    +24.34 /       +24.34 /    +24.58 /     +24.77 /     +31.83 / +5.25
                       +6.02          +6.02       +6.91        +6.91        (r30: +37.92 /
                                                                            +4.71)
=====================  =============  ==========  ===========  ===========  =============

The old repair on r30 inserted 67 hold buffers, found too little gain and took the round back, so r30's final
layout is its routed start. On the same start the eco stage kept its round. k3's lower setup comes from the new
synthesis of the top: its global route stage ended at -22.6 ps, where r30's ended at +21.9 ps. The worst path of k3 is ``tess_credit[0]`` into ``u_slice0`` (+10.15 ps at SS), which no repair round
improved.

What the stage changed
----------------------

========================  =========  =========  ==========
Figure                    k2 slice   k3 top     k4 top
========================  =========  =========  ==========
cells added               136        47         73
of them hold buffers      136        47         65
of them setup buffers     0          0          8
cells resized             5          0          47
cells moved               1          0          0
cells removed             0          0          0
nets rerouted             283        125        448
sign-off's nets_rerouted  283        111        446
rounds                    1          1          1
stage time                11.1 s     25.3 s     n/a
========================  =========  =========  ==========

All added cells are BUFx2_ASAP7_75t_R except in k4 (five BUFx3, two INVx6, a BUFx4 and a BUFx6f for setup). In k2
the five resized cells are four hold buffers and ``port_buffer_31951``, each from BUFx2 to BUFx4, and the port buffer
moved one row (1.08 um) to fit. In k4, 32 of the 47 resized cells changed only their threshold voltage, from LVT to
RVT, and the others were made smaller. The fill is removed and placed again in each
round: in k2, 306 fill cells were added, 273 removed and 92 changed. The count of rerouted nets differs from sign-off's at the top, by 14 in k3 and 2 in k4. The report counts
every net whose wire differs in any segment or via, and the cause of the difference was not looked into.

k2 has the same cells as b28, by name and master, and the same counts by kind (``cell_kinds.py``: 2,365 hold repair
cells, 23,751 placed cells without fill, taps and macros). 124 cells stand elsewhere and 152 nets are routed
differently, so the layout is not the same as b28's (final DEF SHA-256 49b2c133... against b66c8bc1...). Against the
old repair on the same start, the eco stage added the same 136 buffers and resized the same five cells, but its
legalizer placed them apart from where the old repair had.

Stage times on four threads, against the detailed routing stage that included the old repair:

=====  ===================  ===================  =========
Level  route_detail before  route_detail now     eco
=====  ===================  ===================  =========
slice  11.7 s               8.6 s                11.1 s
top    30.9 s               21.2 s               25.3 s
=====  ===================  ===================  =========

The frozen check
----------------

Both configurations keep ports, logic, clock tree, pins, pin order and outline from ``route_detail.def``. All six
items passed on k2 (54 s), k3 (99 s) and k4 (103 s), with sign-off's figures as in the table above. With placement
kept as well, the slice failed on its one moved port buffer, so placement is left out:

.. code-block:: text

   FAIL  frozen       6 of 7 items passed, 66 s
           fail placement: 1 changes: port_buffer_31951 (was 142.398 7.02 MX, is 142.29 8.1 MX)

Two bad inputs, neither committed, show that the check fails. A copy of k2's final DEF with ``tess_credit`` moved
1.44 um along the top edge:

.. code-block:: text

   FAIL  frozen       4 of 6 items passed, 53 s
           fail pins: 1 changes: tess_credit (was M3 90.648 107.962 90.666 108.0, is M3 92.088 107.962 92.106 108.0)
           fail pin_order: 3 changes: tess_credit (was top edge after tess_valid, is top edge after tess_data[2]), ...

A configuration whose start is ``place_detail.def``, before the clock tree:

.. code-block:: text

   FAIL  frozen       4 of 6 items passed, 46 s
           fail logic: 7944 changes: core_rst_n (its cell or an input differs), ...
           fail clock_tree: 10029 changes: clkbuf_0__09838_ (added), ...

Sign-off timing
---------------

``signoff run --only timing`` passed parasitics, electrical, slack, corners, clocks, constrained, sdc and exceptions
on k2 and on k4:

.. code-block:: text

   k2  figures: period_ns=0.889 setup_slack_ns=0.00696 hold_slack_ns=0.007033 timed_endpoints=57549 ...
   k4  figures: period_ns=0.889 setup_slack_ns=0.031829 hold_slack_ns=0.005249 timed_endpoints=29007 ...

The slice keeps b28's margins. The top on r30's start gained 0.5 ps of hold but lost 6.1 ps of setup in sign-off,
although the stage log read 0.4 ps more setup than r30. The loss comes from the round that the stage ran for the
setup aim alone: hold on the routed start already met its 6 ps margin, and setup (+24.34 ps) was short only of the
30 ps aim. The round added 73 cells and resized 47, some of them smaller or slower, where the old repair had taken
its round back for too little gain. A rule that runs no round for the setup aim alone would have left r30's layout as
it was. It was not tried.

Not checked
-----------

No whole sign-off ran on k2, k3 or k4, so routing, DRC, LVS, antennas, the grid, IR drop, equivalence, gate
simulation and ``record`` were not judged on the new layouts. Sign-off timing was not run on k3. The scan shift, reset,
flat timing and clock reports were not run, and neither were the top's GDS and views. k4 was built outside this tree
and is not a layout that ``make`` gives here. ``signoff.csv`` still holds b28 and r30.
