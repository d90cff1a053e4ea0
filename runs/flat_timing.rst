Flat timing across both levels
==============================

``make flat-timing`` ran ``scripts/flat_timing.tcl`` on the routed top of run r2 (``runs/top_route.rst``) and the
routed slice of 23:40, one session for each mode and corner. Each session reads both final netlists, links the top
with the slice as a module, reads the top's SPEF and the slice's SPEF on each of ``u_slice0`` to ``u_slice7``, reads
the top's constraints of the mode (5% derates on cells and nets) and times the whole design with propagated clocks.
ASAP7 has one set of extraction rules, so the SS session (max RC) and the FF session (min RC) read the same SPEF
files. Each session then holds every slice pin to the budget that the slice's constraints of that mode write for it,
counted from the mean clock arrival at that instance's own registers. The six sessions took 1 min 44 s together.

=======  ======  ==========  ===========  ===============================================================
Mode     Corner  Setup WNS   Hold WNS     Budgets over
=======  ======  ==========  ===========  ===============================================================
func     SS      +5.2 ps     +5.2 ps      1,168 pins, engine inputs only
func     FF      +151.0 ps   -11.4 ps     1,168 pins, engine inputs only
ring     SS      +1525.5 ps  +16.8 ps     1,168 pins, engine inputs only
ring     FF      +1994.0 ps  -5.0 ps      1,168 pins, engine inputs only
shift    SS      +4001.0 ps  +5.2 ps      294 pins: ring chain inputs ``scan_in[8]``, engine inputs (min)
shift    FF      +5043.3 ps  -11.4 ps     292 pins, engine inputs (min)
=======  ======  ==========  ===========  ===============================================================

Every spine port meets its budget in all eight places, and each slice keeps its 284 ps delivery share with room:

.. code-block:: text

   budget                       dir    side   pins worst pin                        share     limit    margin
   head_work[*]                 output max     104 u_slice2/head_work[7]            101.8     150.0      48.2
   hull_data[*]                 input  max    1024 u_slice1/hull_data[18]           408.4     400.0      -8.4
   hull_data[*]                 input  min    1024 u_slice3/hull_data[93]            -2.4       0.0      -2.4
   pop_valid                    input  max       8 u_slice1/pop_valid               429.9     600.0     170.1
   tess_credit                  input  max       8 u_slice1/tess_credit             592.0     578.0     -14.0
   tess_data[*]                 output max    1024 u_slice7/tess_data[6]            178.9     284.0     105.1
   xbar_in_data[*]              input  max    1024 u_slice4/xbar_in_data[69]        534.8     600.0      65.2
   xbar_out_data[*]             output max    1024 u_slice5/xbar_out_data[36]       120.1     150.0      29.9

The engine inputs are wired straight from the die port to the slice pin, so the top's own share is under 2 ps. What
shows as an overrun there is the offset of each slice's register mean from the mean over all 72,198 registers that
the top's port delays count from (func SS: 467.6 ps; ``u_slice1`` 461.8, ``u_slice3`` and ``u_slice7`` 471.8).

The hold misses at FF are on the same ports, inside the slices:

.. code-block:: text

   hull_data[477] (in)                              243.69   input delay 0 at the mean arrival, early
   u_slice3/port_buffer_441981/Y, hold3229/Y, hold3230/Y
   u_slice3/u_ingress.in_data[93]$_DFF_P_/D         280.53   data arrival
   u_slice3/u_ingress.in_data[93]$_DFF_P_/CLK       289.38   clock arrival, late, with 8 ps uncertainty
                                                    -11.45   slack (VIOLATED)

The slice's hold padding at its engine inputs was sized against its own clock of about 126 ps at FF. Flat, the same
registers sit about 280 ps deep, and the 5% early and late derates on that depth open a 39 ps gap between the
reference and the capture clock (242.6 against 281.8 ps on average). The engine hold budgets of the slice need that
margin, because no cell can be placed on those nets at the top.

The ring chain inputs overrun their shift budget by up to 527 ps (``u_slice7/scan_in[8]``, 26 repeaters from the west
edge, 1,527 ps), since the top's ports for the chains of slices 2, 3, 6 and 7 stand on the west edge. Timing in shift
still has 4,256 ps of slack there.

A budget file with the spine outputs tightened to 800 ps outside (``tests/cases/slice_budget_tight.sdc``, func SS)
made the check fail, as it must:

.. code-block:: text

   xbar_out_data[*]             output max    1024 u_slice5/xbar_out_data[36]       120.1      62.0     -58.1
   FLAT FAIL func slow: 1056 pins over their budget

Not checked here: the slice's own internal paths against its own constraints (they are timed flat, under the top's
constraints), and a typical corner.
