Hand-off views
==============

Runs v1 and v2 are ``make handoff`` on slice run b12 and top run r26, in a copy of their build folder. Run v1 was made
at commit 7ba6fa8 and v2 at commit 64aafe8, which changed only the hand-off README and the integration notes. Both
trees were clean, so neither manifest marks its commit ``-dirty``. Without ``RUN`` the target stops before it builds
anything:

.. code-block:: text

   flow/handoff.mk:31: *** make handoff needs a run name, for example RUN=v1.  Stop.

What was written
----------------

Each run wrote 32 files to ``build/handoff`` (381,094,364 bytes in v2, 626 more than in v1 for the longer README):

==================  =====  ===========  ===================================================================
Folder              Files  Bytes        Contents
==================  =====  ===========  ===================================================================
``pcx_slice``       11     91,892,257   GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, floorplan DEF, 3 SDC
``pcx_top``         11     288,993,656  the same for the top
``budgets``         3      14,423       the slice's ``func``, ``ring`` and ``shift`` constraints
``flat``            6      190,755      flat timing of each mode at SS and FF
``README.rst``      1      3,273        what the files are, and what an estimate is
==================  =====  ===========  ===================================================================

No budget report stood in ``build/pcx_top/flat``, so ``budgets`` holds the three SDC files alone. The manifest marks
12 files as estimates. Both GDS files have the SHA-256 that sign-off judged in runs b12 and r26 (57175632... and
d68d9938...), and the slice's LEF and three Liberty files have the SHA-256 that the top's stage stamps and sign-off of
r26 read. The manifest script was seen to fail on a scratch folder with one listed file missing and one empty
(``MANIFEST FAIL: missing a/three.gds``, ``MANIFEST FAIL: empty a/two.v``, exit 1).

Rebuilds and times
------------------

Before any make call, the stamps of all 29 layout and synthesis stages of both levels were computed afresh from the
checked-out sources and compared with those in the build copy, and all were equal. Every make call below also replaced
the stage and synthesis recipes on its command line by a failing ``echo``, and none of them was called. The views and
GDS rules compare file times, not content, and the new checkout made every source newer than the build copy, so the
first calls wrote the slice's views and both GDS files again. Each came out with the same bytes. The slice's views
matter most here, because the top's stamps hash them: a changed byte would have made the whole top run again.

=================================  ========  ===========================================================
Call                               Time      Work
=================================  ========  ===========================================================
``make pcx_slice-views``           10 s      slice LEF and Liberty at three corners, one session each
``make pcx_top-views``             14 s      top LEF and Liberty at three corners, one session each
``make handoff RUN=v1``            3 min 17  slice GDS merge 19 s, top GDS merge 61 s, flat timing 116 s
``make handoff RUN=v2``            1 min 52  flat timing and the copies only
=================================  ========  ===========================================================

Flat timing is a phony target and runs every time. Its six reports passed in both runs with the figures of run f14
(``flat_timing.rst``), for example ``FLAT PASS func fast`` with a worst hold slack of 6.6 ps. They differ in bytes from
run to run because each carries its session's reading times (``read_spef: wall 1.96 s``), so their checksums identify
one run only.

Top Liberty at the engine ports
-------------------------------

Each arc of the top's timing view gives data at a port against ``clk`` at its port, with no outside delay and no
uncertainty. The view was compared with three timings of the same path:

* the routed top in a session of the router's timer on ``final.odb`` and ``final.spef``, with the corner's libraries
  and the slice's view of that corner, and with ``views.sdc`` changed so that every engine port delay is 0 against the
  ideal ``clk`` edge and the uncertainty is 0, with clocks propagated and the 5% derates kept. The figure is the period
  less the slack for setup, the negative slack for hold and the data arrival for clock-to-output, on the worse edge;
* the same session without the derates;
* sign-off's timing of r26 (``func``). Its reports print the worst paths of ``tess_credit[6]`` at SS and of
  ``hull_data[63]`` at FF, which give the arc directly (data delay from the port, library check, and the capture
  clock's arrival from the clock port, without the input drivers' delays). For the other inputs the figure comes from
  sign-off's slack of that endpoint, with the reference pin arrival (486.1 ps at SS, 256.6 ps at FF) and driver delays
  of those two paths.

