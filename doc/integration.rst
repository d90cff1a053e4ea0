Jorhat-PCX integration notes
============================

Jorhat-PCX is one hard block of 858.0 x 286.0 um in ASAP7, placed between the four north and the four south geometry
engines. Engines 0 to 3 connect on the north edge and engines 4 to 7 on the south edge, each engine's ports above or
below its own slice. The ring, ``ring_clk`` and ``ring_rst_n`` enter on the east edge, scan and test on both short
edges, and ``clk`` and ``rst_n`` on the north edge at the die centre. The ports and their behaviour are given in the
interface specification, and the die-port delays in the Jorhat-PCX specification (Budgets). The block is built from one
slice partition, ``pcx_slice``, placed eight times, whose port budgets are given below.

Figures name the run that made them (``runs/README.rst``). Release 1.5's layouts are those of its release run z10.
Run z11, one ``make signoff`` in a clean clone that built both levels again to release 1.5's recorded SHA-256, made the
clock arrivals, budget margins, power and IR figures and gate-level checks below, on sign-off's parasitics. The scan
table gives release 1.5's chains. A figure that was not measured on release 1.5 names its release.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 889 ps
     - Core network in ``func`` mode, shared with the hull stages and tessellators
   * - ``ring_clk``
     - 5 ns
     - Ring in every mode, and core network, hull stages and tessellators in ``ring`` mode
   * - Both
     - 10 ns
     - ``shift`` mode

``clk`` and ``ring_clk`` are asynchronous to each other. Every crossing inside the block has its own synchronizers.

Engine clock arrival
~~~~~~~~~~~~~~~~~~~~

The die-port delays count from the mean clock arrival at the block's registers, and the engine port registers are the
boundary registers of the slices. The chip must therefore clock the hull stages' and tessellators' port registers with
that arrival after the edge at the block's ``clk`` port, or after the edge at its ``ring_clk`` port in ``ring`` mode.
The figures are rising-edge arrivals with propagated clocks, extracted wires and 5% derates, late unless noted. They
belong to the present core clock tree and change with it.

.. list-table::
   :header-rows: 1

   * - Arrival, ps
     - SS
     - FF
     - Run
   * - ``clk`` port to the mean of every register, the reference of the die-port delays
     - 554.2
     - 332.7
     - z11
   * - ``clk`` port to the mean of one slice, lowest and highest of the eight
     - 549.4 to 558.2
     - 329.4 to 335.9
     - z11
   * - ``clk`` port to the mean of the spine's registers, the reference in the top's own timing
     - 552.3
     - 325.1
     - z11
   * - ``clk`` port to the earliest and the latest register
     - 522.1 to 567.4
     - 315.0 to 354.2
     - z11
   * - ``clk`` port to the mean of every register, early
     - 475.0
     - 287.4
     - z11
   * - Clock mux output to the mean of every core register, ``ring`` mode
     - 442.7
     - 268.1
     - z11

The first four rows come from ``make clock-report`` in z11 (``scripts/clock_report.tcl``, flat, ``func``). The early
row and the ``ring`` row come from flat timing in z11 (``make flat-timing``, ``func`` and ``ring``), whose means leave
out the clock gates and SRAMs. Release 1.3's reference was 550.0 ps at SS and 335.3 ps at FF (r33). Release 1.5 built
the core clock tree again, with the trunk trim's new lag windows and masters, spare flops on the tree's leaves and the
slice's reset register one level up its tree, and moved the reference by +4.2 ps at SS and -2.6 ps at FF.

The ``ring`` constraints generate the core clock at the mux output without the latency ahead of it, so the ``ring``
row counts from the mux output. The ``ring_clk`` port to the mux output was not measured on release 1.5. On release
1.0's layouts, before the entry cell at the ``ring_clk`` pin, it took 222.7 ps at SS and 145.2 ps at FF, with
``ring_clk`` propagated through the mux (run k1).

An engine clocked away from the reference arrival takes the difference out of the die-port slack. The engine ports'
least margins in release 1.5, in ps, with an engine clocked at the reference:

