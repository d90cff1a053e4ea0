Jorhat-PCX integration notes
============================

Jorhat-PCX is one hard block of 858.0 x 286.0 um in ASAP7, placed between the four north and the four south geometry
engines. Engines 0 to 3 connect on the north edge and engines 4 to 7 on the south edge, each engine's ports above or
below its own slice. The ring, ``ring_clk`` and ``ring_rst_n`` enter on the east edge, scan and test on both short
edges, and ``clk`` and ``rst_n`` on the north edge at the die centre. The ports and their behaviour are given in the
interface specification and the port delays in the Jorhat-PCX specification (Budgets).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 889 ps
     - Core network in ``func`` mode, shared with the hull stages and tessellators
   * - ``ring_clk``
     - 5 ns
     - Ring in every mode, and core network, hull stages and tessellators in ``ring`` mode
   * - Both
     - 10 ns
     - ``shift`` mode

``clk`` and ``ring_clk`` are asynchronous to each other. Every crossing inside the block has its own synchronizers.

The engine port budgets count from the mean arrival of the block's clock at its port registers, the boundary
registers of the slices. The chip must therefore clock the hull stages' and tessellators' port registers with the same
arrival, measured from the block's ``clk`` port in ``func`` mode and from its ``ring_clk`` port in ``ring`` mode. An
engine clocked earlier than this takes the difference out of the block's 284 ps delivery budget.

The arrival is the top's clock tree delay from the ``clk`` port to a slice's ``clk`` pin plus the slice's own
insertion delay. The sign-off run of the first routed slice gives the slice's part as a mean of 210 ps at SS, 155 ps
at typical and 126 ps at FF. The top's part comes from the top's clock tree run, which has not been made yet, so the
full figure is not given here.

Resets
------

``rst_n`` and ``ring_rst_n`` are active low and may be asserted and released asynchronously. Each must be held low for
at least 8 ``ring_clk`` cycles (40 ns) with both clocks running. The hull stages and tessellators must be reset by the
same ``rst_n`` as the block, because the block restarts beat framing, sequence numbers and beat credits at a core
reset.

After the release of ``rst_n``, ``hull_ready`` rises within 8 core cycles and the hull stages wait for it. A ring
access to a core register is answered normally from ``ring_clk`` edge 8 after the release. After the release of
``ring_rst_n`` the first ring request may be sampled at ``ring_clk`` edge 8. Either reset may be applied alone, and
the order of release is free. The interface specification gives what each reset clears.

Static inputs
-------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``ring_access``
     - ``test_mode``
     - ``scan_en``
   * - ``func``
     - 0
     - 0
     - 0
   * - ``ring``
     - 1
     - 0
     - 0
   * - ``shift``
     - 0
     - 1
     - 1

The mode inputs must be stable in each mode. ``ring_access`` may change only while ``rst_n`` is asserted, because it
switches the clock of the whole core network.

Ring bring-up
-------------

The ring takes one access at a time. A requester drives idle flits (all zero) on ``ring_in``, sends one request, and
waits for the response on ``ring_out`` before the next one. Each station adds one ``ring_clk`` cycle to the round
trip, and an access to a core register adds the two synchronizer crossings.

A bring-up sequence is:

1. Start both clocks, with ``ring_access`` set for the mode, and hold ``rst_n`` and ``ring_rst_n`` low for at least
   40 ns.
2. Release both resets and drive idle flits for 8 ``ring_clk`` cycles.
3. Read STATION (address 0x00) of stations 8 and 0 to 7. Each answers with its own number.
4. Set DEST_ENABLE if fewer than eight tessellators are in use, then start the hull stages.

A request for a station above 8 comes back from the top station as an error response. A request sent while another is
in flight may come back as an error response.

If a sequence number never arrives, the block stalls with live heads waiting. Read NEXT_SEQ and HEAD_0 to HEAD_7 to
find the slice that holds the next patch, then either write NEXT_SEQ to that patch's tag or write RETIRE_HEAD to drop
a head that must not be delivered.

Scan
----

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bit
     - Chain
     - Clock
   * - 9e + c, c = 0 to 7
     - Core chain c of slice e
     - ``clk``
   * - 9e + 8
     - Ring chain of slice e
     - ``ring_clk``
   * - 72 to 75
     - Top core chains 0 to 3
     - ``clk``
   * - 76
     - Top ring chain
     - ``ring_clk``

Shift runs at 10 ns with ``test_mode`` and ``scan_en`` at 1. No chain mixes clocks. The order of the flops in each
chain is written by the scan stitch step of each level. The slice's clock tree stage then reorders each of its chains
by clock leaf and writes the list again. The ports of the chains of slices 0, 1, 4 and 5 and of the top's own chains
stand on the west edge, those of slices 2, 3, 6 and 7 on the east edge. Every engine port has a buffer of the top's
right behind it, so the engine ports load and drive like single cells.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Levels
   * - GDS
     - ``pcx_top``, with ``pcx_slice`` merged in all eight places
   * - LEF
     - ``pcx_slice``, ``pcx_top``
   * - Liberty, slow, typical and fast
     - ``pcx_slice``, ``pcx_top``
   * - Verilog netlist
     - ``pcx_slice``, ``pcx_top``
   * - SPEF, slow and fast
     - ``pcx_slice``, ``pcx_top``
   * - SDC, ``func``, ``ring`` and ``shift``
     - ``pcx_slice``, ``pcx_top``

Every view is built by make from a clean checkout of the repository and the installed tools. The SRAM timing views are
the kit's typical-only fakeram7_64x256 models, so any figure that rests on them is an estimate. No view has been
built from a routed layout yet.
