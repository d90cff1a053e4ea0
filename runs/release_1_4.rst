Release 1.4
===========

Release 1.4 is commit d00f503. It adds spare cells at both levels (``runs/spare_cells.rst``): 23 clusters with 326
cells in the slice and 31 clusters with 438 cells at the top, every register within 20 um of a spare flop on its own
clock. The RTL, the testbench and the model are release 1.3's. ``runs/release_1_4.sha256`` holds the SHA-256 of the
final DEF and GDS of both levels, and ``make release-base`` checks a build against it.

Runs
----

The layouts are u7's slice and u10's top, built with four layout threads (the Makefile's default) in the working
tree at the commits named.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Run
     - Command
     - Result
   * - y4
     - ``signoff run signoff/pcx_slice.toml --record``
     - SIGNOFF PASS, on u7's slice (commit ca6869a's flow)
   * - y5
     - ``signoff run signoff/pcx_top.toml --record``
     - SIGNOFF FAIL on u9's top: routing, 16 end-of-line markers on M4 where the top's wires end on each slice's ``ring_in[42]`` pin; fixed in d00f503 (below)
   * - y5b
     - ``signoff run signoff/pcx_top.toml --record``
     - SIGNOFF PASS on u10's top (d00f503)
   * - w1
     - scan shift and reset of both levels, flat timing, clock report, cell kinds, scan table, SLVT share, floorplan checks, on u7 and u10
     - every check passed but the cell kinds (a mended hold cell had no kind) and the scan table (the chains grew), both fixed in d00f503 and passed again
   * - w2
     - ``make power-groups`` on y4 and y5b
     - POWER GROUPS PASS at both levels, within 0.00% of sign-off
   * - w3
     - ``make view-check`` on y5b
     - VIEW CHECK FAIL at SS (+1.06 ps), PASS at TT and FF and with the other ``clk`` drivers
   * - z1
     - ``make release-base eco-source eco-slice eco-slice-views eco-top`` on a fresh clone of d00f503
     - both levels rebuilt from the RTL in 11.8 min; ``sha256sum -c``: all four OK; the change applied
   * - z3
     - release 1.3 (d47ea24), fresh clone, one ``make build/pcx_top/final.gds`` from an empty ``build/``
     - final DEF and GDS of both levels equal release 1.3's (6fbc9488, afe25817, 36cf9c6b, cbacbe0e), 10.1 min

Release 1.4's configurations also passed with ``--release`` on the same layouts: the slice in run g11 and the top in
run g12 (``release_1_4_1.rst``, where the four release runs are listed).

The routing failure of y5 came from the slice's abstract. Within a micron of its edge the abstract keeps the slice's
wires as drawn, and on the slice of release 1.4 the wire from ``ring_in[42]`` left the pin as a 95 nm piece of M4,
which the abstract wrote as an obstruction with no net. The top's wire that ends on that pin then met the piece's end
as another net's. Since d00f503 the pieces that overlap a pin on its track join the pin (584 pins of the slice,
``scripts/abstract_pins.py``). The abstract changed, so the top was synthesized and built again (u10).

Figures
-------

=====================================  =======================  =======================  ======================
Figure                                 Release 1.4              Release 1.3              Run
=====================================  =======================  =======================  ======================
slice setup at SS, hold at FF          +7.7, +9.0 ps            +13.3, +6.5 ps           y4
top setup at SS, hold at FF            +23.0, +6.8 ps           +27.1, +6.4 ps           y5b
flat, func setup at SS, hold at FF     +20.6, +5.9 ps           +15.9, +8.1 ps           w1
slice clk pin spread, FF and SS        8.2 and 10.5 ps          6.6 and 8.7 ps           w1
placed cells, slice and top            22,329 and 26,583        22,311 and 26,138        y4, y5b
placed cells in all                    205,215                  204,626                  y4, y5b
spare cells, slice and top             326 and 438              none                     w1
power at SS, slice and top             24.80 and 208.78 mW      24.70 and 207.96 mW      y4, y5b
the spares' power, slice and top       0.05 and 0.47 mW         n/a                      w2
static IR drop, slice and top          0.30% and 1.25%          0.31% and 1.25%          y4, y5b
scan chains, flops                     77, 137 to 1,095         77, 133 to 1,085         w1
views against sign-off at SS           +1.06 ps optimistic      +0.94 ps                 w3
=====================================  =======================  =======================  ======================

Without the spares' own power the top reads 207.91 mW, and without the spares 205,215 - 3,046 = 202,169 cells are
placed, both within release 1.3's figures. The slice's setup and the top's setup miss release 1.3's, and flat hold
and the views' optimism at SS too; the README lists them as open, with their causes.