==========================================  ================  ==========================  ==========================
Margin                                      Taken by engines  Flat timing (z11)           Top's sign-off (z11)
==========================================  ================  ==========================  ==========================
hull and credit inputs' setup at SS         clocked late      +15.8 (``tess_credit``)     +18.8 (``tess_credit``)
tessellator outputs' hold at FF             clocked late      +22.0 (``tess_data``)       +54.0 (``tess_data``)
tessellator outputs' setup at SS            clocked early     +49.3 (``tess_data``)       +95.0 (``tess_data``)
hull and credit inputs' hold at FF          clocked early     +9.8 (``tess_credit``)      +4.2 (``tess_credit``)
==========================================  ================  ==========================  ==========================

Sign-off times the top with the slices' timing views and its own reference register, flat timing both levels
together (``runs/flat_timing.rst``). An engine clocked more than 4.2 ps ahead of the reference at FF therefore takes
the credit inputs below the top's signed-off hold. Typical-corner arrivals were not measured.

Clock mux and ``ring_access``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``pcx_clock_mux`` is one AO22 cell that selects ``clk`` when ``ring_access`` is 0 and ``ring_clk`` when it is 1. It
is not glitch-free, so a change of ``ring_access`` can put a runt pulse on the whole core network. The change must be
made inside a core reset:

1. Assert ``rst_n`` with the present core clock running and hold it for at least 40 ns, so that the reset is in
   effect at every port.
2. Change ``ring_access``, and switch the hull stages and tessellators to the clock of the new mode.
3. Hold ``rst_n`` for at least another 40 ns with the new clock running, then release it.

``ring_rst_n`` need not be asserted, because the ring stations run on ``ring_clk`` in both modes. No run switched
``ring_access`` in simulation. The testbench sets it only at the start of a run, inside the first reset.

Resets
------

``rst_n`` and ``ring_rst_n`` are active low and may be asserted and released asynchronously. Each must be held low for
at least 8 ``ring_clk`` cycles (40 ns) with ``ring_clk`` running and, in ``func`` mode, ``clk`` as well. The hull stages
and tessellators must be reset by the same ``rst_n`` as the block, because the block restarts beat framing, sequence
numbers and beat credits at a core reset.

After the release of ``rst_n``, ``hull_ready`` rises within 8 core cycles and the hull stages wait for it. A ring
access to a core register is answered normally if its request enters ``ring_in`` at ``ring_clk`` edge 8 after the
release or later. After the release of ``ring_rst_n`` the first ring request may be sampled at ``ring_clk`` edge 8, and
the requester drives idle flits until then. Each rule counts from the release of its own reset, and a ring access
needs both. Either reset may be applied alone, and the order of release is free. The interface specification
(Resets) gives what each reset clears.

The top testbench holds its mid-run resets for 40 ns and makes its first ring access after them at edge 8 (sign-off
``bench``, run z11). The gate-level reset check of release 1.5's routed top passed with a reset of 8 ring cycles (``make
reset-top`` in z11). On the earlier layout of run c2 the same check failed with 5 (``runs/gate_checks.rst``).

Static inputs
-------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``ring_access``
     - ``test_mode``
     - ``scan_en``
   * - ``func``
     - 0
     - 0
     - 0
   * - ``ring``
     - 1
     - 0
     - 0
   * - ``shift``
     - 0
     - 1
     - 1

The mode inputs must be stable in each mode. ``ring_access`` changes only as given above.

Ring bring-up
-------------

The ring takes one access at a time. A requester drives idle flits (all zero) on ``ring_in``, sends one request, and
waits for the response on ``ring_out`` before the next one. Each station adds one ``ring_clk`` cycle to the round
trip, and an access to a core register adds the two synchronizer crossings.

A bring-up sequence is:

1. Start ``ring_clk``, and ``clk`` in ``func`` mode, with ``ring_access`` set for the mode, and hold ``rst_n`` and
   ``ring_rst_n`` low for at least 40 ns.
2. Release both resets and drive idle flits for 8 ``ring_clk`` cycles.
3. Read STATION (address 0x00) of stations 8 and 0 to 7. Each answers with its own number.
4. Set DEST_ENABLE if fewer than eight tessellators are in use, then start the hull stages.

A request for a station above 8 comes back from the top station as an error response. A request sent while another is
in flight may come back as an error response.

