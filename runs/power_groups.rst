Power by group at SS
====================

Sign-off gives release 1.0 one power figure for each level, on the ``workload`` test at SS: 24.905 mW for the slice
(run b28) and 208.521 mW for the top with its slices (run r30). ``make power-groups`` splits that figure into groups
of cells and shows where the clock power goes. It runs ``scripts/power_groups.tcl`` in the router on each level's
``final.odb`` and ``final.spef``, with the SS libraries, the SRAM's Liberty and the functional constraints.

Activity
--------

Sign-off simulates the routed netlist in the top's testbench and writes a toggle rate and a duty for every pin to
``build/signoff/LEVEL/activity/activity.tcl``. The slice's rates are those of ``u_slice0``. The script reads that
file itself, because its last lines call a timer command that the router lacks, and it stops on any line that is
neither a rate nor that loop. Every connected pin of a cell with a Liberty model must then carry the workload's rate.
On a clock net without a gate the timer keeps the clock's own rate (2/0.889 ns, 2.24972e9 per second) in place of
the simulated one (2.2496e9), so such pins pass when the two agree within 1%. In run b28 that was 1,230 of 102,913
pins, and 218 of 107,865 in r30. No pin was left without activity.

Sign-off adds each SRAM's ``macro_mw`` (2 mW, from the slice's limits) to that SRAM's Liberty power, and at the top
it counts each slice by the slice run's figure. The script does the same, except that each slice is counted by the
groups of the slice run of this script, so the top's table can be split by group too.

Cells are grouped by the naming rules of ``scripts/cell_kinds.py``, which the script imports. Registers are then
counted again with their clock pins held still, and the difference is shown as the register clock pins. The clocks
are deleted for this second count, because the timer would keep its own clock rate on those pins.

Results
-------

The slice, run b28 (``pcx_slice.rpt``), in mW:

==================================  ========  =========  =======  ======
Group                               Internal  Switching  Leakage  Total
==================================  ========  =========  =======  ======
clock tree buffers and inverters    0.461     0.705      0.047    1.213
clock gates                         0.078     0.003      0.006    0.087
register clock pins                 1.422     0.000      0.000    1.422
registers, less clock pins          0.338     0.139      0.044    0.521
logic from synthesis                0.121     0.342      0.017    0.480
tie cells                           0.000     0.000      0.000    0.000
setup repair                        0.036     0.229      0.007    0.272
slew, load and length repair        0.000     0.001      0.000    0.001
hold repair                         0.133     0.058      0.004    0.194
port buffers                        0.036     0.065      0.001    0.102
SRAMs, Liberty                      12.115    0.030      0.516    12.660
SRAMs, assumed 4 x 2 mW                                           8.000
fill, decap and taps                0.000     0.000      0.000    0.000
total                               14.739    1.572      0.640    24.952
==================================  ========  =========  =======  ======

The clock network (tree, gates and register clock pins) takes 2.722 mW of the slice.

The top, run r30 (``pcx_top.rpt``), in mW:

==================================  ========  =========  =======  ======  =======================
Group                               Internal  Switching  Leakage  Total   With 8 x slice (total)
==================================  ========  =========  =======  ======  =======================
clock tree buffers and inverters    0.585     0.999      0.009    1.592   11.297
clock gates                         0.010     0.006      0.000    0.017   0.712
register clock pins                 2.421     0.000      0.000    2.421   13.797
registers, less clock pins          0.078     0.265      0.045    0.388   4.556
logic from synthesis                0.276     0.457      0.062    0.796   4.632
tie cells                           0.000     0.000      0.000    0.000   0.000
setup repair                        0.453     2.187      0.074    2.714   4.890
slew, load and length repair        0.173     0.719      0.021    0.913   0.921
hold repair                         0.026     0.008      0.002    0.036   1.590
port buffers                        0.253     0.314      0.018    0.585   1.398
SRAMs, Liberty                                                            101.282
SRAMs, assumed 32 x 2 mW                                                  64.000
total                               4.275     4.954      0.231    9.460   209.075
==================================  ========  =========  =======  ======  =======================

With its slices the top has internal 122.188, switching 17.532 and leakage 5.355 mW. The SRAMs take 165.3 mW of the
209.1 mW. Of the 43.8 mW outside them, the clock network takes 25.8 mW.

Against sign-off
----------------

