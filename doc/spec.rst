Jorhat-PCX specification
========================

Jorhat-PCX is the tessellation patch distributor of an eight-engine GPU. It sits between the four north and the four
south geometry engines and takes patches from the eight hull stages, processes their tessellation factors, and hands
every patch to one of the eight tessellators in strict global sequence order. The block is built in ASAP7 for a
1.125 GHz core clock (889 ps).

The design has two levels. The partition ``pcx_slice`` is built once and placed eight times as ``u_slice0`` to
``u_slice7``, slice e serving engine e. The top ``pcx_top`` holds the eight slices, the sequencer, the 8x8 crossbar,
the top ring station and the clock, reset and test control. Timing is closed flat with the same slice netlist, LEF and
GDS in all eight places.

The ports, registers and every rule that a testbench checks are given in the interface specification. This document
gives the structure, the floorplan, the clocking and the budgets, and derives the main sizes.

Data flow
---------

A hull stage sends a patch as four 128-bit beats over a valid/ready port, with a 16-bit sequence tag on beat 0. The
slice registers the beats, clamps and rounds the six tessellation factors for the draw's partitioning mode, tests the
outer factors for a cull and computes a work estimate. It then writes the tag, the cull flag and the work into a tag
FIFO of 128 entries and the record into four SRAMs. The entry at the head of the FIFO is offered to the sequencer on
the ``head_*`` port.

The sequencer at the centre of the spine compares the eight heads with the next sequence number. A culled head retires
at once. A live head is granted to the tessellator with the least outstanding work among those that have a record
credit, are enabled and had no grant in the three cycles before. The sequencer pops the source slice with the chosen
destination, the source streams the record over its crossbar bus, the destination's crossbar station registers it,
and the destination slice writes it into its egress buffer. The egress buffer feeds the tessellator over a
credit-based port, one beat per cycle.

A register ring on its own 200 MHz clock threads the top station and the eight slices. It gives access to counters,
error flags, the head tags, the next sequence number and the destination enable mask, for bring-up and for recovery
from a missing sequence number.

Patch record
------------

A record is four beats. Beat b holds dwords 4b to 4b+3, dword 4b in bits 31:0.

=====  ======================
Beat   Dwords (bits 31:0 first)
=====  ======================
0      ID0, ID1, F0, F1
1      F2, F3, F4, F5
2      C0, C1, C2, C3
3      C4, C5, C6, C7
=====  ======================

ID0 bits 1:0 give the domain and bits 3:2 the partitioning. F0 to F5 are FP32 tessellation factors. The rest of ID0,
ID1 and the patch constants C0 to C7 pass through unchanged. The factor rules are given bit for bit in the interface
specification (Factor processing).

Slice
-----

Units
~~~~~

===================  ========================================================================================
Unit                 Function
===================  ========================================================================================
``pcx_ingress``      Hull port with registered ``hull_ready`` and a two-beat skid buffer, six ``pcx_factor``
                     units in two stages, cull test and work estimate
``pcx_factor``       Clamp and round of one factor
``pcx_queue``        Tag FIFO of 128 entries in flops (tag 16, cull 1, work 13 bits), record store in four
                     SRAMs, head prefetch register of 512 bits, ``head_*`` registers
``pcx_send``         Send register of 384 bits for beats 1 to 3, beat 0 bypass, ``xbar_out_*`` registers
``pcx_egress``       ``xbar_in_*`` register, egress buffer of ``EGRESS_BEATS`` beats, tessellator port with a
                     beat credit counter, ``egress_free`` and ``egress_taken`` pulses
``pcx_slice_regs``   Slice register bank on the ring's core-side handshake
``pcx_ring_node``    Ring station on ``ring_clk`` with the request and acknowledge handshake to the core
``pcx_sram``         Wrapper of one fakeram7_64x256 macro
``pcx_clock_gate``   Wrapper of the ICGx1_ASAP7_75t_R clock gate
``pcx_sync``         Two-flop synchronizer
===================  ========================================================================================

Every slice port is registered at the boundary, in and out. The slice learns its station number from the static
input ``slice_id[2:0]``, which the top ties to e, so the netlist is the same in all eight places.

