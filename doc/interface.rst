Jorhat-PCX interface specification
==================================

This document gives what is seen at the ports and registers of ``pcx_top`` and ``pcx_slice``, fully enough to verify
the block from its ports and the ring alone. The structure behind it is described in the Jorhat-PCX specification.

Conventions
-----------

Engine e holds bits [W*e+W-1 : W*e] of each top-level engine bus, where W is the width for one engine (128 for data,
16 for tags, 1 for the rest). All resets are active low.

Cycles are counted in rising edges of the named clock. An event "in cycle n" is registered at the edge that ends cycle
n and is visible at an output during cycle n+1. A transfer on a port takes place at a rising edge at which the port's
qualifying signals are all 1. Edge n after a reset release is the n-th rising edge of the named clock after the raw
reset input rises.

In ``ring`` mode the core network runs from ``ring_clk`` through the clock mux. Every rule below that counts core
cycles then counts ``ring_clk`` cycles.

Either clock may run slower than its stated period, with ``clk`` no slower than ``ring_clk``. In ``ring`` mode ``clk``
is not used and may stop, also during a reset.

Top ports
---------

Every top port is timed against the clock named in the table. The external delays are those of the Jorhat-PCX
specification (Budgets).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     - 
     - Core clock, 889 ps
   * - ``rst_n``
     - in
     - 1
     - 
     - Core reset, asynchronous assertion and release at the port
   * - ``ring_clk``
     - in
     - 1
     - 
     - Ring clock, 5 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - 
     - Ring reset, asynchronous assertion and release at the port
   * - ``ring_access``
     - in
     - 1
     - static
     - 1 selects ``ring`` mode, changed only while ``rst_n`` is asserted
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in ``shift`` mode
   * - ``scan_en``
     - in
     - 1
     - static
     - 1 in ``shift`` mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 77, 77
     - every clock in ``shift``
     - Scan chains, map in the integration notes
   * - ``hull_valid``
     - in
     - 8
     - ``clk``
     - Beat valid, one per engine
   * - ``hull_ready``
     - out
     - 8
     - ``clk``
     - Beat accepted when valid, one per engine
   * - ``hull_data``
     - in
     - 1024
     - ``clk``
     - One 128-bit beat per engine
   * - ``hull_tag``
     - in
     - 128
     - ``clk``
     - 16-bit sequence tag per engine, sampled with beat 0
   * - ``tess_valid``
     - out
     - 8
     - ``clk``
     - Beat on ``tess_data`` this cycle, one per engine
   * - ``tess_data``
     - out
     - 1024
     - ``clk``
     - One 128-bit beat per engine
   * - ``tess_credit``
     - in
     - 8
     - ``clk``
     - One beat credit returned, one per engine
   * - ``ring_in``
     - in
     - 48
     - ``ring_clk``
     - Flit into the top station
   * - ``ring_out``
     - out
     - 48
     - ``ring_clk``
     - Flit out of slice 7's station

Slice ports
-----------

Every slice port is registered at the slice boundary. The top ties ``slice_id`` to e for ``u_slice``\ e.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - ``clk``
     - Core network clock and the top's distributed synchronous core reset
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - 1, 1
     - ``ring_clk``
     - Ring clock and the top's distributed synchronous ring reset
   * - ``slice_id``
     - in
     - 3
     - static
     - Station number of the slice
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - static
     - Test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9, 9
     - ``shift``
     - Core chains 0 to 7, ring chain 8
   * - ``hull_valid``, ``hull_ready``, ``hull_data``, ``hull_tag``
     - in, out, in, in
     - 1, 1, 128, 16
     - ``clk``
     - Hull port of engine e
   * - ``tess_valid``, ``tess_data``, ``tess_credit``
     - out, out, in
     - 1, 128, 1
     - ``clk``
     - Tessellator port of engine e
   * - ``head_valid``
     - out
     - 1
     - ``clk``
     - Head entry is retirable now: culled, or live with its record in the SRAMs
   * - ``head_tag``, ``head_cull``, ``head_work``
     - out
     - 16, 1, 13
     - ``clk``
     - Tag, cull flag and work estimate of the head entry
   * - ``pop_valid``, ``pop_cull``, ``pop_dest``
     - in
     - 1, 1, 3
     - ``clk``
     - Pop of the head: send it to ``pop_dest``, or drop it when ``pop_cull`` is 1
   * - ``xbar_out_valid``, ``xbar_out_dest``, ``xbar_out_data``
     - out
     - 1, 3, 128
     - ``clk``
     - Crossbar source bus
   * - ``xbar_in_valid``, ``xbar_in_data``
     - in
     - 1, 128
     - ``clk``
     - Beat from this slice's crossbar station
   * - ``egress_free``
     - out
     - 1
     - ``clk``
     - One-cycle pulse per record whose last beat left the egress buffer
   * - ``egress_taken``
     - out
     - 1
     - ``clk``
     - One-cycle pulse per record whose four beat credits the tessellator has returned
   * - ``ring_in``, ``ring_out``
     - in, out
     - 48, 48
     - ``ring_clk``
     - Ring flits from the previous and to the next station