=====  =====  ================  ==============  ==========
Level  Run    This script, mW   Sign-off, mW    Difference
=====  =====  ================  ==============  ==========
slice  b28    24.952            24.905          +0.19%
top    r30    209.075           208.521         +0.27%
=====  =====  ================  ==============  ==========

The script fails above 1% (``POWER_TOLERANCE_PCT``), and also when the hash of ``final.def`` differs from the one in
sign-off's report. The difference lies in the wires. Sign-off extracts its own SPEF from the database, and with that
file (``build/signoff/pcx_slice/parasitics/SS.spef``) the slice gives 24.905 mW, with switching 1.526 mW as in
sign-off. The flow's ``final.spef`` gives 1.572 mW. At the top the top's own cells give 9.460 mW against sign-off's
9.284 mW, again all in switching (4.954 against 4.771 mW).

Clock power
-----------

SRAM clock pins
~~~~~~~~~~~~~~~

Each SRAM's ``clk`` hangs on the ungated slice tree. The SRAM's Liberty charges 1.345 pJ on each edge of ``clk``,
whatever ``ce_in`` does, which is 3.029 mW for each SRAM. The workload enables each SRAM in 7.3% to 7.4% of cycles
(``ce_in`` duty 0.0726 to 0.0740). A clock gate on ``enable`` in ``pcx_sram`` would save about 2.81 mW for each SRAM,
11.2 mW for each slice and 89.8 mW on the die. This estimate rests on the abstract SRAM model, whose per-edge energy a
real macro would not charge while disabled. The RTL is frozen, so this needs a later revision of the wrapper, with
the enable's setup to the gate checked in timing.

Registers with an RTL enable and no gate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis names a register that the RTL loads under an enable by its type (``$_DFFE_PP_``, ``$_SDFFE_PP0P_``). Its
clock-gating inference is off, so only the gates that the RTL instantiates exist. The bound below takes each group's
clock pins and its share of the leaf nets' switching, times the share of cycles in which its busiest bit is still,
and leaves out the new gates.

=====  =========  =======  ================  ===============  ===========
Level  Registers  Gated    Enable, no gate   No enable        Bound, mW
=====  =========  =======  ================  ===============  ===========
slice  8,813      7,952    214               647              0.200
top    2,892      1,024    1,232             636              1.534
=====  =========  =======  ================  ===============  ===========

At the top ``u_sequencer.fifo_entry`` holds 832 of these registers, eight entries of 13 bits for each engine, each
entry under its own write enable. Its bound is 1.108 mW, which 64 gates of about 2 uW each bring to about 0.97 mW.
``u_sequencer.fifo_head`` (104 registers, eight enables) adds 0.143 mW. In the slice the largest groups are
``u_ring_node.core_rdata``, ``u_ring_node.reg_wdata`` and ``u_regs.scratch`` (32 registers each, about 0.043 mW
each), which change only on a ring access. Groups of four bits or fewer, and the ring side at 200 MHz, gain little
once a gate is counted. Inference with the kit's clock gate and a minimum width of about 8 bits would take about
1.3 mW at the top and 0.17 mW in each slice, some 2.7 mW on the die. The equivalence check would then need the
synthesis hints for the new gates.

The 647 slice registers and 636 top registers without an enable have clock pins of 0.724 and 0.682 mW. The largest are
``u_egress.arrival_data`` and ``u_ingress.in_data`` (128 each, bounds 0.159 and 0.124 mW), the statistics counters
of ``u_regs`` and, at the top, ``u_sequencer.outstanding``, ``held_tag`` and ``held_work``. They load on every cycle
in the RTL. Only an RTL change could gate them, with a bound of 6.8 mW on the die.

Tree
~~~~

=====  =====  ==========================================  ==============  ==========  ==========  ============
Level  Cells  Sizes (BUFx4f, x6f, x8, x12f, x16f, x24)    Power, mW       Below gate  Wire, pF    Pins, pF
=====  =====  ==========================================  ==============  ==========  ==========  ============
slice  1,061  563, 241, 0, 213, 24, 20                    1.213           954, 0.239  6.07        5.85
top    243    87, 57, 5, 48, 21, 25                       1.592           79, 0.234   1.52        1.84
=====  =====  ==========================================  ==============  ==========  ==========  ============