Queue and record store
~~~~~~~~~~~~~~~~~~~~~~

Accepting beat 0 of a patch reserves one tag FIFO entry, whose index e also names the patch's record slot.
When a beat 0 arrives while every entry is held or reserved, that beat and at most one more wait in the skid buffer
and the registered ``hull_ready`` falls. Beats 1 to 3 of a patch that has its entry never wait. A culled patch takes a tag FIFO entry with the cull flag set and writes no record, so its
sequence number still retires in order.

Record e keeps beats 0 and 1 (the west word) in the west SRAM pair and beats 2 and 3 (the east word) in the east
pair. Each pair has two 64x256 SRAMs, and e[6] selects the SRAM and e[5:0] the row. The SRAMs are single port. A head
read takes one SRAM of each pair in one cycle and has priority over a write. A write that meets a head read waits one
cycle in the ingress register that holds its word. Each word stays in that register for two cycles and head reads
come at most once in four cycles, so no separate write buffer is needed.

A live tag becomes visible at the head only after both words of its record are in the SRAMs, so the head prefetch
never reads a row whose write is still waiting. The head prefetch register holds the head's record, so a pop can
send beat 0 and load the send register without waiting for an SRAM read.

Top
---

Sequencer
~~~~~~~~~

``pcx_sequencer`` (``u_sequencer``) registers the eight ``head_*`` buses each cycle. The grant is a one-cycle loop
from registered inputs: a one-hot match of the eight head tags against ``next_seq`` (lowest slice first), the
registered credits and eligibility of the eight destinations, and the registered work ranking. A matching culled head
retires at once. A matching live head is granted to the first eligible destination in the ranking. ``next_seq``
advances by one on every retire and every grant. The rules are stated in the interface specification (Ordering).

After a pop, the source's next head reaches the sequencer four cycles later. The old head stays in the sequencer's
head register for three cycles. It is masked for those three cycles, so neither a ``next_seq`` rewrite nor a forced
retire can act on it twice. A slice is therefore popped at most once in four cycles. This is the reason that the block
sustains one patch per cycle only while no engine supplies more than one of any four consecutive patches.