The slice port budgets are given in the Jorhat-PCX specification (Budgets).

Hull port
---------

A beat is transferred at a rising ``clk`` edge at which ``hull_valid`` and ``hull_ready`` are both 1. A patch is four
consecutive transfers, beats 0, 1, 2 and 3 in order. ``hull_tag`` is sampled with beat 0 and ignored with the other
beats. The hull stage may leave gaps between beats and between patches, and may change or withdraw a beat that has not
been transferred. The slice counts beats from reset, so after a core reset the hull stage starts again with beat 0
of a patch.

``hull_ready`` is a register output. It is 0 while the core logic is in reset and rises within 8 core cycles after the
release of ``rst_n``. After that it is 1 while the slice has room. When beat 0 of a patch is transferred at the edge
that ends cycle t while all 128 tag FIFO entries are held or reserved, ``hull_ready`` is still 1 in cycle t+1 and is 0
from cycle t+2. The at most two beats transferred meanwhile wait in a skid buffer, so a transfer is never lost. Beats
1 to 3 of a patch whose beat 0 got an entry never wait. When an entry is freed, the waiting beats are taken, and
``hull_ready`` is 1 again by cycle s+5 after the pop in cycle s that freed the entry (Match and grant), and by cycle
s+4 when one beat waited.

The slice checks that the tags of one engine rise: for consecutive patches with tags p and t, (t - p) mod 65,536 lies
in 1 to 32,767. A patch that breaks this rule is still accepted and queued, and bit 0 of the slice's ERRORS register
is set. An engine that stays idle while 32,768 or more numbers go to other engines also sets bit 0. The first patch
after a core reset is not checked.

Tessellator port
----------------

The slice sends one beat per cycle with ``tess_valid`` = 1. The tessellator takes every beat so marked, at the edge
that ends the cycle. There is no ready. ``tess_data`` is not defined while ``tess_valid`` is 0, and ``tess_valid`` is 0
while the core logic is in reset.

The slice holds a beat credit count, 8 after a core reset. It sends a beat only while the count is above 0, spends one
credit per beat sent and gains one for each cycle in which ``tess_credit`` is 1. The tessellator returns one credit for
each beat it has consumed from its own buffer of eight beats. A credit sent while the count is 8 is dropped and sets
bit 2 of ERRORS.

The slice also counts accepted credits in fours, an accepted credit being one that arrives while the count is below
8. The fourth accepted credit of each four raises ``egress_taken`` for one cycle, one cycle after that credit is
counted, and the sequencer takes the pulse as the record's return (Ranking). A dropped credit sets ERRORS bit 2 and
changes nothing else: not the beat credit count, the count of accepted credits, ``egress_taken``, W[d], CREDITS_d or
the sequencer's work FIFO. The accepted credits therefore never outnumber the beats sent, and every ``egress_taken``
pulse follows the last beat of a record that has left the egress buffer.

A credit returned while the count is below 8 is taken as good, even when the tessellator has no beat to return it
for (see Open behaviour). Releases 1.4 and 1.4.1 counted dropped credits towards ``egress_taken`` as well, so four of
them gave a pulse for no record and wrapped the work FIFO's count.

Beats of one record leave in order 0 to 3, and records leave in the order of their grants to this destination. The
beats of a record are back to back while credits are available.

Factor processing
-----------------

Fields
~~~~~~

ID0 bits 1:0 give the domain and bits 3:2 the partitioning. An FP32 factor has sign s (bit 31), exponent E (bits
30:23) and mantissa M (bits 22:0).

.. list-table::
   :header-rows: 1

   * - Domain (ID0[1:0])
     - Outer factors
     - Inner factors
     - Unused factors
   * - 0, quad
     - F0, F1, F2, F3
     - F4, F5
     - none
   * - 1, tri
     - F0, F1, F2
     - F3
     - F4, F5
   * - 2, isoline
     - F0, F1
     - none
     - F2, F3, F4, F5
   * - 3, reserved
     - none
     - none
     - every factor (the patch is culled)

.. list-table::
   :header-rows: 1

   * - Partitioning (ID0[3:2])
     - lo
     - hi
     - Rounding after the clamp
   * - 0, integer
     - 1.0
     - 64.0
     - Up to the next integer
   * - 1, pow2
     - 1.0
     - 64.0
     - Up to the next power of two
   * - 2, fractional_odd
     - 1.0
     - 63.0
     - To the nearest multiple of 1/256, ties to the even multiple
   * - 3, fractional_even
     - 2.0
     - 64.0
     - To the nearest multiple of 1/256, ties to the even multiple

Cull
~~~~

A patch is culled when its domain is 3, or when any of its outer factors is a zero of either sign (E = 0 and M = 0)
or a NaN of any sign and payload (E = 255 and M not 0). Nothing else culls. A culled patch produces no record at any
tessellator, its work is 0, and its sequence number retires in order.

Clamp
~~~~~

