Integration figures of release 1.5
==================================

The integration notes still gave the clock arrivals of release 1.3 (r33, b30), the credit input's margin from release
1.3's sign-off, the budget margins of release 1.1's flat timing (f20), release 1.1's gate-level runs (r31) and release
1.2's power and IR drop (b30, r32), and the specification named flat run f19 for the budget margins. Release 1.5 built
the core clock tree again, so the reference arrival that the chip must clock its engines to was no longer the block's.
With +4.2 ps of hold left at the top's credit inputs at FF, an engine clock set to release 1.3's figure would have
reached the engine ports untimed.

Run z11
-------

Run z11 is one ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of 24f87b2, in 47 minutes. It differs from
release 1.5 only in documents and in the reason text of one crossing in both sign-off configurations. Every check
passed, and both levels' layouts equal release 1.5's recorded SHA-256, so its figures are release 1.5's. Its
``--record`` runs wrote ``runs/signoff.csv`` with the figures it already held. In the same tree ``signoff run
signoff/pcx_slice.toml --release`` and ``signoff run signoff/pcx_top.toml --release`` passed 30 and 31 checks (g17,
g18), with the changed crossing reason, whose scope is as before.

.. code-block:: text

   SIGNOFF PASS pcx_slice: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pcx_top: 30 passed; not applicable: antenna, rebuilt, faults, record
   SCAN SHIFT PASS: 77 chains, 12 loads
   RESET PASS: control outputs known for 64 core cycles after a reset of 8 ring cycles
   PORT BUDGETS PASS: 18 groups in 3 modes at 2 corners, every group within its budget
   CLOCK REPORT PASS flat slow
   CLOCK REPORT PASS flat fast
   SCAN TABLE PASS
   build/pcx_slice/final.def: OK
   build/pcx_slice/final.gds: OK
   build/pcx_top/final.def: OK
   build/pcx_top/final.gds: OK

The integration notes' arrival table, engine port margins, budget margin tables, power table and gate-level runs, and
the specification's clock spreads and budget reference, now give z11's figures. Flat timing in z11 read +15.8 ps of
setup and +9.1 ps of hold, as in z10.

==================================================  ======================  ======================
Figure, ps                                          Before                  Release 1.5 (z11)
==================================================  ======================  ======================
``clk`` port to the mean register, SS and FF        550.0, 335.3 (r33)      554.2, 332.7
mean of one slice at SS, lowest to highest          545.6 to 554.5 (r33)    549.4 to 558.2
mean of every register, early, SS and FF            475.0, 280.6 (f19)      475.0, 287.4
``tess_credit`` setup at SS, top's sign-off         +27.1 (r33)             +18.8
``tess_credit`` hold at FF, top's sign-off          not given               +4.2
thinnest budget margin, ``func`` setup at SS        +12.1 (f20)             +11.0
thinnest budget margin, ``func`` hold at FF         +11.0 (f20)             +12.9
``clk`` spread over the slice pins, SS and FF       4.9, 3.6 (r31)          8.5, 6.4
``ring_clk`` spread over the slice pins, SS and FF  8.4, 5.5 (r31)          21.3, 10.7
power at SS, slice and top, mW                      24.7, 208.0 (b30, r32)  25.2, 211.6
IR drop, VSS, slice and top                         0.28%, 1.25%            0.35%, 1.27%
==================================================  ======================  ======================

Three figures were found wrong while the notes were compared with z11's reports, and are corrected in the documents
and in ``release_1_5.rst``. The top has 33 spare clusters with 66 core and 4 ring spare flops, 466 spare cells
(z11's floorplan check and ``make cell-kinds``), where the documents gave release 1.4's 31 clusters and 438 cells.
The scan chains hold 73,858 flops and the longest 1,097, as the chain file's header and the scan table give, where
the text read 73,396 and 1,085. The specification gave the trunk trim's SS lag window as +22 to +30 ps, where
``flow/settings_pcx_top.tcl`` holds +12 to +30 ps.

Not measured
------------

* The ``ring_clk`` port to the clock mux output in ``ring`` mode. The ``ring`` constraints generate the core clock at
  the mux output (the timer warns STA-1062), so flat timing's ``ring`` figure counts from there. The notes give that
  part alone and name release 1.0's measurement of the rest (k1).
* Arrivals and margins at the typical corner.
* The inverters between each die scan port and its slice pin were counted once in z11's top netlist by a script kept
  outside the project: 144 paths, every count even, up to 4, 50 paths with inverters.
