Release 1.4.2's bench: dropped credits
======================================

Release 1.4.2 counts only accepted beat credits towards ``egress_taken`` (Jorhat-PCX specification, Release 1.4.2
change). Its bench is ``eco/dropped_credit/bench.patch``, written from the interface specification (Tessellator port,
Concurrent requests, Open behaviour) and applied with ``rtl.patch`` to the copy in ``build/eco2/source``. The bench
may hold twelve runs and already holds twelve, so the new checks are phases at the end of four existing runs, ahead
of their final checks. The other eight runs print exactly what they printed on release 1.4.1's copy, and the four
changed runs do so up to their new phases. The Python model holds no beat credit or ``egress_taken`` state, so the
change has no model patch.

``egress_taken`` runs between a slice and the sequencer inside the top, and the bench may not reach inside ``dut``.
It is read through WORK_d, which falls by the oldest record's work at each pulse. A pulse too many empties the work
FIFO and leaves WORK_d above 0 or wrapped at idle, and a pulse too few leaves a record's work in it. Where a check
needs the place of each pulse, ``check_credit_return`` gives destination d three records while its tessellator holds
every beat, so that exactly eight beats come from a count of 8. It then lets the tessellator return three credits,
reads WORK_d (the first record must still count), lets it return the fourth, and reads WORK_d again (the first
record must be gone). At idle WORK_d must read 0 and CREDITS_d 3.

The tessellator model can now stop after a set number of beats (``tess_take_limit``) and send a burst of extra
credits (``drop_burst``). It starts a burst only when every credit is back and no beat arrives in that cycle, which
puts the slice's count at 8, and it reports an error if a beat arrives before the last pulse of the burst has been
judged, since such a pulse would be accepted and not dropped. A destination can receive a grant at any time, so the
bench leaves it out of DEST_ENABLE for the burst. The slice's ingress and the other seven destinations keep their
traffic meanwhile.

.. list-table::
   :header-rows: 1

   * - Task (run)
     - What it does
   * - ``check_drop_with_beat`` (review)
     - A credit at the count of 8 in the cycle in which destination 3 spends beat 0, then ``check_credit_return``
       (exactly 8 beats, WORK_3 steps at the fourth credit) and ERRORS bit 2
   * - ``check_dropped_credits`` (review)
     - Bursts of one, four and five dropped credits on every slice in mid-traffic, with the global order checked by
       the scoreboard. ERRORS bit 2 is read on slices 0 to 3 alone halfway, and on all eight at the end with every
       counter, WORK_d = 0 and CREDITS_d = 3. ``check_credit_return`` follows on destinations 0 and 5
   * - ``check_drop_clear_meeting`` (ring)
     - The sweep of ``check_error_clear_meeting`` on slice 6 (21 dropped credits, one of them in the cycle of a
       clearing write), then ``check_credit_return`` on destination 6
   * - ``check_drop_after_reset`` (reset_core)
     - Two core resets in mid-traffic with ``tess_credit`` high from the release to edge 4. On slice 2 the first
       permitted read finds ERRORS 0. On slice 5 one more pulse at edge 6 must be dropped, and the read finds bit 2.
       ``check_credit_return`` and every counter follow each reset
   * - ``check_drop_ring_reset`` (reset_ring)
     - In mid-traffic, four dropped credits on slice 0 before a ring reset and five on slice 7 while it is in effect.
       The first permitted reads find bit 2 on both and DEST_ENABLE as written before the reset. Every counter and
       ``check_credit_return`` on destination 7 follow

Runs
----

