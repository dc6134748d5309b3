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

Flat timing
-----------

``make flat-timing`` timed the top of this run with its eight slice copies expanded, the slice's final netlist in each and the SPEF that each level's routed database gave, one corner a session and both modes in each. The 207 drivers without parasitics are unused outputs of adder cells in the top (``CON`` pins with no load), which have no wire to extract; the check now counts only drivers whose net reaches an input or an output port, and fails a case with a loaded net left out of its parasitics (``make flat-timing-fails``).

.. list-table::
   :header-rows: 1
   :widths: 16 14 17 17 18 18

   * - corner
     - mode
     - setup WNS (ps)
     - setup TNS (ns)
     - hold WNS (ps)
     - hold TNS (ns)
   * - slow
     - func
     - -402.0
     - -451.3
     - -205.3
     - -0.2
   * - slow
     - shift
     - +524.9
     - 0.0
     - -1.5
     - -0.002
   * - fast
     - func
     - -149.5
     - -18.7
     - -77.3
     - -1.5
   * - fast
     - shift
     - +481.8
     - 0.0
     - -8.5
     - -1.0

The worst setup path at the slow corner is the recovery check from ``u_regs.core_hold`` through the core reset synchronizer's asynchronous clear to the clear of ``reset_root_n`` (-384.7 ps), an assertion that the constraints still time as a one-cycle path, ahead of the hub's data paths of top-12. The function mode's worst hold is the forwarded clock's. The shift mode misses hold on scan connections by up to 8.5 ps at the fast corner, which the top's flow repairs only at the slow and fast corners loaded together.

Sign-off timing of the routed top
---------------------------------

``signoff run signoff/zle_top.toml --only size,slack,clocks -j 2`` was run on this layout with the constraints of commit 1bee153 (with the forwarded clock's window of top-12). A first try read a slice abstract older than the layout, left in the hand-off folder by a build in another folder, and its extraction wrote 1,154 slice nets with no connections, which the timer rejected; the final stage now copies the views too, and the second try read the right ones. ``size`` passed with 92,147 cells of the top's own. ``slack`` failed 10 of its 48 items:

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - item
     - worst (ps)
     - path
   * - setup, func, slow
     - -392.4
     - ``host_rsp_ready`` to ``u_expand.md_credit``; 4,674 of 69,285 ends miss
   * - setup, func, typical and fast
     - -236.0, -151.9
     - the same path; 712 and 671 ends miss
   * - recovery, func, slow and typical
     - -406.0, -91.7
     - ``rst_n`` through the core reset synchronizer's clear to the clear of ``reset_root_n``
   * - output setup, func, slow
     - -180.8
     - ``u_clkgen.lock_count[6]`` to ``scan_out[34]``, the south-west corner
   * - hold, func and shift, typical and fast
     - -7.3 to -12.4
     - media response data inputs into the response buffers' entries of ``u_merge``, 319 to 805 ends

The clock check had not ended when the session's runs were stopped, so it has no result here.
