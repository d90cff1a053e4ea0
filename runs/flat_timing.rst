Flat timing across both levels
==============================

``make flat-timing`` runs ``scripts/flat_timing.tcl`` once for each mode and corner. Each session reads both final
netlists, links the top with the slice as a module, reads the top's SPEF and the slice's SPEF on each of
``u_slice0`` to ``u_slice7``, reads the top's constraints of the mode (5% derates on cells and nets) and times the
whole design with propagated clocks. ASAP7 has one set of extraction rules, so the SS session (max RC) and the FF
session (min RC) read the same SPEF files. Each session then holds every slice pin to the budget that the slice's
constraints of that mode write for it, counted from the mean clock arrival at that instance's own registers, and
ends with ``FLAT PASS`` or ``FLAT FAIL``.

Runs f21 and f22, on sign-off's parasitics
------------------------------------------

From release 1.2 both levels' ``final.spef`` are extracted as sign-off extracts them (``runs/extraction.rst``), and
each session reads the parasitics before the constraints. Each report also names the reference register that the
port delays count from and the worst slack of every group of die ports. Run f21 is ``make flat-timing`` on b30 and
r32 (the layouts of release 1.2); run f22 ran the same script, func mode alone, on release 1.1's layouts (b29, r31)
with the parasitics of its sign-off runs g3 and g4, to have release 1.1's flat figures on the same footing.

==========  ======  =====================  ====================
Run         Mode    SS: setup / hold, ps   FF: setup / hold, ps
==========  ======  =====================  ====================
f21         func    +15.1 / +29.1          +145.1 / +6.9
f21         ring    +1673.2 / +29.1        +2062.2 / +8.9
f21         shift   +5173.2 / +29.1        +5562.2 / +6.9
f22 (1.1)   func    +16.1 / +25.3          +145.1 / +7.5
==========  ======  =====================  ====================

f21 passed in every mode at both corners, and every slice port met its budget in all eight places (``PORT BUDGETS
PASS: 18 groups in 3 modes at 2 corners``). Release 1.1 read +20.8 and +8.2 ps (f20) on the router's extraction; on
sign-off's it reads +16.1 and +7.5 (f22), and release 1.2 is 1.0 and 0.6 ps below that. The worst setup and FF hold
are the credit inputs into ``u_slice0`` and ``u_slice2``.

Against the top's sign-off (r32), at the die ports (``scripts/flat_vs_signoff.py``), every group differs by more than
1 ps. The causes:

* The reference register. The top's port delays count from the register nearest the mean clock arrival; flat timing
  takes that mean over the registers of both levels, the top's sign-off over the top's own. In func at SS flat timing
  chose ``u_slice7/u_ingress.ids[3]`` at 536.7 ps and sign-off ``u_sequencer.fifo_entry[4][52]`` at 527.3 ps (midway
  between early and late), 9.5 ps later; at FF 1.8 ps later; for ``ring_clk`` 10.6 and 9.3 ps. That moves every input
  group's setup down and hold up by the same amount: at SS the engine inputs read 10.6 to 10.7 ps less setup and 11.2
  to 11.3 ps more hold flat, ``ring_in`` 10.3 and 10.8, ``rst_n`` and ``ring_rst_n`` 9.6 to 9.7.
* What is left of the engine inputs after that shift is 1.1 to 1.2 ps of setup and 1.7 to 1.8 ps of hold at SS, 0.7
  ps each at FF. The shift is taken midway between early and late, while setup counts from the late arrival and hold
  from the early one (5% derates each way on about 530 ps at SS); the rest is the slice's view, which the top's
  sign-off reads at the slice pins, against the slice's netlist and parasitics, which flat timing reads. The two parts
  were not separated.
* ``scan_in`` hold reads 19.0 ps (SS) and 15.2 ps (FF) more flat, 9.5 and 13.4 ps beyond the shift: flat timing reaches
  the slices' own first scan flops, whose hold the slice's views count against the slice's clock pin with the slice's
  repair margin in them. Not split further.