Every used factor of a patch that is not culled is clamped to [lo, hi] of its partitioning:

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - NaN of an inner factor, any sign
     - lo
   * - Zero of either sign of an inner factor
     - lo
   * - Any value with s = 1 (negative normal, negative denormal, -inf)
     - lo
   * - Positive denormal (s = 0, E = 0, M not 0)
     - lo
   * - Positive normal below lo
     - lo
   * - Positive normal in [lo, hi]
     - unchanged
   * - Positive normal above hi
     - hi
   * - +inf
     - hi

Denormals are not zeros. A denormal outer factor of either sign does not cull and clamps to lo.

Round
~~~~~

The clamped value x is rounded by the partitioning's rule. For integer, the result is the smallest integer not below
x. For pow2, it is the smallest power of two not below x. For the fractional modes, it is k/256 for the integer k
nearest to 256x, and when 256x lies exactly halfway between two integers, the even one. The result lies in [lo, hi]
and is written as an exact FP32 value with s = 0.

.. list-table::
   :header-rows: 1

   * - Input
     - integer
     - pow2
     - fractional_odd
     - fractional_even
   * - 1.0 + 2^-23
     - 2.0
     - 2.0
     - 1.0
     - 2.0
   * - 1.0 + 1/512
     - 2.0
     - 2.0
     - 1.0
     - 2.0
   * - 1.0 + 3/512
     - 2.0
     - 2.0
     - 1.0078125
     - 2.0
   * - 2.5 + 1/512
     - 3.0
     - 4.0
     - 2.5
     - 2.5
   * - 63.0 + 511/512
     - 64.0
     - 64.0
     - 63.0
     - 64.0
   * - 64.5
     - 64.0
     - 64.0
     - 63.0
     - 64.0

Unused factors, ID0, ID1 and C0 to C7 pass through unchanged, NaN payloads and the sign of zero included.

Work estimate
~~~~~~~~~~~~~

The work estimate is a 13-bit integer computed from the processed factors F', each rounded up to an integer:

.. list-table::
   :header-rows: 1

   * - Domain
     - Work
   * - quad
     - ceil(F4') x ceil(F5')
   * - tri
     - ceil(F3') x ceil(F3')
   * - isoline
     - ceil(F0') x ceil(F1')
   * - culled patch
     - 0

The largest value is 64 x 64 = 4,096. The work is not part of the record. It is seen at the ports only through the
WORK_d registers.

Ordering
--------

Sequence numbers
~~~~~~~~~~~~~~~~

Every patch carries a 16-bit sequence number as its tag, and the hull stages together number the patches
consecutively modulo 65,536, starting from 0 after a core reset. Each number is given to exactly one patch. The block
retires every number in order, one at a time, whether the patch is culled or delivered.

Match and grant
~~~~~~~~~~~~~~~

The sequencer keeps ``next_seq`` and registers each slice's head every cycle. In each core cycle it looks for a head
with ``head_valid`` = 1 and ``head_tag`` = ``next_seq`` among the slices that are not masked, lowest slice first, and
takes at most one:

* A culled head is retired. The slice is popped with ``pop_cull`` = 1 and drops the entry.
* A live head is granted to the first eligible destination in the ranking. The slice is popped with ``pop_cull`` = 0
  and ``pop_dest`` = d. If no destination is eligible, nothing happens in that cycle.

A destination d is eligible when bit d of DEST_ENABLE is 1, its record credit count is at least 1 and it received no
grant in the three cycles before. Each retire or grant advances ``next_seq`` by one and RETIRED by one.

A slice that is popped in cycle t is masked in cycles t+1 to t+3, while the sequencer's head register still holds the
popped entry. Its next head is registered at the end of cycle t+3 and can be taken in cycle t+4.

Ranking
~~~~~~~

Outstanding work W[d] (WORK_d) is 0 after reset. It grows by the head's work at a grant to d and shrinks by the same
amount at each ``egress_taken`` pulse of d, oldest record first. Destinations are ranked by ascending W. Equal values
are ranked by cyclic order starting from the destination after the one last granted. After a core reset the cyclic
order starts at destination 0. The ranking is registered, so the decision in cycle t uses the W values and the last
granted destination as they stood at the start of cycle t-1. W takes in a grant one cycle after it, so a grant in
cycle t changes the tie order from cycle t+2 and the W order from cycle t+3. W gives back a record's work three
cycles after the ``tess_credit`` pulse of its fourth accepted credit.

The testbench checks the outcome of the ranking, not each choice: every record goes to an enabled destination, no
destination receives two grants within four cycles, and at light load no destination receives more than twice its
share. The order of ties is checked on its own (Concurrent requests).

Record credits
~~~~~~~~~~~~~~

Each destination starts with ``EGRESS_BEATS`` / 4 = 3 record credits (CREDITS_d). A grant to d takes one, and each
``egress_free`` pulse of slice d, registered at the sequencer, returns one. A credit returned in this way can be
spent in the cycle after its pulse is registered. The count stays in 0 to 3.

Delivery
~~~~~~~~

