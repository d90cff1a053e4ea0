Clock entry cells
=================

Release 1.2's top views read the engine ports' clock about 2 ps late against sign-off (``views.rst``, a3 and v7). The
``clk`` pin stands on the north edge in the channel between slices 1 and 2, and its net ran 120 um down the channel to
the first clock buffer on the spine. A timing view reduces such a net to a pin capacitance, and its arcs start at the
pin with the wire's delay from an ideal source, so a parent's driver and wire are not timed as sign-off times them.
Release 1.3 drives every clock pin's net of the top from a buffer at the pin (``flow/clock_entry.tcl``), so that the
view's pin sees a gate's input and the wire lies inside the view's arcs. The change of the clock structure has row
S12 in ``doc/design_review.rst``.

Clock pin wires
---------------

The wire from each clock pin to its first gate, from the floorplan check on the routed DEFs (``make
floorplan-check``, the clock entry lines). ``clk`` and ``ring_clk`` are also the two clocks of scan shift at both
levels. The top holds each to 20 um.

.. list-table::
   :header-rows: 1
   :widths: 8 10 32 16 34

   * - Level
     - Pin
     - Release 1.2 (r32, b30)
     - Release 1.3 (q4)
     - First gate in release 1.3
   * - top
     - ``clk``
     - 120.4 um to a ``BUFx4f_ASAP7_75t_L``
     - 1.0 um
     - ``clock_entry_clk``, ``BUFx16f_ASAP7_75t_L``
   * - top
     - ``ring_clk``
     - 50.0 um to a ``BUFx12f_ASAP7_75t_L``
     - 1.4 um
     - ``clock_entry_ring_clk``, ``BUFx16f_ASAP7_75t_L``
   * - slice
     - ``clk``
     - 47.0 um to a ``BUFx12f_ASAP7_75t_L``
     - 47.0 um
     - the tree's root, ``BUFx12f_ASAP7_75t_L``
   * - slice
     - ``ring_clk``
     - 47.6 um to a ``BUFx24_ASAP7_75t_L``
     - 47.6 um
     - the tree's root, ``BUFx24_ASAP7_75t_L``

The check's clock entry rule fails on release 1.2's routed top, as it must::

    FAIL clock entry: 4 problem(s)
         clk drives clkbuf_0_clk (BUFx4f_ASAP7_75t_L), the rule BUFx16f_ASAP7_75t_L
         clk to clkbuf_0_clk/A (BUFx4f_ASAP7_75t_L): 120.3 um apart, 120.4 um of wire, the rule at most 20
         ring_clk drives clkbuf_0_ring_clk (BUFx12f_ASAP7_75t_L), the rule BUFx16f_ASAP7_75t_L
         ring_clk to clkbuf_0_ring_clk/A (BUFx12f_ASAP7_75t_L): 50.0 um apart, 50.0 um of wire, the rule at most 20

``make floorplan-check-cases`` adds three bad floorplans made from the placed top, each of which fails: the clock
entry rows dropped, the entry cell moved to the spine (136.3 um from the pin) and the ``clk`` net taken straight to
the mux.

The slice's pins keep their wires. Run q0 gave the slice the same entry cells (``BUFx12f_ASAP7_75t_L``, the
``ring_clk`` one on a patch of rows cut into the rowless strip under the east column). The tree builder then grew a
different tree, whose branch to ``core_rst_n`` came 20 ps after the reference register at FF, and the final stage read
3.0 ps of hold on ``rst_n`` against 6.0 ps on b30; the repair could not add delay there without taking the path's
setup (17.0 ps at SS) below the eco stage's margin. The slice's views are not the chip's: the top is timed by them in
its own flow and its views are written from them. Every engine port's path at the top runs through a slice view's
clock arcs, and the top's views on q4 lie within 0.94 ps of sign-off, which times the slices flat, at every engine
port at SS, TT and FF (a4, ``views.rst``). The slice's ring clock times ports whose least slack is 1,446 ps in any
mode. So the slice keeps release 1.2's layout (b30).

Runs
----

All runs are the top's final stage on the slice of b30, one mode and corner a session, figures in ps; the lag is the
slices' mean register clock arrival less the spine's (``report_balance``) as global routing estimated it and as the
final parasitics give it, and the spread the arrivals at the eight ``clk`` pins at FF. The credit inputs' figures
are the worst over the eight ``tess_credit`` ports, the outputs' the worst ``tess_data`` hold.