Every run was made in a clone of c87f60d with the uncommitted files of this change, with at most four threads.
k15-8 to k15-10 build the copy with the mutant script's Verilator options from a scratch driver outside the
repository. k15-12 is a scratch proof outside the repository.

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Result
   * - k15-1
     - ``signoff run signoff/pcx_slice_eco.toml --only lock,design,bench -j 4`` (release 1.4.1's bench, for its time)
     - SIGNOFF PARTIAL, 3 passed, bench 16 of 16 items, 49 s, ``rtl_simulation_s`` 10.45
   * - k15-2
     - ``python3 -m unittest discover -s build/eco2/source/model``
     - 29 tests, OK
   * - k15-3
     - ``signoff run signoff/pcx_slice_eco2.toml --only lock,design,bench,coverage,mutants -j 4``
     - SIGNOFF PARTIAL, 5 passed in 4 min 9 s. Bench 16 of 16 items, ``rtl_simulation_s`` 13.41. Coverage 432 of 432
       lines and 137 of 137 branches. Mutants 28 of 30 (2 proved equivalent) and 19 of 20 in control logic (1)
   * - k15-4
     - ``signoff run signoff/pcx_top_eco2.toml --only lock,design,bench -j 4``
     - SIGNOFF PARTIAL, 3 passed, bench 16 of 16 items, 58 s
   * - k15-5
     - ``python3 scripts/credit_mutants.py --config signoff/pcx_slice_eco2.toml --source build/eco2/source --work
       build/eco2/mutants --threads 4``
     - 13 of 13 caught, PASS, 5 min 9 s
   * - k15-6
     - as k15-5 with ``--run +test=review --work build/k15/mutants_review``
     - 13 of 13 caught by the ``review`` run alone
   * - k15-7
     - ``signoff run build/k15/pcx_slice_141.toml --only design,bench -j 4``, release 1.4.1's copy with the bench
       patch alone
     - SIGNOFF FAIL, the four changed runs fail (below)
   * - k15-8
     - the same copy, the four changed runs with ``+error_limit=100``
     - every failure of each run (below)
   * - k15-9
     - release 1.4.2's copy, the four changed runs with ``+seed=2`` to ``+seed=9`` (eight ring phases)
     - 32 of 32 pass
   * - k15-10
     - release 1.4.2's copy with the DEST_ENABLE write taken out of ``drop_credits``
     - ``review`` and ``reset_ring`` fail at the model's guard (below)
   * - k15-11
     - ``python3 scripts/credit_mutants.py --config signoff/pcx_slice_eco.toml --source build/eco/source``
     - exit 1 before any build: ``credit mutants: cannot run: rtl/pcx_egress.sv holds the line of mutant
       returned_every_credit 0 times, not once``
   * - k15-12
     - a miter of ``pcx_egress`` and the mutant that takes ``egress_taken`` from ``credit_returned`` again, in SBY
       with abc pdr
     - proved equal in 3 s (below)

The copy of k15-7 and k15-8 was made so::

   cp -r build/eco/source build/k15/source141
   patch -p1 --no-backup-if-mismatch -s -d build/k15/source141 < eco/dropped_credit/bench.patch
   python3 scripts/eco_design.py build/k15/source141/designs/pcx_slice.json --root build/k15/source141 \
     --out build/k15/pcx_slice_141.json
   sed -e 's|build/eco2/pcx_slice.json|build/k15/pcx_slice_141.json|' signoff/pcx_slice_eco2.toml \
     > build/k15/pcx_slice_141.toml

Simulated time of the changed runs (k15-1 against k15-3):

==========  ===========  ===========
Run         1.4.1, us    1.4.2, us
==========  ===========  ===========
reset_core  19           33
reset_ring  15           23
ring        36           40
review      17           33
==========  ===========  ===========

The longest run of k15-3 took 3.3 s of wall time (``factor``, unchanged), and the twelve together 13.7 s.

Release 1.4.1's copy
--------------------

On release 1.4.1's copy every new task fails on the slices that got dropped credits, and every check ahead of the new
phases passes (k15-7, k15-8). The final counter check of ``review`` then fails as well, because W stays wrong until
a core reset. The first lines of each task:

* ``check_drop_with_beat``, slice 3: ``WORK_3 reads 2777 with three credits of the first record back, expected
  4657``. The dropped credit was counted, so the first record left at its third credit. WORK_3 reads 0 again at
  idle, as the specification gives for a single dropped credit.
* ``check_dropped_credits``, every slice: ``read of station 8 address 0x10 gave 0x0000ff80, expected 0x00000000``,
  and WORK_1 to WORK_7 read 0xd652, 0xe058, 0x002a, 0xff5e, 0xf054, 0xfffc and 0xfffc at idle after ten dropped
  credits each. Destination 0 then reads ``WORK_0 reads 8128 with every beat held, expected 8256``.
* ``check_drop_clear_meeting``, slice 6: ``WORK_6 reads 62383 with every beat held, expected 82``.
* ``check_drop_after_reset``, slice 5: ``WORK_5 reads 82 with three credits of the first record back, expected
  88``. The pulse at edge 6 was counted. Slice 2, whose pulses all fell within the reset, passes.
* ``check_drop_ring_reset``, slices 0 and 7: ``read of station 8 address 0x10 gave 0x0000fe00, expected 0x00000000``
  and ``read of station 8 address 0x17 gave 0x0000f000, expected 0x00000000``.

The model's guard (k15-10) was seen to fail when the bursts were sent without leaving the destination out of the
grants: ``tessellator 0 got a beat while its extra credits were judged, so one was not dropped`` in both runs.

Mutants
-------

``scripts/credit_mutants.py`` plants each mutant in the two lines that ``rtl.patch`` rewrites, each in its own copy of
``build/eco2/source``, and runs the twelve runs until one fails. It stops before any build if a mutant's line is not
found exactly once (k15-11). In k15-5 every mutant was caught first by ``reset_core``, and in k15-6 by ``review``
alone.

=======================  ============================================  =============================================
Mutant                   Change                                        First failure (k15-5)
=======================  ============================================  =============================================
returned_every_credit    ``returned_beat`` counts every credit again   ``WORK_5 reads 82 with three credits of the
                                                                       first record back, expected 88``
returned_full_inverted   ``returned_beat`` counts dropped credits      ``WORK_2 reads 6 with the four credits of the
                                                                       first record back, expected 5``
returned_stuck           ``returned_beat`` never moves                 as above
returned_by_two          ``returned_beat`` moves by 2                  as above
returned_down            ``returned_beat`` counts down                 ``WORK_2 reads 465 with three credits of the
                                                                       first record back, expected 4434``
returned_from_beats      ``returned_beat`` counts beats sent           ``WORK_2 reads 17 at idle, expected 0``
taken_full_inverted      ``egress_taken`` only on a dropped credit     ``WORK_2 reads 6 with the four credits of the
                                                                       first record back, expected 5``
taken_at_count_2         ``egress_taken`` at the third credit          ``WORK_2 reads 883 with three credits of the
                                                                       first record back, expected 884``
taken_at_count_0         ``egress_taken`` at the first credit          ``WORK_2 reads 17 with three credits of the
                                                                       first record back, expected 4113``
taken_without_credit     ``egress_taken`` while the count is 3         ``WORK_2 reads 55173 with three credits of the
                                                                       first record back, expected 1221``
taken_each_credit        ``egress_taken`` at every credit              ``WORK_2 reads 0 with three credits of the
                                                                       first record back, expected 6``
taken_stuck_0            no ``egress_taken``                           ``WORK_2 reads 6 with the four credits of the
                                                                       first record back, expected 5``
taken_at_last_beat       ``egress_taken`` when beat 3 leaves           ``WORK_2 reads 15 with every beat held,
                                                                       expected 4113``
=======================  ============================================  =============================================

A fourteenth mutant, ``egress_taken`` from ``credit_returned`` as in release 1.4.1, survived the first sweep, and no
bench can catch it. With ``returned_beat`` counting accepted credits, the count of 8 means that every beat sent has
its credit back. Records arrive whole, and the slice sends each record's beats back to back, so the count reaches 8
only between records, where ``returned_beat`` is 0 and a dropped credit gives no pulse under either line. k15-12
proved the two lines equal at every output of ``pcx_egress`` from reset, with records arriving as four beats in a row
and never into a full buffer (the record credits keep at most three records there). The beats were cut to two bits
and the clock gates passed the clock through, which changes only the data path. The same miter failed at step 8
with ``taken_at_count_2`` as the mutant, and at step 58 without the full-buffer assumption. The mutant is left out
of the script, with the reason beside its list.

Not run
-------

``make eco2-bench`` and ``make eco2-mutants`` were not called as make targets. Their signoff commands were run by
hand with ``-j 4`` (k15-3, k15-4), and the mutant command as the target gives it with ``NUM_CORES=4`` (k15-5). The
bench was not run on the synthesized or routed netlists (gatesim), in four-state simulation, or at the top with
coverage and mutants, and no whole sign-off run was made.
