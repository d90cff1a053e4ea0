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
``egress_taken`` of d arrives. A work FIFO of 8 entries per destination supplies that amount. Its entry is written in
the cycle after the grant, together with the W update, and the oldest entry is kept in a register of its own, so the
subtraction reads no pointer.

Work FIFO bound
~~~~~~~~~~~~~~~

The egress raises ``egress_taken`` only on the fourth of each four accepted beat credits, and a credit is accepted only
while the beat credit count is below 8. The count starts at 8, falls by one for each beat sent and rises by one for
each accepted credit, so it stays in 0 to 8 and the accepted credits never outnumber the beats sent. A pulse
therefore follows the last beat of a record that has left the egress buffer, and that record's FIFO entry was
written one cycle after its grant, well before the record reached the egress.

At a pulse the FIFO of destination d holds at least the record that the pulse returns, and at most 6 entries:

=====  ===========================================================================================
Count  Records
=====  ===========================================================================================
3      Between grant and ``egress_free``, bounded by the three record credits
2      Sent to the tessellator and not yet returned, bounded by its 8 beat credits
1      Returned, with its ``egress_taken`` pulse on the way to the sequencer's input register
=====  ===========================================================================================

A FIFO of 8 entries with a 3-bit count therefore never overflows or underflows. W[d] adds a record's work when its
entry is written and subtracts the oldest entry's work at each pulse, so it is the sum of the work of the entries
held. With 6 entries of at most 4,096, W[d] stays at or below 24,576 and never wraps in its 16 bits. A tessellator
can only make a pulse early, by a credit below a count of 8 for a beat that it did not take, and never add one
(interface specification, Open behaviour).

The credit range, the pulse rule and the FIFO bound are proved on the RTL of the egress and the sequencer with
free tessellator credits (``make fifo-bound``), and the proof fails on release 1.4.1's rule, under which dropped
credits counted towards ``egress_taken`` too (``make fifo-bound-case``). The sum of W[d] rests on the argument above
and is not part of the proof (``runs/formal_1_5.rst``).

Ranking
~~~~~~~

``pcx_rank`` orders the eight W values by pairwise comparison. Its result is registered and therefore one cycle
behind the W registers. Equal values are ordered starting from the destination after the one last granted, or from
destination 0 after a core reset, so light load spreads over all tessellators instead of favouring destination 0.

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

Raw ``rst_n`` and ``ring_rst_n`` are synchronized once at the top by ``pcx_reset_sync`` (two flops) and distributed by
registered pipelines of two stages. Each slice registers its ``rst_n`` and ``ring_rst_n`` inputs once more, and the
top's own logic takes the same total depth, so every slice and the top leave reset on the same edge. Registers that are
reset use a synchronous reset, because ASAP7 scan flops have no asynchronous set or reset. The synchronizer flops and
the holding registers of the ring crossing have no reset, except the core side's error flag, which a core reset sets to
the error value. The behaviour of each reset, their minimum lengths and the first permitted transfers are in the
interface specification (Resets).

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

==================================================  ==========================
Item                                                Value
==================================================  ==========================
Row width, 4 x 180.036 + 3 x 10                      750.144 um
Die height, 5 + 108.0 + 60 + 108.0 + 5               286.0 um
Die width at 3:1                                     858.0 um
End zones, (858.0 - 750.144) / 2                     53.928 um each
==================================================  ==========================

The slices stand on a grid that keeps their pins on the die's tracks, so the placed sizes differ slightly from these.
Slice c of a row (c = 0 to 3, west to east) stands at x = 0.144 x round((53.928 + 190.036c) / 0.144), because a step
of 0.144 um keeps its M3 and M5 pins on the die's tracks. The north row's y is rounded down to the 0.048 um M4 pitch,
0.048 x floor(173.0 / 0.048) = 172.992. A mirrored slice's M4 pins land on the tracks only with its origin half a
pitch off them, so the south row stands at 0.024 + 0.048 x round(4.976 / 0.048) = 5.016. That gives channels of 9.9,
10.044 and 10.044 um, end zones of 54.0 um (west) and 53.868 um (east), margins of 5.008 um (north) and 5.016 um
(south) and a spine of 59.976 um.

Each micron of spine adds 3 um to the die width, 1.5 um at each end. The west end zone takes the scan and test ports
of slices 0, 1, 4 and 5 and of the top's west half. The east end zone takes the ring ports, ``ring_clk``,
``ring_rst_n``, the top ring station and the scan ports of slices 2, 3, 6 and 7. Engine e's die ports lie over slice
e's engine pins, 5 um away across the die margin, four engines on each long edge in engine order. ``clk`` and
``rst_n`` enter at the north edge in the channel between slices 1 and 2, which is at the die centre. Each clock port
drives one buffer that stands at its pin, so that the top's timing views see a gate's input at the pin and the wire
behind it lies inside their arcs. A view that reduces a long pin wire to a capacitance times the clock by the
driver's delay into that capacitance, which a parent's real driver and wire do not repeat: with the ``clk`` pin's
120 um wire to the spine the views read the engine ports' clock about 2 ps late (``runs/views.rst``). The ``clk``
entry stands in 13 short rows at the channel's north end, in the die margin, and the ``ring_clk`` entry in the east
end zone's rows. The top's own
core chains 0 and 1 (bits 72 and 73) enter and leave on the west edge, and its core chains 2 and 3 and its ring chain
(bits 74 to 76) on the east edge. The core registers are shared between the two edges so that each chain takes
those nearer its own edge and the four core chains have equal lengths.

