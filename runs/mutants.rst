Surviving mutants
=================

The top's sign-off run r2 passed the mutant check (27 of 30, and 17 of 20 in control logic) and left six survivors.
Each got a better test where a port or a register can show it.

=====  ================================================================  ==========================================
Draw   Mutant                                                            Outcome
=====  ================================================================  ==========================================
3      ``u_slice4.u_queue.g_entry[111].entry[10]`` stuck at 0 (work      caught by the ``factor`` run since d6b3e57
       bit 10 of tag FIFO entry 111)
22     ``u_slice1`` factor F4 ``whole_first[2]`` inverted (rounded-up    caught by the ``factor`` run since d6b3e57
       inner factor of the work estimate)
19     ``scan_en`` inverted in the test enable of crossbar station 0's   not visible, see below
       clock gate
93     ``u_slice1.u_queue.east_request`` stuck at 1                      not visible, see below
108    ``u_slice0.u_queue.east_request`` stuck at 1 in the east write    not visible, see below
98     the core side's acknowledge in ``pcx_ring_node`` follows the      not visible, see below
       request every cycle
=====  ================================================================  ==========================================

The ``factor`` run now fills slice 4's tag FIFO so that a record lands in entry 111, holds every tessellator while 35
records with work values of 1,024 to 2,025 are granted, reads WORK_0 to WORK_7 over the ring, and compares each with
the reference model's work of the records that the scoreboard then sees delivered to that destination. Applied by hand
to copies of the RTL, mutant 22 read ``WORK_0 6755, expected 6583`` and mutant 3 ``WORK_1 6505, expected 7529``, and
the real RTL passed with seeds 1 to 6 and in four-state simulation. The twelve runs took 36.7 s together.

Four mutants change nothing at the ports or in a readable register, which is why no test catches them. They are known
weaknesses of the testbench's reach, not of the design:

* 19 keeps station 0's data register clocked in cycles without a valid beat. The destination ignores ``xbar_in_data``
  while ``xbar_in_valid`` is 0, and in valid cycles the gate is open anyway.
* 93 and 108 write the east word again in cycles without a request. The write only reaches the row that the write
  pointer names, which is free, or, with all 128 entries held, the head's row, whose record has already been read. A
  bench copy that filled slices 0 and 1 to 128 entries and pushed 600 patches through them behind a missing number
  passed on both mutants.
* 98 toggles the acknowledge one core cycle early. The ring side reads the response registers only after its
  two-flop synchronizer and one more ``ring_clk`` edge, which is later than the core cycle in every mode.