Every live patch is delivered exactly once, to one tessellator, with its four beats unchanged apart from the
processed factors. Records reach each tessellator in the order of their sequence numbers. While beat credits are
available, beat 0 of every record appears a fixed number of cycles after its grant, so across tessellators the first
beats appear in sequence order.

Latency and rate
----------------

Grant to first beat
~~~~~~~~~~~~~~~~~~~

The grant of a record is registered at the sequencer at edge G. The destination's tessellator sees ``tess_valid`` = 1
for beat 0 of that record in the cycle that ends at edge G + 7, when credits are available. The limit is 9 cycles.

Ingress latency
~~~~~~~~~~~~~~~

For an uncontended patch, whose tag equals ``next_seq``, into an empty slice, with every destination enabled and
idle, the grant is registered K cycles after the edge A at which beat 3 of the patch is transferred on the hull port.
The testbench measures hull beat 3 to tessellator beat 0 at the ports and expects K + 7.

=========  ==========================================================================
Edge       Step
=========  ==========================================================================
A          Beat 3 transferred on the hull port
A + 3      The patch's entry loaded into the slice's ``head_*`` port registers
A + 4      ``head_*`` registered at the sequencer
A + 5      Grant registered at the sequencer
=========  ==========================================================================

K is 5, and the testbench expects tessellator beat 0 in the cycle that ends at edge A + 12. This holds with an empty
skid buffer and an empty queue in the source slice.

Rate
~~~~

The block retires one sequence number per core cycle while every engine supplies at most one of any four consecutive
sequence numbers and every tessellator takes a beat per cycle and returns each credit at once. One destination alone
takes a record every four cycles. With four destinations enabled each of them takes a record every four cycles, one
record per cycle in all.

Ring
----

Flit
~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 47
     - valid
     - 1 for a request or a response, 0 for an idle flit
   * - 46
     - response
     - 0 for a request, 1 for a response
   * - 45
     - write
     - 1 for a write, 0 for a read
   * - 44
     - error
     - 1 in an error response, 0 otherwise
   * - 43:40
     - station
     - 0 to 7 for slice e, 8 for the top
   * - 39:32
     - address
     - Register word address
   * - 31:0
     - data
     - Write data in a write request, ignored in a read request, read data or echoed write data in a response

An idle flit is all zero. The stations are passed in the order ``ring_in``, top, slices 3, 2, 1, 0, 4, 5, 6, 7,
``ring_out``, and each station registers the flit, so a flit takes one ``ring_clk`` cycle per station.

Protocol
~~~~~~~~

A requester drives requests on ``ring_in`` and reads responses from ``ring_out``. It may have one access in flight and
sends the next request only after the response to the previous one. ``ring_in`` carries idle flits in all other
cycles.

Every station forwards unchanged each flit that is not a request addressed to it, responses included. A request
addressed to a station is removed from the ring and replaced by an idle flit. The station performs the access and
sends the response in the first cycle in which its input carries an idle flit.

.. list-table::
   :header-rows: 1

   * - Response field
     - Value
   * - valid, response
     - 1, 1
   * - write, station, address
     - As in the request
   * - error
     - 1 if the access failed
   * - data
     - Read data for a read, the write data for a write, 0 in an error response

A response leaves ``ring_out`` at most 24 ``ring_clk`` cycles after its request was sampled from ``ring_in``, when no
ring reset intervenes. Nine of them are the stations, and the rest is the crossing to the core and back, which is
longest in ``ring`` mode. A write answered with error = 0 has been performed. The top station answers a request for
stations 9 to 15 with an error response at once. An error response is sent for:

* an unmapped address,
* a write to a read-only register,
* a request that reaches a station while its core logic is in reset, as seen through the station's synchronized copy
  of the core reset,
* a core reset met during the access,
* a request that reaches a station that cannot take it because an earlier access is still in progress there.

The last case can follow only a broken requester, since a ring reset of the minimum length leaves no station busy.
The error response is then sent at once in place of the request.

``ring_out`` is all zero while the ring logic is in reset, and ``ring_in`` is ignored then.

Slice registers
~~~~~~~~~~~~~~~

Stations 0 to 7. Data is 32 bits, and bits not listed read as 0. Addresses 0x08 to 0xFF give an error response.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - STATION
     - RO
     - slice_id
     - [2:0] station number
   * - 0x01
     - QUEUE_LEVEL
     - RO
     - 0
     - [7:0] tag FIFO entries held, 0 to 128. An entry counts from three cycles after its patch's beat 3 until its
       pop, so an entry reserved by beat 0 is not counted before then.
   * - 0x02
     - PATCHES_IN
     - RO
     - 0
     - Patches accepted, counted at beat 3, wraps at 2^32
   * - 0x03
     - PATCHES_CULLED
     - RO
     - 0
     - Patches culled by the factor test, counted when the patch enters the tag FIFO, three cycles after beat 3, not
       at its retire, wraps at 2^32
   * - 0x04
     - RECORDS_SENT
     - RO
     - 0
     - Records sent on ``xbar_out``, wraps at 2^32
   * - 0x05
     - RECORDS_DELIVERED
     - RO
     - 0
     - Records whose last beat left the egress buffer, wraps at 2^32
   * - 0x06
     - ERRORS
     - RW1C
     - 0
     - Sticky flags, see below
   * - 0x07
     - SCRATCH
     - RW
     - 0
     - [31:0] no function