Each margin holds rows over the width of its slice, from the die edge to 1.08 um short of the slice, with end caps and
taps. They carry one buffer for every engine port (``BUFx4_ASAP7_75t_L`` unless noted below), fixed next to its port
and inside a fence that keeps every other cell out. The engine port nets are kept from repair, which could place a
cell on them only outside the margin. Every slice's hull data and tag inputs take ``HB2xp67_ASAP7_75t_L`` and its
``hull_valid`` input ``BUFx4_ASAP7_75t_R``, which hold them longer at FF: the top's clock paths to the slices and to
its own registers are long, and with the slices' registers level with the spine's the hull inputs kept only about
2 ps of hold (run e16, ``runs/top_clock_trunk.rst``). The credit inputs keep ``BUFx4_ASAP7_75t_L``, since the slice
has its own delay cell on that path. The top routes over the slices on M7 alone, and the layers below are blocked over each slice but for a 0.1 um
band along its edges, which holds the slice pins.

The top routes signals up to M7 and uses M8 and M9 for power.

.. list-table:: Top floorplan rules
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Rule
   * - Outline
     - Die (0, 0) to (858.0, 286.0). The core spans the full width and stops 0.27 um short of the north and south
       edges.
   * - Rows
     - Site ``asap7sc7p5t``. Row k = 0 to 1056 stands at y = 0.27 + 0.27k, R0 (N) for even k and MX (FS) for odd k.
   * - Row extent, floorplan with pins
     - Every row runs from x 0 to 857.952.
   * - Row extent, from taps on
     - Rows 0 to 436 and 621 to 1056 run in the end zones only, from x 0 to 48.978 and from 809.136 to 857.952.
       Rows 437 to 620 (y 118.26 to 167.94) cross the spine from x 0 to 857.952. The margin rows are rows 0 to 12
       (south) and 1044 to 1056 (north) over each slice column, from x 54.0 to 234.036, 243.972 to 423.954,
       434.052 to 614.034 and 624.132 to 804.114. Rows 1044 to 1056 also run from x 424.008 to 433.998 at the north
       end of the channel between slices 1 and 2, for the ``clk`` entry cell (the clock entry rows). No other row.
   * - Slices
     - ``pcx_slice``, fixed. ``u_slice0`` to ``u_slice3`` at x 54.0, 243.936, 434.016 and 624.096, y 172.992, R0.
       ``u_slice4`` to ``u_slice7`` at the same x, y 5.016, MX. No other block.
   * - Clock root
     - ``u_clock_mux.u_mux`` fixed at (428.976, 142.83), R0, on the site nearest the die centre in the row at the
       middle of the spine.
   * - Clock entry
     - Each of ``clk`` and ``ring_clk`` drives one ``BUFx16f_ASAP7_75t_L``, fixed with its input within 20 um of the
       pin, and nothing else. From routing on, the pin's wire to that input is at most 20 um long as well. The
       ``clk`` entry stands in the clock entry rows, the ``ring_clk`` entry in the east end zone's rows.
   * - Halos
     - 5.0 um east and west of each slice and on its spine side, 1.08 um on its engine side. From taps on no row
       reaches into a halo, and no cell ever stands in one.
   * - Channels
     - 9.9, 10.044 and 10.044 um between neighbouring slices of a row, west to east, and never more than 12 um. A
       hard placement blockage covers each channel over the slices' height. From taps on no row reaches into a
       channel, and no cell ever stands in one.
   * - Margins
     - North 5.008 um and south 5.016 um between the slices and the die edge. A soft placement blockage covers each
       margin over its slice's width. The only cells there are the taps and end caps ``MARGIN_TAP_*``
       (``TAPCELL_ASAP7_75t_R``) and the engine port buffers ``engine_buffer_*`` (``BUFx4_ASAP7_75t_L``,
       ``BUFx4_ASAP7_75t_R``, ``HB2xp67_ASAP7_75t_L``), and fillers and decaps once routed.
   * - Placement blockages
     - Exactly the eight soft margin blockages and the six hard channel blockages above.
   * - Routing blockages
     - None before global routing. From then on M2, M3, M4, M5 and M6 are blocked over each slice, inset 0.1 um from
       its edges, except for supply nets, and nothing else.
   * - Regions
     - ``sequencer`` (238.964, 134.675) to (619.036, 151.333) and ``ring_station`` (809.072, 0) to (858.0, 286.0).
       From the engine port buffers on, also one fence ``margin_u_slice<e>`` over the margin rows of each slice,
       y 282.15 to 285.66 in the north and 0.27 to 3.78 in the south, over the x of its margin rows.