The wire's share of the tree's switching is 0.195 mW in the slice and 0.443 mW at the top. Most of the slice's wire
lies below gates that are seldom open, so even 10% less wire would save about 0.02 mW for each slice. In the slice,
the 107 cells on ungated nets take 0.974 mW, and the 44 largest (BUFx16f and BUFx24) take 0.441 mW of it. Smaller
trunk drivers or fewer levels could save part of that, but the figure is not estimated without rebuilding the tree.
Gating the SRAMs and the enable registers would also quiet part of the trunk, which the estimates above leave out.

SRAM accounting
~~~~~~~~~~~~~~~

Sign-off counts each SRAM at its Liberty power (3.165 mW) plus the assumed 2 mW, 5.165 mW in all. The specification
takes each SRAM as 2 mW for IR drop. If that figure is meant to stand for the SRAM's whole power, the sign-off
total counts 101.3 mW twice on the die.

Release 1.1
-----------

``make power-groups`` on release 1.1's layouts (slice b29, top r31, with the activity of their sign-off runs), against
release 1.0's, in mW at SS:

==================================  ===========  ===========  ===========  ===========  ==================
Group                               Slice, 1.0   Slice, 1.1   Top own,     Top own,     Die, 1.0 / 1.1
                                    (b28)        (b29)        1.0 (r30)    1.1 (r31)
==================================  ===========  ===========  ===========  ===========  ==================
clock tree buffers and inverters    1.213        1.211        1.592        1.535        11.297 / 11.223
clock gates                         0.087        0.087        0.017        0.011        0.712 / 0.707
register clock pins                 1.422        1.379        2.421        2.382        13.797 / 13.411
registers, less clock pins          0.521        0.514        0.388        0.386        4.556 / 4.498
logic from synthesis                0.480        0.490        0.796        0.707        4.632 / 4.629
planned spine repeaters             0            0            0            3.456        0 / 3.456
setup repair                        0.272        0.274        2.714        0.474        4.890 / 2.662
slew, load and length repair        0.001        0.001        0.913        0.936        0.921 / 0.944
hold repair                         0.194        0.045        0.036        0.030        1.590 / 0.388
port buffers                        0.102        0.087        0.585        0.547        1.398 / 1.244
SRAMs, Liberty and assumed          20.660       20.661       0            0            165.282 / 165.285
total                               24.952       24.748       9.460        10.463       209.075 / 208.446
sign-off                            24.905       24.702                                 208.521 / 207.890
==================================  ===========  ===========  ===========  ===========  ==================

The slice saves 0.20 mW, most of it in the hold cells (0.15 mW) and the register clock pins that the shorter hold
chains no longer load. The top's own cells take 1.0 mW more: the 3,038 planned repeaters (``BUFx12f``, 3.46 mW)
replace 4,792 repair cells that took 2.24 mW. The die saves 0.63 mW in sign-off's figure (208.52 to 207.89 mW), from
the eight slices. The clock gating of ``runs/clock_gating.rst`` would have saved 1.25 mW more at the top, but it was
not kept.

Failing inputs
--------------

A missing activity file and a file with one line changed both stop the run (``make power-groups`` with
``POWER_SIGNOFF`` pointing to a copy, in a scratch folder)::

  POWER GROUPS FAIL pcx_slice: ACTIVITY /var/cache/jorhat-pcx/power/bad/missing/pcx_slice/activity/activity.tcl can't be read
  make: *** [flow/power.mk:18: power-groups] Error 1

  POWER GROUPS FAIL pcx_slice: 1 lines of /var/cache/jorhat-pcx/power/bad/garbled/pcx_slice/activity/activity.tcl not read, the first: set "::so::activity(u_send.dest[0]" {1e8}
  make: *** [flow/power.mk:18: power-groups] Error 1

A sign-off report with another hash for ``build/pcx_slice/final.def`` gave ``sign-off's report is of another layout``
and ``POWER GROUPS FAIL pcx_slice: 1 problems``, exit 1.

Not checked
-----------

Only the functional mode at SS was run. Sign-off itself was not run. Its activity and reports were read from
``build/signoff``, which match release build c4 byte for byte. The slices were not timed flat with their netlists
for power, because their Liberty views have no power data and only ``u_slice0`` has simulated rates. Each slice is
counted with its outputs loaded by the 6 fF of its constraints, not by the top's wires. The gating savings are upper
bounds, except for the gate count of ``fifo_entry``, which comes from reading the RTL. No gate was added and no tree
was rebuilt to confirm them.