.. list-table::
   :header-rows: 1

   * - ERRORS bit
     - Set by
   * - 0
     - A hull tag that does not rise, (t - p) mod 65,536 outside 1 to 32,767. An engine that stays idle while 32,768
       or more numbers go to other engines also sets it.
   * - 1
     - A beat on ``xbar_in`` while the egress buffer is full (the beat is dropped)
   * - 2
     - A ``tess_credit`` pulse while the beat credit count is 8 (the credit is dropped)
   * - 3
     - A patch of domain 3 accepted

Bit 3 is set in the cycle in which PATCHES_IN counts the patch. The patch is culled, PATCHES_CULLED counts it, and
its sequence number retires, as in release 1.4, which reads the bit as 0.

Top registers
~~~~~~~~~~~~~

Station 8. Data is 32 bits, and bits not listed read as 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - STATION
     - RO
     - 8
     - [3:0] station number
   * - 0x01
     - NEXT_SEQ
     - RW
     - 0
     - [15:0] next sequence number
   * - 0x02
     - DEST_ENABLE
     - RW
     - 0xFF
     - [7:0] bit d enables destination d
   * - 0x03
     - ERRORS
     - RW1C
     - 0
     - [0] crossbar collision, two sources on one destination in one cycle
   * - 0x04
     - FORCED_RETIRES
     - RO
     - 0
     - [15:0] heads retired by RETIRE_HEAD, wraps at 2^16
   * - 0x05
     - RETIRE_HEAD
     - WO, reads 0
     - 
     - Write [2:0] = e retires the head of slice e as culled
   * - 0x06
     - RETIRED
     - RO
     - 0
     - Sequence numbers retired by grants and culls, wraps at 2^32
   * - 0x08 + e
     - HEAD_e
     - RO
     - 0
     - [17] valid, [16] cull, [15:0] tag of the sequencer's registered head of slice e. [16] and [15:0] read 0 while
       [17] is 0.
   * - 0x10 + d
     - WORK_d
     - RO
     - 0
     - [15:0] outstanding work W[d]
   * - 0x18 + d
     - CREDITS_d
     - RO
     - 3
     - [1:0] record credits of destination d

Every address not listed, 0x07 and 0x20 to 0xFF among them, gives an error response. A read of a RO or RW register
has no side effect. A write of 1 to an RW1C bit clears it, and a write of 0 leaves it.

Forced retire and sequence rewrite
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write to RETIRE_HEAD with [2:0] = e reaches the sequencer one core cycle after it is performed. It acts in the
first cycle from then on in which slice e is not masked. If slice e's registered head is valid in that cycle, slice e
is popped with ``pop_cull`` = 1 and is not matched for a grant in that cycle. It drops the entry and frees its record
slot, whether the entry was live or culled, and sends nothing. FORCED_RETIRES grows by one. ``next_seq``, RETIRED,
the credits and W are unchanged. If the head is not valid then, the write has no effect. A second RETIRE_HEAD that
arrives while one is waiting replaces it. In every case the response is normal.

A write to NEXT_SEQ reaches the sequencer one core cycle after it is performed. In that cycle no head is matched,
and ``next_seq`` takes the written value. Pops issued before complete normally, and a popped head cannot be taken
again, because its slice is masked.

These two writes recover from a missing or repeated sequence number. HEAD_e shows which slice holds the late head.

Resets
------

Effect of each reset
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Leaves
   * - ``rst_n`` alone
     - Every core register: skid buffers, factor stages, tag FIFOs, head, send and crossbar registers, egress buffers,
       beat credit counts (to 8), record credits (to 3), W (to 0), ``next_seq`` (to 0), ranking, exclusion and mask
       state, all slice and top registers of the ring maps (to their reset values), and the core side of each ring
       handshake, its error flag included (to the error value)
     - Ring stations and flits on the ring, the holding registers of the ring crossing other than the core side's
       error flag, SRAM contents (unreachable after the reset)
   * - ``ring_rst_n`` alone
     - Every ring station register, every flit on the ring, and the core side of each handshake through its
       synchronized copy of the ring reset
     - All core traffic, the core registers, the holding registers of the ring crossing
   * - Both
     - All of the above
     - SRAM contents and the holding registers of the ring crossing other than the core side's error flag

The hull stages and tessellators share ``rst_n`` with the block. After a core reset every hull stage starts with beat 0
and tags restart at sequence number 0, and every tessellator buffer is empty. A core reset alone makes ring accesses to
core registers return error responses until the first permitted access below. A ring reset alone drops the access in
flight without a response and leaves core traffic untouched.

A core reset clears every counter whatever its value. RETIRED reads 0 after a reset taken at a count of 0x0000FFFF,
one below the carry into its upper half, and counts from 0 in both halves (``reset_core``,
``check_retired_reset_at_carry``).