.. list-table:: Top pins
   :header-rows: 1
   :widths: 16 40 8 7 19 10

   * - Group
     - Ports, in order
     - Edge
     - Layer
     - Stretch
     - Pitch
   * - Engines 0 to 3
     - Every ``hull_*`` and ``tess_*`` bit of engines 0 to 3 (1,104)
     - North
     - M3
     - Each wanted at the x of its slice pin
     - The slice's
   * - Clock and reset
     - ``clk``, ``rst_n``
     - North
     - M3
     - 427.994 to 429.994, round the channel between slices 1 and 2
     - 1.0
   * - Engines 4 to 7
     - Every ``hull_*`` and ``tess_*`` bit of engines 4 to 7 (1,104)
     - South
     - M3
     - Each wanted at the x of its slice pin
     - The slice's
   * - Scan of slices 0 and 1
     - ``scan_in[c]``, ``scan_out[c]`` for c = 0 to 17, north to south
     - West
     - M4
     - 281.0 down to 172.992
     - 3.0002
   * - Top scan and test, west
     - ``scan_en``, ``test_mode``, ``ring_access``, then ``scan_in[b]``, ``scan_out[b]`` of the top's own chains
       on the west edge, south to north
     - West
     - M4
     - 113.016 to 172.992, the spine
     - 4.6135
   * - Scan of slices 4 and 5
     - ``scan_in[c]``, ``scan_out[c]`` for c = 36 to 53, south to north
     - West
     - M4
     - 5.0 to 113.016
     - 3.0004
   * - Ring in, top scan east
     - ``ring_in[0:47]``, ``ring_clk``, ``ring_rst_n``, then ``scan_in[b]``, ``scan_out[b]`` of the top's own
       chains on the east edge, south to north
     - East
     - M4
     - 113.016 to 172.992, the spine
     - 1.1995
   * - Ring out
     - ``ring_out[0:47]``, south to north
     - East
     - M4
     - 99.66 to 105.42, the span of the centres of ``u_slice7``'s ``ring_out`` pins
     - 0.12
   * - Scan of slices 2 and 3
     - ``scan_in[c]``, ``scan_out[c]`` for c = 18 to 35, north to south
     - East
     - M4
     - 281.0 down to 172.992
     - 3.0002
   * - Scan of slices 6 and 7
     - ``scan_in[c]``, ``scan_out[c]`` for c = 54 to 71, south to north
     - East
     - M4
     - 5.0 to 113.016
     - 3.0004

An engine port takes the place of the slice pin that it feeds or is fed from. Bit b of slice e's pin of a bus that is
W bits wide in the slice is bit W x e + b of the die port, and a one-bit slice pin (``hull_valid``) gives bit e. The
slice pin's x follows from the slice's place in the rules above and the pin's centre in the slice abstract. The slice
pins lie on the die's M3 tracks, so the track rule puts every engine port exactly one track (0.036 um) east of its
slice pin, as all 2,208 of them stand in the release tops, runs r30 and r31 (``hull_valid[0]`` at 91.485 over the
slice pin at 91.449).

Each of the top's own chains enters and leaves by one edge, and joins the spine group of that edge:

======  ==========================  ======
Bit     Chain                       Edge
======  ==========================  ======
72      Top core chain 0            West
73      Top core chain 1            West
74      Top core chain 2            East
75      Top core chain 3            East
76      Top ring chain              East
======  ==========================  ======

The assignment is one entry of the floorplan check's rule table (``TOP_SCAN_EDGES``), which builds both spine groups
from it. A chain on the east edge follows ``ring_rst_n`` in the east spine group. The top's pin script places bits
74 to 76 on the east edge (``scan_east_bits`` in ``flow/settings_pcx_top.tcl``), so it changes together with the
table.

Spare cells
~~~~~~~~~~~

Both levels carry spare cells, so that a logic fix found after the base masks are made can be a metal-only change.
The spares stand in clusters. Every gate input and every flop's D input of a cluster is tied low through the
cluster's tie cell, and gate outputs are left open. Gates and tie cells are kept from repair (dont_touch). Spare flops
are not, because the tree builder refuses such a sink, so repair may size them.

=============  =====  ====================  ===================================================
Cell           Count  Master                Use
=============  =====  ====================  ===================================================
Inverter       2      INVx1_ASAP7_75t_R     polarity
NAND2          2      NAND2x1_ASAP7_75t_R   AND and OR terms
NOR2           2      NOR2x1_ASAP7_75t_R    AND and OR terms
AOI21          1      AOI21x1_ASAP7_75t_R   hold and clear terms of a register's next state
OAI21          1      OAI21x1_ASAP7_75t_R   set and reset terms
AO22           1      AO22x1_ASAP7_75t_R    a two-way select, or an OR into a read path
Buffer         1      BUFx2_ASAP7_75t_R     a long tap
Hold buffer    1      HB1xp67_ASAP7_75t_R   hold on a new path
Flip-flop      2      SDFHx1_ASAP7_75t_R    new register bits, on each clock that the cluster serves
Tie cell       1      TIELOx1_ASAP7_75t_R   ties the cluster's inputs
=============  =====  ====================  ===================================================

