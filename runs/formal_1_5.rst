Release 1.5 formal proofs
=========================

Release 1.5 carries release 1.4.1's domain 3 flag and release 1.4.2's accepted-credit rule in the slice's RTL, where
those releases had them as patches applied to a copy (specification, Domain 3 flag and Accepted credits). Two proofs
cover the step. The first shows that the slice's RTL equals release 1.4.2's patched sources, so the rewrite changed
nothing but comments. The second proves the work FIFO bound of review row S16 on the RTL of the egress and the
sequencer. Both run from ``flow/formal.mk`` with the open tools (eqy and SBY on Yosys with its SystemVerilog reader, and
Yices), outside CI.

RTL equivalence
---------------

``make rtl-equivalence`` builds the reference in ``build/formal/release_1_4_2`` from the rebuild point of the 1.4
series (commit 6f574c2): its ``rtl/``, then ``eco/domain_error_rtl.patch`` and ``eco/dropped_credit/rtl.patch`` of the
same commit, in that order. The patch files are read from git, so the target still works once they leave the tree.
The gold and gate designs are every file of the slice's design description, flattened, with the SRAM macro and the
clock gate cell kept as black boxes of the same ports on both sides (``formal/cells.sv``). eqy matches signals by
name, cuts the design at the matched registers and proves every partition with its SAT strategy. The registers keep
their names, so every partition is combinational between matched registers and the proof is complete. A run passes
only on eqy's own PASS line, so an unknown partition fails it.

``make rtl-equivalence-cases`` builds two wrong references, each lacking one of the two patch sets, and requires each
run to end with a failing partition.

.. list-table::
   :header-rows: 1

   * - Run
     - Reference
     - Result
     - Time
   * - hf16-1
     - release 1.4.2
     - PASS, 729 of 729 partitions proved
     - 40 s
   * - hf16-2
     - without the domain flag
     - FAIL as required, ``u_regs.error_clear`` differs
     - 40 s
   * - hf16-2
     - without accepted credits
     - FAIL as required, ``u_egress.returned_beat`` differs
     - 40 s

From the logs of hf16-2::

   without_domain_error: EQY 22:33:33 [slice] Failed to prove equivalence of partition pcx_slice.u_regs.error_clear.0
   without_dropped_credit: EQY 22:34:13 [slice] Failed to prove equivalence of partition pcx_slice.u_egress.returned_beat.0
   rtl-equivalence-cases: both references differ from rtl/

A signal that exists on one side only is not compared by itself. ``errors[3]`` and ``patch_reserved`` exist in the
gate alone in the first wrong case, and that case still fails because the ERRORS read path and the clear decode
differ. In the passing run both sides hold the same signals.

Work FIFO bound
---------------

The harness ``formal/pcx_fifo_bound.sv`` holds ``pcx_sequencer`` and ``pcx_egress`` as they are, joined by the path
that the top and the slices put between them. Each pop is registered as the queue does it, a live pop sends through
one ``pcx_send`` per source slice, and the sources meet in the crossbar station of destination 0
(``pcx_xbar_station``), whose register drives the egress's ``xbar_in``. ``egress_free`` and ``egress_taken`` go straight
to the sequencer, as on the die. The heads (valid, tag, cull flag, work), the ring's NEXT_SEQ and RETIRE_HEAD writes,
bit 0 of DEST_ENABLE, the core reset after the first cycle and ``tess_credit`` are free inputs. The tessellator may
therefore return any credit in any cycle.

The proof rests on these assumptions:

- Destination 0 alone may be enabled, and the other destinations' ``egress_free`` and ``egress_taken`` are 0. Other
  destinations only take grants away from destination 0, and nothing of theirs reaches its FIFO or W.
- A live pop always finds the head that the sequencer granted, so it sends its record. The message and cycle models
  check this ordering (specification, Protocol models), and the queue's own ``release_head`` depends on it.
- Every unit shares one core reset, which is asserted in the first cycle.
- The clock gate passes the clock through, so gated data registers load every cycle. No control register sits
  behind a gate, and the properties read no data.

The ``control`` task proves, by k-induction to a depth of 12, that the beat credit count stays in 0 to 8, that the
accepted credits never outnumber the beats sent, that every ``egress_taken`` pulse of destination 0 comes with or
after the ``egress_free`` pulse of a record not yet returned, that the FIFO never holds more than 6 entries, and that it
holds at least one whenever a pulse reaches the sequencer's input register. Four counting invariants make the
induction close: the record credits with the records between grant and ``egress_free``, the FIFO count with the beats
on the path, at the tessellator and in the accepted-credit count, and the records departed with the same beats.

