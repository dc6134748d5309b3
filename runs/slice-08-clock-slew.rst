slice-08: SRAM clock buffers and setup repair on the placement
===============================================================

The slice was built from the RTL of commit ec9fbb5 (35,656 cells) through synthesis, placement, the clock tree, routing, the ECO, the GDS merge and its views, on 3 threads. Run A is the flow as slice-07 left it. Run B gives each SRAM clock pin a buffer of its own, run C adds a setup repair at the end of placement, and run D keeps the nets from the output port buffers to their ports out of repair. Runs B and D started from the placements of runs A and C, since their changes act only from the clock tree on. Clock pin slew was read at every register and SRAM clock pin of the final database, with the flow's extracted parasitics and the typical, slow and fast libraries in turn. The other timing figures are the flow's own at the slow corner and are estimates, as in runs.rst.

.. list-table::
   :header-rows: 1
   :widths: 6 22 12 22 12 12 10 8

   * - run
     - change
     - placed WNS (ps)
     - clock pin slew, TT / SS / FF (ps)
     - WNS after the ECO (ps)
     - hold after the ECO (ps)
     - overflow
     - router DRC
   * - A
     - none
     - -36.8
     - 78.7 / 98.1 / 69.9
     - +18.8
     - +10.1
     - 353, 315
     - 0
   * - B
     - SRAM clock buffers
     - -36.8
     - 34.8 / 46.4 / 30.2
     - +30.5
     - +10.5
     - 279, 275
     - 0
   * - C
     - B and setup repair on the placement
     - +24.0
     - 37.6 / 49.3 / 32.5
     - +26.7
     - +10.4
     - 271, 217
     - 0
   * - D
     - C and port nets kept from repair
     - +24.0
     - 36.6 / 48.0 / 31.7
     - +24.0
     - +10.5
     - 271, 217
     - 0

Run A reproduces slice-07's run J in every figure. Run C took 7 minutes 31 seconds from synthesis to views, against 7 minutes 0 seconds for run A. After the ECO, runs C and D have 17,586 um2 of cells and SRAMs (70% of the core), against 17,757 um2 (71%) in run A, and the repair after the tree put in 3,302 hold buffers, against 3,878.

Clock pin slew
--------------

In run A every clock pin slower than 35 ps at the typical corner lay on one of the nine leaves that also carried an SRAM clock pin. These leaves held 200 pins, the SRAMs' own among them, at 35 to 79 ps. The other 12,643 clock pins were at 33.8 ps at most. The tree met its own aim of 37.5 ps at the slow corner on estimated wires, so cluster size, cluster diameter, leaf buffers and the tree's slew target were not the cause.

The post-tree hook hung each SRAM's clock pin straight on the register leaf nearest the macro's origin. The pin's Liberty capacitance is 25 fF, more than twice that of the twenty or so register clock pins (0.51 fF each) on the leaf it joined, and the wire to it runs along the macro. The macros are placed R180 or MX, so each clock pin sits at the corner on the channel side, up to 16.7 um from the origin, and the leaf picked could lie on the far side. The worst pin of run A, ``u_vcache.p3_hash[0]`` at 78.7 ps, shared its leaf with the plane SRAM of way 0. Run I of slice-07 failed sign-off on two ``u_fill`` pins in the same way.

The hook now gives each SRAM clock pin a buffer of its own, of the same cell as the leaf buffer nearest the pin, driven from the net above that leaf. The buffer is placed outside the macro's row halo on the pin's side, and the detailed placement after the tree's repair makes it legal. The SRAMs stay at the leaves' depth, so their clock arrival and the hold repair at their inputs change little. In run D the slowest clock pin is a register behind a clock gate of the pending-update table, at 36.6 ps at the typical corner, and the slowest SRAM clock pin is at 30.2 ps.

The project's clock tree check (``make check-clock-tree``), which holds skew to the tree's own limit of 25 ps, fails on both ends of the change: 52.4 ps in run A and 44.1 ps in run D at the slow corner, with an SRAM clock pin the latest sink in each. Without the SRAMs the registers spread over 47.2 ps and 42.1 ps.

Placed slack
------------

The worst placed path of run A starts at ``u_fill.wb_state_q[1][0]`` in the south strip, goes up to the victim match and the flush step of the cache's third stage in the channels between the way columns, crosses to the west channel and comes back to ``u_fill.flush_set_q[4]`` in the south strip: 14 stages and about 270 um of wire. Its last nets were driven by what repair_design had put in for slew alone, such as a BUFx3 in RVT driving 12 loads and 19.6 fF (71 ps) and an AO332x1 in RVT (76 ps), since the stock flow repairs setup only after the tree.

Stronger timing weights in global placement made the slack worse: -135.6 ps with a net weight of up to 10 and -42.4 ps with 20% of the nets weighted. A setup repair after detailed placement (``place_post.tcl`` under ``POST_DETAIL_PLACE_TCL``) met every end, at +24.0 ps, so no RTL change is needed. The repair also resizes cells off the failing paths, and removed 1,035 buffers and added 630 for 0.6% less area. These figures are on 3 threads. CI places on 8, where the placement differs and the figure was not measured.

Output port buffers
-------------------

In run C the hold repair put a buffer between each scan output's port buffer and its port. The netlist then drives ``scan_out`` from those buffers, and the equivalence check of the stitched netlist, which takes the scan outputs off where the port is assigned from the port buffer's net, stopped with ``scan_out`` still in its copy. The nets from the port buffers to their ports are now marked do-not-touch, so hold buffers go ahead of the port buffer. Run D's final netlist proved equal to the RTL with ``scan_en`` held low in 20 s.

Global route overflow
---------------------

The overflow fell from 353 gcell edges at the first route and 315 after repair in run A to 271 and 217 in runs C and D, with free tracks beside every edge over capacity. At the first route of run C, 131 of the 279 tracks over are on M6 and 80 on M3. Detailed routing closed with no violation in every run. On run C's tree, on 2 threads, the global route with the flow's 30 congestion rounds gave run C's 271 and 217 edges again, and 100 rounds gave the same, since the router stopped after 26 rounds in both. No setting was taken for the overflow.

Sign-off
--------

Run C's and then run D's final database, GDS and synthesized netlist went through ``signoff run signoff/zle_slice.toml --only clocks,electrical -j 3``, in 48 minutes each time, most of it in the clocks check. Each check's only failure was the pending row of that check, under which nothing fails any more.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - check
     - run
     - items
   * - clocks
     - C
     - clock pin slew 37.6 ps at the typical corner against 60, at ``u_put.g_entry[18].u_chunk.g_group[0].bits_q[11]``; port register skew 16.1 ps at the slow corner, 12.0 ps at the typical and 11.1 ps at the fast against 35.7, with none of 394 port registers over; clock skew 40.7 ps and latency 411.9 ps at the slow corner
   * - electrical
     - C
     - no pin over its slew or capacitance limit in either mode at any corner, the worst slew 265 ps against 320 at the scan enable pin of a register; ``port_buffers`` passed
   * - clocks
     - D
     - clock pin slew 36.2 ps at the typical corner against 60, at the same register; port register skew 15.9 ps at the slow corner, 11.9 ps at the typical and 11.0 ps at the fast against 35.7, with none of 394 port registers over; clock skew 41.5 ps and latency 411.0 ps at the slow corner
   * - electrical
     - D
     - as in run C, the worst slew again 265 ps; ``port_buffers`` passed
