Clock gates on the sequencer's work queues
==========================================

Run g1c rebuilt the top of release 1.0 (r30, on slice b28) from synthesis to the final stage with clock gates on the
sequencer's work queues. The slice was not laid out again. Its synthesis ran once more on the changed script and gave
the same netlist byte for byte, and its views are those of b28. Figures are sign-off's where a partial sign-off run
exists, else the stage log's, with setup at SS and hold at FF, in ps. The build ran with ``NUM_CORES=3``.

The change was not kept. It cost the top its hold at the engine ports (below), so the Makefile settings, the synthesis
script's clock gating option and ``flow/gate_test.tcl`` that this record names are not in the repository, and the
release's power saving comes from fewer repair cells alone.

Cause
-----

Synthesis inferred no clock gates, so only the gates that the RTL places existed. At the top, 1,232 registers load
under an RTL enable through a multiplexer. ``u_sequencer.fifo_entry`` holds 832 of them: eight entries of 13 bits for
each engine, each entry under its own write enable. ``u_sequencer.fifo_head`` holds 104, one 13-bit head for each
engine. The power breakdown of r30 bounded the saving at about 0.97 mW and 0.14 mW.

Change
------

The Makefile names these two groups for the top's synthesis, with ``ICGx1_ASAP7_75t_R`` and between 8 and 16 bits
behind one gate. Without the upper bound synthesis split each 13-bit set over two gates (144 in all). With it there is
one gate for each enable.

Synthesis ties the test enable of an inferred gate low, so its registers would not shift in scan mode. A new top stage
after the scan swap (``flow/gate_test.tcl``) connects that pin to ``scan_en``. The RTL's own gates take
``scan_en | test_mode``, but the RTL loads these registers only under their enable, and equivalence with the RTL
holds only ``scan_en`` at 0. With ``test_mode`` on the gate the registers would load on every clock in capture.

Checks
------

Synthesis::

  Note: [SEQ-011] module pcx_top: 72 clock gates for 936 bits, of which 0 keep a multiplexer; no gate for 0 bits in small sets and 0 with a late or untimed enable
  Note: [FLOW-040] 13355 cells, 2892 of them registers, area 88846.5; the clock of 889 ps is met with 3 ps to spare, by an estimate of the layout

The synthesized netlist was proved equal to the RTL outside the flow, with the equivalence job of the slice, the
slice's slow view among the libraries, ``clock_gates: as_enables`` and ``scan_en`` held at 0. It passed with and
without the synthesis hints, so the flow writes none. Sign-off's ``equiv`` (final against synthesized netlist) and
``rtl`` (final netlist against RTL) passed in a partial run (``signoff run signoff/pcx_top.toml --only
equiv,rtl,slack,power``), both with ``scan_en`` at 0. ``make scan-shift-top`` shifted all 77 chains with no mismatch
(12 loads).

``make clock-report`` passed at every level and corner. The top's 2,758 core clock sinks arrive at 554.2 ps on mean
with 30.8 ps of skew at SS and at 319.5 ps with 25.2 ps at FF. Flat, all 72,230 sinks spread by 44.7 ps at SS and
25.2 ps at FF, and the slices' clk pins by 2.8 and 1.9 ps.

Results
-------

======================================  ===================  ===================
Top                                     r30                  g1c
======================================  ===================  ===================
Cells from synthesis                    15,223               13,355
Clock gates from synthesis              8                    80
Registers behind a gate                 1,024                1,960
Global route stage, WNS / hold          +21.9 / +5.6         -20.6 / +4.1
Final stage, WNS / hold                 +24.3 / +6.0         +1.6 / +6.5
Sign-off, WNS / hold                    +37.9 / +4.7         +8.5 / -4.1
Clock balance at global route, FF / SS  -5.1 / +18.6         -2.4 / -16.1
Top's own power at SS, sign-off, mW     9.284                8.035
Internal, switching, leakage, mW        4.282, 4.771, 0.231  3.269, 4.585, 0.181
Scan shift                              pass                 pass
======================================  ===================  ===================

Sign-off's power counts each slice by its own run only in a whole run, so the partial run of g1c gives the top's own
cells. For r30 the top's own share is the whole figure (208.521 mW) less the slices' (199.237 mW). The gates save
1.249 mW at the top, 0.6% of the die's 208.5 mW, against the estimate of 1.11 mW. Both groups were gated in the
same run, so the saving is not split between them.

``make power-groups`` splits the top's own cells as below, from the flow's extraction and the activity of g1c's
partial sign-off run. Its check against sign-off's total fails on g1c, since that total leaves out the slices. Against
sign-off's 8.035 mW for the top's own cells it reads +2.1%, as r30 read +1.9%.

==================================  ======  ======  ======
Top's own cells, mW                 r30     g1c     Change
==================================  ======  ======  ======
clock tree buffers and inverters    1.592   1.474   -0.118
clock gates                         0.017   0.078   +0.061
register clock pins                 2.421   1.441   -0.980
registers, less clock pins          0.388   0.437   +0.049
logic from synthesis                0.796   0.751   -0.045
setup repair                        2.714   2.652   -0.062
slew, load and length repair        0.913   0.813   -0.100
hold repair                         0.036   0.008   -0.028
port buffers                        0.585   0.550   -0.035
total                               9.460   8.204   -1.256
==================================  ======  ======  ======

Timing
------

The gates cost the top its margin at the engine ports, and sign-off failed on hold::

  fail hold/func/FF: -0.004075 ns (at least 0), hull_tag[45] to u_slice2/hull_tag[13]; 41 of 8570 endpoints miss, by 0.05423 ns in all
  fail hold/shift/FF: -0.004075 ns (at least 0), hull_tag[45] to u_slice2/hull_tag[13]; 41 of 8570 endpoints miss, by 0.05423 ns in all

The engine port budgets count from the mean clock arrival of the top's registers, and a third of them (936 of 2,892)
now sit behind a gate. That moved the mean against the slices' registers differently at the two corners. The clock
balance at global route steers the slices' lag at FF alone, to -5 ps within 3 ps, and stopped at -2.4 ps, while the
lag at SS fell from +18.6 to -16.1 ps. The credit inputs lost setup (``u_slice4/tess_credit`` +1.6 ps in the final
stage log, against +24.3 on r30's worst path) and the hull inputs lost hold at FF. Every one of the 80 gates left the
flow resized (ICGx3 to ICGx8DC), as the RTL's eight did in r30.

Not checked
-----------

No whole sign-off was run, so crossings, clocks, electrical limits, structure, DRC and LVS were not checked on g1c.
Flat timing, the reset check and the ring and shift modes' setup beyond sign-off's ``slack`` were not run. No second
layout tried to recover the margin, for example by balancing the gated branches at both corners or by giving the
balance a target at SS as well.
