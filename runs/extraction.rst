Extraction and timing against sign-off
======================================

Sign-off extracts each layout afresh and times it one mode and corner at a time. Up to release 1.1 the flow's eco and
final stages, the timing views, the view comparison and flat timing read the router's own extraction
(``final.spef``), and the stages read the constraints before the parasitics. This record compares the two
extractions, names the causes of the differences and gives the figures after the flow took sign-off's way.

What sign-off's extraction takes
--------------------------------

``signoff help timing`` says that parasitics are extracted afresh, with one set of rules for ASAP7 at every corner,
and via resistance as for the IR check. Its parasitics step for the release 1.1 runs (the script in its
``parasitics/`` folder, read, not changed) reads the layout, gives the cut layers V1 to V3 17.2 ohm, V4 and V5 11.8,
V6 and V7 8.2, V8 and V9 6.3, which are the via values of the platform's ``setRC.tcl``, and runs OpenROAD's
``extract_parasitics`` with the platform's ``rcx_patterns.rules`` (model 0, its default merge of 50 ohm and coupling
threshold of 0.1 fF). The slow, typical and fast files it writes are the same file.

Run a1: the two extractions of release 1.1
------------------------------------------

Run a1 compares, for slice b29 and top r31 (the layouts of release 1.1), the flow's ``final.spef`` with sign-off's
parasitics of g3 and g4 (the same layouts), net by net (``scripts/spef_compare.py``), and times the clock stages and
worst slacks on each file in the router's timer, one corner a session, with the parasitics read ahead of the
constraints (``scripts/extraction_stages.tcl``). Ratios are the flow's over sign-off's. R and C are totals over the
class; the last column is the spread of each net's ratio of total capacitance.

Slice b29:

=============================  =====  =======  =======  ========  ========  =====================
Class                          Nets   R ratio  C ratio  Grounded  Coupling  Net C p5 / p50 / p95
=============================  =====  =======  =======  ========  ========  =====================
clock tree                     1214   0.984    1.082    1.458     0.515     1.005 / 1.118 / 1.286
SRAM pin nets                  1797   0.992    1.045    1.530     0.838     1.023 / 1.048 / 1.090
other signal nets              5066   0.984    1.080    1.526     0.670     1.002 / 1.097 / 1.210
short local nets (< 1 fF)      15724  0.979    1.213    1.869     0.239     1.078 / 1.204 / 1.582
all nets                       23801  0.984    1.085    1.566     0.684     1.035 / 1.153 / 1.522
=============================  =====  =======  =======  ========  ========  =====================

Top r31:

===============================  =====  =======  =======  ========  ========  =====================
Class                            Nets   R ratio  C ratio  Grounded  Coupling  Net C p5 / p50 / p95
===============================  =====  =======  =======  ========  ========  =====================
clock trunk                      8      0.995    0.939    0.975     0.842     0.819 / 1.010 / 1.104
clock tree                       175    0.980    1.056    1.294     0.572     0.940 / 1.112 / 1.334
spine and its repeater segments  5717   0.991    1.037    1.396     0.847     0.961 / 1.077 / 1.250
slice port nets                  3715   0.993    1.047    1.301     0.855     0.982 / 1.098 / 1.197
other signal nets                7208   0.991    1.075    1.412     0.822     0.962 / 1.087 / 1.233
short local nets (< 1 fF)        13652  0.983    1.167    1.631     0.263     1.040 / 1.185 / 1.530
all nets                         30475  0.990    1.055    1.401     0.831     0.985 / 1.113 / 1.399
===============================  =====  =======  =======  ========  ========  =====================