The clusters stand on a hexagonal lattice of 28 um pitch, centred on the core, with its rows 24.25 um apart and
every other row shifted by half a pitch. No point is then more than 16.2 um from a lattice point, where a square
lattice of the same pitch leaves 19.8 um. A point that falls on a macro with its halo, a hard blockage, an exclusive
region or a keep-out moves to the nearest free row place within a quarter pitch, or is dropped. A point is kept where
it is the nearest point of some register within 16.5 um, and its flops take the clock of most of those registers.
Any register left with no spare flop of its own clock within 16.5 um gives its nearest cluster in reach two flops on
that clock, or a cluster of its own. The 3.5 um between the 16.5 um and the reach rule below allow for the
legalization of the spares. The top's west end zone (x below 53.928) holds only ports and their buffers and is a
keep-out, so the top's clusters stand along the spine, by the sequencer and the crossbar stations, and by the ring
station at the east end. A cell placed in a region joins its group.

The spares are added after detailed placement and go into the free sites with every other cell held, so the logic
keeps the places it has without them. Each spare flop joins a scan chain of its clock behind the nearest register of
that clock that is not a synchronizer's first stage, so a flop that a later change uses is already scanned. Spare
flops stay out of the tree builder, since their data inputs are tied and they need no balance, and once the tree is
built each joins the nearest ungated leaf net of its clock. Each spare flop takes the scan enable net of the nearest
register whose net has room for one more pin within the floorplan check's fanout of 48, so that no scan enable net
passes it at any stage. The levels' figures are:

=================================  =========  ========
Figure                             Slice      Top
=================================  =========  ========
clusters                           23         33
spare flops on the core clock      46         66
spare flops on the ring clock      2          4
spare cells                        324        466
=================================  =========  ========

The figures are release 1.5's. The slice's 324 cells are 1.4% of its 23,038 placed cells, where release 1.4 had 326.

Reach rule: every register of a release layout lies within 20 um of a spare flop on its own clock, centre to centre,
on the placed and on the routed level. A cluster is complete by kind and count. After a change the rule is not
applied again, and the spares left are reported instead.

Power grid
----------

The slice grid has M1 and M2 rails, M5 vertical straps and M6 horizontal straps. The M6 straps are the slice's supply
pins, and the M5 straps cross the SRAMs' M4 supply pins. The top adds M7 vertical straps over the whole die, which
land on the slices' M6 straps, then M8 horizontal and M9 vertical straps, fed at points on M9 in a 50 um array per
rail.

The static IR-drop limit of 3% per rail is shared as 1% inside the slice and 2% at the top, because the drops of the
two levels add at every cell. The top's share is larger because its straps carry the current of all eight slices over
the length of the die. Each SRAM is taken as 2 mW.

Clock structure
---------------

The core clock root and ``pcx_clock_mux`` sit at the spine centre, under the ``clk`` port. The port drives only its
entry cell, a ``BUFx16f_ASAP7_75t_L`` at the channel's north end, which drives the mux input through the channel (about
140 um on M7). The slices' ``clk`` pins are reached through a trunk that is fixed before placement
(``flow/clock_trunk_pcx_top.tcl``): a root buffer halfway between two half buffers, each half buffer halfway between its
two columns, and a column buffer on the spine's middle line under each pair of facing slices. Every pin is reached
through the same stages and wire length (190 um to each half, 95 um to each column, 30 um to each pin). The trunk's nets
take four times the spacing at their own width, because at double spacing the east half net took 16 fF more from spine
wires beside it on M6 than the west one, and the east slices' pins came 7 ps later at FF (q1). The spine's registers and
clock gates stay on the mux output, and the tree builder grows their tree from there. Once both are globally routed, the
top measures the slices' mean register arrival (their clk pins plus the slice's own mean, written by the routed slice's
build) against the spine registers' mean at FF and at SS, since the engine ports' die delays count from the spine's mean
and the slices' budgets from their own. Global routing estimates the trees for this from the kit's extraction rules,
because its plain layer values read the spine's tree 56 ps later than extraction once the spine repeaters stood there.
``BUFx16f_ASAP7_75t_L`` stages go ahead of the trunk's root or of the spine tree's root, and the root and the trunk's
delay stage are trimmed together (each one of ``BUFx16f``, ``BUFx12f``, ``BUFx10`` and ``BUFx8``), until the lag lies as
deep as it can inside a window of +7.5 to +10 ps at FF and +12 to +30 ps at SS on global routing's estimate
(``flow/settings_pcx_top.tcl`` gives the relations behind them). The window lies between the engine inputs' hold at FF,
which wants the slices early, and the engine outputs' hold at FF and the credit inputs' setup at SS, which want them
late (``runs/clock_entry.rst``, ``runs/credit_window.rst``). The trunk grows less from FF to SS than the spine's tree,
so a trim aimed at FF alone can leave the SS lag anywhere in a range of 20 ps. The tree builder's own latency for the
spine moved by 28 ps between builds, so the balance is measured, not set. The ring clock port drives its own entry cell
in the east end zone, and the ring tree is the tree builder's, from that cell to the top station, each slice's
``ring_clk`` pin and the ring input of the mux.

