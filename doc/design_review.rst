Jorhat-PCX design review
========================

The plan was reviewed before design work by working concrete cases through it. Each row below gives a failing case
that the review showed, its severity, the fix now in the specification, and the testbench run (``+test=NAME``) or
flow check that covers it. Rows R1 to R12 come from the review of the plan. Rows S1 to S4 come from the same kind of
review of later changes to the clocking, the budgets, the egress depth and the ring reset, and rows S5 to S8 from
changes that the protocol models, the placement and the testbench called for. Rows S9 to S11 come from the changes of
release 1.1 to the spine's wire plan, the slice's hold repair at the engine inputs and the clock balance, row S12
from release 1.3's clock entry cells and trunk trim, rows S13 and S14 from release 1.4's spare cells and release
1.4.1's change made from them, row S15 from release 1.4.2's change, and row S16 from release 1.5, which carries both
changes in the RTL, each read once for its failing case before it was built. Every testbench run named
here passes on the RTL and on both netlists in sign-off (``signoff run``, bench and gatesim checks, runs b5 and r2 in
``runs/``). A check marked planned does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 4 7 35 30 24

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - A ring read for station 5 reaches slice 3 first. The eight slices share one netlist with no input that tells
       them apart, so either all of them answer or none does.
     - Static input ``slice_id[2:0]`` on the slice's ring edge, tied to e at the top.
     - ``ring`` (passes): a different QUEUE_LEVEL from each station, SCRATCH written in one slice and read from all
       others.
   * - R2
     - high
     - A core reset in mid-patch. After release the hull stage continues with beat 2, which the slice takes as beat
       0, and the tessellator returns credits onto a counter that was reset.
     - Hull stages and tessellators share ``rst_n``. Beats and tags restart at 0 and the beat credit count at 8.
     - ``reset_core`` (passes): ``rst_n`` at each beat of a hull patch and of a tessellator record, engine models
       reset by the same ``rst_n``.
   * - R3
     - high
     - The core raises the acknowledge of a ring read, a core reset clears the read data before the ring side samples
       it, and 0 is returned without an error. A ring reset clearing write data in flight writes 0 into DEST_ENABLE.
     - The holding registers of the crossing have no reset, except the core side's error flag, which a core reset
       sets to the error value, so either value that the ring side samples gives an allowed outcome. The outcome of a
       reset in each phase is stated, and a write in flight may still land.
     - ``reset_core``, ``reset_ring``, ``reset_both`` and ``ring_mode`` (passes): each reset at every phase of a
       ring read and a ring write, in ``func`` and ``ring`` modes.
   * - R4
     - medium
     - Work was removed when a record left the egress buffer and ties went to destination 0. At one patch in 16
       cycles every patch went to tessellator 0.
     - Work stays outstanding until ``egress_taken``. Ties go to the destination after the one last granted.
     - ``review`` (passes): one patch in 16 cycles and one in 4, no destination above twice its share.
   * - R5
     - medium
     - With one entry queued, the head prefetch reads record e while its east word is still waiting to be written,
       and stale beats 2 and 3 are sent.
     - A live tag becomes visible at the head only after both words of its record are written.
     - ``factor`` and ``latency`` (passes): a single patch into an empty slice, popped at the earliest cycle and
       checked beat by beat against the model.
   * - R6
     - medium
     - With 127 entries held, patch X is still in the factor stages, patch Y's beat 0 is accepted because X is not
       counted yet, and Y overwrites an entry.
     - Beat 0 reserves a tag entry and its record slot. A beat 0 that finds every entry held or reserved waits in
       the skid buffer, and ready falls.
     - ``review`` (passes): a slice held at 127 entries with the sequencer stalled and patches back to back.
   * - R7
     - medium
     - One tag on two engines in one cycle pops both heads and merges two records in one crossbar station. After a
       ``next_seq`` rewrite a late head is left behind for 65,536 patches.
     - One-hot match, lowest slice first. RETIRE_HEAD retires a named slice's head as culled and is counted.
     - ``review`` (passes): one tag on two engines in one cycle and three cycles apart, and a late number after a
       NEXT_SEQ rewrite.
   * - R8
     - medium
     - In ``ring`` mode the slice's port registers run on the ring clock while the engines keep their own clock, so
       hull and tessellator transfers become asynchronous.
     - The system clocks the hull stages and tessellators from ``ring_clk`` in ``ring`` mode.
     - ``ring_mode`` (passes): engine models on ``ring_clk``. The crossing check of both levels in ``ring`` mode (passes).
   * - R9
     - medium
     - The send register is loaded in cycle 2, so beat 0 reaches ``xbar_out`` in cycle 3, the latency is 8 and the
       credit loop 13.
     - Beat 0 bypasses the send register from the head prefetch register into ``xbar_out`` in cycle 2.
     - ``latency`` (passes): ``grant_to_beat_cycles`` printed and held to at most 9 by the limits.
   * - R10
     - medium
     - The cull test culled a negative outer factor, which must be clamped and delivered.
     - Cull only on a zero of either sign or a NaN. Negative factors clamp to the mode's minimum.
     - Model unit tests (pass). ``factor`` (passes) with the model's vectors, which cover -1.0, -0.0, +0.0, NaN and
       infinities in every domain and mode.
   * - R11
     - medium
     - Engine e at bits [128e+127:128e] of every bus leaves engine 3 without ``hull_tag`` bits.
     - Engine e at [W*e+W-1 : W*e] for each bus width W. Scan chain c of slice e at bit 9e+c.
     - ``workload`` (passes): a different tag on each engine, retired in order.
   * - R12
     - medium
     - The ring station was placed in the strip under the east SRAM column, which is blocked.
     - The ring station sits at the east end of the centre region, and its pins stay at the east edge's crossbar end.
     - CI floorplan check of keep-outs and pin sides on the placed slice (passes).
   * - S1
     - high
     - In ``ring`` mode the hull and tessellator port delays were given against the core clock, which starts at the
       mux output, so the engine budgets did not count from any clock the engines see.
     - The core clock in ``ring`` mode is generated at the mux output from the ``ring_clk`` port, and the engine
       port delays are given against it. Ring registers keep ``ring_clk``, which stops at the mux.
     - Early sign-off of the top's ``ring`` mode constraints (passes). Sign-off timing of the routed top in
       ``ring`` mode at SS and FF (run r2: setup passes, and hold passes but for the engine hold case of S2).
   * - S2
     - high
     - The 284 ps delivery budget ignores the core clock's arrival. With the boundary registers clocked later than
       the port, the tessellator sees the data later than the budget allows.
     - The engine clock arrival is specified relative to the block's ``clk`` port, equal to the mean arrival at the
       slice boundary registers. The port budgets count from that arrival, and the integration notes require it.
     - Skew at the port registers in sign-off of the routed slice (passes, 11 ps). Flat timing of both levels
       (``make flat-timing``, runs/flat_timing.rst) holds every slice port to its budget. It found the engine
       inputs 8 to 14 ps over and 11 ps short of hold, and the slice now leaves the top 50 ps on the setup side and
       20 ps on the hold side for its port buffers and the difference between the levels' clock arrivals (S8).
   * - S3
     - high
     - With an egress buffer of 8 beats one destination gets 2 record credits for a 12-cycle credit loop, so it
       takes one record every six cycles instead of four.
     - ``EGRESS_BEATS`` = 12 with 3 credits, a credit loop of at most 12 cycles, and the beat 0 bypass mandatory.
     - ``review`` (passes): rate with one and with four destinations enabled. ``workload`` (passes).
   * - S4
     - medium
     - A ring request sent just after the release of ``ring_rst_n`` reaches a station whose internal reset is still
       asserted and disappears without a response.
     - The first request is permitted from ``ring_clk`` edge 8 after the release, and every station accepts it.
     - ``reset_ring`` (passes): a request in the first permitted cycle after each ring reset.
   * - S5
     - high
     - A stale head. In the three cycles after a pop the sequencer still holds the slice's old head. A RETIRE_HEAD of
       that slice, or a NEXT_SEQ rewrite to the number just granted, matches the stale head and pops the slice twice,
       and its next entry is lost. The protocol model of the sequencer found both.
     - Each slice is masked from matching for the three cycles after a pop, which costs nothing because the head loop
       is four cycles. A forced retire waits out the mask and wins over a grant of that slice. No head is matched in
       the cycle a NEXT_SEQ write takes effect.
     - ``make model`` (the cycle model without the mask fails as expected, with it passes). ``murphi`` (passes).
   * - S6
     - high
     - Crossbar station d beside slice d. The farthest source bit then runs about 620 um to its station in one cycle,
       and the repeaters of the source buses can only stand in the channels between the station regions. The placed
       top missed by 298 ps.
     - The eight stations stand together at the spine centre. Each transfer is two hops of at most about 375 um,
       source to station and station to destination, with the station register between them as before, so the
       latency table does not change.
     - Top placement runs t3 and t6 (runs/top_crossbar_stations.rst). Placement with the real sequencer (run p1, +18.0 ps).
   * - S7
     - high
     - A core reset of 4 ``ring_clk`` cycles in ``ring`` mode. The core network then runs at 5 ns, and the
       synchronizer and distribution take 5 cycles, so the reset is still on its way at the release. The engines,
       which share ``rst_n``, restart and send into a slice that is about to be reset.
     - The minimum length of both resets is 8 ``ring_clk`` cycles, so every reset is in effect at the ports before
       its release in every mode.
     - ``ring_mode`` and ``reset_both`` at the minimum length (passes).
   * - S8
     - high
     - Flat, each slice's registers are clocked a few ps off the mean over all registers, from which the top's die
       port delays count, and 5% derates on the top's deeper clock tree widen the gap at the fast corner. The hull
       and credit budgets came to 408 and 592 ps against 400 and 578, and hull inputs missed hold by 11 ps inside a
       slice. Sign-off then asked for a buffer at every engine port of the top, which takes another 25 to 40 ps.
     - The slice's engine ports leave the top 60 ps on the setup side, and on the hold side 5 ps at the inputs and
       20 ps at the outputs: maximum delays 60 ps over the die port's, minimum delays -5 and -20 ps. The top buffers
       each engine port in rows of its 5 um margins, with slower buffers at the east slices' inputs.
     - ``make flat-timing`` on top run r26 (run f14, passes with every slice port inside its budget). Slice
       sign-off with these budgets (run b12, pass) and the top's (run r26).
   * - S9
     - medium
     - The spine's wires are left to repair, which prices them at the platform's mean 32.3 ohm/um and cuts them every
       100 um during placement. r30 put 5,809 repair cells on 2,392 spine bits, up to 4.8 a bit on the end slices'
       crossbar outputs, and repair reached 71.7% of the top's logic.
     - A planned ``BUFx12f_ASAP7_75t_L`` every 200 um from each spine pin more than 120 um from the die centre,
       placed before global placement and held from timing repair. Design repair may size and buffer the chains for
       slew, and M2 keeps a fifth of its room in the spine, because 200 um of M2 is over the slew limit.
     - Runs w1 to w12 (``runs/spine_repeaters.rst``) and n7 to n9 (``runs/repair_recovery.rst``): 39% repair with no
       pin over the slew limit. Sign-off's ``electrical`` and flat timing on the release (``runs/release_1_1.rst``).
   * - S10
     - high
     - The slice's hold repair keeps to the ends that miss its own margin. The top times the hull inputs against the
       slice's view and keeps their nets from its own repair, and it had relied on the excess hold that the slice's
       earlier repair left there: the hull inputs missed hold at the top by 4.6 ps at FF (n1).
     - The first registers of the hull inputs take 20 ps of hold uncertainty in the slice's repair, in place of 8.
       The final stage and the views use the constraints as written.
     - Run n2 and on (``runs/repair_recovery.rst``): the top's hull inputs keep 14 ps of hold at FF in sign-off.
       Sign-off of both levels and flat timing on the release.
   * - S11
     - medium
     - The clock balance at global route estimated the trees on plain layer values, which read the spine's tree 56 ps
       late once the spine repeaters stood there (w5), so a balance to -5 ps at FF came out of extraction with the
       top's engine inputs short of hold.
     - Global routing estimates the trees from the kit's extraction rules, and the slices lag the spine's registers
       by +6 ps at FF on that estimate.
     - Runs w9 and n9 (``runs/spine_repeaters.rst``, ``runs/repair_recovery.rst``), ``make clock-report`` and flat
       timing on the release. The credit inputs' window of setup at SS and hold at FF narrowed from 44.7 to 26.8 ps,
       which the README lists as open.
   * - S12
     - medium
     - A parent times the top by its views. The ``clk`` pin stands in the channel between slices 1 and 2, and its net
       runs about 120 um down the channel to the first clock buffer on the spine. The view reduces that wire to a pin
       capacitance, so the parent's clock at the view's pin came about 2 ps later than sign-off's at every engine
       port: the inputs' setup and the outputs' hold read up to 2.38 ps optimistic (a3, v7), with any driver on
       ``clk``. Once a buffer stands at the pin, the trunk's delay and its growth from FF to SS change, and a trim
       that aims at FF alone left the slices 44.8 ps late at SS with 0.9 ps of credit hold (q1).
     - Each clock port of the top drives one entry cell (``BUFx16f_ASAP7_75t_L``) within 20 um of its pin. The
       ``clk`` entry stands in a patch of 13 rows at the channel's north end, in the die margin, and the ring
       clock's entry in the east end zone's rows. The trunk's root and delay stage are trimmed together toward a lag
       window at FF and at SS, and the trunk's nets take four times the spacing.
     - The floorplan check's clock entry rule and its cases (``make floorplan-check-cases``), ``make view-check``
       at SS, TT and FF with three ``clk`` drivers, the clock report's slice pin spread and flat timing on the
       release (``runs/clock_entry.rst``).
   * - S13
     - medium
     - Spare clusters were to be built with every register within 18 um of a spare flop, for a reach rule of 20 um.
       Between the spares stage and the routed slice 35 registers moved more than 2 um further from their nearest
       spare flop (up to 2.97 um, ``u_ingress.skid_read`` by 6.97 um), so a register built at 17.5 um would end
       beyond the rule, which no metal-only change can mend. Repair also resized a spare flop (``spare_00_flop_0`` to
       SDFHx2), and the top's keep-out ended at x 48.928, 5 um short of the west end zone.
     - Clusters are built with every register within 16.5 um. A cluster is complete by kind and count, with spare
       flops of any drive, and the top's keep-out ends at the slices' west edge (53.928). The spares are added after
       detailed placement with every other cell held, and a cell placed in a region joins its group.
     - The floorplan check's spare rules and their cases (``make floorplan-check-cases``, 34 of 34 bad inputs fail),
       on the placed and routed layouts of both levels (w1, ``runs/spare_cells.rst``).
   * - S14
     - high
     - Release 1.4.1's bench was the released one: ``+test=factor`` sends 1,431 patches with domain 3 and then reads
       ERRORS of every slice as 0, so the change fails its own bench. A spare whose output or tie net runs on M4 or
       higher would lose those wires when the change routes its cut nets on M2 and M3 (13 of the slice's 46 core
       spare flops), which changes a held mask.
     - The change is a patch of the RTL, the bench and the interface rules together, with new cases for bit 3. A
       spare is taken only while none of its nets runs above M3.
     - The changed copy's bench, coverage and mutants and the 11 mutants of the change (``make ci``, ci13), sign-off
       of both change configurations (y6b, y7) and the mask comparison of the changed slice (``runs/release_1_4_1.rst``).
   * - S15
     - high
     - A tessellator sends four ``tess_credit`` pulses while slice d's beat credit count is 8. Each is dropped and sets
       ERRORS bit 2, but each also advances ``returned_beat``, so the slice raises ``egress_taken`` for a record that
       the tessellator has not taken. The sequencer pops d's work FIFO early and subtracts the head's work from W[d];
       the last record's own pulse then finds the FIFO empty, its count wraps and W[d] underflows, and d stays
       mis-ranked until a core reset. Releases 1.4 and 1.4.1 have the fault; their bench sends at most one extra
       credit per slice, which moves the pulses without changing their number.
     - ``returned_beat`` and ``egress_taken`` take ``credit_accepted`` in place of ``credit_returned``, as a metal-only
       change of release 1.4.1's slice: the four pins that read the returned credit in those registers' own gates
       move to the accepted credit or to its inverse from a spare inverter, and the moved pins' old stubs are cut.
       An extra credit while the count is below 8 stays undetected (interface specification, Open behaviour).
     - The 1.4.2 copy's bench (``+test=review``, ``check_dropped_credits``: four and five dropped credits on every
       slice in mid-traffic; the other meetings in ``review``, ``ring``, ``reset_core`` and ``reset_ring``), its 13
       mutants, the cases' failure on release 1.4.1's copy (``runs/dropped_credit_bench.rst``), and sign-off of both
       1.4.2 configurations with the mask report of the changed slice (z5b, g13, g14, ``runs/release_1_4_2.rst``).
   * - S16
     - high
     - The work FIFO of a destination has 8 entries and a 3-bit count, and nothing bounded its use. Under release
       1.4.1's credit rule four credits dropped at a count of 8 raise ``egress_taken`` with no record returned, and
       the proof's counterexample reaches that pulse 6 cycles after reset, before any grant. The sequencer then pops
       the empty FIFO and its count wraps to 7, and in mid-traffic W[d] underflows as in S15.
     - Only accepted credits count (S15, now in the RTL). The count stays in 0 to 8, accepted credits never exceed
       beats sent, every pulse follows a record that has left the egress buffer, and at every pulse the FIFO holds 1
       to 6 entries (3 before ``egress_free``, 2 at the tessellator, 1 pulse in flight), so W[d] is the sum of its
       entries and never wraps (specification, Work FIFO bound). The sum itself is argued, not proved.
     - ``make fifo-bound``, a proof of the egress and the sequencer connected through the top's pop, send and
       crossbar registers, with free credits (run hf16-5, passes), and ``make fifo-bound-case`` on release 1.4.1's
       credit rule (run hf16-6, fails as expected, ``runs/formal_1_5.rst``). The testbench asserts the bound at every
       pulse on every destination.
