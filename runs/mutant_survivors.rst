Mutant survivors of release 1.5
===============================

Sign-off's mutant draw on the slice left three survivors in every 1.4-series release. Release 1.5 writes the two
metal-only changes into the RTL, and its draw (run so1) holds the same 53 mutants as release 1.4.2's, with the same
three survivors. Each now has a test that catches it, and the draw of run hm16-1 has none left.

========  ==================================================================  ===========================================
Draw      Mutant                                                              Caught by (hm16-1)
========  ==================================================================  ===========================================
22 all    ``u_queue.g_entry[98].entry[9]`` inverted, work bit 9 of tag FIFO   ``factor``, ``check_outstanding_work``
          entry 98 (``pcx_queue.sv`` line 138)
27 all    ``~in_valid`` stuck at 1 in ``send`` of ``pcx_ring_node``, so the   ``ring``, ``check_request_behind_response``
          response leaves whatever the station's input carries (line 90)
104       ``~busy`` stuck at 1 in ``start`` of ``pcx_ring_node``, so a        ``ring``, ``check_request_behind_response``
control   request can start while an earlier one is still held (line 87)
========  ==================================================================  ===========================================

Tag FIFO entry 98
-----------------

A tag FIFO entry holds ``{tag, cull, work}``, so bit 9 is bit 9 of the work estimate. The entry is read through the
register behind the head, and only ``head_work`` uses the work bits. The sequencer adds the head's work to WORK_d at
the grant and takes the same value off at the ``egress_taken`` pulse, so a wrong bit shows in WORK_d only while the
record is held at its tessellator. ``check_outstanding_work`` holds every tessellator while 35 records wait behind a
missing number, but the records of each slice sat at wherever its write pointer stood, and none in entry 98.

The task now also pads slice 2's tag FIFO with culled patches, as it already did for slice 4 and entry 111, so that
the third patch of slice 2's round is held in entry 98 and its successors in 99 and 100. The mutant then reads
``WORK_0 read 6360 (error 0) with its records held, expected 6872``, which is 512 off.

Ring station send and start
---------------------------

A station that has its result ready sends the response in the first cycle in which its input carries an idle flit.
A request that reaches it before then is refused at once, and the refusal leaves ``ring_out`` ahead of the response
(Jorhat-PCX interface specification, Ring and Concurrent requests). Mutant 27 sends the response in a cycle with a
valid input. A refused request then wins ``ring_out`` and the response is lost, and any other flit is overwritten by
it. Mutant 104 ignores ``busy``, and in the cycles in which the acknowledge has come back (``quiet``) while the first
access is still held, a second request is started. Its write is performed, and the first response carries the
second request's address and data. Both need a second flit at the station in the one or two ring cycles around the
completion of the first access, which a requester with one access in flight never sends. The older
``check_access_to_busy_station`` sends its second request one ring cycle behind the first, which reaches the station
long before the core has answered.

``check_request_behind_response`` in the ``ring`` run sends a read of slice 5's SCRATCH and then a write to it, the
second 1 to 24 ring cycles behind the first. Every gap must give exactly two responses, either the refusal of the
write followed by the read data, or the read data followed by the echo of the write. SCRATCH must then hold the
written value only where the write was answered normally, and the sweep must see both outcomes, so the gap at which
the station stops refusing lies inside it. The requester's ``access_pair`` takes the gap as a new argument, with 1 as
its default.

The mutants failed as follows, at the same gaps with ``+period_ns`` 0.95 and 1.2 as at 0.889 (run by hand on
hm16-1's builds, where the real RTL passed as well):

* 27: ``second request 4 ring cycles behind the first at slice 5 gave 1 responses, first 0xf50700000000``, the
  refusal alone.
* 104: ``second request 3 ring cycles behind the first at slice 5 gave 1 responses, first 0xe5070c0e0003`` and
  ``second request 3 ring cycles behind the first left SCRATCH of slice 5 at 0x0c0e0003, expected 0x0c0d0003``.

Runs
----

Every sign-off run was made on a clone of 905b537 with ``eco/domain_error_bench.patch`` and
``eco/dropped_credit/bench.patch`` applied to ``tb/``, with four threads. hm16-1, hm16-4 and hm16-6 add the bench changes
above.

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Result
   * - so1
     - ``signoff run signoff/pcx_slice.toml --only lock,design,bench,coverage,mutants -j 4``
     - SIGNOFF PARTIAL, 5 passed. Mutants 28 of 30 (2 proved equivalent) and 19 of 20 in control logic (1), survivors
       22, 27 and 104. Coverage 432 of 432 lines, 137 of 137 branches
   * - hm16-1
     - as so1, with the bench changes
     - SIGNOFF PARTIAL, 5 passed. Mutants 30 of 30 (2 proved equivalent) and 20 of 20 in control logic (1). Coverage
       432 of 432 lines, 137 of 137 branches. Bench 16 of 16 items
   * - hm16-4
     - ``signoff run signoff/pcx_top.toml --only lock,design,bench -j 4``, with the bench changes
     - SIGNOFF PARTIAL, 3 passed, bench 16 of 16 items
   * - hm16-6
     - ``signoff run signoff/pcx_slice.toml --only lock,design,bench -j 4``, after a comment in the new task was
       reworded
     - SIGNOFF PARTIAL, 3 passed, bench 16 of 16 items

========================  ======  ======
Figure                    so1     hm16-1
========================  ======  ======
``ring`` simulated, us    40      53
``ring`` wall time, s     1.92    2.30
``rtl_simulation_s``      12.92   12.82
========================  ======  ======

The ``factor`` run stays at 59 us, because the culled padding patches retire at once.

Note that ``+seed`` does not move the ring clock's phase in Verilator. The ``ring`` run with seeds 2 to 9 gave the
same times to the picosecond as seed 1, most likely because the ring clock's process waits ``ring_phase_ns`` at time
0, before the test's process sets it from the seed. The sweep does not rely on the phase, because it steps the gap a
ring cycle at a time.
