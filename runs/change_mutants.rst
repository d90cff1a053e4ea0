Mutants of release 1.5's changed lines
======================================

Release 1.5 writes two metal-only changes into the slice's RTL (commit 905b537 against 6f574c2). The ingress flags
an accepted patch of domain 3 as ``patch_reserved``, which sets ERRORS bit 3, and the egress counts only accepted
credits in ``returned_beat`` and ``egress_taken``. ``scripts/change_mutants.py`` plants mutants of exactly those lines,
each in its own copy of the slice's and the bench's sources, builds the bench in Verilator and runs the twelve runs of
``designs/pcx_slice.json`` until one fails. ``make change-mutants`` runs it with ``NUM_CORES`` threads
(``flow/change_mutants.mk``).

Each mutant is a line of ``rtl/`` as committed and its replacement, and a line that is not found exactly once stops
the run before any build. The list takes the eleven mutants of the domain-3 change and the thirteen of the credit
change that the release 1.4.1 and 1.4.2 copies were checked with, and adds four more: ``errors`` and
``error_clear`` cut back to three bits, the ingress output left unconnected, and ``patch_reserved`` swapped with
``credit_error`` in the ERRORS update. The run fails on a survivor, a mutant that does not build, a bench that fails
with no mutant, or a proof that does not end in PASS.

Equal mutant
------------

``egress_taken`` taken from ``credit_returned`` again, as before release 1.4.2, cannot be caught. With
``returned_beat`` counting accepted credits, a count of 8 means that every beat sent has its credit back. Records
arrive as four beats in a row and the buffer never overflows, so the count reaches 8 only between records, where
``returned_beat`` is 0 and a dropped credit gives no pulse under either line. The mutant is listed apart, and each
run proves it in ``formal/egress_taken.sby``. The proof puts the changed ``pcx_egress`` and the mutant side by side
with shared inputs and from reset, assumes whole records and no overflow error, and asserts every output equal
except ``tess_data``, whose registers have no reset. The clock gates pass the clock, which changes only the data
registers. abc pdr proves it in under a second.

Two checks show that the proof has teeth. The same miter with ``taken_at_count_2`` claimed as equal fails at frame 7
(hm16-3), and without the no-overflow assumption the real mutant fails at frame 55 (hm16-5).

Runs
----

Every run was made on a clone of 905b537 with ``eco/domain_error_bench.patch``, ``eco/dropped_credit/bench.patch``
and the bench changes of ``mutant_survivors.rst`` applied to ``tb/``.

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Result
   * - hm16-2
     - ``make change-mutants NUM_CORES=8``
     - PASS, 28 of 28 caught and 1 of 1 proved equal, 8 min
   * - hm16-3
     - ``python3 scripts/change_mutants.py --work build/hm16-3 --threads 4 --extra FILE --mutant reordered_event
       --mutant taken_at_count_2_claimed``, with two extra entries (below)
     - FAIL (exit 1), as intended
   * - hm16-5
     - hm16-2's proof folder with ``assume (!change_overflow_error)`` taken out, ``sby -f egress_taken.sby``
     - FAIL at frame 55, as intended

The extra entries of hm16-3 were ``reordered_event``, which writes ``last_taken & (domain == RESERVED)`` as
``(domain == RESERVED) & last_taken`` and so changes nothing, and ``taken_at_count_2`` listed as equal with the proof
above. The run printed::

   taken_at_count_2_claimed unproved formal/egress_taken.sby: FAIL, see build/hm16-3/proofs/taken_at_count_2_claimed/proof.log
   none                     passed   12 runs passed
   reordered_event          passed   12 runs passed
   caught 0 of 1 mutants of the change, 0 of 1 proved equal to it
   FAIL: mutant taken_at_count_2_claimed is not proved equal (formal/egress_taken.sby: FAIL, see ...)
   FAIL: mutant reordered_event survives every run (12 runs passed)

First failure of each mutant in hm16-2:

======================  ============================================  ===========  ==============================================
Mutant                  Change                                        Run          First failure
======================  ============================================  ===========  ==============================================
event_stuck_0           no ``patch_reserved``                         workload     ``read of station 0 address 0x06 gave
                                                                                   0x00000000, expected 0x00000008``
domain_isoline          flags domain 2 instead of 3                   latency      ERRORS 0x8 on slice 0, expected 0
event_unqualified       flags a domain-3 beat before acceptance       reset_core   ERRORS 0x8 on slice 5, expected 0
event_at_first_beat     flags at the first beat                       ring         ``slice 4 reads against a reserved patch at
                                                                                   core edge -6 to 0: ERRORS bit 3 steps at
                                                                                   offset 6, PATCHES_IN at 3``
event_unconnected       ingress output left open                      workload     as event_stuck_0
event_from_cull         bit 3 set by every culled patch               reset_core   ERRORS 0x8 on slice 0, expected 0
errors_three_bits       ``errors`` three bits wide                    workload     as event_stuck_0
clear_three_bits        ``error_clear`` three bits wide               reset_core   ERRORS 0x8 on slice 2, expected 0
clear_ignored           bit 3 never cleared                           reset_core   as clear_three_bits
clear_of_bit_2_stuck    every clear also clears bit 2                 factor       ERRORS 0x8 on slice 4, expected 0xC
reset_kept              reset leaves bit 3                            reset_core   ERRORS 0x8 on slice 0, expected 0
clear_wins              a clear beats a new event in the same cycle   ring         ``ERRORS bit 3 of slice 4 reads 0 after a
                                                                                   clear against a reserved patch at core edge
                                                                                   -3, expected 1``
not_sticky              bit 3 follows the event                       workload     as event_stuck_0
events_swapped          bits 2 and 3 swapped                          workload     as event_stuck_0
read_stuck_0            bit 3 reads 0                                 workload     as event_stuck_0
returned_every_credit   ``returned_beat`` counts every credit         reset_core   ``WORK_5 reads 82 with three credits of the
                                                                                   first record back, expected 88``
returned_full_inverted  counts dropped credits only                   reset_core   ``WORK_2 reads 6 with the four credits of the
                                                                                   first record back, expected 5``
returned_stuck          never moves                                   reset_core   as returned_full_inverted
returned_by_two         moves by 2                                    reset_core   as returned_full_inverted
returned_down           counts down                                   reset_core   ``WORK_2 reads 465 ..., expected 4434``
returned_from_beats     counts beats sent                             reset_core   ``WORK_2 reads 17 at idle, expected 0``
taken_full_inverted     ``egress_taken`` on a dropped credit only     reset_core   as returned_full_inverted
taken_at_count_2        at the third credit                           reset_core   ``WORK_2 reads 883 ..., expected 884``
taken_at_count_0        at the first credit                           reset_core   ``WORK_2 reads 17 ..., expected 4113``
taken_without_credit    while the count is 3                          reset_core   ``WORK_2 reads 55173 ..., expected 1221``
taken_each_credit       at every credit                               reset_core   ``WORK_2 reads 0 ..., expected 6``
taken_stuck_0           never                                         reset_core   as returned_full_inverted
taken_at_last_beat      when beat 3 leaves                            reset_core   ``WORK_2 reads 15 with every beat held,
                                                                                   expected 4113``
======================  ============================================  ===========  ==============================================

Not run
-------

``make change-mutants`` is not part of ``make ci``, whose step list is in the Makefile. The proof was run only
through the script and once by hand (hm16-5). The scripts and make targets of the release 1.4.1 and 1.4.2 copies
(``eco_mutants.py``, ``credit_mutants.py``, ``make eco-mutants``, ``make eco2-mutants``) were not run against this
RTL, since their patches no longer apply to it.