The ring was read for a structure of its own. Its flits run from ``ring_in`` through the top station, slices 3, 2, 1 and
0 along the north row and 4, 5, 6 and 7 along the south row to ``ring_out``, one station a cycle. A clock chain run
against that order, from the east edge past slices 7 to 4 and 0 to 3 to the top station, would make every hop safe for
hold by construction and cost setup only the hop's skew, which 5 ns absorbs. It is not built, because the ring's die
ports count from the mean arrival at the top's own ring registers (the top station): ``ring_out`` leaves slice 7, which
such a chain clocks first, eight hops of about 190 um ahead of the top station (some 300 ps at SS by estimate; not built
or measured), and with a minimum output delay of 0 it would miss hold at the die port by about that much. A retiming
register at the top station's clock would need an RTL change, and the RTL is frozen. The balanced tree keeps every ring
hop's hold with the skew of the eight ``ring_clk`` pins, which ``make clock-report`` prints (21.3 ps at SS and 10.7 ps
at FF in release 1.5, run z11), and flat timing checks every hop in each mode.

A slice reached later than the others shifts all its ports against their budgets, which count from the mean arrival.
``make clock-report`` therefore fails where the core clock's arrivals at the eight ``clk`` pins spread by more than 20
ps at SS or 10 ps at FF. The limits were set from flat timing f15 of the earlier top r26, and are kept as set then: the
FF figure is about the hold margin that the thinnest engine input group kept there (``hull_valid`` +17.7 ps at FF, less
the 8 ps hold uncertainty), and the SS figure the setup margin of the crossbar inputs and hull inputs (8.9 and 15.7 ps)
with the derates' share of a 20 ps shift. In release 1.5 the spread is 8.5 ps at SS and 6.4 ps at FF, and flat timing
leaves the hull inputs +17.4 ps of hold at FF, and the crossbar and hull inputs +52.6 and +11.0 ps of setup at SS (z11).

The slice registers ``rst_n`` behind its pin (``core_rst_n``), and the port's delays count from a register near the
slice's mean arrival, which sits behind a clock gate. Such a register's clock grows more from FF to SS than a plain
leaf does, so on the leaf that the tree builder gave it the reset register came 33 ps early at SS and 21 ps late at
FF, and the hold cells that its input then needed left 14.7 ps of setup and 3.5 ps of hold (run l1). Once the tree is
built, the register is tried on its leaf and on each of the three tree nets above it, and takes the one that leaves
its setup at SS and its hold at FF the most room over 15.3 and 11.0 ps among those that keep it within 38 ps of the
mean arrival at SS and FF, since sign-off holds a port register within 5% of the period of it (``flow/cts.tcl``). In
release 1.5 that is one level above the leaf, where sign-off reads 18.3 ps of setup and 4.9 ps of hold on the path
(run l15); two levels up the slice read +17.6 and +9.6 ps (l12), but the register lay 48 ps from the mean. Each buffer
that is the only load of a slice input pin is moved to the pin before legalization, because a hold cell placed toward
the logic put its wire into the pin's capacitance in the slice's view and slowed the top's engine buffer over the hull
inputs' budget (run l9).

At the top, the closing repair (``eco``) also holds every slice input to its budget: where a slice input pin is
reached later after the slice's mean register arrival than its budget less 4 ps allows, the buffers and inverters on
the worst path to it take a stronger master, since the top's own timing reads the slice's view, whose arcs leave more
room than the budget.

The port budgets count from the mean clock arrival at the registers behind the ports. For the engine ports these are
the slice boundary registers, so the chip must clock the hull stages and tessellators with the same arrival, measured
from the block's ``clk`` port. The figure is taken from the clock tree run and given in the integration notes.

Placed cells
------------

Placed cells of each level by kind, from ``make cell-kinds`` on the final DEFs of release 1.1 (runs b29 and r31), with
release 1.0's (b28 and r30) beside them. Fill, taps and the slices and SRAMs are not counted.

==========================================  ==========  ==========  ==========  ==========
Kind                                        Slice, 1.1  Top, 1.1    Slice, 1.0  Top, 1.0
==========================================  ==========  ==========  ==========  ==========
registers (scan flip-flops)                 8,813       2,892       8,813       2,892
clock gates                                 151         8           151         8
other logic from synthesis                  9,204       11,965      9,204       11,799
tie cells                                   11          29          11          29
clock trunk and tree buffers                1,061       172         1,061       243
port buffers (die ports and slice pins)     349         2,437       349         2,454
planned spine repeaters                     0           3,038       0           0
setup repair                                1,799       3,103       1,793       7,511
slew, load and length repair                4           1,875       4           2,259
hold repair                                 895         693         2,365       793
placed in all                               22,287      26,212      23,751      27,988
==========================================  ==========  ==========  ==========  ==========

