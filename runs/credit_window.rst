The credit inputs' window
=========================

The top's setup is set by the credit inputs (``tess_credit``), whose setup at SS wants the slices' registers late
against the spine's, and whose hold at SS and at FF wants them early. Release 1.0 (r30) read +37.9 ps of setup with
+4.7 ps of hold at the top; release 1.1 (r31) read +22.4 and +3.8 ps. These runs try to widen the window by the clock
trunk's structure, on the stages that extract as sign-off does (``runs/extraction.rst``). All were built from the
slice of run j1, with the top's flow changed as given, in a scratch copy of the tree; figures are the final stage's,
one mode and corner a session, unless marked as sign-off's. The lag is the slices' mean register clock arrival less
the spine's (``report_balance``), as global routing estimated it and as the final parasitics give it.

How the window is made
----------------------

On j1 the credit inputs read, within a ps over the runs that kept j1's trunk: SS setup = SS lag + 2.9 ps, SS hold =
41.9 ps - SS lag, FF hold = 11.9 ps - FF lag. So the top's setup target of +37.9 ps needs an SS lag of 35 ps, FF hold
of +3.8 ps an FF lag of at most 8.1 ps, and the SS window itself (setup plus hold at SS, 44.8 ps on j1) leaves at most
41 ps of setup with 3.8 ps of hold. j1's lag was +7.4 ps at FF and +24.2 ps at SS: the trunk's delay and the slices'
own tree grow by 56% and 69% from FF to SS, the spine's tree, thirteen levels of LVT buffers, by 81%, so the slices
gain little lag at SS. Cell tables of the kit give the growth from FF to SS at a 20 to 40 ps input slew and 3 to 15 fF:
LVT ``BUFx16f`` 73 to 83%, ``BUFx4f`` 86 to 100%, RVT ``BUFx16f`` 87 to 96%, RVT ``HB1xp67`` 120 to 136%. A long wire
grows far less: the trunk's root stage on j1 grew 31%.

Runs
----

====  ==========================================================  =============  =============  ================
Run   Change against j1                                           Lag, global    Lag, final     Credit inputs:
                                                                  route (FF,SS)  (FF, SS)       SS setup / SS
                                                                                                hold / FF hold
====  ==========================================================  =============  =============  ================
j1    none (release 1.1's trunk, on sign-off's extraction)        +6.0, +22.5    +7.4, +24.2    27.1 / 17.7 /
                                                                                                4.47
j2    a repeater halfway between the root and each half buffer    +5.3, +19.5    +6.5, +21.0    26.5 / n/a /
                                                                                                6.37
j3    every trunk cell RVT                                        +7.4, +35.4    +12.0, +40.9   n/a / 5.04 /
                                                                                                -1.72
j4    j3, global route aiming at +1.5 ps                          +3.1, +41.1    +10.4, +50.3   n/a / -8.38 /
                                                                                                -1.55
j5    j4 with a buffer under the clk pin, and the eco stage       +0.6, +40.8    +6.6, +36.4    34.1 / 7.5 /
      trimming the trunk's root and delay stage toward a lag of                                 2.90
      +6.5 ps at FF and +36.5 ps at SS on extracted wires
j6    j5 without the trunk's delay stage, the trim aiming at the  -0.8, +39.2    +10.9, +49.4   n/a / -4.03 /
      engine inputs' slacks (setup 38.9 ps at SS, hold 5.0 ps)                                  -0.12
j7    j6 with the delay stage again, the root kept at BUFx16f     -0.1, +35.4    +9.7, +44.2    n/a / 1.0 /
      at global route                                                                           0.76
j8    j7 with hold counted four times setup in the trim           +0.6, +40.8    +3.4, +36.6    30.4 / 3.31 /
                                                                                                3.27