If a sequence number never arrives, the block stalls with live heads waiting. Read NEXT_SEQ and HEAD_0 to HEAD_7 to
find the slice that holds the next patch, then either write NEXT_SEQ to that patch's tag or write RETIRE_HEAD to drop
a head that must not be delivered.

Scan
----

Shift runs at 100 MHz (10 ns on both clocks) with ``test_mode`` and ``scan_en`` at 1 and ``ring_access`` at 0. No
chain mixes clocks. The lengths and edges are those of release 1.5's layouts, whose spare flops
joined the chains beside their nearest registers, so a slice's core chains differ by up to 12 flops.

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bit
     - Chain
     - Clock
     - Flops
     - Ports
   * - 9e + 0, e = 0, 1, 4, 5
     - Core chain 0 of slice e
     - ``clk``
     - 1,097
     - West edge
   * - 9e + 1, e = 0, 1, 4, 5
     - Core chain 1 of slice e
     - ``clk``
     - 1,090
     - West edge
   * - 9e + 2, e = 0, 1, 4, 5
     - Core chain 2 of slice e
     - ``clk``
     - 1,089
     - West edge
   * - 9e + 3, e = 0, 1, 4, 5
     - Core chain 3 of slice e
     - ``clk``
     - 1,091
     - West edge
   * - 9e + 4, e = 0, 1, 4, 5
     - Core chain 4 of slice e
     - ``clk``
     - 1,089
     - West edge
   * - 9e + 5, e = 0, 1, 4, 5
     - Core chain 5 of slice e
     - ``clk``
     - 1,085
     - West edge
   * - 9e + 6, e = 0, 1, 4, 5
     - Core chain 6 of slice e
     - ``clk``
     - 1,091
     - West edge
   * - 9e + 7, e = 0, 1, 4, 5
     - Core chain 7 of slice e
     - ``clk``
     - 1,095
     - West edge
   * - 9e + 0, e = 2, 3, 6, 7
     - Core chain 0 of slice e
     - ``clk``
     - 1,097
     - East edge
   * - 9e + 1, e = 2, 3, 6, 7
     - Core chain 1 of slice e
     - ``clk``
     - 1,090
     - East edge
   * - 9e + 2, e = 2, 3, 6, 7
     - Core chain 2 of slice e
     - ``clk``
     - 1,089
     - East edge
   * - 9e + 3, e = 2, 3, 6, 7
     - Core chain 3 of slice e
     - ``clk``
     - 1,091
     - East edge
   * - 9e + 4, e = 2, 3, 6, 7
     - Core chain 4 of slice e
     - ``clk``
     - 1,089
     - East edge
   * - 9e + 5, e = 2, 3, 6, 7
     - Core chain 5 of slice e
     - ``clk``
     - 1,085
     - East edge
   * - 9e + 6, e = 2, 3, 6, 7
     - Core chain 6 of slice e
     - ``clk``
     - 1,091
     - East edge
   * - 9e + 7, e = 2, 3, 6, 7
     - Core chain 7 of slice e
     - ``clk``
     - 1,095
     - East edge
   * - 9e + 8, e = 0, 1, 4, 5
     - Ring chain of slice e
     - ``ring_clk``
     - 135
     - West edge
   * - 9e + 8, e = 2, 3, 6, 7
     - Ring chain of slice e
     - ``ring_clk``
     - 135
     - East edge
   * - 72
     - Top core chain 0
     - ``clk``
     - 701
     - West edge
   * - 73
     - Top core chain 1
     - ``clk``
     - 696
     - West edge
   * - 74
     - Top core chain 2
     - ``clk``
     - 718
     - East edge
   * - 75
     - Top core chain 3
     - ``clk``
     - 709
     - East edge
   * - 76
     - Top ring chain
     - ``ring_clk``
     - 138
     - East edge