A reset takes effect behind the ports at most 8 edges of its clock after the raw input falls, after its synchronizer
and distribution. Until then the ports behave as without the reset. A ring response that leaves ``ring_out`` before
``ring_clk`` edge 8 after ``ring_rst_n`` falls belongs to an access that finished before the reset, and from edge 8
until the release ``ring_out`` is all zero.

Minimum length
~~~~~~~~~~~~~~

``rst_n`` and ``ring_rst_n`` must each be asserted for at least 8 ``ring_clk`` cycles (40 ns at 5 ns), with ``ring_clk``
running and, in ``func`` mode, ``clk`` as well. The raw reset passes a two-flop synchronizer and a registered
distribution of three stages, so it takes effect behind the ports up to 5 cycles of its clock after the raw input falls.
In ``ring`` mode the core network runs from ``ring_clk``, so a pulse shorter than 5 ``ring_clk`` cycles would still be
on its way when the engines, which share the raw reset, restart, and a hull beat or a tessellator credit sent just after
the release would be lost. A pulse of 8 cycles is therefore in effect at every port before the release in every mode. It
also reaches the copy of each reset taken into the other domain through a two-flop synchronizer as at least two cycles
of its clock. Every register clears in one cycle of its reset.

First permitted transfer
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - After the release of
     - Port
     - First permitted transfer
   * - ``rst_n``
     - Hull port
     - At the first edge with ``hull_ready`` = 1, which is at most 8 core cycles after the release
   * - ``rst_n``
     - Tessellator port
     - The slice sends no beat while in reset and ignores ``tess_credit`` then. Credits are returned only for beats
       received after the release.
   * - ``rst_n``
     - Ring access to a core register
     - A request that enters ``ring_in`` at ``ring_clk`` edge 8 after the release or later gets a normal response.
       Earlier requests may get an error response.
   * - ``ring_rst_n``
     - ``ring_in``
     - The first request may be sampled at ``ring_clk`` edge 8 after the release. A flit sampled earlier may be lost,
       so the requester drives idle flits until then.
   * - Both
     - As above
     - Each rule counts from the release of its own reset, and a ring access needs both.

The order in which the two resets are released is free. In ``ring`` mode the core cycles are ``ring_clk`` cycles, so
``hull_ready`` rises within 8 ``ring_clk`` cycles.

Reset during a ring access
~~~~~~~~~~~~~~~~~~~~~~~~~~

An access passes through these phases: the request travels to its station (1), crosses to the core (2), is performed
on the core register in one core cycle (3), the acknowledge crosses back (4), and the response waits for an idle slot
and travels to ``ring_out`` (5).

.. list-table::
   :header-rows: 1

   * - Reset
     - Phase
     - Outcome
   * - ``ring_rst_n`` alone
     - 1 to 5
     - No response. A read has no effect. A write in phase 1 has no effect, in phase 2 it may or may not take effect,
       and from phase 3 on it has taken effect.
   * - ``rst_n`` alone
     - 1
     - Error response at once if the request reaches the station while the station sees the core in reset, otherwise
       as without a reset
   * - ``rst_n`` alone
     - 2 to 4
     - Error response with data 0, or the normal response if the core finished the access before the reset. A read's
       normal response carries the register's value from before the reset. A write's normal response says that the
       write was performed, and the reset may have cleared it afterwards.
   * - ``rst_n`` alone
     - 5
     - Normal response
   * - Both
     - 1 to 5
     - As for ``ring_rst_n`` alone

The holding registers of the crossing have no reset, except the core side's error flag (``core_error``), so a reset
on one side changes no other data that the other side is still sampling, and a read never returns a value that the
register did not hold. A core reset sets ``core_error`` to the error value, so it can change while the ring side
samples it. Either value gives an outcome that the table allows for ``rst_n`` alone in phases 2 to 4, and the ring
side's copy (``response_error``) settles for one ring cycle before ``ring_out`` uses it.

Engine clocks
-------------

In ``func`` mode the hull stages and tessellators run on the chip's core clock, synchronous to ``clk``. In ``ring``
mode they run on ``ring_clk``, like the block's core network. The port budgets count from the mean clock arrival at
the slice boundary registers, so the chip must clock the hull stages and tessellators with that arrival relative to the
block's ``clk`` port (``ring_clk`` port in ``ring`` mode). The figure is given in the integration notes.

Concurrent requests
-------------------

Where two requests can meet on one address or resource, the table gives the outcome, or says that the order is free.
Each row names the testbench run (``+test=``) and the task in it that shows the outcome. A case that cannot arise at
the ports is marked so, and no run shows it.

