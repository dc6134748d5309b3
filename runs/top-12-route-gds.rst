top-12: clock tree, routing and GDS of the top
==============================================

The top of commit ec9fbb5 was taken from synthesis through the clock tree, global and detailed routing, the routed-database ECO and the GDS merge, on the routed slice's views of the same commit, with 4 threads. Four layouts were placed (A to D), each with the changes that the one before showed to be needed, and D was taken to the end. E is D's files with the corrected false path of the forwarded clock (below), taken again from synthesis to the GDS in 18 min 56 s, and it is the layout that the flow files of this run give. Timing figures are at the slow corner with the function mode's constraints unless another corner is named. They rest on the SRAMs' typical-only views inside the slice's timing view and are estimates.

Floorplan
---------

In top-08 the global route overflowed by 101,667 tracks, nearly all on the vertical layers of the east strip's north half. Its placement, read again from its build, had the write buffer's entries 214 um south of the media data pins of their own bits on average, and the write buffer's input stage 171 um, while the response buffers and the read stages stood beside their pins. The strip's cells (7,640 um2) were spread evenly over the whole strip at about a third of its area, so the write buffer filled the part south of the 295 um of media data pins. Its write data, its read data toward the issue registers and both ports' read lines toward the corridor then ran along the strip. The area from (547, 411) to (588, 529) um was crossed by 4,294 nets at their pins, against the 3,474 tracks that the router counted there.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - layout
     - change
     - result at placement
   * - A
     - Media data pins on every fourth M4 track (393 um of edge instead of 295). The read stage's port select (the 512 multiplexers in front of ``u_merge.u_md_data``) is fenced in the east strip beside the two ports' stages, so that one read line per bit runs to the corridor rather than two.
     - WNS -1,499.3 ps, TNS -869.3 ns. Write buffer entries 114 um south of their pins on average. 3,192 nets across the area of top-08's overflow, 1,383 of them across its north edge (top-08: 2,455).
   * - B
     - The east fence starts just below the media control pins instead of at the core's edge, since the placer spreads a fence's cells evenly over it.
     - WNS -1,799.2 ps, TNS -598.6 ns. Entries 37 um from their pins on average, issue registers 17 um, input stage 65 um. 3,080 nets across the area, in 39 um of strip.
   * - C
     - East strip 48 um wide instead of 40. Global routing keeps 15% of M5 to M7 in reserve instead of 25%, as the slice does for its upper layers.
     - WNS -1,667.9 ps, TNS -926.6 ns. 3,005 nets across the area, in 47 um of strip.
   * - D
     - West strip 56.1 um wide instead of 52.1, which leaves a passage of 4 um between the PLL ring and the south-west slot (die 609.2 um square).
     - WNS -1,557.0 ps, TNS -719.4 ns, hold -6.2 ps (``u_clkgen.u_lock_ref_sync`` to the removal check of ``host_port_rst_n``).

The worst setup paths at placement are the hub's, as in top-08: the response merge into ``u_merge.mrsp_data`` and the distribution into ``u_dist.el_value``, over wires of several hundred microns (19 of the 512 ``mrsp_data`` flops stood in the south strip in A, some in its free lane along the die edge). These were not changed here.

The north edge of the east strip's crowded area is still crossed by about 1,370 nets at placement: the 512 lines of write data from the corridor to the write buffer's input stage, the 512 merged read lines to the corridor, and logic of the issue registers and port 1's landing register. That is the floor that the data flow sets while both buses turn at the strip's north end.

C's detailed route failed at the corner where the south strip meets the west strip. The PLL ring ended 0.07 um short of the south-west slot, so every net between the two strips, among them the PLL's configuration, its lock and the reference clock to the lock counter, had one M7 track along the slot's edge. With a bound of 20 iterations the router came to 17 violations at its sixth iteration after 18 minutes and held there (it was stopped in its seventh), and with a bound of 6 it ended with 42, all at (52, 33) to (52, 48) um, among them an open that stops the flow. The same corner had made the reference clock's tree 2,028 um of wire and 1,225 ps long. D's passage cured both.

The channel check on D's placement counts 554 nets on the host lanes' arm, 745 on the expansion arm, 812 on the register lanes' arm and 507 on the media arm, against 450 (ci-03: 605, 697 and 467 on three arms). The check counts a net for a lane when it touches the hub or a slice and a strip, so repeaters and hub registers that the placer puts in a strip count too, as the ``mrsp_data`` flops in the south strip do for the register lanes' arm. Which nets make up the rest of the excess was not analysed, and the arms were not changed here.

Clock tree
----------

In top-08 the tree grew from the bypass mux and balanced the lock and core reset synchronizers, which share the lock gate's input, against the whole tree behind the gate, so that they were clocked at 2,184 ps and the gate at 397 ps. The log of its build also shows the core tree built to end 343 ps later than it could, to spare hold cells, and the reference tree at 1,820 ps.

In A the tree was built only on the gate's output net (``-clk_nets``). The builder then left the nets behind the top's own clock gates unbuilt, with slews up to 2,656 ps and latencies from 514 to 1,396 ps, and A was stopped in its repair. From B on, the eight synchronizer flops are fixed beside the gate at the hub's centre when the floorplan is made, are taken off the gate's input net while the tree is built from the PLL, and go back after it onto the gate's input net, which by then is the last net of the trunk from the mux. No tree waits for another (``-no_tree_balance``).