The view is read at 0 ps port slews and 5 fF load, as neither of the first two sessions has input drivers. In the
sign-off column it is read at sign-off's port slews of the printed paths (``clk`` 56.2 ps and data 14.8 ps at SS,
25.1 ps and 6.7 ps at FF). Figures in ps:

===================================  ======  =======  =========  ==========  ========  =========  =======
Arc                                  Corner  Liberty  Top, 5%    Top, no     Sign-off  Liberty    Liberty
                                                      derates    derates     r26       at its     less
                                                                                       slews      sign-off
===================================  ======  =======  =========  ==========  ========  =========  =======
``hull_data[788]`` setup, fall       SS      -151.5   -151.5     -164.9      -154.2    -156.1     -1.9
``hull_valid[5]`` setup, rise        SS      -192.4   -192.4     -204.8      -192.3    -196.5     -4.2
``tess_credit[6]`` setup, fall       SS      -194.0   -194.0     -207.2      -195.0    -197.4     -2.4
``hull_data[63]`` hold, fall         FF      226.9    226.9      218.7       224.4     227.8      +3.4
``hull_valid[3]`` hold, fall         FF      224.2    224.2      215.7       223.1     224.8      +1.7
``tess_credit[3]`` hold, fall        FF      223.6    223.6      215.2       222.5     224.2      +1.7
``tess_data[1002]`` latest, rise     SS      616.1    646.2      615.4       n/a       n/a        n/a
``hull_ready[7]`` latest, rise       SS      631.6    662.4      630.9       n/a       n/a        n/a
``tess_data[724]`` earliest, fall    FF      312.7    297.1      312.7       n/a       n/a        n/a
``hull_ready[5]`` earliest, fall     FF      345.8    328.6      345.9       n/a       n/a        n/a
===================================  ======  =======  =========  ==========  ========  =========  =======

The setup and hold constraints equal the derated timing of the routed top to 0.01 ps on both edges at both corners,
and lie within 4.2 ps of sign-off's. Against sign-off they are up to 4.2 ps optimistic for setup and up to 3.4 ps
pessimistic for hold, which the different extraction and slews account for. The worst hold arc, ``hull_data[63]``,
is the path of the top's worst hold slack in r26 (+7.0 ps).

The clock-to-output delays equal the routed top without derates to 0.7 ps. They lack the 5% that the constraints
apply, so they are 4.7% below the derated latest arrival at SS and 5.2% above the derated earliest at FF. The
constraints, which include the derates, are not derated again by a timer, while cell delays are. A parent that
derates cell delays by 5% each way therefore times both kinds of arc as the routed top does, as the top itself does
with the slice's views. The hand-off README and the integration notes now say so.

Sign-off prints no path to these outputs, so its output slacks could not be split into a clock-to-output figure. The
routed top timed with sign-off's own constraints gave output slacks 41 to 42 ps below sign-off's at SS and 17 to 29 ps
below at FF, where its input slacks came within 8 ps of sign-off's. That difference was not explained, and the four
output arcs are compared with the routed top alone.

Top Liberty at the engine ports of release 1.0
----------------------------------------------

Run v5 repeated the comparison on the release's views, which run v3 wrote from the layouts of top run r30 and slice run
b28 as c4 rebuilt them. Each top view in the release build has the same SHA-256 as its copy in the hand-off and its
line in the v3 manifest (run ``rel1``, commit 0ba8683):

=======================  =========  ============
View                     Bytes      SHA-256
=======================  =========  ============
``pcx_top_slow.lib``     6,115,162  74a77711...
``pcx_top_typical.lib``  5,955,439  8d5bb1ae...
``pcx_top_fast.lib``     5,966,179  e8ea8945...
=======================  =========  ============

Every figure below comes from that build.

Method
~~~~~~

Each arc of the view gives data at a port against ``clk`` at its port, with no outside delay and no uncertainty. As on
r26, the view was compared with three timings of the same path:

* the routed top in a session of the router's timer (``make view-compare``, ``scripts/view_compare.tcl``) on
  ``final.odb`` and ``final.spef``, with the corner's libraries and the slice's view of that corner. The session reads
  ``views.sdc`` with the clock tree taken as not built, so that every port delay falls on the ideal ``clk`` edge. It
  then sets the engine port delays and the uncertainty to 0, propagates the clocks and times every engine port on both
  edges, 8,832 arcs a session. The figure is the period less the slack for setup, the negative slack for hold and the data arrival
  for clock-to-output.
* the same session after ``unset_timing_derate``.
* sign-off's timing of the release top. The report in ``signoff/pcx_top`` of the release build is g2's
  (``release: true``). The top's report of c4 was written to the same folder first and g2 replaced it. Both runs give
  the same worst slacks (setup 37.92 ps at ``tess_credit[0]``, hold 4.71 ps at ``hull_tag[45]``).

g2's reports print the worst paths of ``tess_credit[0]`` at SS and of ``hull_data[272]`` at FF. The other paths were
printed by OpenROAD's timer, which sign-off runs, on g2's own database, parasitics, libraries and constraints. That
session gave a slack equal to g2's to 0.001 ps at each of the 2,208 engine ports, for setup and hold, at SS and FF. A
constraint is taken from the path as on r26: the data delay from the port, the library check and the capture clock's
arrival at the slice, each without the delays of the port drivers. A clock-to-output delay is the arrival at the port
less the clock port's driver delay, so it includes the 5% derate.

Each row is the bit with the worst g2 slack of its port group at that corner, on the worse edge. The view is read at 0
ps port slews and 5 fF load, as in the router's sessions, and again at the port slews of g2's paths. These are 55.3 ps
(SS) and 24.6 ps (FF) on ``clk`` for the capture edge, 56.3 ps and 24.2 ps for the launch edge, and 13.1 to 15.4 ps (SS)
and 6.4 to 6.7 ps (FF) on the data ports. Between index points the tables were read by linear interpolation, with a
short script that is not kept. Figures in ps:

==================================  ======  =======  ========  =========  ========  =========  =======
Arc                                 Corner  Liberty  Top, 5%   Top, no    Sign-off  Liberty    Liberty
                                                     derates   derates    g2        at its     less
                                                                                    slews      sign-off
==================================  ======  =======  ========  =========  ========  =========  =======
``hull_data[514]`` setup, fall      SS      -246.3   -246.3    -262.4     -250.1    -251.0     -0.9
``hull_valid[4]`` setup, rise       SS      -260.4   -260.4    -276.1     -262.8    -264.2     -1.3
``tess_credit[0]`` setup, fall      SS      -269.2   -269.2    -284.7     -272.0    -273.3     -1.3
``hull_data[272]`` hold, fall       FF      255.0    255.0     245.2      260.6     255.8      -4.8
``hull_valid[2]`` hold, fall        FF      248.7    248.7     238.9      254.1     249.3      -4.8
``tess_credit[6]`` hold, fall       FF      253.4    253.4     243.8      259.0     254.3      -4.7
==================================  ======  =======  ========  =========  ========  =========  =======

The clock-to-output delays of the view carry no derate, and sign-off's do. The second column at sign-off's slews
applies 5% as a parent would (late at SS, early at FF):

==================================  ======  =======  ========  =========  ========  =========  ========  =======
Arc                                 Corner  Liberty  Top, 5%   Top, no    Sign-off  Liberty    Liberty   Liberty
                                                     derates   derates    g2        at its     at its    less
                                                                                    slews      slews,    sign-off
                                                                                               5%
==================================  ======  =======  ========  =========  ========  =========  ========  =======
``tess_data[850]`` latest, rise     SS      673.2    706.4     672.8      720.8     682.0      716.1     -4.7
``hull_ready[6]`` latest, rise      SS      715.3    750.0     714.3      764.6     724.4      760.6     -4.0
``tess_data[54]`` earliest, fall    FF      349.6    332.4     349.8      333.3     351.7      334.1     +0.8
``hull_ready[0]`` earliest, rise    FF      378.6    360.2     379.1      361.3     380.7      361.6     +0.4
==================================  ======  =======  ========  =========  ========  =========  ========  =======