With the eight slices release 1.1 places 8 x 22,287 + 26,212 = 204,508 cells, against 217,996 in release 1.0. Repair
is 14.8% of the slice's logic from synthesis (22.9% in 1.0) and 38.1% of the top's (71.7%), or 58.5% with the planned
spine repeaters counted as repair. The slice's hold repair uses the kit's delay cells and treats only the ends that
miss, and the hull inputs' first registers are repaired with 20 ps of hold uncertainty, because the top times those
inputs against the slice's view and does not repair them itself (``runs/slice_repair.rst``,
``runs/repair_recovery.rst``).

Budgets
-------

Die ports
~~~~~~~~~

The die-port delays are fixed requirements. With 27 ps setup uncertainty the time inside the block follows:

.. list-table::
   :header-rows: 1

   * - Path
     - Derivation
     - Inside the block
   * - Slice register to ``tess_*`` die port
     - 889 - 578 - 27
     - 284 ps
   * - ``tess_credit`` die port to first register
     - 889 - 578 - 27
     - 284 ps
   * - ``hull_*`` die port to first register
     - 889 - 400 - 27
     - 462 ps
   * - Register to ``hull_ready`` die port
     - 889 - 400 - 27
     - 462 ps
   * - ``ring_in`` die port to register, and register to ``ring_out`` die port
     - 5,000 - 2,500 - 27
     - 2,473 ps

The top's scan ports have 4 ns outside in ``shift`` mode. In ``func`` and ``ring`` modes they are given 100 ps
outside on ``clk``, because the scan data pins of the flops are timed in every mode. That leaves the top
889 - 27 - 100 - 262 = 500 ps from a ``scan_in`` die port to a slice pin, and 889 - 27 - 100 - 150 = 612 ps from a
slice pin to a ``scan_out`` die port.

The 284 ps must hold in all eight placements. The engine die ports lie 5 um from the slice pins, with the port
buffer between them, so the slice takes the engine budget less 60 ps for that buffer and for the difference in clock
arrival between the levels (224 ps and 402 ps, see Slice port budgets).

Spine paths
~~~~~~~~~~~

A slice output register drives its pin within 150 ps, and a slice input pin reaches its register within 262 ps. The
top has the rest of the cycle for the spine wire and logic. The inputs get the larger share because the hold
buffers that a minimum input delay of 0 ps needs at the fast corner cost about 90 ps at SS. In the first routed slice,
inputs with a 150 ps share missed setup by up to 23 ps for that reason. Hand estimates at SS use repeated M4 wire at about
0.5 ps/um (M4 has 20.3 Ohm/um and 0.189 fF/um). The station logic figure is from a synthesis of the crossbar alone
at SS, from its input pins to the station register.

.. list-table::
   :header-rows: 1

   * - Path
     - Length
     - Top share, estimate
     - Top budget
   * - ``xbar_out`` register of an end slice to the stations at the spine centre
     - about 375 um
     - wire 190, select and 8-way AND-OR 255, setup 20, total 465 ps
     - 712 ps
   * - ``head_*`` or ``egress_*`` to the sequencer register
     - about 470 um
     - wire 235, setup 20, total 255 ps
     - 712 ps
   * - Sequencer register to ``pop_*``
     - about 470 um
     - clock to output 60, wire 235, total 295 ps
     - 600 ps
   * - Station register to ``xbar_in_*`` of an end slice
     - about 375 um
     - clock to output 60, wire 190, total 250 ps
     - 600 ps

Stations beside their destination slices would have put up to 630 um (three slice pitches of 190.036 um and one
crossing of the spine) between a source register and its farthest station. The placed top missed by 298 ps that way,
because the source buses' repeaters could only stand in the channels between the station regions, so the stations were
moved to the spine centre. The 375 um is the distance from the crossbar pins of an end slice to the centre. The
470 um is the Manhattan distance of about 405 um from the crossbar pins of an end slice to the spine centre plus an
allowance for detours.

The spine wires carry planned repeaters, placed by ``flow/spine_repeaters_pcx_top.tcl`` before global placement. Every
crossbar, head, pop and egress pin of a slice that lies more than 120 um from the die centre gets a
``BUFx12f_ASAP7_75t_L`` at the pin and then every 200 um along the wire's way into the spine and to its centre, 3,038
in all. The distance comes from the kit's figures: with that buffer (422 Ohm, 2.26 fF, 24.6 ps at SS) the optimum
spacing is 181 um on M6 and 133 um on M4, and the longest run within a slew of 256 ps (the 320 ps limit less 20%) is
310 um on M6 and 231 um on M4, so 200 um holds on either layer. M2 can't carry it, so global routing keeps M2 in the
spine to a fifth of its room. The chains are held from timing repair, which would otherwise price them at the
platform's mean wire values and cut them every 100 um, and design repair may size and buffer them for slew. The
derivation and the runs are in ``runs/spine_repeaters.rst``. Placement prices the top's other signal wires as M4
(20.3 Ohm/um, 0.189 fF/um) and lets repair cut them at 230 um.

