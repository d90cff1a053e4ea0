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