Against the routed top
~~~~~~~~~~~~~~~~~~~~~~

Over all 8,832 arcs of each corner, the setup and hold constraints equal the derated timing of the routed top to
0.01 ps, and the clock-to-output delays equal the timing without derates to 1.2 ps at SS and 0.7 ps at FF. This holds
for every engine port group (``hull_data``, ``hull_tag``, ``hull_valid``, ``tess_credit``, ``tess_data``,
``tess_valid``, ``hull_ready``) on both edges, and for setup, hold, latest and earliest at both corners. The release
views are therefore built as r26's were, and a parent that derates cell delays by 5% each way times them as the
routed top does.

Two faults of the view writer are known. A view written while several corners are loaded takes the slow corner's
clock-to-output delays, and a driving cell on the clock port is counted into every arc. Neither is present in the
release views. Each corner's view was written in a session of its own (its log reads only that corner's ten cell
libraries and the slice's view of the same corner), and ``views.sdc`` has no ``set_driving_cell``. The fast view's
clock-to-output delays are those of FF:

============================  =======  =======  =======  ==========
Figure                        SS view  TT view  FF view  FF top, no
                                                         derates
============================  =======  =======  =======  ==========
``tess_data[54]`` earliest    602.7    440.6    349.6    349.8
``hull_ready[0]`` earliest    671.0    484.1    378.6    379.1
``clk`` minimum period        823.6    591.1    464.6    n/a
============================  =======  =======  =======  ==========

The comparison finds either fault. Held to 2 ps, every port group fails when the fast view is compared with the SS
sessions, and when a view is compared with sessions that keep the driving cell of the constraints. The largest
differences, Liberty less session:

=======  ======================  ================  ==============
View     Sessions                Clock-to-output   Constraints
=======  ======================  ================  ==============
fast     SS                      -316.0            -151.0
slow     SS, driving cell kept   -29.3             +22.3
fast     FF, driving cell kept   -10.4             -8.6
=======  ======================  ================  ==============

Against sign-off
~~~~~~~~~~~~~~~~

Read at sign-off's slews, the view is slightly optimistic against g2 on every arc compared. Its setup constraints are
0.9 to 1.3 ps smaller at SS, its hold constraints 4.7 to 4.8 ps smaller at FF, its derated latest clock-to-output 4.0 to
4.7 ps earlier at SS and its earliest 0.4 to 0.8 ps later at FF. The hold difference is close to g2's own hold margin at
these ports (5.4, 12.1 and 6.8 ps), so a parent that reads the fast view needs about 5 ps more hold margin at the hull
and credit inputs to match sign-off. The sign of the hold difference is the opposite of r26's. Its parts were not
separated on r26.

Two effects of about 7 to 14 ps each, in opposite directions, make up the difference. The routed top was timed with
the 5% derates and ideal ports at sign-off's port slews, once on its own parasitics and once on g2's:

==================================  ===========  =============  ========  ==========  ==========
Arc                                 Top, own     Top, g2's      Sign-off  Extraction  Clock port
                                    parasitics   parasitics     g2                    driver
==================================  ===========  =============  ========  ==========  ==========
``hull_data[514]`` setup, SS        -251.4       -258.9         -250.1    -7.4        +8.7
``tess_credit[0]`` setup, SS        -273.7       -280.6         -272.0    -6.9        +8.6
``hull_data[272]`` hold, FF         255.8        268.9          260.6     +13.1       -8.2
``tess_credit[6]`` hold, FF         254.3        267.4          259.0     +13.1       -8.3
``tess_data[850]`` latest, SS       716.5        730.3          720.8     +13.8       -9.5
``tess_data[54]`` earliest, FF      334.6        341.1          333.3     +6.4        -7.7
==================================  ===========  =============  ========  ==========  ==========

