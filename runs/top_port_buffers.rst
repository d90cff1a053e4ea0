Engine port buffers at the top
==============================

Sign-off of the top (run c2) left one electrical item open: 2,209 ports met logic with no buffer between. 2,208 were
the engine ports, wired straight from the die port to a slice pin across the 5 um margin, which held no rows. The
last was ``ring_rst_n``, whose buffer from the clock tree stage was gone again by the end of that stage's repair.

Each slice now has rows of its own width in its margin, from the die edge to 1.08 um short of the slice, with end caps
and taps in tapcell's pattern. A new stage after the taps puts a ``BUFx4_ASAP7_75t_L`` on every engine port, fixed
next to its port, and fences each margin so that no other cell can be legalized into it. The engine nets and buffers
are kept from repair, and so are the other port buffers, which keeps ``ring_rst_n`` buffered.

Floorplan and grid
------------------

The slices' power grid halo first cut the core grid out of the margins, and with it the M5 straps that the margin
rails need (PDN-0178 on M2 over every south slice). For a mirrored slice the grid reads its halo in the slice's own
frame but checks it against the rows in the die's, so the south row takes the small halo on both long edges. With
hard placement blockages over the margins, the fixed buffers and taps failed the placement check (DPL-0033). Soft
blockages let repair buffers in instead, which the floorplan check caught on the first placement (14 cells near
x = 803 um, ``margins: 14 problem(s)``). The fences closed that.

Routing
-------

The first routed top (r8) left 8 spacing markers on M3, one at ``tess_data[83]`` of every slice. The slice abstract
had grown a slice wire beside that pin into an obstruction 3 nm from it. Written with shapes as drawn within 1 um of
the edge and the rest closed, the abstract routed with no marker in the router's own check (r9 to r20). Sign-off's
router check then found end-of-line keep-out markers on M4 at the ring pins on the slices' east edges (6 in r16, 4 in
r20), where the router had run wires inside the slice outline through the drawn edge band (310 pieces in r20).

=====  =====================================================  ===============  ====================================
Run    Abstract and top                                       Router markers   Sign-off routing check
=====  =====================================================  ===============  ====================================
r20    drawn within 1 um of the edge                          0                4 end-of-line, M4, ring pins
r21    grown by the default factor                            24 (V6)          not run
r22    as r21, layers below M7 blocked 0.5 um inside slices   24 (V6)          not run
r23    grown by a factor of 3                                 24 (V6)          not run
r24    grown by a factor of 1, no edge detail                 24 (V6)          not run
r25    as r20, layers below M7 blocked 0.5 um inside slices   0                2 end-of-line at ``ring_out[32]``
r26    as r20, layers below M7 blocked 0.1 um inside slices   0                see ``signoff_clean.rst``
=====  =====================================================  ===============  ====================================

In r21 to r24 the markers were cut spacing and cut shorts of three supply via arrays between the top's M7 straps and
M6 over slices 5 and 7, whatever the abstract's growth. In r25 the wire to ``u_slice7/ring_out[32]`` still ran
12 um down on M3 inside the 0.5 um band before it turned onto the pin. Every slice pin reaches at most 0.084 um into
the slice (M3 on the long edges, M4 on the east edge), so a band of 0.1 um holds the pins and nothing more.

Timing
------

A port buffer takes 34 to 38 ps at SS, which the slice's 20 ps allowance could not cover. The slice's engine ports
were widened step by step, and each step rebuilt the slice, whose credit input path moved by up to 40 ps between
builds. The top's own timing reads the slices through their views and counts the die port delays from its spine
registers. Flat timing counts from the mean over all registers, where each slice is within 13 ps of the mean.