That W[d] never wraps is not proved. It follows from the bound by the sequencer's update rule: W[d] adds a record's
work in the cycle its entry is written and subtracts the oldest entry's work at each pulse, so with no pulse on an
empty FIFO and at most 6 entries W[d] is the sum of at most 6 work values. A second task that proved this sum was
tried in a scratch folder. The SystemVerilog reader left every read of the sequencer's ``fifo_entry`` memory undriven
once the harness referred to that memory, so the solver saw free values there, and those runs prove nothing. Every
task now fails when its model holds such an undriven signal (the reader's free value ``anyseq_auto_setundef``), which
is the case for that scratch model and for no model of the runs below.

On release 1.4.1's credit rule (release 1.4's ``pcx_egress.sv`` from commit 6f574c2) ``make fifo-bound-case`` runs the
``control`` task and the ``bound`` task, a bounded check of the bound alone to a depth of 24 without the counting
invariants. Both must fail.

.. list-table::
   :header-rows: 1

   * - Run
     - Egress
     - Task
     - Result
     - Time
   * - hf16-4
     - release 1.4.1
     - control
     - FAIL as required at step 3, ``departed_records`` and ``fifo_records``
     - 1 s
   * - hf16-4
     - release 1.4.1
     - bound
     - FAIL as required at step 6, ``pulse_after_departure``
     - 2 s
   * - hf16-5
     - RTL
     - control
     - PASS, induction closed at step 5 of 12 (depth 7)
     - 18 s
   * - hf16-6
     - release 1.4.1
     - control
     - FAIL as required at step 3, ``departed_records`` and ``fifo_records``
     - 1 s
   * - hf16-6
     - release 1.4.1
     - bound
     - FAIL as required at step 6, ``pulse_after_departure``
     - 1 s

The counterexample of the ``bound`` task in hf16-4 and hf16-6 is the S16 case. After the reset the count is 8, and the
tessellator returns four credits in steps 1 to 4 that the slice did not ask for. Each is registered a step later and
dropped, but each advances ``returned_beat``, and the pulse follows with no record granted and the FIFO empty. The
sequencer would pop the empty FIFO one step later:

.. list-table::
   :header-rows: 1

   * - Step
     - ``rst_n``
     - ``tess_credit``
     - Credits
     - ``returned_beat``
     - ``egress_taken``
     - FIFO count
   * - 0
     - 0
     - 0
     - 8
     - 0
     - 0
     - 0
   * - 1
     - 1
     - 1
     - 8
     - 0
     - 0
     - 0
   * - 2
     - 1
     - 1
     - 8
     - 0
     - 0
     - 0
   * - 3
     - 1
     - 1
     - 8
     - 1
     - 0
     - 0
   * - 4
     - 1
     - 1
     - 8
     - 2
     - 0
     - 0
   * - 5
     - 1
     - 0
     - 8
     - 3
     - 0
     - 0
   * - 6
     - 1
     - 0
     - 8
     - 0
     - 1
     - 0

From the log of hf16-6::

   SBY 22:59:36 [fifo_bound_case_control] summary:   failed assertion pcx_fifo_bound.departed_records at pcx_fifo_bound.sv:225.7-227.76 step 3
   SBY 22:59:36 [fifo_bound_case_control] summary:   failed assertion pcx_fifo_bound.fifo_records at pcx_fifo_bound.sv:223.7-224.104 step 3
   SBY 22:59:38 [fifo_bound_case_bound] summary:   failed assertion pcx_fifo_bound.pulse_after_departure at pcx_fifo_bound.sv:211.7-211.100 step 6
   fifo-bound-case: 1.4.1's credit rule breaks the bound

Run hf16-3 was the same case before the assertions had names, and it failed on the same two invariants at step 3.
Run hf16-4 added the ``bound`` task, and hf16-6 repeated both after the harness lost the unfinished work task and
gained the check for undriven signals, with the same results.

Open points
-----------

The harness holds one destination and one tessellator, and the bound holds per destination because nothing of one
destination's FIFO or egress depends on another's. The testbench asserts the bound at every pulse on every
destination. W[d]'s sum is argued from the bound and not proved, as above. Neither proof runs in CI, and neither
covers the top's netlist or the scan and ring modes.