A ring access is performed in one core cycle. A read and a write that reach a station at the same phase of the core
clock are performed the same number of core cycles after the station registers them. The directed checks of the
``ring`` run use this from the ports alone. They sweep an event over seven core edges against timed reads, which find
the edge whose effect falls in the cycle of the access, and then sweep the same event around that edge against the
write.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Case
     - Outcome
     - Testbench run and task
   * - Two heads with the same tag equal to ``next_seq`` in one cycle
     - The lower slice is taken. ``next_seq`` moves past the other head, which stays at its slice's head until a
       RETIRE_HEAD or a NEXT_SEQ rewrite. It would otherwise match again after 65,536 sequence numbers.
     - ``review`` and ``murphi``, ``check_repeated_tag``
   * - The same tag on two engines a few cycles apart
     - The first to reach the sequencer is taken, and the other is left behind as above.
     - ``review`` and ``murphi``, ``check_repeated_tag``
   * - Ties in the work ranking
     - Destinations of equal W are taken in cyclic order, starting from the destination after the one last granted,
       or from destination 0 after a core reset.
     - ``review``, ``check_rank_ties``: 16 records of equal work, with every W read before each round of eight
   * - A grant to destination d in the cycle in which an ``egress_free`` pulse of slice d, registered at the
       sequencer, returns a record credit
     - The grant spends the returned credit, so d is granted with no credit left and CREDITS_d stays 0. At the ports,
       beat 0 of that record appears 9 cycles after the last beat of the record whose credit it spent.
     - ``review``, ``check_grant_on_free``: destination 0 alone reads CREDITS_0 = 0 in steady traffic
   * - A head read and a record write on one SRAM in one cycle
     - The read is performed. The write is repeated in the next cycle from the ingress registers, which hold the
       words for two cycles. Nothing is seen at the ports, and every record is delivered unchanged.
     - ``review``, ``check_sram_meeting``: slice 2's third patch swept over seven cycles around the read
   * - A pop that frees a tag FIFO entry while beat 0 of a patch waits for one
     - Beat 0 takes the freed entry in a later cycle, and no transfer is lost.
     - ``review``, ``check_full_queue`` (the cycle is not checked)
   * - A ``tess_credit`` pulse in cycle t and a beat on ``tess_valid`` in cycle t+2, with the beat credit count
       below 8
     - The credit is counted in cycle t+1, in which the beat is spent. Both count, and the pair leaves the count
       unchanged.
     - ``review``, ``check_credit_with_beat``: after 24 records with credits in beat cycles, exactly 8 beats
       against a held tessellator
   * - The same pulse and beat with the count at 8
     - The credit is judged against the count before the spend. It is dropped, ERRORS bit 2 is set, and the count
       falls to 7.
     - ``review``, ``check_credit_with_beat``
   * - A ring read of a counter or status register in the cycle in which an event changes it
     - The value from before the event. The core cycle of the access is not seen at the ports, so the order against
       traffic is free.
     - ``ring``, ``check_error_clear_meeting`` and ``check_sequencer_meetings``
   * - A ring write of 1 to a slice ERRORS bit in the cycle in which the bit is set
     - The bit stays set. A set in an earlier cycle is cleared, and one in a later cycle sets the bit again.
     - ``ring``, ``check_error_clear_meeting``: slice 4's bit 2 set by a ``tess_credit`` pulse
   * - A ring write of 1 to slice ERRORS bit 3 in the cycle in which a domain-3 patch is accepted
     - The bit stays set, as for the other bits.
     - ``ring``, ``check_domain_error_meeting``: slice 4, whose ERRORS and PATCHES_IN reads step at the same patch
   * - A domain-3 patch accepted in the first cycles after a core reset ends
     - The reset clears bit 3, and the patch sets it. No patch is accepted while the reset is in effect, because
       ``hull_ready`` is 0, so the first patch after the release is the earliest. The first permitted ring access
       reads the bit as 1.
     - ``reset_core``, ``check_domain_error_reset``: beat 0 taken at the first edge with ``hull_ready`` = 1
   * - A ring reset alone with ERRORS bit 3 set, or a domain-3 patch accepted while the ring reset is in effect
     - The bit keeps its value, and the patch sets it.
     - ``reset_ring``, ``check_domain_error_ring_reset``
   * - A domain-3 patch with a zero or NaN in F0 to F3
     - The patch is culled once and counted once in PATCHES_CULLED, its sequence number retires, and bit 3 is set.
       Domain 3 has no outer factors, so those values take no part in the cull.
     - ``factor``, ``check_reserved_cull``
   * - A ring write of 1 to the top's ERRORS bit 0 in the cycle of a crossbar collision
     - The bit stays set. This cannot arise at the ports.
     - none
   * - A ring write to DEST_ENABLE in the cycle of a grant
     - The grant decided in the cycle in which the write is performed uses the old value, and every later one the
       new value. Grants already made complete.
     - ``ring``, ``check_sequencer_meetings``
   * - A NEXT_SEQ write and a grant or retire in the same cycle
     - The write reaches the sequencer one core cycle after it is performed. In that cycle no head is matched, and
       ``next_seq`` takes the written value. A head held back so is matched in the next cycle if its tag equals the
       written value. A grant or retire in the cycle in which the write is performed takes place, and the write then
       replaces its advance of ``next_seq``.
     - ``ring``, ``check_sequencer_meetings``: NEXT_SEQ rewritten with its own value
   * - A NEXT_SEQ write with grants in flight
     - The records already granted are delivered. A popped head cannot be taken again, because its slice is masked.
     - ``murphi``, ``check_rewrite_to_retired``
   * - RETIRE_HEAD of slice e within three cycles after a pop of slice e
     - The forced retire waits until the slice is no longer masked and then acts on the new head, if it is valid.
     - ``ring``, ``check_sequencer_meetings``: a stray patch follows the popped one
   * - RETIRE_HEAD of slice e in the cycle in which slice e's head would be granted or retired
     - The forced retire wins. The head is dropped without a record, and ``next_seq`` is unchanged.
     - ``ring``, ``check_sequencer_meetings``
   * - RETIRE_HEAD of slice e while its head is not valid
     - No effect, and the response is normal.
     - ``ring``, ``check_sequencer_meetings``, and ``review``, ``check_late_number``
   * - A request that reaches a station while the station sees its core in reset
     - Error response at once, in the time of a refusal, without crossing to the core.
     - ``ring``, ``check_access_in_reset``: slices 3 and 7 and the top, with ``rst_n`` held low over each access
   * - A request that reaches a station still busy with an earlier one
     - Error response at once, which leaves ``ring_out`` before the response to the earlier request. The refused
       access has no effect. Only a broken requester sends two requests in flight.
     - ``ring``, ``check_access_to_busy_station``
   * - A ``tess_credit`` pulse with the count at 8 in the cycle in which a beat is spent
     - As in the row above, the credit is dropped, ERRORS bit 2 is set and the count falls to 7. The count of
       accepted credits and ``egress_taken`` are unchanged.
     - ``review``, ``check_drop_with_beat``
   * - One, four or five dropped credits in a row in mid-traffic
     - ERRORS bit 2 is set, and nothing else changes. Every record gives one ``egress_taken`` pulse when its four
       credits are back, W[d] reads 0 and CREDITS_d reads 3 once the block is idle, and records go on in order.
     - ``review``, ``check_dropped_credits`` (fails on release 1.4.1's credit rule)
   * - A dropped credit in the cycle of a ring write of 1 to ERRORS bit 2
     - The bit stays set, as in the row for every ERRORS bit above, and nothing else changes.
     - ``ring``, ``check_drop_clear_meeting``
   * - A ``tess_credit`` pulse in the first cycles after a core reset ends
     - The count is 8 after the reset. A pulse while the reset is still in effect behind the ports (up to 5 cycles
       after the release, see Minimum length) is ignored: no count changes and no bit is set. The first pulse after
       that is dropped, sets ERRORS bit 2 and changes nothing else.
     - ``reset_core``, ``check_drop_after_reset``
   * - A ring reset alone while credits are dropped
     - The ring reset leaves core traffic and the core registers as they are (Effect of each reset). Each dropped
       credit sets ERRORS bit 2, which the first permitted read after the ring reset returns as 1, and nothing else
       changes.
     - ``reset_ring``, ``check_drop_ring_reset``
   * - A beat on ``xbar_in`` while the egress buffer is full, in a cycle in which a beat leaves it
     - The buffer is judged before the beat leaves, so the arriving beat is dropped and ERRORS bit 1 is set. This
       cannot arise at the ports, because the record credits keep at most three records in the buffer.
     - none
   * - Two sources sending to one crossbar destination in one cycle
     - The destination receives the OR of both beats, and the top's ERRORS bit 0 is set. This cannot arise at the
       ports, because a destination takes at most one grant in four cycles and every record takes the same path.
     - none
   * - Resets during a ring access
     - See Reset during a ring access.
     - ``reset_core``, ``core_reset_sweep``; ``reset_ring``, ``ring_reset_sweep``; ``reset_both``, ``access_with_reset``

Open behaviour
--------------

A tessellator that returns a credit while the count is below 8, for a beat that it did not take, cannot be told from
a good one. The extra credit raises the count and counts towards ``egress_taken``, so the slice's next pulse comes
one credit early. The tessellator's later credit for its last beat then finds the count at 8 and is dropped, with
ERRORS bit 2 set, so the beat count, the accepted credits and the pulses agree again once the slice is idle, and W[d]
reads 0.

A tessellator that withholds credits makes its slice stop sending once the count reaches 0. The slice then holds two
records' beats at the tessellator and up to three records between grant and egress buffer, so the work FIFO of that
destination holds at most 5 entries and CREDITS_d falls to 0. No grant goes to the destination after that. If the
withheld credits never come, W[d] keeps the work of up to two records until a core reset, and the destination ranks
behind destinations with less outstanding work. Every other destination goes on as before.

In no case can the work FIFO overflow or its count wrap, and W[d] stays the sum of the outstanding records' work
(specification, Work FIFO bound).

The bench covers these cases on one slice and on several at once in mid-traffic: extra credits and the early pulse in
the ``review`` run (``check_extra_credits``, ``check_early_taken``), credits withheld and returned in ``review``
(``check_held_credits``), and four credits never returned, cleared by a core reset, in ``reset_core``
(``check_kept_credits``).
