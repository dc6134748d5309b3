ci-01: both levels from an empty build folder
=============================================

Both levels were built with ``make ci-flow`` from an empty build folder, on the RTL that commit eeca448 holds. The slice was synthesized, placed and given its clock tree, and its abstract and its slow, typical and fast timing views were written from the clock-tree database. The top was synthesized, floorplanned and placed with those views. The run stopped in the top's placed report (see below), and the stages after it were then run one by one on the same build. Every slack figure rests on the SRAMs' typical-only Liberty, and at the top on the slice's views from its unrouted database, so all of them are estimates.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - stage
     - time (s)
     - result
   * - the layout checks and the slack gate on their bad cases
     - 4
     - each failed, as it must
   * - slice synthesis
     - 112
     - passed
   * - slice floorplan
     - 28
     - passed
   * - slice placement
     - 63
     - passed
   * - slice placed report and floorplan check
     - 16
     - passed
   * - slice clock tree
     - 50
     - passed
   * - slice views
     - 16
     - written
   * - top synthesis
     - 120
     - passed
   * - top floorplan
     - 46
     - passed
   * - top placement
     - 339
     - passed
   * - top placed report
     - 10
     - failed in the supply drop estimate
   * - channel check
     - 3
     - failed, 4 arms over their limit
   * - PLL ring check
     - 17
     - passed
   * - slice equivalence (synthesized netlist)
     - 1,014
     - no answer within the budget
   * - slice early sign-off
     - 171
     - failed on 3 port budgets
   * - top early sign-off
     - 740
     - partial, all 5 checks passed
   * - slack gate
     - 0
     - failed, 3 misses not listed

Up to the top's placed report the run took 13 minutes 23 seconds, and all stages together 46 minutes on 8 threads, 17 of them in the equivalence proof that ran out its budget. With that proof at the 37 s it took on earlier sources (see below), the run would take about 30 minutes, most of it in the top's placement and the two early sign-off runs. Each early sign-off times its modes in sessions of one thread, so CI now runs the two levels side by side, which brings such a run to about 27 minutes.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - slice, placed
     - slice, clock tree
     - top, placed
   * - cells after synthesis
     - 32,764
     - 
     - 82,555
   * - flops
     - 11,189
     - 
     - 31,062
   * - cell area after synthesis (um2)
     - 5,793
     - 
     - 15,462
   * - SLVT share after synthesis
     - 7.5%
     - 
     - 2.2%
   * - synthesis estimate against 714 ps
     - met by 1 ps
     - 
     - missed by 86 ps
   * - utilization
     - 67.2%
     - 70%
     - 66%
   * - WNS (ps)
     - -160.4
     - -45.8
     - -8,431.6
   * - TNS (ns)
     - -47.9
     - -22.5
     - -6,521.5
   * - hold (ps)
     - 15.9
     - 10.0
     - -8.0

Slack is taken at the slow corner in the function mode. Before the clock tree it is taken with ideal clocks, and after it with the tree's delays. The slice's utilization counts the SRAMs, and the top's the slices and the PLL. The slice's core came out at 155.09 x 154.99 um and its abstract at 157.299 um square, so the top's die is 580.0 um. The slice's floorplan check passed with four chains of 2,797 and 2,798 flops and 16.1% SLVT cells. Its tree has 1,329 clock buffers, and repair against it added 4,243 hold buffers.

At the top the worst ends are the recoveries of the reset synchronizers from ``rst_n`` (-8,431.6 ps), through a string of slew buffers of which one takes 1,489 ps. The worst register path in ``core_clk`` runs from ``u_regs.vt_pages`` to ``u_regs.result_rdata`` (-3,254.2 ps), and the media response inputs reach the merge's buffer entries with -2,616.2 ps. The hold miss of -8.0 ps is the forwarded clock ``core_clk_out``, timed as data against its own output delay with no delay at all.

What failed
-----------

The top's placed report stops in the supply drop estimate::

    Cut off from the main part of net VDD: 5 part(s) with 16 cell and 0 block pins.
    Check connectivity failed on VDD.

The cells are in the first row north of the PLL ring (y 44.0 um): the bypass mux, a tap, two end caps and repair buffers. The ring's blockage ends at the lower edge of that row, so the row keeps its sites and cells, but its VDD rail is not drawn. The timing report and the DEF are written before the drop estimate, so the checks below ran on this placement. The picture, which the report then leaves out, was drawn from that DEF in 18 s.

The channel check at first stopped on the slots, which it could not put into three columns and three rows. Copies of a column stand 21 nm apart, since each is put on the tracks of its own pins, and the check had grouped them by rounding to 0.1 um. It now takes positions within 0.5 um as one line. Four arms then exceed 450 nets:

.. list-table::
   :header-rows: 1

   * - arm
     - nets
   * - west lane, slots (0, 0) to (0, 1)
     - 787
   * - north lane, slots (0, 2) to (1, 2)
     - 1,345
   * - south lane, slots (1, 0) to (2, 0)
     - 1,151
   * - east lane, slots (2, 1) to (2, 2)
     - 1,910

The equivalence proof of the synthesized slice gave no answer within its 1,200 s budget, and the equivalence checker asked for the reset to be named. The netlist written from the clock-tree database was therefore not compared. A second try with ``rst_n`` named as the reset, held for 3 cycles, also ended without an answer after 1,009 s, with 354 registers of the reference unknown and 60 compared points resting on registers without a partner. The reference was written with warnings of reads past the end of ``wr_issued_q`` and ``wr_done`` in the request queue. On the earlier sources of a trial build (26,721 cells, 9,275 flops) both proofs passed, in 16 s and 19 s.

The slice's early sign-off failed on ``sdc``. Its configuration gives no port budget for ``scan_out`` in the function mode, nor for ``scan_in`` and ``scan_out`` in the shift mode, and the stitched chains now drive these ports. The top's early sign-off passed all five of its checks (SIGNOFF PARTIAL), with 31,022 scan pins not yet driven, since the top's chains are not stitched.

The slack gate found three misses, since no open item listed the placed slack of either level then: the slice's setup (-160.4 ps), and the top's setup (-8,431.6 ps) and hold (-8.0 ps). With the rows that ``signoff/pending`` now holds for them, it passes and prints each as listed.

Trials
------

The slice of the trial build was also routed (``make route-slice``), in 92 s. Global routing left an overflow of 670 tracks, 552 of them on M6, and 62 after the repairs that follow it, which ended at WNS -37.7 ps and TNS -11.8 ns. Detailed routing ended with four violations, one M4 spacing fault at the same pin of each plane SRAM (y 66.65 um). Routing stays out of CI until it is clean, and ``make check-route`` fails on a DRC report with any violation.

The trial slice was synthesized and placed once more with the unit paths that the top keeps for its fences:

.. list-table::
   :header-rows: 1

   * - figure
     - without paths
     - with paths
   * - cells
     - 26,721
     - 26,723
   * - cell area (um2)
     - 4,750
     - 4,750
   * - synthesis estimate against 714 ps
     - met by 0 ps
     - met by 0 ps
   * - placed WNS (ps)
     - -145.0
     - -161.5
   * - placed TNS (ns)
     - -35.8
     - -20.9
   * - SLVT share after placement
     - 16.9%
     - 20.4%

The netlist was the same in size, and placement moved in both directions. The slice needs no paths, so it is synthesized without them.
