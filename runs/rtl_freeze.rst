RTL freeze
==========

The RTL is frozen at commit 61f69a4 (the files in ``rtl/`` and ``models/``). From there on an RTL change needs a
reason from a report, a review case or a failing test, and is recorded here.

At the freeze the testbench passed all twelve runs on the RTL, and sign-off's bench, gate-level, coverage and mutant
checks passed at both levels:

=====================  =================================  =================================
Check                  ``pcx_slice`` (run b6)             ``pcx_top`` (run r2)
=====================  =================================  =================================
bench                  16 of 16 items                     16 of 16 items
gatesim                24 of 24 items                     passed
lines                  100%                               99.4% (713 of 717)
branches               100%                               99.1% (211 of 213)
mutants, all           90% (27 of 30)                     90% (27 of 30)
mutants, control       95% (19 of 20)                     85% (17 of 20)
equiv, rtl             passed                             passed
=====================  =================================  =================================

The uncovered lines of the top are four lines of ``rtl/pcx_top_regs.sv`` (144, 145, 174 and 175). The mutants that
survived the top's run are listed, with what was done about each, in ``mutants.rst``. No RTL change was made after
the freeze.