.. list-table:: Clock tree of D, placement estimates
   :header-rows: 1
   :widths: 36 64

   * - figure
     - value
   * - core tree
     - latency 862.9 to 1,339.6 ps over the registers and the slices' pins with their insertion delay, registers 211.0 ps apart by the timer (top-08: 1,603 to 2,089 ps, 300.6 ps apart)
   * - synchronizers
     - on ``clknet_leaf_0_u_clkgen__011_`` with the gate's clock pin
   * - ``hclk``, ``ref_clk``
     - 99.4 to 100.4 ps, 312.8 to 313.0 ps
   * - forwarded clock
     - taken from ``clknet_16_7_0_net1899`` (1,327.0 ps, 113 um from the port) with no delay buffer, 1,404.9 ps at ``core_clk_out`` against a mean of 1,413.5 ps at the port registers
   * - after repair
     - WNS -816.0 ps, TNS -207.3 ns, 2,178 ends; 24,919 hold buffers for 9,490 ends that missed hold
   * - run
     - 2 min 45 s, 3.2 GB

``core_clk_out`` is now constrained as a forwarded clock: its rising edge is compared with the same edge of the mean arrival (multicycle 0 for setup, -1 for hold) within 5% of the period either way, and its falling edge, which top-07 timed as a half-cycle path, is not a reference. The tap search of top-08 judged the port by its slacks, which in a session with both corners loaded set a slow arrival against a fast reference, so it now aims the slow corner's arrival 8 ps before the mean and takes any net of the ungated tree. The flow's runs carried a false path on the falling edge that named ``core_clk`` as its launch clock, which matches nothing, since the port's own clock launches that edge. It was corrected after D's ECO, and E ran with the corrected constraints.

Routing
-------

.. list-table:: Routing of D
   :header-rows: 1
   :widths: 22 56 22

   * - stage
     - result
     - time, peak memory
   * - global route
     - 20 tracks over capacity at the first routes (top-08: 547,601), tightest at (592.8, 381.9) um with 109%; after the repairs 19 gcell edges over the adjusted capacity by 19 tracks, all with free tracks (top-08: 101,667 tracks over). After repair WNS -748.3 ps, TNS -159.2 ns, 2,310 ends; 14,492 repair buffers and 20,329 more hold buffers for 5,649 ends.
     - 3 min 25 s, 3.2 GB
   * - detailed route
     - 15,371 violations at the first routes, then 5,839, 4,073, 691, 452, 77 and none at the sixth iteration
     - 2 min 6 s, 4.9 GB
   * - ECO
     - On the extracted wires before it, WNS -707.7 ps and TNS -950.3 ns. One pass of setup repair resized 10 cells, and hold repair put 1,601 buffers in front of 43 ends under 5 ps. 3,193 nets were routed again (11, then 2, then no violations). After it, WNS -657.2 ps, TNS -949.3 ns.
     - 1 min 40 s, 4.7 GB
   * - final report
     - WNS -657.2 ps, TNS -949.3 ns
     - 35 s, 2.9 GB
   * - GDS merge
     - ``6_final.gds`` of 365 MB with the slices' final layout; the PLL and the SRAMs inside the slices are empty cells, as the kit's SRAMs are in the slice's own merge
     - 1 min 24 s, 1.7 GB

The global route estimate of TNS (-159 ns) was far from the extracted one (-950 ns over 5,551 ends), and the worst paths on the extracted wires are the hub's: ``u_slice_5`` into ``u_dist.el_value`` (-657.2 ps), ``host_cmp_ready`` into ``u_dist.cmp_count`` (-629.0 ps), and the recovery checks from ``u_regs.core_hold`` to the reset distribution stages (-641.3 ps). Four pins exceed their slew limit after the ECO, the worst ``u_slice_0/scan_in[1]`` (317.8 ps against 255 ps).

E repeated D's results at every stage as they are given here (its times differ by seconds), except TNS after the tree (-206.9 ns), after global routing (-158.7 ns) and after the ECO (-948.9 ns), and its router DRC count is none after the detailed route and after the ECO (``make check-route`` on both reports). E's final database, timed one corner a session as sign-off does, on the ECO's extracted wires:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - corner
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - ``core_clk_out`` setup, hold (ps)
   * - slow
     - -657.2
     - -954.6
     - -212.8
     - +80.5, -212.8
   * - fast
     - -218.5
     - -25.7
     - -106.6
     - +48.9, -106.6

At the fast corner the host response data outputs also miss hold, by up to 14.6 ps (hold TNS -1.76 ns), and at the slow corner ``host_rsp_data[45]`` by 0.8 ps, which the flow's sessions with both corners loaded did not show. ``core_clk_out`` misses hold because its window is narrower than the spread of its own arrival: at the slow corner the port's early arrival is 1,065 ps and its late one 1,202 ps, 137 ps apart under the 5% derates on about 1.2 ns of tree, while the window is 71.4 ps wide and the timer credits 64 ps of shared clock path. No tap can meet it at this insertion delay.

Hold buffers
------------

The final layout holds 41,854 hold buffers (24,919 put in after the tree, 20,329 after global routing and 1,601 in the ECO, less those removed by later repair). The last buffers of the hold chains drive 11,308 scan inputs, 1,583 data inputs, 16 reset pins and 935 logic inputs. The top's chains are stitched by location after the first global placement, before the tree. The likely cause, not checked path by path, is that neighbours in a chain hang on leaves whose paths part far up the tree, where 5% derates on about 1 ns of tree leave a short scan connection short of hold. Stitching the chains again after the tree, in the order of its leaves, was not tried.

Layout
------

The routed picture (0.5 um a pixel) shows M7 carrying the hub's traffic north and south over the north and south slices, to the corridor and to the register block, the east strip's vertical wiring along its whole fenced length, and the new passage beside the PLL ring. At the 0.25 um a pixel of ``make routed-picture`` the top's picture is 3.7 MB, over that target's limit of 1 MB.
