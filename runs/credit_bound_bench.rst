Credit cases and the work FIFO bound
====================================

Release 1.5 holds ERRORS bit 3 and the accepted-credit rule of the egress in the RTL itself. The bench cases that
release 1.4.1 and 1.4.2 kept as patches on a copy are now part of ``tb/``. Both patches applied to this tree without
a conflict, in the order of the releases, and every case of both stands as it was written. Neither patch touched the
design files, so ``designs/pcx_slice.json`` and ``designs/pcx_top.json`` are unchanged and still list twelve runs of
40 s each.

New cases
---------

The tessellator model can now keep back a number of beat credits (``credit_withhold``), return kept credits later
(``credit_release``) and send an extra credit (``extra_credit``). An extra credit is sent only at an edge at which
the model holds one or two beats, and the model skips its take in that cycle. A beat is then still held when the
slice judges the credit, so the slice's count is below 8 and the credit must be accepted. The cases are phases of
existing runs, after the release 1.4.2 phases, so the run count stays at twelve.

.. list-table::
   :header-rows: 1

   * - Task (run)
     - Slices
     - What it checks
   * - ``check_early_taken`` (review)
     - 1
     - Destination 1 alone holds two records and gets one extra credit at a count of 0. WORK_1 keeps both records
       after the extra credit and falls to the second record's work after three credits of the first, one credit
       early. The last credit finds the count at 8, is dropped and sets ERRORS bit 2. At idle WORK_1 reads 0 and
       CREDITS_1 reads 3, and ``check_credit_return`` finds exactly 8 beats and the pulse at the fourth credit again
   * - ``check_extra_credits`` (review)
     - 2, then 1, 4, 6 and 7 at once
     - One extra credit per slice in mid-traffic with the global order checked. At idle every counter, WORK_d = 0,
       CREDITS_d = 3 and ERRORS with bit 2 on the chosen slices alone, then ``check_credit_return`` on each
   * - ``check_held_credits`` (review)
     - 5, then 0, 1, 3 and 7 at once
     - Eight credits kept in mid-traffic. No beat may reach the slice's port in the next 200 cycles. Once the
       credits are back the slice must deliver a record within 300 cycles. At idle every counter, WORK_d,
       CREDITS_d and ERRORS
   * - ``check_kept_credits`` (reset_core)
     - 3, then 0, 5 and 6 at once
     - Four credits never returned in mid-traffic. At idle WORK_d of each chosen slice reads the work of its last
       record and 0 elsewhere, with CREDITS_d = 3 and ERRORS unchanged. A core reset then clears WORK_d, every
       counter reads as after reset, and ``check_credit_return`` finds 8 credits on each chosen slice

The scoreboard checks the order of every record at its tessellator throughout. The global order of first beats is
checked where no tessellator falls behind (``check_extra_credits``). Kept credits stop one destination while the
others go on, which the specification allows, so those phases check the order per destination.

Work FIFO bound
---------------

At every ``egress_taken`` pulse of destination d the sequencer's work FIFO of d must hold 1 to 6 of its 8 entries,
and W[d] must not wrap. ``taken_pulse[d]`` is ``egress_taken`` registered in ``pcx_sequencer``. The pulse pops the
oldest entry and subtracts ``fifo_head[d]`` from ``outstanding[d]`` at the edge that ends its cycle, so both
assertions sample ``fifo_count[d]``, ``outstanding[d]``, ``granted_dest[d]``, ``granted_work`` and
``fifo_head[d]`` at that edge, before it acts (``dut.u_sequencer`` under the bench). They are concurrent assertions
with ``$error``, and the wrapper also fails a run in which no pulse was checked.

The sign-off bench may not reach inside ``dut``, so the assertions sit in their own top, ``tb/pcx_work_fifo_tb.sv``,
which instantiates ``pcx_tb`` and is not listed in the design files. It is built by hand in Verilator, with the
options of the sign-off bench and ``pcx_work_fifo_tb`` as the top. The sign-off runs therefore do not check the
bound. The highest count seen at a pulse was 5 (``random``, ``reset_core``, ``factor`` and ``review``), which is
the specification's five outstanding records, and every run stayed at or above 1.

The assertion was seen to fail on two bad inputs in scratch copies:

- ``rtl/pcx_egress.sv`` with ``returned_beat`` and ``egress_taken`` taken from ``credit_returned`` again (the rule of
  release 1.4.1), run ``review``::

     [12502.000 ns] %Error: pcx_work_fifo_tb.sv:38: Assertion failed in pcx_work_fifo_tb.g_destination[0].fifo_bound: work FIFO of destination 0 holds 0 entries at an egress_taken pulse, outside 1 to 6

- the upper bound set to 4, run ``random``::

     [621.000 ns] %Error: pcx_work_fifo_tb.sv:38: Assertion failed in pcx_work_fifo_tb.g_destination[6].fifo_bound: work FIFO of destination 6 holds 5 entries at an egress_taken pulse, outside 1 to 4

A bound of 5 passed ``review``, ``workload`` and ``random``, so it does not serve as a bad input.

With the release 1.4.1 egress and the new phases alone in a scratch copy of ``run_review``, the bench failed with 7
errors. ``check_early_taken`` and ``check_extra_credits`` failed in ``check_credit_return``, since the counted
dropped credit moves every later pulse (``WORK_1 reads 213 with three credits of the first record back, expected
215``), and ``check_held_credits`` found no record for destination 5 because its W had been moved by then. The same
copy passed on the release 1.5 RTL. ``check_kept_credits`` and ``check_held_credits`` were not run against a bad
input of their own.

Runs
----

Every run was made in a clone of 905b537 with the uncommitted files of this change, pinned to four cores.

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Result
   * - hb16-1
     - ``signoff run signoff/pcx_slice.toml -j 4 --only design,bench``, both patches applied, no new case
     - SIGNOFF PARTIAL, design 14 of 14, bench 16 of 16, ``rtl_simulation_s`` 12.53
   * - hb16-2
     - ``signoff run signoff/pcx_slice.toml -j 4 --only lock,design,bench,coverage``
     - SIGNOFF PARTIAL, 4 passed. Bench 16 of 16, ``rtl_simulation_s`` 14.03. Coverage 432 of 432 lines and 137 of
       137 branches
   * - hb16-3
     - ``signoff run signoff/pcx_top.toml -j 4 --only lock,design,bench``
     - SIGNOFF PARTIAL, 3 passed, bench 16 of 16, ``rtl_simulation_s`` 14.12
   * - hb16-4
     - the twelve runs of ``pcx_work_fifo_tb``, built by hand
     - 12 of 12 BENCH PASS with no assertion failure, 41,888 pulses checked (16 in ``latency``, 10,012 in
       ``review``)
   * - hb16-5
     - ``pcx_work_fifo_tb`` on the release 1.4.1 egress, and with the bound at 4
     - both fail as shown above

Simulated time of the changed runs (hb16-1 against hb16-2):

==========  ==============  ==============
Run         before, us      after, us
==========  ==============  ==============
review      33              71
reset_core  33              61
==========  ==============  ==============

Not done
--------

The bound is not checked by sign-off or CI. The bench rules forbid references into ``dut``, so the same two
assertions would have to stand in ``rtl/pcx_sequencer.sv``, where sign-off allows assertions. Mutants, gate-level
runs and the four-state simulator were not run on this bench. Each new phase ran with seed 1 only.