That is 73,858 scan flops in 77 chains, and the longest chain takes 1,097 shift cycles. The hand-off holds a chain file
for each level (``pcx_slice_scan.txt`` and ``pcx_top_scan.txt``), traced in the final netlist by
``scripts/scan_chains.py``: each chain's ports and their die edges, its clock, its length, the count of inverting stages
from ``scan_in`` to ``scan_out`` (every flop's ``QN`` output included), and its flops in shift order. At the top a
slice's chain appears as one part, which the slice's file lists. ``make handoff`` checks the table above against the
top's file (``scripts/check_scan_table.py``). Between a die port and its slice pin a scan path holds buffers and an even
number of inverters (up to 4, on 50 of the 144 slice scan paths in z11's top), so the polarity at the slice is kept. The
die-port delays in ``shift`` are 4 ns on every port. The gate-level shift through all 77 chains passed on release 1.5's
top (``make scan-shift-top`` in z11).

Power
-----

The slice's grid has M1 and M2 rails, M5 vertical and M6 horizontal straps, and its M6 straps (0.288 um, one of each
supply every 5.4 um) are its supply pins. The top adds M7 vertical straps (0.544 um, 10.8 um pitch) that land on the
slices' M6 pins, M8 horizontal straps and M9 vertical straps, each 1.6 um wide with 25 um between two straps of one
supply. The top's supply pins are its 35 VDD and 35 VSS straps on M9, over the full height of the die, each VDD strap
3.2 um from a VSS strap.

The static IR-drop limit of 3% of the supply is shared between the levels, because their drops add at every cell.
Sign-off fed each level over the whole length of its supply pins, since no feed points are configured: the top along
every M9 strap, and the slice along every M6 strap. The chip's bumps or grid must therefore reach every M9 strap of the
block at the 25 um pitch and along its length. A sparser bump array, such as one point every 50 um on each supply, has
not been analysed.

=====  ========  ====================  =====================================================  ======
Level  Share     Drop, VDD and VSS     Power at SS, ``workload`` activity                     Run
=====  ========  ====================  =====================================================  ======
Slice  1%        0.28%, 0.35%          25.2 mW, each SRAM 3.2 mW from its view and 2 mW more  z11
Top    2%        0.90%, 1.27%          211.6 mW with the eight slices                         z11
Sum    3%        1.18%, 1.62%
=====  ========  ====================  =====================================================  ======

The drops rest on the SRAM's assumed 2 mW and are estimates. Sign-off's power counts each SRAM at the power of its
typical-only view (3.165 mW under the ``workload`` activity) and adds the assumed 2 mW, so the SRAMs take 20.7 mW of the
slice's 25.2 mW (z11, ``runs/power_groups.rst``).

Port drivers and loads
----------------------

The block's constraints assume that every die input is driven by BUFx4_ASAP7_75t_R and that every die output drives
5 fF. Each engine port has a buffer of the top next to it in the 5 um die margin, so the engine ports load and drive
as single cells. Every engine output is driven by BUFx4_ASAP7_75t_L. The engine inputs load the chip as follows:

========================================================  ====================  ==========
Engine inputs                                             Buffer                Pin at SS
========================================================  ====================  ==========
``tess_credit`` of every slice                            BUFx4_ASAP7_75t_L     0.53 fF
``hull_data`` and ``hull_tag`` of every slice             HB2xp67_ASAP7_75t_L   0.47 fF
``hull_valid`` of every slice                             BUFx4_ASAP7_75t_R     0.51 fF
========================================================  ====================  ==========

The pin capacitances are the kit's SS Liberty figures, and the wire to the port is not included. Inside the block
every slice input is taken as driven by BUFx4_ASAP7_75t_R and every slice output as loaded with 6 fF, the 5 fF die
load and a stub, or the first spine repeater and its wire.

Partition port budgets
----------------------

The slice's constraints (``constraints/pcx_slice_func.sdc``, ``_ring.sdc`` and ``_shift.sdc``) are the partition
constraint set, and the same netlist meets them in all eight places. Each port delay counts from the mean clock
arrival at the slice's own registers. On the setup side the slice's share and the share outside (the top, and the
engine or the other slice beyond it) add up to the period less the 27 ps setup uncertainty. On the hold side they add
up to the 8 ps hold uncertainty: the share outside is the minimum port delay, and a negative one lets an input arrive
that much before the mean, or lets the receiver of an output take that much hold.

================  ==============================================================  ===  ============
Group             Ports                                                           Dir  Clock
================  ==============================================================  ===  ============
hull in           ``hull_valid``, ``hull_data``, ``hull_tag``                     in   ``clk``
hull out          ``hull_ready``                                                  out  ``clk``
tessellator out   ``tess_valid``, ``tess_data``                                   out  ``clk``
tessellator in    ``tess_credit``                                                 in   ``clk``
spine head        ``head_valid``, ``head_tag``, ``head_cull``, ``head_work``      out  ``clk``
spine pop         ``pop_valid``, ``pop_cull``, ``pop_dest``                       in   ``clk``
crossbar out      ``xbar_out_valid``, ``xbar_out_dest``, ``xbar_out_data``        out  ``clk``
crossbar in       ``xbar_in_valid``, ``xbar_in_data``                             in   ``clk``
egress            ``egress_free``, ``egress_taken``                               out  ``clk``
ring in           ``ring_in``                                                     in   ``ring_clk``
ring out          ``ring_out``                                                    out  ``ring_clk``
scan core in      ``scan_in[7:0]``                                                in   ``clk``
scan core out     ``scan_out[7:0]``                                               out  ``clk``
scan ring in      ``scan_in[8]``                                                  in   ``ring_clk``
scan ring out     ``scan_out[8]``                                                 out  ``ring_clk``
core reset        ``rst_n``                                                       in   ``clk``
ring reset        ``ring_rst_n``                                                  in   ``ring_clk``
slice_id          ``slice_id``                                                    in   ``clk``
================  ==============================================================  ===  ============

``clk`` and ``ring_clk`` are clocks, and ``test_mode`` and ``scan_en`` are set by case analysis in each mode, so these
four ports have no budget. The figures outside the slice follow from the requirements:

* Engine ports leave outside the die-port delay (400 ps for the hull stage, 578 ps for the tessellator) and 60 ps for
  the top, which spends them on its port buffer (up to 38 ps at SS) and on the offset between a slice's own mean clock
  arrival and the block's (up to 13 ps). The slice keeps 889 - 27 - 460 = 402 ps and 889 - 27 - 638 = 224 ps. On the
  hold side the inputs leave 5 ps and the outputs 20 ps, because the top clocks the slices ahead of its own registers.
* Spine outputs keep 150 ps in the slice for a register driving its pin, and spine inputs 262 ps, which covers the
  hold buffers that an input needs at FF. The top has 889 - 27 - 150 = 712 ps and 600 ps for the spine wire and
  logic.
* Ring links keep 1,973 ps in each slice, which leaves 5,000 - 27 - 2 x 1,973 = 1,027 ps for the top's wire between
  two stations, against the die ports' 2.5 ns.
* ``rst_n`` leaves 700 ps outside for the distribution from the spine centre, whose wire to a corner slice took up to
  604 ps. ``slice_id`` is tied at the top and gets 100 ps, which keeps its path into the ring station inside the
  889 ps bound of the clock crossing.
* Scan ports take the spine's or the ring's figures in ``func`` and ``ring``. In ``shift`` every port leaves 6 ns
  outside, the die ports' 4 ns and 2 ns for the scan wires from the end zones, and the slice keeps
  10,000 - 27 - 6,000 = 3,973 ps.

Beside each budget stands the least margin of flat timing in run z11 (release 1.5's top with its slice in all eight
places, in ps) over the eight instances and every pin of the group. Flat timing judges an input by the time outside,
from the instance's mean register arrival to the slice pin, and an output by the time in the slice, from that mean to
the pin. ``make flat-timing`` writes the figures to ``build/pcx_top/flat/port_budgets.rpt``
(``scripts/port_budgets.py``).

``func``, period 889 ps on both ``clk`` and the engines:

================  ======  ========  ======  ========  ========  ========  =======  =======
Group             Setup             Hold              z11 setup           z11 hold
----------------  ----------------  ----------------  ------------------  ----------------
\                 Slice   Outside   Slice   Outside   SS        FF        SS       FF
================  ======  ========  ======  ========  ========  ========  =======  =======
hull in           402     460       13      -5        +11.0     +34.2     +31.3    +17.4
hull out          402     460       28      -20       +251.6    +333.4    +97.9    +31.0
tessellator out   224     638       28      -20       +78.2     +154.0    +54.9    +12.9
tessellator in    224     638       13      -5        +22.2     +39.5     +26.7    +15.9
spine head        150     712       8       0         +43.0     +101.3    +49.1    +23.5
spine pop         262     600       8       0         +15.9     +271.0    +128.2   +55.5
crossbar out      150     712       8       0         +30.7     +93.2     +49.6    +23.9
crossbar in       262     600       8       0         +52.6     +299.9    +87.4    +34.8
egress            150     712       8       0         +58.8     +110.5    +49.2    +23.4
ring in           1973    3000      8       0         +2529.3   +2748.6   +101.0   +50.7
ring out          1973    3000      8       0         +1816.9   +1908.9   +74.9    +34.0
scan core in      262     600       8       0         +96.1     +269.9    +70.1    +33.7
scan core out     150     712       8       0         +15.5     +86.9     +64.0    +31.2
scan ring in      1973    3000      8       0         +2562.7   +2706.4   +74.4    +36.1
scan ring out     1973    3000      8       0         +1826.8   +1906.2   +104.3   +45.7
core reset        162     700       8       0         +149.6    +436.4    +182.9   +89.3
ring reset        1973    3000      8       0         +2094.3   +2516.0   +158.0   +75.1
slice_id          762     100       8       0         tied      tied      tied     tied
================  ======  ========  ======  ========  ========  ========  =======  =======

``ring``, core network and engines on the 5 ns ring clock, every delay kept in ps:

================  ======  ========  ======  ========  ========  ========  =======  =======
Group             Setup             Hold              z11 setup           z11 hold
----------------  ----------------  ----------------  ------------------  ----------------
\                 Slice   Outside   Slice   Outside   SS        FF        SS       FF
================  ======  ========  ======  ========  ========  ========  =======  =======
hull in           4513    460       13      -5        +12.8     +34.5     +33.2    +17.6
hull out          4513    460       28      -20       +4362.6   +4444.4   +97.9    +31.0
tessellator out   4335    638       28      -20       +4189.2   +4265.0   +54.9    +12.9
tessellator in    4335    638       13      -5        +24.1     +39.7     +28.6    +16.1
spine head        4261    712       8       0         +4154.0   +4212.3   +49.1    +23.5
spine pop         4373    600       8       0         +15.9     +270.9    +128.2   +55.5
crossbar out      4261    712       8       0         +4141.7   +4204.2   +49.6    +23.9
crossbar in       4373    600       8       0         +52.5     +299.8    +87.4    +34.9
egress            4261    712       8       0         +4169.8   +4221.5   +49.2    +23.4
ring in           1973    3000      8       0         +2529.3   +2748.6   +101.0   +50.7
ring out          1973    3000      8       0         +1816.9   +1908.9   +74.9    +34.0
scan core in      4373    600       8       0         +98.0     +270.1    +72.0    +33.9
scan core out     4261    712       8       0         +4126.5   +4197.9   +64.0    +31.2
scan ring in      1973    3000      8       0         +2562.7   +2706.4   +74.4    +36.1
scan ring out     1973    3000      8       0         +1826.8   +1906.2   +104.3   +45.7
core reset        4273    700       8       0         +149.6    +436.4    +182.9   +89.3
ring reset        1973    3000      8       0         +2094.3   +2516.0   +158.0   +75.1
slice_id          4873    100       8       0         tied      tied      tied     tied
================  ======  ========  ======  ========  ========  ========  =======  =======

``shift``, every clock 10 ns:

================  ======  ========  ======  ========  ========  ========  =======  =======
Group             Setup             Hold              z11 setup           z11 hold
----------------  ----------------  ----------------  ------------------  ----------------
\                 Slice   Outside   Slice   Outside   SS        FF        SS       FF
================  ======  ========  ======  ========  ========  ========  =======  =======
hull in           3973    6000      13      -5        +1951.0   +1974.2   +31.3    +17.4
hull out          3973    6000      28      -20       +3822.6   +3904.4   +97.9    +31.0
tessellator out   3973    6000      28      -20       +3827.2   +3903.0   +54.9    +12.9
tessellator in    3973    6000      13      -5        +1962.2   +1979.5   +26.7    +15.9
spine head        3973    6000      8       0         +3866.0   +3924.3   +49.1    +23.5
spine pop         3973    6000      8       0         +5415.9   +5671.0   +128.2   +55.5
crossbar out      3973    6000      8       0         +3853.7   +3916.2   +49.6    +23.9
crossbar in       3973    6000      8       0         +5452.6   +5699.9   +87.4    +34.8
egress            3973    6000      8       0         +3881.8   +3933.5   +49.2    +23.4
ring in           3973    6000      8       0         +5529.3   +5748.6   +101.0   +50.7
ring out          3973    6000      8       0         +3816.9   +3908.9   +74.9    +34.0
scan core in      3973    6000      8       0         +1596.1   +1769.9   +70.1    +33.7
scan core out     3973    6000      8       0         +3838.5   +3909.9   +64.0    +31.2
scan ring in      3973    6000      8       0         +1662.7   +1806.4   +74.4    +36.1
scan ring out     3973    6000      8       0         +3826.8   +3906.2   +104.3   +45.7
core reset        3973    6000      8       0         +5449.6   +5736.4   +182.9   +89.3
ring reset        3973    6000      8       0         +5094.3   +5516.0   +158.0   +75.1
slice_id          3973    6000      8       0         tied      tied      tied     tied
================  ======  ========  ======  ========  ========  ========  =======  =======

Every group meets its budget in every mode at both corners, so no group is a miss. The thinnest margins are the ``func``
setup at SS of ``hull_data[126]`` of ``u_slice4`` (11.0 ps), ``scan_out[4]`` of ``u_slice7`` (15.5 ps) and ``pop_valid``
of ``u_slice0`` (15.9 ps), and the FF hold of ``tess_data[38]`` of ``u_slice3`` (12.9 ps). ``slice_id`` is tied by cells
of the top, so no path reaches its pins in flat timing and its budget is checked only in the slice's own sign-off.

Hand-off views
--------------

``make handoff`` writes, for each level, the GDS (the top's with the slice merged in all eight places), the abstract
LEF, a Liberty timing view for each of the slow, typical and fast corners, the routed netlist, the SPEF, the floorplan
DEF with its pins, and the constraints of the three modes, together with the flat timing reports. The GDS is merged by
KLayout from the final DEF and the kit's cell layouts. The abstract keeps the shapes within a micron of the edge as
drawn. Each timing view is written by the router's timer from the final database, that corner's libraries, the SPEF
and the ``func`` constraints without their driving cells. ASAP7 has one set of extraction rules, so one SPEF serves
every corner. The SRAMs are the kit's fakeram7_64x256, which has no layout and a typical-only timing view, so their
cells are empty in the GDS and every figure that rests on their timing or power is an estimate.

.. list-table::
   :header-rows: 1

   * - View
     - Levels
   * - GDS
     - ``pcx_slice``, and ``pcx_top`` with ``pcx_slice`` merged in all eight places
   * - LEF
     - ``pcx_slice``, ``pcx_top``
   * - Liberty, slow, typical and fast
     - ``pcx_slice``, ``pcx_top``
   * - Verilog netlist
     - ``pcx_slice``, ``pcx_top``
   * - SPEF, one set for every corner
     - ``pcx_slice``, ``pcx_top``
   * - Floorplan DEF with pins
     - ``pcx_slice``, ``pcx_top``
   * - SDC, ``func``, ``ring`` and ``shift``
     - ``pcx_slice``, ``pcx_top``
   * - Port budgets (the slice's constraints of the three modes)
     - ``pcx_slice``
   * - Flat timing reports, every mode at SS and FF
     - both levels flat

``make handoff RUN=NAME`` builds every view from the routed layouts and writes them to ``build/handoff`` with a
manifest (``MANIFEST.tsv``) of each file's size, SHA-256, run and commit. The SRAM timing views are the kit's
typical-only fakeram7_64x256 models, so any figure that rests on them is an estimate, and the manifest marks every
timing view and timing report as one. The top's timing views are written from the slice's, one corner a session.
They hold the functional mode only. Their setup and hold constraints include the 5% derates of the constraints, and
their clock-to-output delays do not, so a timer that reads them must derate cell delays by 5% each way and leave the
constraints as they are. The views are written from the parasitics that sign-off extracts.

The views carry no margin. The slice's view reduces the slice's wire from its ``clk`` pin to its first clock buffer
(about 68 um) to a pin capacitance of about 10 fF, which the top's column buffers drive more slowly than the wire
itself, so through the views the slices' registers see their clock later than in flat timing of both levels. On
release 1.5's layouts without a slice entry cell the views read the engine inputs' setup and the engine outputs' hold
up to 2.34, 2.02 and 1.14 ps optimistic against flat timing at SS, TT and FF, and the inputs' hold and outputs' setup
up to 1.09 ps optimistic against sign-off at SS, where sign-off's timer reads the slices' late clock 1.2 ps later
than the router's (run hv16-1, ``runs/views.rst``). An entry cell at the slice's ``clk`` pin took the flat figures
to 0.31 ps but cost the top's engine ports about 20 ps of setup and hold together, so release 1.5 has none.

``make handoff`` checks the views at every engine port against two references (``make view-check``,
``runs/views.rst``): sign-off, and flat timing of both levels on their own parasitics. A parent netlist that holds
the top as its view is timed with each port where the reference put it, at SS, TT and FF, and again with ``clk``
driven one size weaker and one size stronger than the constraints' cell against the routed top with the same driver.
The check fails where a view is more optimistic than these limits, in ps:

===============================================  ===========  =====  =====  =====
Checks                                           Reference    SS     TT     FF
===============================================  ===========  =====  =====  =====
engine inputs' setup, engine outputs' hold       flat timing  2.4    2.1    1.2
engine inputs' hold, engine outputs' setup       sign-off     1.3    1.0    1.0
every other check                                either       1.0    1.0    1.0
===============================================  ===========  =====  =====  =====

A parent that times the top by its views should keep those margins at the engine ports. The engine inputs are
``hull_valid``, ``hull_data``, ``hull_tag`` and ``tess_credit``, the engine outputs ``hull_ready``, ``tess_valid`` and
``tess_data``. Each of the top's clock ports drives a buffer at its pin, so the top view's ``clk`` pin is a gate's
input and the wire to the clock mux lies inside the view's arcs. The hand-off's ``views/`` folder holds the measured
figures of release 1.5's views.

Spare cells and metal-only fixes
--------------------------------

Both levels hold clusters of spare cells (specification, Floorplan, Spare cells). In release 1.5 the slice has 23
clusters with 46 spare flops on ``clk`` and 2 on ``ring_clk``, 324 spare cells in all, and the top 33 clusters with 66
and 4, 466 spare cells. Every register lies within 20 um of a spare flop on its own clock. Gate inputs and flop data
inputs are tied low, spare flops are already on their clock's tree and scan chains, and each spare flop's scan enable
net stays within the tree's fanout, so a fix that they can build needs no new cell, placement or clock tree. Every spare
of both levels is free in release 1.5.

A spare is free while its inputs sit on its tie net, its output drives nothing but its scan chain, and none of its
nets runs above M3. Releases 1.4.1 and 1.4.2 were such fixes on release 1.4. Their stages, which found the nets to
tap in the routed netlist, rewired the nearest free spares, routed the changed nets with every other wire held and
spliced them into the layout, are kept at commit 6f574c2 and leave release 1.5's main line. A fix on release 1.5
brings back the stages that it uses, and must pass, in one make call from a clean clone:

* ``make release-check``: the rebuilt base layouts equal ``runs/release_1_5.sha256``;
* sign-off of its own configuration at the slice, with a frozen table that keeps ports, pins, pin order, outline,
  clock tree and base layers against the base slice and holds the unchanged masks, equivalence with the changed
  RTL's synthesis and the bench on the changed netlist;
* sign-off of the top's configuration with the changed slice's netlist, GDS, LEF and views in all eight places;
* flat timing in every mode at SS and FF with every slice port in its budget, scan shift of all 77 chains, and the
  view check.

Not checked
-----------

* The clock arrivals were not measured at the typical corner, and the timing views hold ``func`` mode alone.
* A change of ``ring_access`` was not simulated, and the reset length was checked at gate level in ``func`` mode only.
* The IR drop was analysed with each level fed along the whole of its supply pins, not from a bump array, and current
  density was not judged.
* The ``ring`` mode arrival from the ``ring_clk`` port to the clock mux was not measured on release 1.5, since the
  ``ring`` constraints leave it out of the generated core clock.
* ``slice_id`` has no timed path in flat timing.
* The engine ports' margins are given for an engine clocked at the reference. Each engine's own clock error was not
  timed.