* Outputs read 20 to 60 ps less flat. The router's timer reads an output delay against the reference register with
  the other arrival than sign-off's and with reconvergence credit (``runs/handoff.rst``, release 1.0), on top of the
  reference shift. Flat timing here runs in the router; its outputs were not timed in sign-off's timer.

Runs f16 to f19, on top runs r27 to r30
---------------------------------------

Runs f16 to f19 are ``make flat-timing`` (four threads) on the layouts of the core clock trunk with the balance at
global route, and the slice with its credit cells at the pin (b24, and b28 with the same DEF and GDS). f16 (top r27,
commit 67aeb8c) and f17 (r28, a401dfa) passed, with func SS setup +20.7 and +22.5 ps and FF hold +5.8 ps. f18 (e24,
cbb5bfb) failed one pin: ``u_slice6/xbar_out_data[119]`` took 158.6 ps of its 150 ps share inside the slice, because
the top hung 17.8 fF on it, a wire to a buffer 65 um away:

.. code-block:: text

   u_slice6/xbar_out_data[119]    output max share 158.6 limit 150.0 over by 8.6
   FLAT FAIL func slow: 1 pins over their budget

The top now buffers at the pin every such output whose share, as its global route stage counts it, exceeds 145 ps
(122 outputs on e25). Run f19 (top r30, slice b28, commit 3329c78) passed every mode and corner:

.. code-block:: text

   FLAT PASS func slow     worst setup slack 22.1 ps, worst hold slack 18.6 ps
   FLAT PASS func fast     worst setup slack 150.7 ps, worst hold slack 6.0 ps
   FLAT PASS ring slow     worst setup slack 1569.1 ps, worst hold slack 18.6 ps
   FLAT PASS ring fast     worst setup slack 2037.0 ps, worst hold slack 6.0 ps
   FLAT PASS shift slow    worst setup slack 5069.1 ps, worst hold slack 18.6 ps
   FLAT PASS shift fast    worst setup slack 5537.0 ps, worst hold slack 6.0 ps

   mode   group            dir   setup SS  setup FF   hold SS   hold FF
   func   hull in          in       +11.9     +35.6     +32.6     +19.7
   func   tessellator out  out      +77.0    +155.3     +61.4     +15.2
   func   tessellator in   in       +24.5     +41.5     +26.7     +17.4
   func   crossbar out     out      +24.1     +93.4     +46.6     +19.5
   func   scan core out    out      +21.5     +91.4     +63.6     +31.0
   PORT BUDGETS PASS: 18 groups in 3 modes at 2 corners, every group within its budget

Against f15 (r26 with b12), the crossbar and scan inputs gained 91 and 90 ps of setup at SS, the credit inputs 6 ps,
and the crossbar outputs and the hull inputs lost 4 ps each. The integration notes (Partition port budgets) give
the whole table. The mean clock arrival over all 72,198 registers on ``clk`` was 550.4 ps late and 475.0 ps early at
SS, 323.7 and 280.6 ps at FF.

Run f15, on top run r26
-----------------------

Run f15 is ``make flat-timing NUM_CORES=2`` on the layouts of f14 (top r26, slice b12) with the slice constraints of
commit 931bd16, and the first with ``scripts/port_budgets.py`` hooked to the end of the target. Every mode and corner
gave the figures of f14 (func SS setup +17.7 ps, func FF hold +6.6 ps) and passed. The script reads the budget table of
each of the six reports, puts every budget of a slice port into one of 18 groups, and writes the least margin of each
group over the eight instances to ``build/pcx_top/flat/port_budgets.rpt``. The integration notes (Partition port
budgets) give the whole table. The thinnest groups in ``func``:

.. code-block:: text

   mode   group            dir   setup SS  setup FF   hold SS   hold FF
   func   hull in          in       +15.7     +33.4     +30.1     +17.7
   func   tessellator out  out      +68.0    +153.8     +62.4     +12.5
   func   tessellator in   in       +18.7     +36.2     +30.2     +17.8
   func   crossbar in      in        +8.9    +291.8     +92.8     +42.8
   func   scan core in     in        +6.7    +201.8     +79.6     +38.4
   PORT BUDGETS PASS: 18 groups in 3 modes at 2 corners, every group within its budget

