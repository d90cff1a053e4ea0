Repair recovered at both levels
===============================

Release 1.0 placed 217,996 cells: eight slices of 23,751 (run b28) and a top of 27,988 (run r30). Repair was 22.9%
of the slice's logic from synthesis and 71.7% of the top's. Three changes were made apart and then built together:
the slice's hold repair at its causes (runs h1 to h11, ``slice_repair.rst``), the closing repair as a stage of its
own (runs k2 to k4, ``eco_stage.rst``) and a planned repeater scheme for the top's spine wires (runs w1 to w12,
``spine_repeaters.rst``). The runs below build them together, from synthesis at both levels, and fix what the
combination showed. The commit messages call these runs i1 to i9. They are listed here as n1 to n12, since i1 names
an interface run.

Combined runs
-------------

Figures are the final stage logs' (setup at SS and hold at FF, in ps) and ``make flat-timing`` where it was run.
The slice's figure is the same in every top run from n4 on (+14.56 and +3.77), and its cells are 22,263 in n1 and
22,287 to 22,297 from n2 on.

=====  =================================================================  ==============  =============  ========
Run    Change                                                             Top stage       Flat, func     Top cells
=====  =================================================================  ==============  =============  ========
n1     eco stage with the slice's margins of h8, top as in release 1.0    +28.26 / -4.58  not run        n/a
n2     slice hold guard on the hull and credit inputs, 20 ps              +9.46 / +7.26   not run        n/a
n3     guard on the hull inputs alone                                     eco stage fail  not run        n/a
n4     eco stage routes after a round that changed no cell                +31.61 / -0.17  not run        n/a
n5     spine repeaters of w1 merged                                       stopped         not run        n/a
n6     round 2 of the top (w9) without the planned repeaters              +16.19 / +7.14  +15.7 / +7.1   26,082
n7     round 2 of the top with the planned repeaters                      +37.86 / +7.11  +20.4 / +7.3   25,072
n8     repeater chains open to design repair                              +38.21 / +7.14  +21.3 / +7.3   26,356
n9     M2 keeps a fifth of its room in the spine                          +36.39 / +7.71  +19.3 / +8.5   26,037
n10    M2 keeps a twentieth                                               +35.75 / +7.50  not run        26,103
n11    slice hold repair may take setup to 5 ps (not kept)                slice alone     not run        n/a
n12    test mode net free of case analysis in design repair               +37.18 / n/a    +20.8 / +8.2   26,212
=====  =================================================================  ==============  =============  ========

n1 found the top's hull inputs short of hold at FF by 4.6 ps (``hull_data[270]`` into ``u_slice2``). The top times
those inputs against the slice's view and keeps their nets from its own repair. In b28 the slice's hold repair had
padded its hull inputs well beyond the slice's own margin, and the top had relied on that excess. With repair kept
to the ends that miss (h1 on), the excess went. The slice therefore repairs the first registers of its hull inputs
with 20 ps of hold uncertainty in place of 8 (``input_hold_guard``), at global route and in the eco stage. The final
stage reads the constraints again, so the views and sign-off see the real uncertainty. n2 also guarded the credit
input, which cost the top 19 ps of setup at ``tess_credit``, and n3 took it off. The slice's credit arcs in the
views were within 0.4 ps of b28's either way, since its credit register stands at the pin behind its own delay cell.

n3 stopped in the top's eco stage with nets not routed. A repair that changed no cell had still taken the wires off
three nets that it tried, and the stage then skipped the detailed route. The stage now routes in that case too (n4).

n5 stopped at the top's global route, where the clock balance met a repeater under ``dont_touch``. The second round
of the top (w2 to w12) changed the balance, and n6 and n7 build the top with that round, without and with the planned
repeaters. Without them repair returned to 59.4% of the logic, so the plan stays. With them, 639 pins were over the
slew limit, as in w1 and w9, because the chains are held from every repair and the router took 17% of their wire down
to M2 (28.6 of 169.9 mm in n7).

n8 opens the chains to design repair alone, at global route and in the eco stage, and holds them from timing repair:
no pin is over the limit, and 1,395 slew repair cells more stand on the chains. n9 keeps M2 in the spine to a fifth
of its room at global route, which halved the chains' M2 wire (16.8 mm) and took 318 of those cells out again. A
twentieth (n10) took out no more.

n11 let the slice's hold repair take setup down to 5 ps in place of 9, to lift the ``core_rst_n`` end, which sets the
slice's hold. Nothing changed at that end, because the delay cell that would mend it costs more setup than the end
has, as h11 found. It was not kept.

A partial sign-off of n9 (``--only timing``) read the slice at +13.0 ps setup and +6.4 ps hold, and the top at
+22.1 ps setup (``tess_credit[0]`` at SS) and +3.6 ps hold (``ring_in[12]`` into the top's ring station at FF). The
top failed ``electrical`` on one pin, a buffer of the ``test_mode`` net to slices 2 and 6 at 330 ps against 320.
``test_mode`` is held at 0 in ``func`` and design repair saw no slew on it, so it now sees that net, like the scan
enable, free of case analysis (n12).

The eco stage on n12
--------------------

``eco_changes.rpt`` of each level compares the eco stage's DEF with the routed one before it:

=====  ==========================================  =======  =======  =====  ========
Level  Routed start, setup / hold / slew pins      Added    Resized  Moved  Rerouted
=====  ==========================================  =======  =======  =====  ========
slice  +14.59 / -1.03 / 0                          200      31       0      454
top    +37.19 / +6.68 / 112                        510      19       0      1,085
=====  ==========================================  =======  =======  =====  ========

The slice's 200 cells are ``HB1xp67`` hold cells, and its resized cells are hold cells and one port buffer changed to
delay cells. The top's are 278 hold buffers and 232 slew buffers, and 112 pins over the slew limit on extracted
wires went to none in two rounds. Every other cell kept its place, and sign-off's ``frozen`` check found no change of
ports, logic, clock tree, pins, pin order or outline at either level (b29, r31).

Margins
-------

The top's credit inputs set its setup, and their window of setup at SS and hold at FF is 26.8 ps in n9 against
44.7 ps in r30 (+37.9 and +6.8). The window follows the slices' clock lag against the spine's at SS less that at FF.
Release 1.0 balanced the lag on plain layer values at global route, which read the spine's tree late, and came out of
extraction at +4.8 ps at FF and +29.4 ps at SS. With the spine repeaters those values read the spine's tree 56 ps
late, and the balance now uses the kit's extraction rules, which come within 5 ps of extraction (w9) but leave the
slices a smaller lag at SS. Widening the window again needs a balance with a target at each corner, which was not
built.

Not checked
-----------

* Runs n1 to n11 were judged on the stage logs, flat timing and the partial sign-off of n9 alone. The whole sign-off
  of the release candidate is in ``release_1_1.rst``.
* Every run used the default placement seed.
* The slice's SRAM clock move of h10, which took 277 more hold cells out of each slice, is not in the build, because it
  left the ``core_rst_n`` end below the release's hold margin.
