top-11: placed setup slack of the top
=====================================

The top was placed again from commit ec9fbb5 and from the changes below, at the slow corner with ideal clocks, on 3 threads, with the slice's views from the slice's own final stage in the same build (``make LEVEL=zle_top BUILD=build/t THREADS=3 place placed-report``). After run 0 the slice's views were held with make's ``-o``, since no slice source changed, and the top's netlist was removed before each run so that a change to the fences alone was placed again. Every failing endpoint of each placement was sorted by its worst path into the groups of the table further down. Placement at 3 threads differs from the 8-thread placement of the same files: commit ec9fbb5's parent gave -1,003.0 ps there, and ec9fbb5 gives -1,873.2 ps here.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 6 52 10 10 10 12

   * - run
     - change
     - WNS (ps)
     - TNS (ns)
     - failing endpoints
     - cells
   * - 0
     - commit ec9fbb5
     - -1,873.2
     - -1,265.6
     - 5,907
     - 90,660
   * - 1
     - Reset stages cleared in a cascade, so that no clear spans the die. A read distribution register for each hub corner, and the write registers' fields chosen without the credit checks, to shorten the lanes to the slices. Registered merge order and credit flags, and the merges fenced at the hub's centre, for the path from the slices' responses. A landing register for pushed chunks, for the fan-out into the free-chunk FIFO.
     - -2,083.7
     - -1,311.3
     - 6,826
     - 90,523
   * - 2
     - A dictionary copy for each hub corner and read copies loaded in every cycle, to take the enables off the lanes. The registers that face the slices fenced at their hub corners (25 um), since run 1 placed them in the west strip. The clear engine fenced east of the merges and the reset root beside the synchronizer, both spread in run 1.
     - -1,348.2
     - -874.9
     - 6,759
     - 91,170
   * - 3
     - ``HOST_ENABLE`` through two registers and the elided queue's entries written without the valid, for the two worst paths of run 2. The allocator fenced at the hub's south edge, since it had spread into the south strip, and the route queues east of the centre.
     - -790.1
     - -1,032.6
     - 6,804
     - 89,975
   * - 4
     - The write request register loaded in every cycle, and its valid and equal flags held again beside the entry allocation, for the paths through the write-buffer-valid net. The flush state in the merge fence. The west strip kept free where the two west channels end, against repeaters that stood there (dropped in run 5, since they moved just outside).
     - -1,135.3
     - -889.5
     - 6,333
     - 89,318
   * - 5
     - Corner fences of 35 um that hold the response queues of their slices too, against response nets led through the west strip. The read lane and the middle ``HOST_ENABLE`` stage fenced above the south-west corner, since both were placed at the far end in run 4. The route fence dropped, since its group grew in runs 3 and 4.
     - -1,054.8
     - -1,121.3
     - 6,668
     - 89,318
   * - 6
     - The write lane fenced on the hub's west side and the route queues north of the merges, the two worst groups of run 5.
     - -1,096.6
     - -1,038.3
     - 6,654
     - 89,318
   * - 7
     - The dictionary value copied to the corners in every cycle from the one register that takes the load, since the acceptance as the copies' enable missed by 1,021 ps in run 6. Corner fences of 45 um that hold the merge's request queues of their slices as well, the largest group of run 6.
     - -2,446.7
     - -3,365.2
     - 9,958
     - 88,799
   * - 8
     - Run 7's RTL with fewer fences, since the hub's free logic spread in run 7. The merges at the centre, the slice-facing registers at 25 um corners without the queues, the clear engine, the allocator, the read lane and the middle ``HOST_ENABLE`` stage.
     - -734.4
     - -883.9
     - 5,875
     - 88,799
   * - 9
     - Run 8 with the write lane fenced on the hub's west side, above the read lane, since its queue was the worst of its group in run 8.
     - -1,089.7
     - -796.9
     - 5,219
     - 88,799

Groups
------

Each failing endpoint counts once, in the group of its worst path. Groups are named by the endpoint and, for the reset and lock group, by the startpoint.