.. list-table::
   :header-rows: 1
   :widths: 5 37 11 11 14 6 6 10

   * - Run
     - Change
     - Lag, global route (FF, SS)
     - Lag, final (FF, SS)
     - Credit inputs: SS setup / SS hold / FF hold
     - Output hold at FF
     - Spread at FF
     - East and west half nets, fF
   * - q1
     - entry cells at the top's ``clk`` and ``ring_clk`` pins, the root trimmed toward +6 ps at FF as before
     - +5.3, +42.8
     - +6.7, +44.8
     - 43.1 / 1.8 / 0.9
     - 8.4
     - 13.9
     - 29.0, 20.7
   * - q2
     - q1, the trunk's nets at four times the spacing, the root trimmed toward windows of +2.6 to +7.6 ps at FF
       and +27.5 to +37.6 ps at SS
     - +8.9, +35.6
     - +7.0, +34.0
     - 35.8 / 16.4 / 4.2
     - 12.1
     - 8.7
     - 23.9, 20.3
   * - q3
     - q2, the root and the delay stage trimmed together, windows of +2 to +6 ps at FF and +26 to +38 ps at SS
     - +1.1, +24.2
     - -1.5, +20.4
     - 26.0 / 34.1 / 15.1
     - 5.2
     - 7.6
     - 23.6, 20.2
   * - q4
     - q3, a trunk stage added while every trim leaves the lag short of a window
     - +6.0, +28.3
     - +1.0, +22.4
     - 27.9 / 31.8 / 12.4
     - 7.6
     - 6.5
     - 23.2, 20.3
   * - q5
     - q4, windows aimed at release 1.0's +37.9 ps of setup from q4's relations (``credit_window.rst``): +1.9 to
       +11.3 ps at FF and +38.0 to +52.7 ps at SS
     - +10.3, +39.0
     - +8.1, +36.5
     - 39.5 / 14.8 / 4.3
     - 14.0
     - 8.5
     - n/a

What each showed:

* q1: with the entry cell the mux input is reached 22 ps sooner at SS and 5 ps sooner at FF, and the tree builder
  grew a spine tree 10 ps longer at FF but not at SS. The root trim, aimed at FF alone, took the weakest root
  (``BUFx8``) and left the slices 44.8 ps late at SS, so the credit inputs' SS hold fell to 1.8 ps. The east half net
  took 29.0 fF against the west's 20.7, 16 fF of it from spine wires beside it on M6, and the east slices' pins came
  7 ps after the west ones at FF, which took the credit inputs' FF hold to 0.9 ps.
* q2: four times the spacing cut the east half net to 23.9 fF and the spread to 8.7 ps. The window trim came within
  1.3 ps of the FF window but the root's four masters step the lag by 4 to 10 ps at FF, and the credit inputs' FF
  hold stayed at 4.2 ps.
* q3: trimming the root and the trunk's delay stage together gave steps of about 2 ps, but the balance loop still
  stopped on the FF lag alone, short of the SS window.
* q4: the loop adds a trunk stage while even the weakest trim leaves a window unreached, and the pair (BUFx10, BUFx10)
  met both windows on global routing's estimate. Extraction read the lag 5.0 ps lower at FF and 5.9 ps lower at SS
  than global routing (q2: 1.9 and 1.6, q3: 2.6 and 3.8). Sign-off's timing group on q4 read +27.1 ps of setup (a
  credit input) and +6.4 ps of hold (``ring_in[11]`` into the top station, FF); the credit inputs kept 12.1 ps of
  hold at FF.

* q5: the trim took the pair (BUFx8, BUFx10), and extraction read the lag 2.2 ps lower at FF and 2.5 ps lower at SS.
  Sign-off's timing group read +38.7 ps of setup, above release 1.0's +37.9, but +4.06 ps of hold on
  ``tess_credit[6]`` into slice 6 at FF, below release 1.2's +4.3. The worst setup is slice 0's credit input and the
  worst hold slice 6's: the east slices' pins still come 6 to 8 ps after the west ones at FF, and that spread is taken
  out of the window once at each end.

The release keeps q4, which meets every target of release 1.2 with margin; q5's code stands only in this record. The
credit inputs' relations to the lag on q4 and q5 and their window are given in ``credit_window.rst``.

Not checked
-----------

* Every run used the default placement seed and the slice of b30.
* Runs q1 to q3 were judged on the final stage alone. q4's and q5's figures above are the final stage's, and
  sign-off's timing group (q4 and q5, each into a folder of its own) and whole run (r33, on q4) are given where
  named. q5 was built in a scratch worktree; its flat timing was not run.
* The windows stand on global routing's estimates, which read the lag 1.6 to 5.9 ps above extraction in q2 to q5;
  no run aimed them at extraction.
* No trim of the two half buffers against each other was tried, which the east slices' lateness asks for.