=====  =====  =================================================  =========  =========  =========  =======================
Run    Slice  Change                                             Top WNS    Top hold   Slice WNS  Flat timing
=====  =====  =================================================  =========  =========  =========  =======================
r9     b8     50 ps setup share, ``BUFx2_ASAP7_75t_R``            -5.4       +4.3       +15.3      not run
r10    b8     ``BUFx2_ASAP7_75t_L``, stopped in placement        n/a        n/a        +15.3      not run
r11    b8     ``BUFx4_ASAP7_75t_L``                               +1.7       +4.4       +15.3      not run
r12    b8     spine hold-back buffer removed                      +22.6      +4.1       +15.3      f4: ``hull_tag`` 0.9 over
r13    b9     60 ps setup share                                   +7.8       +8.9       +18.4      f5: ``rst_n`` 3.5 over
r14    b10    700 ps outside for the slice reset                  -18.1      +7.6       +0.5       f6: setup -12.5
r15    b11    5 ps hold share at the engine ports                 +3.7       -9.7       +10.6      f7: passes
r16    b12    5 ps hold share at inputs, 20 ps at outputs         +19.5 s    -3.6 s     +12.5 s    f8: passes
r17    b12    east inputs: hold buffer, credit RVT                +2.2 s     +3.9 s     +12.5 s    f9: east hull 19.2 over
r18    b12    hold-back back, ``BUFx3_ASAP7_75t_L`` on credit     -1.4 s     +5.4 s     +12.5 s    f10: ``xbar_in`` 26 over
r19    b12    east inputs: RVT buffer                             -8.2 s     -2.1 s     +12.5 s    f11: passes
r20    b12    east hull data and tag: ``HB2xp67_ASAP7_75t_L``,    +23.9 s    +3.8 s     +12.5 s    f12: passes
              east valid and credit: ``BUFx4_ASAP7_75t_R``
r25    b12    routing blocked 0.5 um inside the slices            +20.4 s    +3.7 s     +12.5 s    f13: ``scan_in`` 14.3 over
r26    b12    routing blocked 0.1 um inside the slices            +20.1 s    +7.0 s     +12.5 s    f14: passes
=====  =====  =================================================  =========  =========  =========  =======================

Figures marked s are sign-off's (``slack`` and ``electrical``, or the whole run), the others the flow's own on
extracted wires, setup at SS and hold at FF. The flow's hold was up to 12 ps better than sign-off's at the engine
inputs and its setup about 7 ps worse. The spine hold-back buffer had delayed the spine registers to fix hold at the
engine ports. Without it the credit inputs gained 21 ps of setup (r12); put back in r18, it pushed the crossbar inputs
of the slices 26 ps over their budget. In r14 the slice's credit input had three hold buffers (108 ps at SS) for its
20 ps hold margin. With the top's buffer every engine input reaches its slice at least 4.9 ps after the mean at FF
(f6), so the inputs now keep 5 ps. The outputs keep 20 ps, because with 5 ps ``tess_data[710]`` reached its die port
9.7 ps early at FF in the top's timing (r15), although flat timing passed. The core reset leaves one pipeline at the
spine centre, and its repeated wire to ``u_slice4`` took 604 ps in f5, so the slice's reset input now has 700 ps
outside.

In r16 sign-off found the east slices' hull inputs 3.6 ps short of hold at FF (133 endpoints, slices 2, 3, 6 and 7
only). On r16 the core tree reached those slices up to 9 ps later than the west ones at FF (``make clock-report``). Their
port buffers are now slower: a hold buffer on the hull data and tag, which have over 100 ps of setup slack, and an
RVT buffer on the valid and credit inputs, whose larger loads made the hold buffer 20 to 40 ps slower at SS than
the budget allowed (r17).

Runs r21 to r24 changed only the slice abstract and stopped at the router's markers (see Routing), with the flow's
own setup between -6.5 and +2.1 ps. Run f14 (``make flat-timing`` on r26, the top that passed sign-off) passes in
every mode at both corners, and ``runs/flat_timing.rst`` gives its thinnest margins. In f13 the func-mode budget of
``u_slice5/scan_in[1]`` was 14.3 ps over, and in f14 the same kind of pin has 6.7 ps to spare.

Not checked here: whether a slice rebuilt from other constraints keeps its credit input path within these margins,
and whether the east slices still need the slower buffers when the top is rebuilt. The whole sign-off of r26 is in
``signoff_clean.rst``, and the table in ``README.rst``.