.. list-table:: WNS (ps) / TNS (ns) by group
   :header-rows: 1

   * - group
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - Async reset and lock
     - -1,873.2 / -37.0
     - -1,703.2 / -11.2
     - -42.0 / -0.1
     - -112.9 / -0.2
     - -112.0 / -0.2
     - met
     - met
     - met
     - -33.6 / -0.1
     - -88.8 / -0.2
   * - Reset stage fan-out
     - -552.5 / -2.6
     - -666.1 / -94.7
     - -243.0 / -0.9
     - -330.1 / -2.2
     - -572.0 / -2.3
     - -349.9 / -1.6
     - -501.6 / -1.8
     - -672.4 / -6.7
     - -325.6 / -0.8
     - -267.3 / -1.0
   * - Response and completion merges
     - -1,345.3 / -160.7
     - -538.5 / -220.2
     - -513.4 / -172.3
     - -628.6 / -162.7
     - -543.9 / -142.8
     - -523.5 / -66.8
     - -576.6 / -102.6
     - -1,799.0 / -702.4
     - -487.2 / -132.3
     - -480.7 / -137.0
   * - Merge to expansion
     - -29.2 / -0.2
     - -190.0 / -23.2
     - -237.0 / -38.9
     - -155.8 / -23.5
     - -149.3 / -22.8
     - -936.1 / -27.4
     - -697.3 / -25.4
     - -2,430.3 / -130.4
     - -147.8 / -23.0
     - -142.0 / -15.0
   * - Read distribution
     - -356.1 / -33.4
     - -1,137.7 / -57.1
     - -294.4 / -17.9
     - -369.8 / -16.4
     - -765.8 / -30.2
     - -238.0 / -18.9
     - -411.5 / -40.7
     - -1,515.4 / -176.4
     - -184.5 / -11.8
     - -187.6 / -13.2
   * - Write lane and dictionary
     - -685.9 / -103.4
     - -794.4 / -104.4
     - -324.6 / -33.1
     - -420.6 / -92.9
     - -362.0 / -63.4
     - -971.9 / -93.5
     - -1,021.4 / -120.0
     - -1,616.4 / -499.5
     - -554.3 / -133.3
     - -375.4 / -2.6
   * - Allocator
     - -570.8 / -348.1
     - -917.1 / -95.7
     - -1,057.3 / -118.4
     - -54.7 / -0.6
     - -80.9 / -1.4
     - -65.9 / -1.3
     - -74.6 / -0.5
     - -1,836.1 / -66.2
     - -87.7 / -1.3
     - -103.2 / -1.1
   * - Clear engine
     - -622.6 / -47.6
     - -2,083.7 / -94.6
     - -8.4 / -0.0
     - -54.1 / -0.8
     - -124.9 / -0.4
     - -663.1 / -0.7
     - -36.6 / -0.0
     - -169.7 / -0.3
     - -9.5 / -0.0
     - met
   * - Media landing to issue
     - -565.1 / -16.2
     - -608.6 / -18.3
     - -714.7 / -26.6
     - -615.6 / -14.4
     - -281.1 / -7.0
     - -326.3 / -10.0
     - -464.0 / -12.5
     - -463.0 / -23.3
     - -435.7 / -13.5
     - -1,028.9 / -16.1
   * - Corridor to write buffer
     - -476.5 / -61.9
     - -677.2 / -81.8
     - -497.1 / -59.0
     - -599.6 / -80.9
     - -588.3 / -75.0
     - -623.4 / -67.8
     - -686.9 / -40.5
     - -1,036.7 / -91.6
     - -595.8 / -71.9
     - -596.4 / -86.2
   * - Ingress
     - -352.0 / -22.4
     - -236.5 / -9.8
     - -1,348.2 / -30.4
     - -570.3 / -12.8
     - -1,135.3 / -2.6
     - -239.8 / -3.4
     - -1,096.6 / -16.9
     - -758.8 / -16.5
     - -250.9 / -5.7
     - -426.3 / -3.1
   * - Scan outputs
     - -1,055.1 / -4.6
     - -823.8 / -3.9
     - -743.7 / -4.2
     - -790.1 / -4.7
     - -692.4 / -4.0
     - -742.6 / -6.1
     - -806.0 / -7.5
     - -1,724.6 / -14.2
     - -734.4 / -3.4
     - -793.3 / -3.4
   * - Media request queues and picks
     - -598.2 / -166.3
     - -505.0 / -216.1
     - -745.1 / -100.7
     - -705.5 / -243.7
     - -643.1 / -123.8
     - -553.4 / -213.9
     - -989.5 / -307.3
     - -2,446.7 / -609.9
     - -387.9 / -89.8
     - -1,089.7 / -111.2
   * - Route queues and slice response lanes
     - -708.2 / -117.0
     - -541.2 / -100.7
     - -493.8 / -145.8
     - -463.8 / -248.6
     - -448.1 / -240.1
     - -1,054.8 / -475.3
     - -533.4 / -229.5
     - -1,899.9 / -769.2
     - -526.5 / -246.1
     - -499.4 / -274.4
   * - Media read data toward the host
     - -658.4 / -14.8
     - -670.2 / -26.9
     - -338.2 / -15.3
     - -510.4 / -33.1
     - -817.7 / -46.7
     - -723.0 / -22.3
     - -622.5 / -14.0
     - -1,067.2 / -31.3
     - -658.1 / -17.3
     - -688.5 / -22.6
   * - Other
     - -367.0 / -129.4
     - -354.4 / -152.7
     - -320.2 / -111.5
     - -298.1 / -95.1
     - -382.9 / -126.6
     - -338.5 / -112.6
     - -317.0 / -119.2
     - -1,187.6 / -227.1
     - -340.8 / -133.7
     - -375.3 / -109.9
   * - all
     - -1,873.2 / -1,265.6
     - -2,083.7 / -1,311.3
     - -1,348.2 / -874.9
     - -790.1 / -1,032.6
     - -1,135.3 / -889.5
     - -1,054.8 / -1,121.3
     - -1,096.6 / -1,038.3
     - -2,446.7 / -3,365.2
     - -734.4 / -883.9
     - -1,089.7 / -796.9

