RETIRED after a core reset at the carry
=======================================

RETIRED is kept in two 16-bit halves in ``pcx_top_regs``. The carry into the upper half comes from a flag,
``retired_low_full``, that is registered with the lower half: it is set by the retire that brings the lower half to
0xFFFF and acts at the next one. A core reset clears both halves and the flag. A reset taken while the flag is set
would, without the flag's reset, leave it set, and the first retire after the reset would add one to the upper half.
With the flag's reset removed, every run of the bench still passed (k17-4): no run retired 65,535 sequence numbers
between two core resets, and ``reset_both``, the one run from a random start, passed as well.

The ``reset_core`` run now takes ``check_retired_reset_at_carry`` after its resets at each beat. It applies a core
reset, retires 65,535 sequence numbers in rounds of at most 4,096 random patches (a cull share of 5%), each round
drained, and reads RETIRED as 0x0000FFFF. It then applies a second core reset, reads RETIRED as 0 at the first
permitted access, retires five more, and reads RETIRED as 5 and every counter at its idle value. The task reports an
error if the scoreboard cannot hold 65,535 more patches. With the flag's reset removed, the read after the second
reset gives 0x00010005 (k17-3).

The bench may hold twelve runs and holds twelve, so the check is a phase of an existing run. ``reset_core`` grows
from 61 to 126 us of simulated time and from 2.3 to 4.3 s of wall time, and uses 71,002 of the scoreboard's 131,072
patch entries (k17-1, k17-2). The merged bench is the slice's bench as well, so both levels run the check.

No run retires 65,536 sequence numbers between two core resets, so the carry itself (``rtl/pcx_top_regs.sv`` lines
174 and 175) is still not reached, and the top's coverage still lists those two lines (k17-5, z12).

Runs
----

Runs k17-1, k17-2 and k17-5 were made in the working tree, and k17-3 and k17-4 in a copy of it outside the
repository, whose line 170 of ``rtl/pcx_top_regs.sv``, ``retired_low_full <= 1'b0;``, was replaced by ``;`` (the
fault). Every run used sign-off's default thread count.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Run
     - Command
     - Result
   * - k17-1
     - ``signoff run signoff/pcx_top.toml --only lock,design,bench -v`` on 5b8adcd
     - SIGNOFF PARTIAL, 3 passed, bench 16 of 16 items, ``rtl_simulation_s`` 12.64; ``reset_core`` 61 us, 2.28 s
   * - k17-2
     - ``--only design,bench`` on the bench of 7dafbf6 with one more line, which printed the patch count at the end
       of ``reset_core`` and was then taken out
     - bench 16 of 16 items, ``rtl_simulation_s`` 13.61; ``reset_core`` 126 us, 4.26 s, 71,002 patches
   * - k17-3
     - ``--only design,bench`` on the fault with the bench of 7dafbf6
     - SIGNOFF FAIL: ``reset_core`` fails with ``read of station 8 address 0x06 gave 0x00010005, expected
       0x00000005`` at 71,003.8 ns; the other eleven runs pass
   * - k17-4
     - ``--only design,bench`` on the fault with the bench of 5b8adcd
     - SIGNOFF PARTIAL, 2 passed: all twelve runs pass
   * - k17-5
     - ``make ci-bench-top`` on 7dafbf6
     - SIGNOFF PARTIAL, 5 passed, 4 min 10 s. Coverage 713 of 717 lines and 211 of 213 branches, without
       ``rtl/pcx_top_regs.sv`` lines 144, 145, 174 and 175. Mutants 29 of 30 (1 proved equivalent) and 17 of 20 in
       control logic (1), with the four survivors that ``mutants.rst`` gives (19, 93, 98 and 108)
   * - z12
     - ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of 7dafbf6, 48.5 min
     - SIGNOFF PASS, slice 29 and top 30 checks; gatesim 24 of 24 items at each level (384 s and 387 s), every run
       from three random starts and from all ones on both netlists. Slice mutants 30 of 30 and 20 of 20, coverage
       100%; top as k17-5. Scan shift (9 and 77 chains), reset, port budgets, clock report and scan table pass, and
       ``make release-check`` finds all four layouts equal to release 1.5's hashes. Slack, cells and power equal
       z11's: slice +15.1/+4.9 ps, top +18.8/+4.2 ps, 25.21 and 211.64 mW
   * - ci20
     - ``.ci/run`` in a fresh clone of 7dafbf6 with an empty home folder, beside z12
     - 12 passed, 0 failed, 33.7 min
   * - g19
     - ``signoff run signoff/pcx_slice.toml --release`` in z12's tree
     - SIGNOFF PASS, 30 checks
   * - g20
     - ``signoff run signoff/pcx_top.toml --release`` in z12's tree
     - SIGNOFF PASS, 31 checks
