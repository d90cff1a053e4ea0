Slice credit input path
=======================

The credit input ``tess_credit`` has the thinnest budget of the slice's engine ports: 638 ps of its 889 ps are
outside, counted from the slice's mean clock arrival. Inside, the path runs through the port buffer and the reset
gate (``AND2x2``) into ``u_egress.credit_returned``. Rebuilds of the slice from other constraints had moved its
slack by up to 40 ps (``top_port_buffers.rst``).

Runs
----

The slice was rebuilt with three global placement seeds (``make PLACE_SEED=N``, seeds 2, 3 and 4), which change
neither the netlist, the constraints nor the floorplan, only the placer's draw. The default build has seed 1 and
rebuilds to the same ``final.def`` byte for byte (b16, built twice). Runs b13 to b15 are commit 9b40667, b16 to b19
commit 82759e6. The slacks below are the flow's own, read from the routed ``final.odb`` with its extracted SPEF
(``report_checks -from tess_credit``, SS setup and FF hold in one session with both corners).

Cause
-----

With ideal clocks the credit input path showed over 100 ps of setup slack at placement, so timing-driven placement
pulled the register and its gate toward the credit counter, 26 to 37 um from the pin in b13 to b15. Once the tree was
built, the register at FF sits 18 to 25 ps behind the reference register, so hold repair added one or two buffers
of its own choice (25 to 69 ps at SS), and setup repair swapped the gate and the register between RVT and LVT and
between sizes. The setup time of ``SDFHx1_ASAP7_75t_R`` on a rising input is 35 ps against 16 ps for the LVT flop on
a falling one. The clock leaf of the register moved as well: its arrival at SS, less the reference's, ranged from
-38 to -48 ps.

Fix
---

Global placement now holds the register and the logic ahead of it (found from the port by query, at most four cells)
in an inclusive region of 3 x 3 um under the pin. At the clock tree stage the pin takes an ``HB4xp67_ASAP7_75t_R``
delay cell in place of its port buffer, which joins the region, and after the tree the gate and the register take
``AND2x2_ASAP7_75t_L`` and ``SDFHx1_ASAP7_75t_L``. All three are kept from repair. The delay cell gives the hold
delay that repair had added in buffers, so repair adds none on this path. A cone of more cells than the limit stops
the stage, which was seen once with a limit of 1 (``tess_credit reaches 2 cells before its registers``).

=====  ====  ======  ==============  ============  ===========  ============  ============  ==========
Run    Seed  Fix     Register from   Hold buffers  Credit       Credit        Capture less  Slice WNS,
                     pin (um)                      setup (ps)   hold (ps)     reference at  hold (ps)
                                                                              SS (ps)
=====  ====  ======  ==============  ============  ===========  ============  ============  ==========
b12    1     no      1.9             2             +32.8        +14.2         -42.4         +10.2, +3.5
b13    2     no      36.7            2             +11.9        +15.1         -47.8         +8.5, +2.0
b14    3     no      26.2            2             +33.1        +14.0         -38.4         +2.3, +5.3
b15    4     no      25.6            2             +17.7        +23.6         -39.6         +4.5, +3.1
b16    1     yes     1.9             0             +30.9        +19.3         -41.6         +12.4, +1.5
b17    2     yes     3.2             0             +20.7        +23.7         -54.1         +9.7, +2.8
b18    3     yes     2.4             0             +30.5        +16.9         -40.5         +11.8, +6.6
b19    4     yes     2.7             0             +31.8        +15.3         -43.5         +8.2, +2.6
=====  ====  ======  ==============  ============  ===========  ============  ============  ==========

Over the three seeds the credit setup slack spread over 21 ps before the fix and 11 ps after. Setup slack plus the
capture clock's offset stays within 71.0 to 75.3 ps in b16 to b19 (57.3 to 75.2 ps before), so the rest of the
spread is the clock leaf, which the fix does not hold. The slice keeps 57% utilization and 62,706 to 64,677 cells
(b12: 64,327). TNS is 0 and the detailed router reported no violations in every run.

Sign-off
--------

``signoff run signoff/pcx_slice.toml --only slack,electrical`` on b16 passed both checks: setup +15.3 ps and hold
+0.4 ps, both on ``rst_n`` to ``core_rst_n$_DFF_P_`` (b12: +12.5 ps and +1.9 ps). The credit path had +30.2 ps of
setup at SS and +18.1 ps of hold at FF there.

Moved after global placement
----------------------------

Held in the region from the start of global placement, the credit cells changed the whole placement: the slice's
register tree came out with 228.0 to 248.1 ps of latency at SS on seed 1, against 207.3 to 222.3 ps without the
region, and its registers' mean arrival rose by about 10 ps at FF. The top's hold paths into the hull inputs, which
count from that mean, then missed by up to 9.5 ps (top run e12). Since commit a1cd980 the cells are moved into the
region after global placement, which leaves the rest of the placement as the placer drew it (latency 215.7 to
226.5 ps). Runs b24 to b27 are commit 67aeb8c with seeds 1 to 4, read as above:

=====  ====  ==============  ============  ============  ==================  ==========
Run    Seed  Register from   Credit        Credit        Register tree       Slice WNS,
             pin (um)        setup (ps)    hold (ps)     latency, SS (ps)    hold (ps)
=====  ====  ==============  ============  ============  ==================  ==========
b24    1     3.3             +37.3         +16.6         215.7-226.5         +9.7, +5.9
b25    2     2.5             +34.0         +12.8         222.0-232.3         +6.2, +3.5
b26    3     2.5             +36.3         +12.8         213.8-223.4         +13.0, +5.7
b27    4     2.0             +33.3         +13.8         201.5-216.6         +10.0, +4.3
=====  ====  ==============  ============  ============  ==================  ==========

Over the four seeds the credit setup slack now spreads over 4.0 ps (33.3 to 37.3) and its hold over 3.9 ps. b24 is
the build that went through sign-off (``signoff_clean.rst`` and ``runs/README.rst``).

Not checked
-----------

The whole sign-off, the views, the GDS and the top were not rebuilt on b16; the top still reads b12's views. The
hold margin of the reset input fell from 1.9 ps to 0.4 ps in sign-off and moves with the seed, but was not studied.
Sign-off ran on b16 only, and b13 to b15 and b17 to b19 have the flow's figures alone. The spread from the clock leaf
remains, and the constraint variants of ``top_port_buffers.rst`` were not rebuilt.
