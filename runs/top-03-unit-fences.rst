top-03: every unit fenced
=========================

Each unit was fenced whole, by the path that its cells now carry: ingress and expansion in the west strip and the west end of the corridor, the register block and clock generation in the west half of the south strip, distribution, allocator and the rest of the merge in the hub, on top of the fences of top-02. Placement moved the register block to the south strip (median y 20 um) and kept the host logic west, but timing got far worse: WNS -18,137.3 ps and TNS -32,031.8 ns, against -6,778.6 ps and -16,069.9 ns in top-02.

The worst path starts at ``u_ingress.w2_valid`` in the corridor and ends at the ingress's third write stage, which was fenced in the west strip although it feeds the hub. The logic between the two carries the ingress's name too, so it was fenced in the west strip as well, and the path crossed between the corridor and the west strip six times, with nets of 85 to 110 fF behind cells of drive 2 and 3.

A fence by unit name therefore puts a unit's logic in one place even where its pipeline is meant to cross the die. The fences now hold only the registers whose place the data flow fixes, with the logic that feeds only them, and the rest is placed freely (top-04).

.. list-table::
   :header-rows: 1

   * - region
     - top-02 utilization (%)
     - top-03 utilization (%)
   * - west strip
     - 2.8
     - 3.1
   * - north strip
     - 15.8
     - 18.8
   * - east strip
     - 42.5
     - 41.4
   * - south strip
     - 16.4
     - 18.8
   * - hub
     - 35.6
     - 40.9
