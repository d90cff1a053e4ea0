Release 1.0.1
=============

Release 1.0.1 is commit 141391e. It changes the integration notes, the specification's figures and the hand-off, and
nothing that builds a layout. The scan table of the integration notes put the top's chains 74, 75 and 76 on the west
edge, where the pin script places them on the east edge. The hand-off now holds a chain file for each level, traced
in the final netlist, and ``make handoff`` checks the notes' scan table against the top's file. Every figure of the
integration notes and the specification names a release run (b28, r30, c4, f19, g1, g2) or is marked as an earlier
run's figure kept for history. The top's Liberty views of the release were compared again with the routed top and with
the release's sign-off at the engine ports (run v5, ``handoff.rst``).

Runs
----

Both runs were made in a fresh clone of 141391e with an empty ``build/`` and four layout threads. The levels were
built by two make calls, as ``make signoff`` builds them, because the top's synthesis reads the slice's views when
they exist. A first attempt that built both levels in one make call synthesized the top before the slice's views
existed and gave a different top (final DEF b66d2a88... against f1a1fdfd...). That attempt is not a release run.

=====  ========================================================================  ========  ======================
Run    Command                                                                   Time      Result
=====  ========================================================================  ========  ======================
c5     ``make build/pcx_slice/final.gds pcx_slice-views``, then                  1 min 29  both levels from the
       ``make build/pcx_top/final.gds pcx_top-views``                            3 min 16  RTL, same layouts
v4     ``make handoff RUN=v4``                                                   2 min 15  MANIFEST PASS
=====  ========================================================================  ========  ======================

Layouts
-------

The final DEF and GDS of both levels have the SHA-256 of release 1.0's run c4:

==================  ==================  ==================
File                c5                  c4
==================  ==================  ==================
slice final DEF     b66c8bc1cf15d44f    b66c8bc1cf15d44f
slice final GDS     534aebd9545b77f4    534aebd9545b77f4
top final DEF       f1a1fdfd52cb015e    f1a1fdfd52cb015e
top final GDS       328de99f2c940ff9    328de99f2c940ff9
==================  ==================  ==================

The LEF abstracts and all six Liberty views of both levels are also equal to c4's. Release 1.0's sign-off (runs c4,
g1 and g2) therefore stands for these layouts, and no new ``signoff run`` was made.

Hand-off
--------

.. code-block:: text

   FLAT PASS func slow     worst setup slack 22.1 ps, worst hold slack 18.6 ps
   FLAT PASS func fast     worst setup slack 150.7 ps, worst hold slack 6.0 ps
   PORT BUDGETS PASS: 18 groups in 3 modes at 2 corners, every group within its budget
   scan chains: pcx_slice, 9 chains, 8813 flops, longest chain 0 with 1085 flops
   scan chains: pcx_top, 77 chains, 73396 flops, longest chain 0 with 1085 flops
   scan table: 9 rows, 77 chains checked against build/handoff/pcx_top/pcx_top_scan.txt
   SCAN TABLE PASS
   MANIFEST PASS: 36 files, 353350942 bytes, 14 estimates, run v4, commit 141391e

The hand-off has the 34 files of release 1.0 and the two chain files. The flat timing figures equal c4's. The same two
runs on the earlier commit 5c9182c, which lacked only the v5 comparison and its note, gave the same layouts, views and
manifest totals.

Scan table check
----------------

On the release layouts, with the table as it stood in release 1.0, the check failed:

.. code-block:: text

   scan table: chain 74 (row 5): scan_in edge is east, the table says west
   scan table: chain 74 (row 5): scan_out edge is east, the table says west
   scan table: chain 75 (row 5): scan_in edge is east, the table says west
   scan table: chain 75 (row 5): scan_out edge is east, the table says west
   scan table: chain 76 (row 6): scan_in edge is east, the table says west
   scan table: chain 76 (row 6): scan_out edge is east, the table says west
   scan table: 6 rows, 77 chains checked against build/pcx_top/pcx_top_scan.txt
   SCAN TABLE FAIL

Every length in the old table was the release's. The slice chains' order changed when the clock tree stage reordered
them by clock leaf, but no chain's length did. The table now gives each top chain its own row.

The chain tracer was seen to fail, without writing a file, on a netlist with one scan connection cut, an unknown
cell, a chain that mixes clocks, a scan port moved off the die edge, and a top netlist with a slice chain cut. The
table check also failed on a missing row, an unparsed bit formula, a wrong length, a duplicated row, a wrong slice
for a chain, and a short, malformed or missing chain file. These cases were run on scratch copies and are not
committed.

Not checked
-----------

* The chain files do not trace the scan enable. Nothing checks here that each scan flop's ``SE`` is driven from
  ``scan_en``, which the gate-level shift of c4 exercised.
* ``make signoff`` was not run again, since the layouts are c4's.