Causes and changes
------------------

Asynchronous group. Since commit ec9fbb5 every reset distribution stage took the synchronizer's output as its asynchronous clear. Synthesis builds the synchronizer's scan bypass mux with a consensus term, which keeps the mux free of a glitch when ``scan_mode`` changes and leaves a timing path from the lock qualifier, ``rst_n`` and ``CORE_HOLD`` through to that output in function too. So the lock qualifier on ``ref_clk`` reached the clear of every stage across the die (-1,873.2 ps at ``merge_east_rst_n`` in the east strip in run 0), and the release from the synchronizer reached every stage as a recovery path of one cycle (-907.0 ps to the east strip). Each stage is now cleared by the stage before it, the root by the synchronizer, with its data input tied high. A reset still reaches every stage without a clock edge, so all of them hold it from power-on, as commit ec9fbb5 made them do, and the release travels one stage a cycle over the same three stages. The synchronizer's output now reaches only the root and the register block. With the root fenced beside the synchronizer, the path from ``lock_ref_sync`` to ``core_alive_sync`` went from -296.5 ps (commit ec9fbb5's parent, 8 threads) and -1,336.8 ps (run 0) to -42.0 to -112.9 ps in runs 2 to 4, met in runs 5 to 7, and -33.6 and -88.8 ps in runs 8 and 9. The constraint on it (the core period, from ``ref_clk`` to ``hclk``) was left as it is.