Outstanding work W[d] of destination d grows by the head's work at a grant and shrinks by the same amount when
``egress_taken`` of d arrives. A FIFO of work values per destination supplies that amount. At most five records are
outstanding per destination (three held by record credits and two in the tessellator's eight beats), and the largest
work is 4,096, so W fits in 16 bits with room to spare.

Ranking
~~~~~~~

``pcx_rank`` orders the eight W values by pairwise comparison. Its result is registered and therefore one cycle
behind the W registers. Equal values are ordered starting from the destination after the one last granted, so light
load spreads over all tessellators instead of favouring destination 0.

Crossbar
~~~~~~~~

``pcx_crossbar`` has eight source buses (``xbar_out_valid``, ``xbar_out_dest[2:0]``, ``xbar_out_data[127:0]``), 132
wires each, running from the source slices to the spine centre. Each destination has one station: an AND-OR of the
eight sources qualified by valid and a destination match, then a register. The eight stations stand together at the
spine centre, where every source bus is shortest to all of them, and each station register drives its destination
slice's ``xbar_in`` pins in the next cycle. The sequencer's three-cycle exclusion
gives each destination at most one source in any cycle. A second match sets the sticky collision flag in the top's
ERRORS register.

Ring
~~~~

The ring carries 48-bit flits on ``ring_clk``. The order is ``ring_in``, top (station 8), slices 3, 2, 1, 0, 4, 5,
6, 7, ``ring_out``, and every station registers the flit, so a flit advances one station per ring cycle. One access is
in flight at a time. The addressed station removes the request, performs it on its register bank through a request
and acknowledge handshake with two-flop synchronizers, and sends the response in the first idle slot. The flit, the
protocol and the register maps are in the interface specification (Ring).

Grant to first beat
-------------------

The grant is decided and registered in cycle 0. The table gives the cycle at whose end each step is registered.

=====  ======================================================================================
Cycle  Step
=====  ======================================================================================
0      Grant decided and registered at the sequencer (``pop_valid``, ``pop_cull``, ``pop_dest``)
1      Pop registered at the source slice's boundary
2      Beat 0 from the head prefetch register into ``xbar_out``, beats 1 to 3 into the send register
3      Beat 0 through the destination's AND-OR into its station register
4      Beat 0 registered at the destination slice's ``xbar_in``
5      Beat 0 written into the egress buffer
6      Beat 0 in the ``tess_data`` output register
7      Beat 0 valid at the tessellator port and taken at the end of the cycle
=====  ======================================================================================

``xbar_out`` streams beats 0 to 3 back to back in cycles 2 to 5. The grant-to-beat latency is 7 cycles against the
limit of 9. Beat 0 must bypass the send register. Without the bypass it reaches ``xbar_out`` one cycle later, the
latency becomes 8 and the credit loop 13 cycles, which breaks the rate below.

Credit loop and egress depth
----------------------------

The sequencer holds ``EGRESS_BEATS/4`` record credits per destination and spends one per grant. The credit returns
with ``egress_free`` when the last beat of the record leaves the egress buffer:

=====  ======================================================================================
Cycle  Step
=====  ======================================================================================
9      Beat 3 leaves the egress buffer into the ``tess_data`` register
10     ``egress_free`` registered at the slice output
11     ``egress_free`` registered at the sequencer input
12     Returned credit usable by the grant decision
=====  ======================================================================================

A credit spent in cycle 0 can therefore be spent again in cycle 12, which makes the loop L = 12 cycles. This holds
while the tessellator takes one beat per cycle, that is while its eight beat credits cover its own return path.

One destination alone must take a record every four cycles, so it needs L / 4 = 3 records in flight and 3 record
credits, which is 12 beats. With ``EGRESS_BEATS`` = 8 it has 2 credits and gets 2 records per 12 cycles, one every six
cycles, which misses the rate. With the bypass missing, L = 13 and 3 credits give one record per 4.33 cycles, which
also misses. ``EGRESS_BEATS`` is therefore 12, and beat 0 bypass is mandatory. The egress buffer is written at most
once per cycle and three records fill it exactly, so an overflow can only follow a fault, which is flagged.

At one grant per cycle the whole block has about L = 12 records between grant and credit return, against 8 x 3 = 24
credits. At least 12 credits are therefore free in any cycle, and they belong to at least four destinations. At most
three destinations are inside their three-cycle exclusion, so a grant is always possible while the tessellators keep
up. With four beats (8 credits in all) the block could not hold one patch per cycle.

Protocol models
---------------

The ordering and credit protocol is checked by two Murphi models in ``model/murphi``, which ``make model`` runs with
Rumur outside CI. Each configuration must finish within five minutes.

The message model (``pcx_messages.m``) treats hull patches, head reports, pops, crossbar beats, tessellator beats and
credits, ``egress_free`` and ``egress_taken`` as messages delivered in any order. A message that its receiver does not
expect in its present state is an error. Each run hands out three sequence numbers and ends with a reset once every
record has been taken, so a state from which nothing can fire is a deadlock.

The cycle model (``pcx_sequencer.m``) advances the sequencer, the slices' port registers and the crossbar stations by
one core cycle per step. It holds the registered heads, the slice mask, the one-hot match, the exclusion window, the
record credits, the work FIFOs and the registered ranking as this specification states them. It checks that sequence
numbers are popped in order, that every pop takes the head that was granted, that no crossbar station sees two
sources in a cycle, that no egress buffer is written while full, and that the work FIFOs neither overflow nor
underflow. In the traffic configuration, stopping the hull stages and letting the tessellators take every record must
empty the model from every state. A second configuration adds up to two disturbances per run: a NEXT_SEQ write of the last or the next number, a
RETIRE_HEAD, or a repeated or skipped hull tag.

.. list-table::
   :header-rows: 1

   * - Case found
     - Outcome without the rule
     - Rule
   * - RETIRE_HEAD of slice e reaches the sequencer one to three cycles after a pop of e
     - The stale head register is taken again, and slice e is popped twice and loses its next entry
     - The forced retire waits until slice e is no longer masked, and wins over a grant of e in that cycle
   * - NEXT_SEQ is rewritten to the number just retired, and the write takes effect one or two cycles after the pop
     - The stale head matches again and its slice is popped twice
     - A slice is masked in the three cycles after every pop, and no head is matched in the cycle of the write
   * - A pop reaches a slice whose send register still holds beats of its last record
     - Two records would share the slice's crossbar bus
     - None needed, because the head loop of four cycles equals the four beats of a record

The mask covers exactly the three cycles in which the sequencer's head register still holds the popped entry, so it
costs no throughput. Each case is a directed case of the testbench run ``murphi``.

.. list-table::
   :header-rows: 1

   * - Configuration of ``make model``, four threads
     - States
     - Time
     - Result
   * - Message model
     - 29,598,430
     - 83 s
     - No error
   * - Cycle model, traffic
     - 6,629,640
     - 79 s
     - No error
   * - Cycle model, disturbances
     - 12,358,914
     - 121 s
     - No error
   * - Cycle model, disturbances, no slice mask
     - 1,481
     - 0 s
     - Fails as it must (slice popped twice)

The models are cut down to finish in time and leave out the following. The cycle model has two slices (three did not
finish within five minutes), two destinations, 3-bit tags, one queue entry per slice with refill in the pop cycle,
two record credits per destination, one record in each tessellator, and live patches of work 1 or 2. Its
destinations are kept per record: the egress buffer frees a whole record as soon as the tessellator has room, and the
tessellator takes it at any later cycle. DEST_ENABLE stays all ones, tags reach the queues in sequence order, and the
core reset only ends a disturbed run. In the disturbance configuration the tessellators take each record at once and
the hull stages send at most two more patches after the first disturbance. The message model has no timing, so it
keeps the exclusion window as the station's report that a record has passed and lets a pop wait for the slice's send
to finish. It has no ring, no DEST_ENABLE and no resets, and it ranks by outstanding records alone.

Clocks, resets and modes
------------------------

=====================  =====================  ========================================================================
Mode                   Case analysis          Clocks
=====================  =====================  ========================================================================
``func``               ``ring_access`` = 0,   ``clk`` 889 ps, ``ring_clk`` 5 ns, asynchronous
                       ``test_mode`` = 0,
                       ``scan_en`` = 0
``ring``               ``ring_access`` = 1,   Core network on ``ring_clk`` through ``pcx_clock_mux``, 5 ns, defined as
                       ``test_mode`` = 0,     its own clock at the mux output and asynchronous to ``ring_clk``
                       ``scan_en`` = 0
``shift``              ``ring_access`` = 0,   Every clock 10 ns
                       ``test_mode`` = 1,
                       ``scan_en`` = 1
=====================  =====================  ========================================================================

``ring`` mode runs the whole core from the ring clock for bring-up and debug. The system then clocks the hull stages
and tessellators from the ring clock too, so the engine ports stay synchronous to the core network. For timing, the
core clock in ``ring`` mode is generated at the mux output from the ``ring_clk`` port, and the engine port delays are
given against it, so they count from the ``ring_clk`` port's edge. The ring registers keep ``ring_clk`` itself, which
does not propagate past the mux, and the two stay asynchronous. The mode inputs are static, and ``ring_access``
changes only while ``rst_n`` is asserted.

Raw ``rst_n`` and ``ring_rst_n`` are synchronized once at the top by ``pcx_reset_sync`` (two flops) and distributed
by registered pipelines of two stages. Each slice registers its ``rst_n`` and ``ring_rst_n`` inputs once more, and the
top's own logic takes the same total depth, so every slice and the top leave reset on the same edge. Registers that
are reset use a synchronous reset, because ASAP7 scan flops have no asynchronous set or reset. The synchronizer flops
and the holding registers of the ring crossing have no reset. The behaviour of each reset, their minimum lengths and the first permitted transfers are in
the interface specification (Resets).

Scan
----

Scan is full at both levels. Each slice has eight core chains and one ring chain. The top adds four core chains and
one ring chain. No chain mixes clocks. The top's ``scan_in`` and ``scan_out`` buses carry all 77 chains.

=========================  ============================
Chain                      Top bit
=========================  ============================
Slice e, core chain c      9e + c, c = 0 to 7
Slice e, ring chain        9e + 8
Top core chains 0 to 3     72 to 75
Top ring chain             76
=========================  ============================

The RTL declares ``scan_in``, ``scan_out``, ``scan_en`` and ``test_mode`` and ties ``scan_out`` low. The flow replaces
the flops with scan flops and stitches the chains by location. Once the slice's clock tree is built, each slice chain
is reordered so that neighbouring flops share a leaf buffer of the tree wherever the chain allows. Clock gates take
``scan_en | test_mode`` as their test enable.

Floorplan
---------

Each level is drawn in its own frame with the origin at the south-west corner of the die, and every position below is
in um. The tables of this section are the floorplan and pin rules. The floorplan check (``scripts/check_floorplan.py``)
holds a level's DEF to all of them, and its rule table carries the same values. It reads the floorplan with pins
(``pins.def``, the floorplan DEF of the hand-off), the placed level and the routed level. Where a rule differs between
these stages, the table says so.

Pin placement
~~~~~~~~~~~~~

The ports of a level are placed in groups. A group takes a stretch of one edge, and its ports follow one another
along it in the order of the tables. Port k of n is wanted at begin + (k + 1/2) x (end - begin) / n, so the pitch of
a group is the length of its stretch over its port count. In the slice's scan groups a chain's ``scan_in`` and
``scan_out`` form a pair that shares one wanted place. Positions along the north and south edges count from the west
corner, along the east and west edges from the south corner.

The pins of one edge are then taken in the order of their wanted places, and pins with the same wanted place in the
order of the tables. Each stands on the first track of its layer that lies at least 0.009 um past its wanted place and
at least two tracks past the pin before it. The flow rounds a wanted place up to the pitch grid of the layer and then
moves the pin onto the nearest track, which lies 0.009 um further on both layers. Every signal pin is fixed, and every
port has exactly one pin.

=========  ======  ==================  ==================================
Edge       Layer   Tracks              Least distance between two pins
=========  ======  ==================  ==================================
North      M3      0.009 + 0.036k      0.072
South      M3      0.009 + 0.036k      0.072
East       M4      0.012 + 0.048k      0.096
West       M4      0.012 + 0.048k      0.096
=========  ======  ==================  ==================================

Slice floorplan
~~~~~~~~~~~~~~~

The slice is drawn in its own frame as placed in the north row: engine edge north, crossbar edge south, ring pins on
the east edge at its crossbar end.

The size follows from the cell area and the 54% target:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Estimate, 22,000 cells with scan flops
     - 3,800 um2
   * - SRAMs, 4 x 33.25 x 46.8 um
     - 6,224 um2
   * - Area at 54% on the estimate, (3,800 + 6,224) / 0.54
     - 18,563 um2
   * - First placement of the synthesized slice, with scan flops, taps, buffers and SRAMs
     - 10,633 um2
   * - Area at 54% on that placement, 10,633 / 0.54
     - 19,690 um2
   * - Height at 5:3, sqrt(19,690 x 3 / 5)
     - 108.7 um
   * - Height taken, 400 rows of 0.27 um
     - 108.0 um
   * - Width, 5/3 x 108.0 um rounded to 3,334 sites of 0.054 um
     - 180.036 um
   * - Area, and utilization at the first placement
     - 19,444 um2, 54.7%

The synthesized slice came out larger than the estimate, so the size is set from the first placement. The height of
400 rows is also 20 pitches of the 5.4 um M6 straps.

The four SRAMs stand in two columns of two at the short edges, flush with the engine edge, pins facing the centre
(the west column mirrored). The two SRAMs of a column stand 0.96 um apart (20 M4 tracks), because abutting pin edges
left router shorts at the seam, so a column is 2 x 46.8 + 0.96 = 94.56 um tall, which leaves a strip of 13.44 um
between each column and the crossbar edge. The strips are placement blockages. The centre region between the columns is
180.036 - 2 x 33.25 = 113.5 um wide. With the 4 um halo beside each column, the rows and the pins of the long edges
keep to 33.25 + 4 = 37.25 um from each short edge.

Ingress and egress sit in the centre near the engine pins. The send register and the ``xbar_out`` and ``xbar_in``
registers sit along the crossbar edge. The ring station sits at the east end of the centre region, just west of the
east SRAM column, and its wires cross the east strip to the ring pins. Pins sit in groups over the logic they reach.

.. list-table:: Slice floorplan rules
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Rule
   * - Outline
     - Die (0, 0) to (180.036, 108.0). The core spans the full width and stops 0.27 um short of the north and south
       edges.
   * - Rows
     - Site ``asap7sc7p5t`` (0.054 x 0.27). Row k = 0 to 397 stands at y = 0.27 + 0.27k, R0 (N) for even k and MX
       (FS) for odd k.
   * - Row extent, floorplan with pins
     - Rows 0 to 48, which reach below y = 13.44, run from x 37.26 to 142.776. Rows 49 to 397 run the full width.
   * - Row extent, from taps on
     - Every row runs from x 37.26 to 142.776, the centre region less the halos, on whole sites.
   * - SRAMs
     - ``fakeram7_64x256``, fixed. ``u_queue.u_west0.u_ram`` at (0, 13.44) and ``u_queue.u_west1.u_ram`` at
       (0, 61.2), MY. ``u_queue.u_east0.u_ram`` at (146.786, 13.44) and ``u_queue.u_east1.u_ram`` at
       (146.786, 61.2), R0. No other block.
   * - Halos
     - 4.0 um east and west and 2.0 um north and south of each SRAM. From taps on no row reaches into a halo, and no
       cell ever stands in one.
   * - Placement blockages
     - Exactly two, both hard: (0, 0) to (37.25, 13.44) and (142.786, 0) to (180.036, 13.44). No cell stands in
       them.
   * - Routing blockages
     - None.
   * - Regions
     - None.

.. list-table:: Slice pins
   :header-rows: 1
   :widths: 16 40 8 7 19 10

   * - Group
     - Ports, in order
     - Edge
     - Layer
     - Stretch
     - Pitch
   * - Ingress
     - ``hull_valid``, ``hull_ready``, ``hull_tag[0:15]``, ``hull_data[0:127]`` (146)
     - North
     - M3
     - 37.25 to 90.018 (centre)
     - 0.3614
   * - Egress
     - ``tess_valid``, ``tess_credit``, ``tess_data[0:127]`` (130)
     - North
     - M3
     - 90.018 to 142.786
     - 0.4059
   * - Crossbar out
     - ``xbar_out_valid``, ``xbar_out_dest[0:2]``, ``xbar_out_data[0:127]`` (132)
     - South
     - M3
     - 37.25 to 82.458
     - 0.3425
   * - Sequencer, clock and test
     - ``head_valid``, ``head_cull``, ``head_tag[0:15]``, ``head_work[0:12]``, ``rst_n``, ``clk``, ``scan_en``,
       ``test_mode``, ``pop_valid``, ``pop_cull``, ``pop_dest[0:2]``, ``egress_free``, ``egress_taken`` (42)
     - South
     - M3
     - Centre +- 7.56, 82.458 to 97.578
     - 0.36
   * - Crossbar in
     - ``xbar_in_valid``, ``xbar_in_data[0:127]`` (129)
     - South
     - M3
     - 97.578 to 142.786
     - 0.3505
   * - Core scan
     - ``scan_in[c]``, ``scan_out[c]`` for c = 0 to 7, one pair in each eighth of the stretch
     - South
     - M3
     - 37.25 to 142.786
     - 13.192 a pair
   * - Ring scan
     - ``scan_in[8]``, ``scan_out[8]``
     - South
     - M3
     - Both wanted at 142.786
     - None
   * - Ring
     - ``ring_in[0:47]``, ``ring_clk``, ``ring_rst_n``, ``slice_id[0:2]``, ``ring_out[0:47]`` (101)
     - East
     - M4
     - 1.0 to 13.4, below the east column
     - 0.1228

Every bus is listed from bit 0, and the ports run west to east on the north and south edges and south to north on the
east edge. The scan pairs sit among the crossbar pins, which the spacing rule then moves apart where they meet. In
the release slices (runs b28 and b29) the first pins of the groups stand at 37.449 (``hull_valid``), 90.261 (``tess_valid``), 37.449
(``xbar_out_valid``), 82.665 (``head_valid``) and 97.785 (``xbar_in_valid``), and ``ring_in[0]`` at 1.116.

The slice routes on M1 to M6.

.. image:: images/pcx_slice.png
   :width: 600
   :alt: routed pcx_slice, four SRAMs in two columns at the short edges, pins and straps shown

The routed slice of release 1.4 (``make pcx_slice-doc_picture``, run u7, reduced): the SRAM columns stand at the short edges, flush
with the engine edge at the top of the picture, and the crossbar edge is at the bottom. The engine and crossbar pins
line the long edges and the ring pins the east edge below the SRAMs. Signal wires are drawn on M3 and M4 only, where
they gather at the SRAMs' pin edges facing the centre, and the M5 and M6 straps are laid over them.

Top floorplan
~~~~~~~~~~~~~

The top is a 3:1 die with two rows of four slices and the spine between them. The north row is placed R0 with engines
0 to 3 west to east. The south row is flipped (MX) with engines 4 to 7 west to east, so its crossbar edges and ring
pins also face the spine. Plain channels between slices are 10 um.

The spine height follows from the horizontal wires that cross the die's vertical midline. Odd layers are vertical, M7
is the only signal layer over the slices, and M8 and M9 carry power, so these wires use M2, M4 and M6 inside the
spine.

==================================================================  ======
Wires across the midline                                            Count
==================================================================  ======
Crossbar source buses, 8 x (128 data + 3 destination + 1 valid)      1,056
Sequencer ports of the four slices on one side, 4 x (31 + 5 + 2)      152
Ring links slice 2 to 1 and slice 5 to 6, 2 x 48                      96
Reset distribution and test                                          about 40
Total                                                                about 1,350
==================================================================  ======

M2 gives 25.9 horizontal tracks per um, M4 20.8 and M6 15.6, 62 in all. About half of them remain after the M2 rails,
the M6 straps and via blockage, so about 30 usable tracks per um need 1,350 / 30 = 45 um. The spine is 60 um, which
leaves room for the crossbar stations, the sequencer and the top registers.

==============.. list-table::
   :header-rows: 1

   * - Pin
     - Old net
     - New net
     - Function
   * - ``_28188_`` (AO33) A2, ``returned_beat[0]``
     - returned credit (``_18843_``)
     - accepted credit (``_18789_``)
     - count a credit while bit 0 is 0
   * - ``_28188_`` (AO33) B3, ``returned_beat[0]``
     - inverse (``net1746``)
     - inverse of the accepted credit
     - hold bit 0 without a credit
   * - ``_28189_`` (OAI21) A2, ``returned_beat[1]``
     - inverse (``net1746``)
     - inverse of the accepted credit
     - carry into bit 1
   * - ``_28190_`` (OR4) B, ``egress_taken``
     - inverse (``net1746``)
     - inverse of the accepted credit
     - fourth credit of a record
   * - ``spare_07_inv_0`` A
     - spare tie net
     - accepted credit
     - makes the inverse (``eco2_credit_accepted_n``)

Every net keeps its wiring except where a pin left it. Those stubs are cut from the DEF (``scripts/stub_cut.py``):
the net's wiring is read as a graph of points, segments and vias, and the branches that end at no remaining pin are
removed. The new net and the accepted credit's new branches are routed in a session of their own on M2 and M3, with
every other wire held as a special wire, and the accepted credit's old wiring held as its own, so that only the new
connections are routed (``flow/credit_route.tcl``). Their wiring is then added to the layout
(``scripts/branch_splice.py``). The old stubs of two moved pins ran on M4 and M5, so cutting them changes M4, M5, V3
and V4 by removal alone. The masks from V5 up are those of release 1.4.1.