The ring links run from one station's ``ring_out`` register to the next station's ``ring_in`` register in one 5 ns
cycle. With 1,973 ps for each slice, a link between two slices leaves 5,000 - 27 - 2 x 1,973 = 1,027 ps for the top's
wire, against under 200 um between neighbouring stations.

Slice port budgets
~~~~~~~~~~~~~~~~~~

The slice constraints use these delays, counted from the mean clock arrival at the slice's port registers. The
integration notes (Partition port budgets) give the same budgets for every port group and mode, on the setup and on the
hold side, with the least margin of each group in flat timing of release 1.5 (run z11); that table is the one to read,
and this one gives the derivation. Setup uncertainty is 27 ps and hold uncertainty 8 ps in every mode. Every minimum
delay is 0 ps, except at the engine ports. In ``ring`` mode ``clk`` has a 5 ns period and every delay keeps its value in
ps.

The engine ports leave the top 60 ps on the setup side. The top spends them on its port buffer, up to 38 ps at SS,
and on the difference between the slice's own mean clock arrival and the top's, from which the die port delays count
(up to 13 ps in flat timing). On the hold side the inputs leave the top 5 ps and the outputs 20 ps. The top's port
buffer puts every engine input at least 4.9 ps after the mean at FF, and 20 ps of input hold margin had cost the credit
input three hold buffers, 108 ps at SS. The outputs keep 20 ps, because the top clocks the slices ahead of its own
registers and an output with 5 ps reached its die port 9.7 ps early at FF. The reset input gets 700 ps outside,
since one pipeline at the spine centre resets all eight slices and its wire to a corner slice took up to 604 ps.

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Clock
     - Delay
     - Slice share
   * - ``hull_valid``, ``hull_data``, ``hull_tag``
     - in
     - ``clk``
     - 460 ps, minimum -5 ps
     - 402 ps
   * - ``hull_ready``
     - out
     - ``clk``
     - 460 ps, minimum -20 ps
     - 402 ps
   * - ``tess_valid``, ``tess_data``
     - out
     - ``clk``
     - 638 ps, minimum -20 ps
     - 224 ps
   * - ``tess_credit``
     - in
     - ``clk``
     - 638 ps, minimum -5 ps
     - 224 ps
   * - ``head_*``, ``xbar_out_*``, ``egress_free``, ``egress_taken``
     - out
     - ``clk``
     - 712 ps
     - 150 ps
   * - ``pop_*``, ``xbar_in_*``
     - in
     - ``clk``
     - 600 ps
     - 262 ps
   * - ``rst_n``
     - in
     - ``clk``
     - 700 ps
     - 162 ps
   * - ``ring_in``, ``ring_rst_n``
     - in
     - ``ring_clk``
     - 3,000 ps
     - 1,973 ps
   * - ``ring_out``
     - out
     - ``ring_clk``
     - 3,000 ps
     - 1,973 ps
   * - ``slice_id``
     - in
     - ``clk``
     - 100 ps
     - 762 ps
   * - ``scan_in[7:0]`` in ``func`` and ``ring`` modes
     - in
     - ``clk``
     - 600 ps
     - 262 ps
   * - ``scan_out[7:0]`` in ``func`` and ``ring`` modes
     - out
     - ``clk``
     - 712 ps
     - 150 ps
   * - ``scan_in[8]``, ``scan_out[8]`` in ``func`` and ``ring`` modes
     - in, out
     - ``ring_clk``
     - 3,000 ps
     - 1,973 ps
   * - Every port in ``shift`` mode (engine inputs with a minimum of -5 ps, engine outputs -20 ps)
     - in, out
     - every clock
     - 6,000 ps
     - 3,973 ps

``test_mode`` and ``scan_en`` are static and set by case analysis in each mode. ``slice_id`` is a tie at the top
and is timed on ``clk`` alone, because a second clock would place its path into the core registers under the bound
of the clock crossing. It also reaches the ring station's register, and its delay of 100 ps keeps that path, counted
from the mean clock arrival of about 210 ps, inside the crossing bound of 889 ps. The scan ports keep a budget in ``func`` and ``ring`` modes, since the scan data pins of the
flops are timed there too. Every slice input is driven by
BUFx4_ASAP7_75t_R, as the die ports are, and every slice output is loaded with 6 fF, which is the 5 fF die port load
and the stub, or the first spine repeater and its wire.

The scan wires run from the end zones to the slices' crossbar edges. The chains of the slices farthest from their
ports need up to about 1.5 ns of repeated wire, so the top's share in ``shift`` mode is 2,000 ps beside the die ports'
4 ns. With 5,000 ps the first routed top overran it by up to 603 ps on the ring chain inputs.

Domain 3 flag
-------------

Bit 3 of each slice's ERRORS register is set when a patch whose ID0 domain (bits 1:0) is 3 is accepted. The patch is
culled and counted in PATCHES_CULLED, and its sequence number retires. The bit is sticky and RW1C like bits 0 to 2,
is set when its event meets a clearing write in one cycle, and is cleared by a core reset. The interface
specification gives its rules.

The ingress raises ``patch_reserved`` in the cycle that ``patch_accepted`` rises (the fourth beat taken), when beat
0's domain is 3. The register bank sets ``errors[3]`` from it as it sets the other flags.

