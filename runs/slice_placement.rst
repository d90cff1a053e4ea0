Slice placement: scan pins and the core margin
==============================================

Runs s1 to s3 placed ``pcx_slice`` from the first complete slice netlist (about 18,100 cells, 8,778 flops, four
SRAMs) on a 180.036 x 108.0 um die at the slow corner, with scan flops and clock gates, ideal clocks and 27 ps of
setup uncertainty.

Run s1 put every scan port at the west end of the crossbar edge. The chains then ran across the whole slice and back,
and the last flop of chain 7 missed the 150 ps spine output budget at ``scan_out[7]``. Setup repair was not run.

.. code-block:: text

   place_detail  wns -40.4 ps  tns -159 ps  endpoint scan_out[7] (output budget 150 ps)

Run s2 placed ``scan_in[c]`` and ``scan_out[c]`` under the strip that chain c serves, stitched each chain as a
serpentine in 1.08 um bands, and ran setup repair after the stitch. The slack became +45.7 ps and the trial global route
had no overflow. The busiest gcell (117%) sits at the pin edge between the two SRAMs of the east column, where the
write data nets join both SRAMs of a pair. A 6 um halo (118%) and flipping the upper SRAMs (115%, but 4.1% of the die
above 100%) did not help, so the 4 um halo and the R0/MY orientations stayed.

Run s3 stopped the core one row short of each long edge. The outer ground rails had been cut in half by the die edge,
and the estimated static drop on VSS (vectorless, each SRAM at 2 mW) fell from 1.43% to 0.35%.

====  ==========================================  ========  ======  ===========  =========================
Run   Change                                      WNS ps    TNS ps  Utilization  Trial global route
====  ==========================================  ========  ======  ===========  =========================
s1    first scripts, scan ports at the west end   -40.4     -159    55%          not run
s2    scan ports per strip, setup repair          +45.7     0       55%          overflow 0, peak 117%
s3    core one row short of the long edges        +50.5     0       54.7%        overflow 0, peak 118%
====  ==========================================  ========  ======  ===========  =========================

The drop figures are estimates from the placed grid with the SRAMs' assumed power, not sign-off results. Hold was not
judged at placement, because the clocks were ideal.