Sign-off extracts the layout again with its own rules, and on its parasitics the clock trunk to the slices is slower. At
FF the stage of ``clock_trunk_east`` takes 68.4 ps on g2's parasitics and 59.0 ps on ``final.spef``, and the stage of
``clock_trunk_column2`` 39.5 and 35.0 ps. The second effect lies at the clock port. On g2's parasitics and with the
driving cell of the constraints, sign-off's timer gives the ``clk`` driver 27.8 ps (SS, early) and 17.4 ps (FF, late),
and the router's timer 18.7 and 7.8 ps. The first clock buffer takes correspondingly less in sign-off, so both timers
reach ``clkbuf_0_clk/Y`` within 0.05 ps. Taking the driver's delay out of sign-off's figures therefore also takes out 8
to 9.5 ps of the clock port's wire, which the view keeps because it is written from an ideal port. The view at
sign-off's slews lies within 0.5 ps of the routed top at the same slews, so the two effects account for the whole
difference.

Output delays against a reference pin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On r26 the routed top, timed with sign-off's own constraints, gave output slacks about 41 ps below sign-off's at SS,
which was not explained. On r30 the same session gives output slacks 50.6 to 57.8 ps below g2's at SS and 29.8 to
38.1 ps below at FF, where its input slacks lie within 6.3 ps of g2's. The paths that OpenROAD's timer printed show
the cause. The output delays are set against the clock arrival at a reference register, and sign-off's timer takes
that register's late arrival for the setup check and its early arrival for the hold check, with no reconvergence
credit. The router's timer takes the early arrival for setup and the late one for hold, less the reconvergence credit
of the shared clock path (16.1 ps at SS). ``tess_data[850]`` at SS in g2:

.. code-block:: text

  56.3011   31.4217  920.4217 ^ clk (in)
  47.7363    2.8647 1433.1825 ^ u_sequencer.u_rank.first[4]$_SDFF_PP1_/CLK (SDFHx2_ASAP7_75t_R)
           -27.0000 1406.1825   clock uncertainty
             0.0000 1406.1825   clock reconvergence pessimism
          -578.0000  828.1826   output external delay
                     828.1826   data required time
                    -752.2445   data arrival time
                      75.9380   slack (MET)

The spread between the late and early arrival at the reference register, less the credit, is 55.5 ps at SS (544.2 and
472.6 ps, credit 16.1 ps) and 34.8 ps at FF (333.7 and 290.8 ps, credit 8.1 ps), which matches the gap. Every output
still meets in both readings. With the router's reading the worst output setup slack at SS is 25.0 ps
(``tess_data[850]``, g2 75.9 ps) and the worst output hold slack at FF is 17.3 ps (``tess_data[54]``, g2 50.0 ps). The
clock-to-output comparison above does not depend on the reference pin, because the figure is an arrival.

Not compared
~~~~~~~~~~~~

* Only ``clk`` arcs of the functional mode were compared, and the typical view was not compared with any timing. The
  minimum period and clock tree path of ``clk`` were read only to check the corner of each view.
* Sign-off's figures were taken for the ten arcs of the tables. The other arcs were compared with the routed top only.
* A parent netlist that reads the view was not timed, so it is not known whether a parent's timer splits the clock
  port driver's delay as sign-off's timer does.
* Which reading of a reference pin on an output delay is right was not settled. The constraints of the top and the
  slice were not changed.
* The views rest on the SRAM's typical-only timing, so they are estimates, as the manifest marks them.

Estimates
---------

Every session that wrote a timing view or a flat timing report read the SRAM's typical-only view
(``fakeram7_64x256``) at each corner, with its delays derated by 10% each way. The six Liberty files of both levels
and the six flat timing reports are therefore estimates, and the manifest marks them so. The top's Liberty also rests
on the slice's. The SRAM has no drawn layout, so both GDS files hold it as its LEF abstract.

Not checked
-----------

* The slice's Liberty was not compared with the slice's own timing, and no typical-corner view was compared.
* Only ``clk`` arcs of the functional mode were compared. The views hold no ``ring`` or ``shift`` mode, and no
  ``ring_clk`` arc, minimum period, clock tree path or pin capacitance was compared.
* In the sign-off column the data slew of the hull ports and the driver delays of every port but the two printed ones
  were taken from those two paths.
* The SDC files source ``/opt/signoff/sdc.tcl``, so a timer without that file can't read them.
* The LEF abstracts were not compared with the GDS, and neither GDS was checked here beyond its SHA-256, which equals
  the one that sign-off judged.
