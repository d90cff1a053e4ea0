Interface cases: requests that meet in one cycle
================================================

Run i1 checks the table of concurrent requests in the interface specification (Concurrent requests) against the
testbench. Before it, most rows named no run, and the runs that came near a row accepted either outcome (the
RETIRE_HEAD sweep of the ``murphi`` run, for example). The bench may hold twelve runs at most and already holds twelve,
so the new checks were added at the end of the ``ring`` and ``review`` runs, ahead of their final counter checks. The
other ten runs print exactly what they printed before, apart from the line number of ``$finish``, and the figures of
the bench are unchanged (0.9998 patches per cycle, 7 cycles from grant to beat).

The bench may not reach inside ``dut``, so every check drives its two requests from the ports. The ring checks time
their requests against the core clock: each access is started at a ring edge chosen so that its station registers it
at least 100 ps away from a core edge, and the event it meets (a ``tess_credit`` pulse or a patch on a hull port) is
placed at a chosen core edge from there. Reads are swept over seven edges first. The first edge whose effect a read
misses is the one whose effect lands in the cycle of the access, and the writes are then swept around that edge. On the
real RTL the step lay at core edge 2 for slice 4 and at core edge -6 for a patch against the top, with seeds 1 to 7
(seven ring phases). The review checks place their events from the documented port latencies and assert the meeting at
the ports where a port shows it.

Checks and bad inputs
---------------------

Each bad input was a scratch copy of ``rtl/`` with one outcome changed, built and run on its own and never committed.

.. list-table::
   :header-rows: 1

   * - Check (run)
     - Bad input
     - Failure seen
   * - ``check_error_clear_meeting`` (ring)
     - slice ERRORS clear wins over a set
     - ``ERRORS bit 2 of slice 4 reads 0 after a clear against a set at core edge 2, expected 1``
   * - ``check_sequencer_meetings`` (ring), NEXT_SEQ
     - a head is matched in the cycle of a NEXT_SEQ write
     - ``NEXT_SEQ reads 247 after a write of 247 against a patch at core edge -5, expected 248``
   * - ``check_sequencer_meetings`` (ring), DEST_ENABLE
     - the written DEST_ENABLE bypasses its register
     - ``patch at core edge -6 went to destination 1 against a DEST_ENABLE write, expected 0``
   * - ``check_sequencer_meetings`` (ring), RETIRE_HEAD
     - a grant wins over a forced retire
     - ``RETIRE_HEAD in the cycle of the grant: FORCED_RETIRES 5 to 5, patch 163 DELIVERED``
   * - ``check_access_in_reset`` (ring)
     - the station starts a request while it sees its core in reset
     - ``access to station 3 in core reset: answered 1 with 0xd30700000000 after 13 ring cycles, a refusal takes 9``
   * - ``check_access_to_busy_station`` (ring)
     - a busy station passes a request on
     - ``two requests at busy slice 5 gave 1 responses, first 0xc5070b5e0001``
   * - ``check_credit_with_beat`` (review), count below 8
     - a credit that meets a beat is lost
     - ``after 51 credits that met beats, tessellator 6 got 2 beats against 8 credits``
   * - ``check_credit_with_beat`` (review), count at 8
     - the count of 8 is judged after the spend
     - ``a credit at the count of 8 in the cycle of a beat: tessellator 6 got 9 beats, expected 8``
   * - ``check_grant_on_free`` (review)
     - a returned record credit is spent one cycle later
     - ``destination 0 alone: record 1261 starts 10 cycles after the last beat of record 1258``
   * - ``check_rank_ties`` (review)
     - ties go to the lower destination
     - ``record 0 of equal work went to destination 0, expected 4``
   * - ``check_sram_meeting`` (review)
     - a head read and a record write on one SRAM are both issued, from the start of trial j = 0 to the start of trial j = 1
     - ``tessellator 2 got patch 1370 (sequence position 1369), which is DELIVERED``

Two of these bad inputs, the lost credit and the late record credit, already fail ``check_rate``, which comes earlier
in the ``review`` run and stops it at its tenth error. Those two were therefore run once more with
``+error_limit=100000``, and their lines above are from those runs. Removing the SRAM read-over-write rule for the
whole run breaks the first light-load check, so the bad input for ``check_sram_meeting`` was switched on during one
trial of its sweep at a time, through a time window in the scratch copy and a scratch bench that printed the trial
times. Only the window of trial j = 0, on which the sweep is centred, failed. The six other windows passed, which
shows that the sweep meets the read in exactly one trial.

Runs on the real RTL
--------------------

==========================================================  =====================================================
Run                                                         Result
==========================================================  =====================================================
``signoff run signoff/pcx_top.toml --only design,bench``    design 14 of 14, bench 16 of 16, simulation 8.7 s for
                                                            the twelve runs (7.7 s before)
``signoff run signoff/pcx_slice.toml --only design,bench``  design 14 of 14, bench 16 of 16, simulation 11.0 s
simulator, ``+test=ring`` and ``+test=review``               BENCH PASS in four-state simulation
Verilator, ``ring`` and ``review`` with ``+seed=2`` to 7    BENCH PASS, the same steps in every phase
==========================================================  =====================================================

Both sign-off runs used ``--out`` folders under the build folder. The simulator ran the RTL and the testbench with the
cell and SRAM models that sign-off uses, at ``+period_ns=0.889``. The slice's bench
was not run before the change, so its earlier simulation time is not known.

Not shown
---------

Three rows of the table cannot arise at the ports and have no run: a clear of the top's ERRORS bit 0 in the cycle of a
crossbar collision, two sources on one crossbar destination, and a beat into a full egress buffer. The row of a pop
that frees a tag FIFO entry while beat 0 waits rests on ``check_full_queue``, which shows that no transfer is lost but
does not check the cycle. The timed ring checks rely on a read and a write being performed the same number of core
cycles after their station registers them, which the table states and which no check tests on its own.
