top-13: the top routed to GDS on the RTL of the write buffer and timing changes
==============================================================================

The top of commit b583379 (write buffer of 16 entries with a read port for each media port, the timing changes of top-11, the core reset cascade) was taken from synthesis through the flow of top-12 to a merged GDS, on 4 threads, with the slice built first in the same folder by the slice's flow of slice-08. Timing figures are the flow's own, at the slow corner with the function mode's constraints, and rest on the slice's views and the SRAMs' typical-only Liberty, so they are estimates.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - stage
     - result
   * - synthesis
     - 92,148 cells, 33,782 flops, 8 slice copies; SLVT 3.4% (top-12 on ec9fbb5: 89,121 cells)
   * - placement
     - 62% utilization of the rows; the placer's timing-driven estimate of WNS -1,045 ps
   * - clock tree
     - the synchronizers' eight pins back on the gate's input after the tree; 18,167 hold buffers for 8,487 ends
   * - global route
     - 50 gcell edges over the adjusted capacity by 52 tracks at the first routes, 145 edges by 148 tracks after repair, all with free tracks; 20,030 more hold buffers; repair left WNS -306.8 ps at ``core_clk_out``
   * - detailed route
     - 15,890 violations at the first routes, then 4,413, 2,215, 1,171, 778, 47, 113, 23, 1 and none at the ninth iteration
   * - ECO
     - on the extracted wires before it WNS -422.2 ps, TNS -461.0 ns, hold -211.4 ps; 814 cells resized, 3,813 hold buffers, 7,041 nets routed again (220 violations, then none at the sixth iteration); after it WNS -408.1 ps, TNS -462.0 ns, hold -211.4 ps
   * - GDS merge
     - 392 MB with the slices' final layout of the same folder

With the detailed route bounded at six iterations, as in top-12, the first try of this run ended with four violations, one of them an open, at (380.7, 364.3) um and (598.9, 232.4) um, while the count was still falling, and the open stopped the flow. The bound is now twelve, and the route was taken again from the same global route.

Routed WNS improved from -657.2 ps (top-12, RTL of ec9fbb5) to -408.1 ps, and TNS from -949.3 ns to -462.0 ns. The hold miss of -211.4 ps is the forwarded clock's, whose window is narrower than the spread of its own arrival under the derates (top-12). The picture ``doc/images/zle_top_routed.png`` is this run's final layout, at 0.5 um a pixel.