Trunk stages of r31 (late rise arrival from a trunk cell's input to the next input) and worst slacks, in ps:

=======================================  =======  ========  ======  =======  ========  ======
Stage                                    FF flow  FF sign-  FF      SS flow  SS sign-  SS
                                                  off       diff             off       diff
=======================================  =======  ========  ======  =======  ========  ======
root to ``clock_trunk_east``             47.43    53.20     -10.8%  62.74    68.21     -8.0%
root to ``clock_trunk_west``             46.21    51.50     -10.3%  61.44    66.41     -7.5%
``clock_trunk_east`` to column 2         33.14    38.20     -13.2%  53.56    60.54     -11.5%
``clock_trunk_east`` to column 3         32.05    35.81     -10.5%  52.39    58.13     -9.9%
``clock_trunk_west`` to column 0         31.72    32.67     -2.9%   51.64    53.58     -3.6%
``clock_trunk_west`` to column 1         32.45    35.64     -9.0%   52.42    56.74     -7.6%
column 0 to ``u_slice0/clk``             31.19    31.32     -0.4%   53.50    53.78     -0.5%
column 1 to ``u_slice1/clk``             32.04    33.22     -3.6%   54.94    56.18     -2.2%
column 2 to ``u_slice2/clk``             32.18    34.08     -5.6%   55.14    57.71     -4.5%
column 3 to ``u_slice3/clk``             31.48    32.89     -4.3%   54.18    56.07     -3.4%
worst setup                              149.59   149.71    -0.12   22.05    21.75     +0.30
worst hold                               7.70     3.61      +4.09   22.18    25.32     -3.14
=======================================  =======  ========  ======  =======  ========  ======

On slice b29 the first tree levels agree within 1.6% and the worst slacks read: SS setup 13.92 (flow) against 12.95
(sign-off's parasitics), SS hold 22.81 against 21.37, FF setup 81.29 against 84.81, FF hold 5.36 against 5.62.

Causes
------

* Resistance agrees within 2.1% in every class, so the via and layer resistances are not the cause. The router's
  extractor was given the same rules file, and setting sign-off's via values on the cut layers first changed no
  total.
* Capacitance: the router's extractor models it differently. It puts 29 to 87% more into grounded capacitance and 15
  to 76% less into coupling than OpenROAD's extractor with the kit's pattern tables, and its total is 5.5% (top) and
  8.5% (slice) higher; short nets, mostly pin access metal and vias, read 17 to 21% higher. None of its options came
  within 2%: OpenROAD's own neighbour reach, context depth, coupling threshold and merge resistance changed nothing,
  and its older engine versions read 5.0% over (the options and figures are in ``tools/README.rst``).
* The clock trunk reads lower, not higher: the east half net 18% below sign-off (grounded 16.3 against 20.4 fF),
  while the west half net agrees within 3%. Both run on the same layers under the same rule, so the difference lies in
  what each extractor counts around the east half; it was not traced further, since the remedy below removes it.
* The worst slacks also moved with the order of reading: the constraints set each port delay against the register
  nearest the mean clock arrival when they are read. Read before the parasitics, the slice's final stage chose
  ``u_send.following[0][56]`` (111.0 ps at FF) where sign-off chose ``u_queue.record[351]`` (112.7 ps), which alone
  took 1.7 ps from the ``core_rst_n`` hold; with the parasitics read first the router's timer on sign-off's file reads
  the slice within 0.2 to 1.1 ps of sign-off and the top within 0.6 ps.
* With both corners in one session the constraints choose one reference register for both, where sign-off chooses
  one per corner: on b29 with sign-off's file that read the SS setup 0.6 ps lower than one corner a session.

Remedy
------

The router's extractor could not be brought within 2%, so the stages that must agree with sign-off read OpenROAD's
extraction with sign-off's rules and via values (``flow/extract.tcl``): the eco stage at its start and after every
round, and the final stage, whose ``final.spef`` the views, the view check, flat timing, the clock and power reports
and the hand-off then read. On b29 and r31 its file equals sign-off's net for net (every total ratio 1.0000). Every
session that times extracted wires reads the parasitics before the constraints. The final figures of each mode and
corner come from ``make build/LEVEL/final_timing.tsv``, one session each, and ``scripts/timing_agreement.py`` sets them
beside a sign-off report.

The global route balance of the top still estimates wires from the kit's rules in the router (no wires exist to
extract there); its lag against the final extraction is reported by the final stage (below).

The slice's eco stage gave the SRAM clock pins 12 ps of hold uncertainty in place of 8 because the router read their
data inputs 4.3 ps above sign-off (h6). That setting is gone. The top's eco hold aim (6 ps) and slew margin (15%)
stay: they are margins over sign-off's figures that the top's hold and the spine's slew were built on, not pin
settings for a difference of extraction.

Run j1: both levels on the new stages
-------------------------------------

Run j1 rebuilt both levels from synthesis at commit 6d9f3ae, with sign-off's timing group alone (``signoff run
--only timing`` into its own folder) on each. Final stage against sign-off, ps:

=====  =====  ======  =======  =========  ==========  ======  =========  ==========
Level  Mode   Corner  Setup    Sign-off   Difference  Hold    Sign-off   Difference
=====  =====  ======  =======  =========  ==========  ======  =========  ==========
slice  func   SS      13.06    13.25      -0.19       20.09   20.24      -0.15
slice  func   FF      84.49    86.80      -2.31       6.01    6.50       -0.49
slice  ring   SS      1440.47  1445.94    -5.47       20.09   20.24      -0.15
slice  ring   FF      1713.17  1715.78    -2.61       6.01    6.50       -0.49
slice  shift  SS      3440.47  3445.94    -5.47       20.09   20.24      -0.15
slice  shift  FF      3713.17  3715.78    -2.61       6.01    6.50       -0.49
top    func   SS      27.11    25.77      +1.33       26.33   24.82      +1.51
top    func   FF      147.75   147.62     +0.13       4.47    4.34       +0.13
top    ring   SS      1682.96  1683.56    -0.61       29.15   29.23      -0.08
top    ring   FF      2071.78  2071.97    -0.19       8.87    8.85       +0.01
top    shift  SS      5182.95  5183.56    -0.61       26.33   24.82      +1.51
top    shift  FF      5571.78  5571.97    -0.19       4.47    4.34       +0.13
=====  =====  ======  =======  =========  ==========  ======  =========  ==========

The top is within 2 ps everywhere. The slice is within 0.5 ps on the functional SS setup and every hold figure, and
misses 2 ps on setup paths with 84 ps to 3.4 ns of slack. On the ring mode's worst path (``ring_in[42]`` to
``u_ring_node.request_wdata[2]``) both timers read the same parasitics and reference register; the router's timer
reads ``_27258_`` (AO33x2) at 52.8 ps where sign-off reads 47.9, and the port driver and buffer 1.1 ps apart. That is
the timer's delay calculation, which no setting of the flow reaches; it stands as a miss of the 2 ps target on those
figures. ``scripts/timing_agreement.py`` fails on the slice for that reason.

Not checked
-----------

* Only the totals of each net were compared; the distribution of resistance and capacitance along a net was not.
* The typical corner was not compared.