No group misses its budget. ``slice_id`` is tied at the top in every instance, so it has no margin and is printed as
tied.

The script was made to fail on bad inputs, each a copy of the f15 reports in the build folder:

=====================================================================  ==========================================
Input                                                                  Result, exit status
=====================================================================  ==========================================
``shift_fast.rpt`` removed                                             FAIL, no such file, 2
``402.0`` of the ``hull_ready`` row in ``func_slow.rpt`` as ``402,0``  FAIL, unparsed line, 2
``egress_free`` renamed ``egress_full`` in ``ring_fast.rpt``           FAIL, port falls into no group, 2
``hull_parity`` added to the unbudgeted ports in ``func_fast.rpt``     FAIL, ports in no group, 2
hold row of ``tess_credit`` removed from ``shift_slow.rpt``            FAIL, no budget for a group's side, 2
slice ``func`` constraints with 800 ps outside the spine outputs       FAIL, 3 misses, 1
=====================================================================  ==========================================

The last case ran through ``make flat-timing`` with ``FLAT_MODES=func FLAT_CORNERS=slow`` and ``FLAT_BUDGET_SDC`` set
to a copy of ``constraints/pcx_slice_func.sdc`` whose spine outputs have 800 ps outside in place of 712, so that the
slice keeps 62 ps. Flat timing itself then fails, and the script lists the misses and fails the target:

.. code-block:: text

   FLAT FAIL func slow: 1320 pins over their budget
   3 group figures over their budget:
     func slow setup spine head: u_slice5/head_work[4] over by 49.6 ps
     func slow setup crossbar out: u_slice5/xbar_out_data[1] over by 59.5 ps
     func slow setup egress: u_slice1/egress_taken over by 41.5 ps
   PORT BUDGETS FAIL: 3 misses

A report that cannot be read leaves no ``port_budgets.rpt`` behind, so that a stale one is never taken as current. A
miss is written to the report like any other figure.

Run f14, on top run r26
-----------------------

Top run r26 (``runs/top_port_buffers.rst``) with its engine port buffers, against the slice b12 and its constraints
as they stand now: 60 ps for the top on the setup side of every engine port, 5 ps on the hold side of the inputs and
20 ps of the outputs, and 700 ps outside for the slice's reset.

=======  ======  ==========  ==========  =========
Mode     Corner  Setup WNS   Hold WNS    Result
=======  ======  ==========  ==========  =========
func     SS      +17.7 ps    +23.3 ps    PASS
func     FF      +145.8 ps   +6.6 ps     PASS
ring     SS      +1662.5 ps  +23.3 ps    PASS
ring     FF      +2065.3 ps  +6.6 ps     PASS
shift    SS      +4359.9 ps  +23.3 ps    PASS
shift    FF      +5181.3 ps  +6.6 ps     PASS
=======  ======  ==========  ==========  =========

Every slice port meets its budget in all eight places. The thinnest margins at SS (func):

.. code-block:: text

   budget                       dir    side   pins worst pin                        share     limit    margin
   hull_valid                   input  max       8 u_slice6/hull_valid              444.3     460.0      15.7
   tess_credit                  input  max       8 u_slice6/tess_credit             619.3     638.0      18.7
   xbar_in_data[*]              input  max    1024 u_slice7/xbar_in_data[29]        591.1     600.0       8.9
   scan_in[1]                   input  max       8 u_slice6/scan_in[1]              593.3     600.0       6.7
   tess_data[*]                 output max    1024 u_slice7/tess_data[106]          156.0     224.0      68.0

At FF the engine inputs reach their slices at least 12.7 ps after the mean (hull data of ``u_slice4``), 17.7 ps inside
their 5 ps hold allowance. The runs between f3 and f14 and what each decided are in ``top_port_buffers.rst``. Run f13,
on r25, had ``u_slice5/scan_in[1]`` 14.3 ps over its budget in ``func``, where scan data is timed only so that no
endpoint is left untimed.

Clock insertion and skew
------------------------