Response and completion merges. In run 0 the merge's registers and logic were spread over the hub and the west strip (``el_value`` at x = 32 um), with three wire segments of 140 to 180 ps. The merge order is now registered as a flag for each pair of slices, formed from the one-hot grant, so a grant is one AND-OR level after the requests, and whether each merge has a credit next cycle is registered beside its count. The merges' registers are fenced in a 40 um box at the hub's centre. The group went from -1,345.3 ps to between -513.4 and -628.6 ps in runs 1 to 6 and -487.2 and -480.7 ps in runs 8 and 9. What is left is the slice's own 190 ps to its pins, about ten levels of request, grant and select, and repeaters that the repair leads away from the hub corner (in run 4 the net from ``u_slice_1/rsp_kind[1]`` ran from the hub corner to x = 51 um in the west strip and back, and reached the merge's logic 455 ps after the pin).

Merge to expansion. The merge register at the hub's centre is about 500 um of wire from the elided queue in the north-west corner. The queue's tail entry now loads in every cycle while it has room, so ``el_valid`` reaches only the pointers (run 2: -237.0 ps on 281 enables). The data path stays long: -142 to -237 ps in runs 2 to 4, 8 and 9, and -697 to -936 ps in runs 5 and 6 (in run 5 the repair led ``el_tag[11]`` through the west strip and back twice). Together with the merge, these two cycles carry about 650 um of wire from the far hub corner, while the next cycle, from the queue to the host output register, had slack in every run. Moving the elided queue from the north-west corner toward the top of the channel between the north-west and north slots would share the wire between the three cycles. That fence is in the north strip and was not changed.

Read distribution. The one distribution register that fed all eight slices is now one copy for each hub corner, loaded with the lane's head in every cycle, so neither the valid nor the credit check reaches the copies. The copies and the slices' read valids are fenced at their hub corners. The group went from -356.1 ps to between -238.0 and -411.5 ps in runs 2, 5 and 6 and -184.5 and -187.6 ps in runs 8 and 9. The worst of it is now the lane's own scheduling (queue count and credits to the valids and the credit back to ``zle_ingress``), -765.8 ps in run 4 where it was placed in the west strip, and -238.0 ps with the read lane fenced at the hub's south-west corner in run 5.

Write lane and dictionary. The slices' write registers were placed in the west strip in run 0. Their fields are now chosen by what waits for each slice, without the credit checks and the lane pairing, and they are fenced at the hub corners. The dictionary value is copied for each corner. Loaded on acceptance (runs 2 to 6), the copies took the acceptance as an enable across the hub (-1,021.4 ps in run 6). In runs 7 and 8 they load in every cycle from the one register that takes the load. In run 8 the group's worst path was the write lane's own queue (-554.3 ps from ``second_q`` to ``wr_queue``, -133.3 ns in all). Fenced on the hub's west side in run 9, the group came to -375.4 ps and -2.6 ns.

Allocator. The free-chunk FIFO was spread into the south strip (-1,057.3 ps in run 2). A pushed chunk now lands in a register beside the FIFO, and the allocator is fenced at the hub's south edge: -54.7 to -103.2 ps in runs 3 to 6, 8 and 9.

Clear engine. The counters were spread over the hub and the south strip (in run 1 ``clear_left`` reached itself through 2.4 ns of repeaters). Fenced east of the merges, the group stayed within -8.4 to -169.7 ps, except in run 5, where -663.1 ps was the acknowledge from the beat register at the east pins to ``clear_ack``, and met in run 9.

Register copies. ``HOST_ENABLE`` went from the register block in the south strip to ``zle_ingress`` at the host pins, about 600 um around the PLL ring, in one cycle (-1,348.2 ps in run 2). It now passes two registers. Left free, the middle one was placed at the far end (-379.5 and -1,135.3 ps in runs 3 and 4), and fenced at the hub's south-west corner both paths met in runs 5 to 9.

Write request register. The request half of ``zle_ingress``'s second stage loads in every cycle, and its valid and equal flags are held twice, once for the lanes and once beside the entry allocation, since the write-buffer-valid net had led the allocation's path to the east strip and back (-749.8 ps in run 2). The allocation logic is not fenced, and in run 6 its own loop spread (-1,096.6 ps).

Outside this change. In runs 0 to 6 the media landing to issue path (-281 to -715 ps), the corridor to the write buffer's input register (-477 to -687 ps), the merge's request queues and port picks (-505 to -990 ps), its route queues and slice response lanes (-448 to -1,055 ps) and the read data toward the host (-338 to -818 ps) stayed where they were. They are in the east and north strips or in ``zle_merge``'s request and read-data logic. The scan outputs (-692 to -1,055 ps in function) run from the slices' port corners to the south pins. The south-west corner is closed by the PLL ring and the south-west slice, so these wires pass through the hub and the channel beside the south slot, and their repeaters doubled back along the west strip.

Placement and repair. With the same netlist and only the fences changed, groups outside the change moved by several hundred picoseconds from run to run, so one placement is a thin sample of any group. Repeaters of one net were placed hundreds of micrometres from the straight path, away from every sink (``el_tag[11]`` in run 5 went from the hub's centre to the west strip, back to the hub and to the west strip again before it reached the elided queue). Runs 8 and 9 differ only in the write lane's fence, and between them the merge's request queues went from -387.9 to -1,089.7 ps and the media landing to issue from -435.7 to -1,028.9 ps. Fences that took many more cells into the hub made this worse: with the merge's request queues added to the corners (run 7) the hub's free logic spread and WNS fell to -2,446.7 ps.

Testbench
---------

``tb/run.sh`` was run on the RTL of runs 2, 4 and 7 (``BENCH_BUILD=build/bench``, 3 threads). Each time nine of the ten runs passed, ``latency`` gave ``hit_read_latency_cycles`` 10, and ``wbuf_miss`` failed as before with a write acceptance of 0.6080 at a miss rate of 0.166. On the RTL of runs 4 and 7, ``+test=random`` passed with seeds 2 to 9, and ``+test=workload`` with seeds 2 to 5 gave read acceptances of 1.0000, 1.0000, 1.0000 and 0.9955 with writes at 1.0000, as before these changes. None of the changes adds a register to the elided read path: the read copies replace the distribution register, the merge register and the elided queue entry stay where they were, and only the queue entry's enable changed.

Where it stands
---------------

The files of run 9 are the ones proposed: its TNS and failing endpoints are the lowest of the runs, and its WNS (-1,089.7 ps, the merge's request queues) is in a group that this change does not touch and that moved by 700 ps between runs 8 and 9. The placed setup slack is still far from the target of -36 ps. The asynchronous group (-33.6 to -88.8 ps), the allocator, the clear engine and the ``HOST_ENABLE`` copy were mended by their causes. Runs 8 and 9 have 295 and 319 pins over the slew limit at placement, against 495 in run 0, and their worst hold slack at placement is -8.0 ps on ``core_clk_out`` as in run 0, with -4.8 ps on two ``host_wr_addr`` inputs in run 8. The response and completion merges and the read distribution improved by about 860 and 170 ps, and are held by the slice's 190 ps to its pins, by the wire from the far hub corner and by repeaters led away from the straight path. The elided read's cycles from the slice to the elided queue need the queue moved toward the hub, and the groups in the east and north strips, in ``zle_merge``'s request and read-data logic and at the scan outputs were not changed here. All figures are placed figures with ideal clocks and estimated wires, at 3 threads, so they are estimates.