j9    j8 with LVT trunk cells and global route aiming at +6 ps    +9.0, +31.7    +6.6, +28.9    23.4 / 17.1 /
      as in release 1.1 (the trim's figures, before repair)       (eco start)                   2.3
j10   j9 with the root kept at BUFx16f at global route            stopped        n/a            n/a
j11   j9 without the trim, the pin's net kept from the tree       +4.6, +3.1     +6.9, +5.1     6.1 / n/a /
      builder                                                                                   4.97
j12   j11 with the trim                                           n/a            +12.7, +23.3   27.3 / n/a /
                                                                                                1.52
====  ==========================================================  =============  =============  ================

"n/a" marks a figure that the final stage's worst path of that kind did not give. On j3 to j8 the router's worst SS
setup is an engine output (``tess_data[772]``, 9.6 to 15.2 ps), which the router reads against the other arrival of
its reference register than sign-off does (``runs/handoff.rst``, release 1.0); sign-off's output slacks lie about
50 ps higher.

What each showed:

* j2: the repeaters turned the root's wire (31% growth) into buffer stages, but the half buffers behind them, no
  longer fed by a slow edge, grew less too, and the trunk as a whole still grew 57%. The lag at SS fell.
* j3 and j4: RVT trunk cells widened the lag's growth from FF to SS from 16.8 to 28.9 ps (j3) and 39.9 ps (j4), but
  global routing's estimate of the RVT trunk read the FF lag 4.6 to 7.3 ps below extraction, so the FF hold failed.
* j5: trimmed on extracted wires, the lag landed at +6.6 and +36.4 ps, near its targets, but the credit inputs' FF
  hold (2.90 ps) no longer followed j1's relation: the RVT trunk and the pin buffer moved the spine's reference
  register and the trunk's spread. The window of SS setup and FF hold widened from 31.6 (j1) to 37.0 ps.
* j6 to j8: trimming on the slacks themselves found no choice of root and delay stage that met all three targets:
  at best (j8) 30.4 ps of setup with 3.3 ps of hold. Without the delay stage (j6) the lag rose further at both
  corners, since global routing then took the weakest root.
* j9 to j12 went back to LVT trunk cells. Global routing's trim had left the root at BUFx8 (j9), so the eco trim
  could only choose the threshold voltage and found no more than 2.3 ps of FF hold; keeping the root at BUFx16f (j10)
  made global routing's balance put a spine stage ahead of its own balance stage, which is kept from changes, and
  stop. With the pin's net kept from the tree builder (j11, j12), the spine's tree came out shallower and slower to
  grow from FF to SS: the lag at SS fell to +5.1 ps and setup to 6.1 ps without the trim, and with it (j12) the FF
  hold fell to 1.5 ps.

None reached the target of +37.9 ps setup with at least +3.8 ps hold. The release keeps j1's trunk, release 1.1's
on sign-off's extraction: r32, its whole sign-off, reads +25.8 ps setup and +4.3 ps hold at the top, against
release 1.1's +22.4 and +3.8. The trials' code is commit a8cefb6, taken back by 3b0b0a0. No change of the clock
structure was kept, so ``doc/design_review.rst`` has no new row.

With the clock entry cell
-------------------------

Release 1.3 drives the ``clk`` pin's net from an entry cell at the pin and trims the trunk's root and delay stage
toward a window at both corners (``clock_entry.rst``). The window is reported again with the same relations, from the
final stage's worst credit input on each run and the lag that the final parasitics give:

====  ===============  ====================  ===================  ===================  ===================
Run   Lag (FF, SS)     SS setup              SS hold              FF hold              Sign-off: SS setup,
                                                                                       FF hold
====  ===============  ====================  ===================  ===================  ===================
j1    +7.4, +24.2      SS lag + 2.9          41.9 - SS lag        11.9 - FF lag        +25.8, +4.3 (r32)
q4    +1.0, +22.4      SS lag + 5.5          54.2 - SS lag        13.4 - FF lag        +27.1, +12.1
q5    +8.1, +36.5      SS lag + 3.0          51.3 - SS lag        12.4 - FF lag        +38.7, +4.06
====  ===============  ====================  ===================  ===================  ===================

The window at SS (setup plus hold) widened from 44.8 ps on j1 to 59.7 ps on q4 and 54.3 ps on q5, so the SS hold no
longer binds. What binds is the FF hold against the SS setup, which the lag's growth from FF to SS sets: +37.9 ps of
setup and +4.3 ps of hold need an SS lag of 33 to 35 ps or more and an FF lag of 8 ps or less, a growth of at least
25 ps, and the growth comes in steps of the trim (21.4 ps on q4, 28.4 ps on q5). q5 had the growth but its FF lag
stood 0.3 ps too high, and the east slices' clk pins came 8.5 ps after the west ones at FF, which took the credit
inputs' hold at slice 6 and their setup at slice 0. Release 1.3 keeps q4: +27.1 ps of setup with +6.4 ps of hold at
the top (the hold of ``ring_in[11]`` into the top station), against release 1.2's +25.8 and +4.3. Release 1.0's
+37.9 ps stays open.

Not checked
-----------

* Every run used the default placement seed and the slice of j1.
* Runs j3 to j8 were judged on the final stage alone, not on sign-off; j8's sign-off timing group ran for the view check
  (``runs/views.rst``).