``make clock-report`` runs ``scripts/clock_report.tcl`` on the slice alone, the top alone and both levels flat, in
``func`` at SS and FF. It gives the rising-edge arrival at every register clock pin (clock gates, SRAMs and the top's
view of each slice's clock pin included) as minimum, mean and maximum, their spread as skew, and the earliest early
arrival. On r26 and b12 at SS, in ps:

==============================  =======  =======  =======  =======
Group, ``clk``                  Min      Mean     Max      Skew
==============================  =======  =======  =======  =======
slice alone                     206.4    218.2    228.3    21.9
top alone, own registers        449.4    477.4    487.6    38.2
top alone, slice clock pins     274.8    281.0    284.3    9.6
flat, every register            449.4    480.4    494.6    45.2
flat, ``u_slice0``              468.9    480.7    490.9    21.9
==============================  =======  =======  =======  =======

``ring_clk`` spreads 1.3 ps in the slice and 15.5 ps flat. Flat at FF the slices' means lie between 286.6 and 295.1 ps
and the top's own registers' at 287.8 ps. On r16 the east slices were the later ones, by up to 9 ps, which the east
slices' slower engine input buffers answer (``top_port_buffers.rst``). A clock defined on a data port, so that it
reaches no register (``tests/cases/clocks_on_data_port.sdc`` on the slice), fails the report as it must:

.. code-block:: text

   ring_clk   all              133      61.2      62.0      62.5       1.3      57.9
     no register of all is clocked by clk
   CLOCK REPORT FAIL pcx_slice slow: 1 problems

Run k1, on r26 and b12
----------------------

Run k1 measured the core clock arrival of ``ring`` mode, which the clock report does not cover. ``make clock-report``
ran with ``clock_sdc_pcx_slice``, ``clock_sdc_pcx_top`` and ``clock_sdc_flat`` set to the ``ring`` constraints. There
the core clock is generated at the clock mux output, and the timer warned that it has no way from its master:

.. code-block:: text

   [WARNING STA-1062] generated clock clk has a pin with no way from its master ring_clk
   clk        all            72230     341.8     372.9     387.1      45.2     299.2

So the generated clock starts at 0 ps at the mux output (``u_clock_mux.u_mux/Y``), and its arrivals leave out the
path from the ``ring_clk`` port. A session of the router's timer on both levels flat, with ``ring_clk`` created on its
port and propagated through the mux (``ring_access`` 1, ``clk`` 0, the derates of the ``ring`` constraints), gave the
rest:

==================================  ========  ========
Arrival, ps                         SS        FF
==================================  ========  ========
``ring_clk`` port to mux output     222.7     145.2
mux output to mean core register    372.9     234.9
``ring_clk`` port to mean, sum      595.6     380.1
==================================  ========  ========

In ``func`` the mux output is 107.3 ps after the ``clk`` port at SS, and the mean register 480.4 ps, so the tree
below the mux takes 373.1 ps there against 372.9 ps in ``ring``. The one-off constraints and script of this session
live in the build folder and are not part of the project. Inside the block the core port delays count from the core
clock's own mean register and the crossings are bounded without clock latency, so the omission moves no port delay
against its registers. It changes the arrival that the chip must be told, which the integration notes give as the sum.

Run f3, on top run r5
---------------------

Top run r5 (``runs/top_route.rst``) and the routed slice of 23:40, against the slice's constraints as they stand now:
20 ps each way at the engine ports in func and ring, and 6 ns outside with the same engine margin in shift.

=======  ======  ==========  ==========  =========
Mode     Corner  Setup WNS   Hold WNS    Result
=======  ======  ==========  ==========  =========
func     SS      +18.8 ps    +18.7 ps    PASS
func     FF      +143.2 ps   +6.0 ps     PASS
ring     SS      +1530.2 ps  +18.7 ps    PASS
ring     FF      +1987.8 ps  +6.0 ps     PASS
shift    SS      +4062.8 ps  +18.7 ps    PASS
shift    FF      +5050.3 ps  +6.0 ps     PASS
=======  ======  ==========  ==========  =========

Every slice port meets its budget in all eight places, and each slice keeps its delivery share (func SS):

.. code-block:: text

   budget                       dir    side   pins worst pin                        share     limit    margin
   head_work[*]                 output max     104 u_slice4/head_work[7]            104.8     150.0      45.2
   hull_data[*]                 input  max    1024 u_slice6/hull_data[90]           415.1     420.0       4.9
   hull_data[*]                 input  min    1024 u_slice3/hull_data[93]            -3.2     -20.0      16.8
   pop_valid                    input  max       8 u_slice5/pop_valid               445.5     600.0     154.5
   tess_credit                  input  max       8 u_slice6/tess_credit             596.8     598.0       1.2
   tess_data[*]                 output max    1024 u_slice4/tess_data[67]           196.1     264.0      67.9
   xbar_in_data[*]              input  max    1024 u_slice4/xbar_in_data[86]        540.9     600.0      59.1
   xbar_out_data[*]             output max    1024 u_slice5/xbar_out_data[124]      121.4     150.0      28.6

The engine inputs are wired straight from the die port to the slice pin, so the top's own share there is under 2 ps.
Their share is the offset of that slice's register mean from the mean over all 72,198 registers, from which the
top's port delays count (func SS: 490.9 ps; ``u_slice6`` 477.7, ``u_slice3`` and ``u_slice7`` 496.9). The thinnest
margins, 1.2 ps at ``tess_credit`` and 4.9 ps at ``hull_data``, leave no room for a port buffer at the top. In shift
the ring chain input of ``u_slice7`` takes 5,602.7 ps of its 6,000 (26 repeaters from the west edge).

Run f2, on top run r3
---------------------

On r3, with the shift budgets as they were (5 ns outside, no engine margin), func SS missed setup at ``scan_out[24]``
by 12.8 ps, timed in func with 100 ps outside, where the top's own session had it met. Chain 6 of ``u_slice2`` leaves
the die on the west edge, 12 repeaters and about 380 um away:

.. code-block:: text

   u_slice2/u_egress.arrival_data[67]$_DFF_P_/CLK   468.37   clock arrival
   u_slice2/port_buffer_2162139/Y                   552.68
   rebuffer5918/Y                                  1208.14
   scan_out[24] (output)                           1216.61   data arrival, required 1203.78
                                                    -12.83   slack (VIOLATED)

Flat, the output delay counts from the mean over every register, about 11 ps ahead of the top's own registers. A
second repair on extracted wires with 30 ps in hand (r5) closed it. Shift failed on budgets only:
``u_slice7/scan_in[8]`` at 5,602.7 ps against 5,000, and the engine inputs' hold side at -3.2 ps against 0.

Run f1, on top run r2
---------------------

Top run r2 against the slice's constraints as they were before (engine budgets with no margin). Setup met in every
mode (func SS +5.2 ps), and every spine budget met, but hold missed at FF inside the slices by 11.4 ps, and 1,168
engine input pins were over budget by up to 14 ps:

.. code-block:: text

   hull_data[477] (in)                              243.69   input delay 0 at the mean arrival, early
   u_slice3/port_buffer_441981/Y, hold3229/Y, hold3230/Y
   u_slice3/u_ingress.in_data[93]$_DFF_P_/D         280.53   data arrival
   u_slice3/u_ingress.in_data[93]$_DFF_P_/CLK       289.38   clock arrival, late, with 8 ps uncertainty
                                                    -11.45   slack (VIOLATED)
   u_slice1/tess_credit           input  max share 592.0 limit 578.0 over by 14.0

The slice's hold padding at its engine inputs had been sized against its own clock of about 126 ps at FF. Flat, the
same registers sit about 280 ps deep, and the 5% early and late derates on that depth open a 39 ps gap between the
reference and the capture clock (242.6 against 281.8 ps, the means over all registers). The slice's engine budgets
now keep 20 ps each way for it.

A budget file with the spine outputs tightened to 800 ps outside (``tests/cases/slice_budget_tight.sdc``, func SS on
r2) made the check fail, as it must:

.. code-block:: text

   xbar_out_data[*]             output max    1024 u_slice5/xbar_out_data[36]       120.1      62.0     -58.1
   FLAT FAIL func slow: 1056 pins over their budget

Not checked here: the slice's own internal paths against its own constraints (they are timed flat, under the top's
constraints), and a typical corner.