Release 1.4 lacks the bit. Release 1.4.1 added it as a patch in ``eco/``, which make applies to a copy of release
1.4's sources, and release 1.5 carries it in the RTL. Release 1.5's slice RTL is proved equivalent to release 1.4.2's
patched sources (``make rtl-equivalence``, ``runs/formal_1_5.rst``). In release 1.4.1 the routed slice of release 1.4
was changed by rewiring spare cells alone (``flow/spare_change.tcl``). No cell is
added, moved or removed, and the clock tree and the scan chains stay as they are. The changed nets are routed in a
session of their own with every other wire held (``flow/spare_route.tcl``), on M2 and M3, and their wiring is spliced
into the layout. Two tapped nets already run on M4 and are routed again whole, so the change may touch M1 to M4 and
V1 to V3, and the masks from V4 up are those of release 1.4. The nets that the change taps are found in the routed netlist: register outputs by
the registers' names, and the ERRORS address decode by simulating the nets in the fan-in of the read data and error
flags against their function. The gates are:

========================  ========  ==========================================================================
Net                       Cell      Function
========================  ========  ==========================================================================
(spare flop QN)           flop      ERRORS bit 3, inverted
eco_reserved_domain       NOR2      beat 0 domain bits 1 and 0 both set, from the two registers' QN
eco_reserved_domain_far   buffer    the same, driving the 100 um to the register bank
eco_reserved_patch_n      NAND2     not (domain 3 and ``last_taken``)
eco_errors_request_n      NAND2     not (address is ERRORS and ``reg_req``)
eco_write_data3_n         NAND2     not (``reg_write`` and write data bit 3)
eco_error3_clear          NOR2      the clearing write: request, address ERRORS, write, data bit 3
eco_error3_hold_n         AO22      clear or bit 3 cleared (QN), with both inputs of each pair joined
eco_core_reset_active     INV       core reset asserted, from the positive ``core_rst_n``
eco_error3_next           AOI21     not (hold_n and reserved_patch_n, or reset): the flop's D
eco_read_capture3_n       INV       the read data register bit 3's former next state, inverted
eco_read_capture3         OAI21     former next state, or request to ERRORS with bit 3 set: the register's D
========================  ========  ==========================================================================

The read path is changed at the D input of ``u_ring_node.core_rdata[3]``, which loads the register bank's read data
while ``reg_req`` is high, since the net of the read multiplexer itself runs on M4. A spare is taken only while its
inputs sit on its tie net, its output is free and none of its nets runs above M3. The stage records the spares that
it used and those left of each kind (``spares_used.rpt``).

Accepted credits
----------------

``pcx_egress`` counts only accepted beat credits towards a taken record: ``returned_beat`` and ``egress_taken`` take
``credit_accepted``, the returned credit while the count is below 8. A credit dropped at a count of 8 sets ERRORS
bit 2 and changes nothing else. The interface specification gives the outcome of each meeting, and the work FIFO bound
(Sequencer) rests on this rule.

In releases 1.4 and 1.4.1 a dropped credit still advanced ``returned_beat``. Four such credits raised an
``egress_taken`` pulse for a record that the tessellator had not taken. At the sequencer that pulse popped the
destination's work FIFO and subtracted the head's work from W[d]. The genuine pulse of the last record then found the
FIFO empty, its count wrapped and W[d] underflowed, so one tessellator that broke the credit protocol left its
destination mis-ranked until a core reset.

Release 1.4.2 added the rule as a patch set of its own in ``eco/dropped_credit/``, applied to a copy of release
1.4.1's patched sources, and release 1.5 carries it in the RTL. Release 1.4.1's patches, bench, model, scripts and
configurations stay as at its release, so make still rebuilds it.

Release 1.4.2's layout change started from release 1.4.1's changed slice, rebuilt in the same make call and checked against its
recorded SHA-256 (``runs/release_1_4_1.sha256``), and took no cell, moved none and added none. The registers are found
by name in the routed netlist. The gates that only ``returned_beat`` and ``egress_taken`` use are found by tracing their
fan-in, and each of their inputs that reads ``credit_returned``, in either polarity, moves (``scripts/credit_taps.py``).
The accepted credit already exists as a net of the credit counter's logic, found by simulation. Its inverse comes from
the nearest free spare inverter. The moves are simulated before they are written: each of the three next states must
equal the old one with the accepted credit in place of the returned one.

.. list-table::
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

.. image:: images/pcx_slice_change_1_4_2.png
   :width: 600
   :alt: the slice from x 98 to 120 um and y 15 to 46 um before and after release 1.4.2's change

The slice from x 98 to 120 um and y 15 to 46 um in release 1.4.1 (left) and release 1.4.2 (right), with
``_18789_``, ``net1746``, ``_18843_`` and ``eco2_credit_accepted_n`` highlighted in that order of colours and every
other wire hidden (``make eco2-picture``). The long M5 stubs down to the three gates at the bottom are gone, and the
new net and the branches of the accepted credit run on M2 and M3.
