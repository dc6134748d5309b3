top-08: clock tree and global route on the RTL of top-06
========================================================

The top of top-06, synthesized and placed again from commit fa7933c (with the supply and scan changes of commit 117839d), was taken through the clock tree and global routing with the committed flow settings, on 4 threads and the slice's clock-tree views. The clock tree step took 5 minutes 20 seconds (3.6 GB) and global routing 19 minutes (2.7 GB).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - figure
     - value
   * - setup after the tree, slow corner
     - WNS -2,670.7 ps, TNS -5,380.7 ns
   * - forwarded clock ``core_clk_out``
     - arrival 2,247.8 ps, hold +11.7 ps, setup +25.2 ps, with no delay buffer
   * - hold buffers
     - 27,936, the repair's limit, with 13,605 ends missing hold before it
   * - global route overflow
     - 547,601 tracks at the first routes, 101,667 after repair; the router stopped on congestion (GRT-0116)
   * - final usage
     - 23.9% of all tracks, with M3 (50,474), M5 (36,707) and M7 (35,280) carrying most of the overflow

The overflow is a fifth of top-07's, where whole media response lines still crossed the hub. What is left lies in the east strip beside the north-east slice: 4,463 nets must cross the edge of the area from (547.2, 411.5) to (588.0, 529.0) um, where the router counts 3,474 tracks, and the tightest gcells, near (541.5, 437.8) um, ask for twice what detailed routing can fill. That is the north end of the east strip, where the media data pins, the write buffer's bit slices and the read data toward the corridor meet, so the strip's width or the split of its traffic between the strip and the north corridor is the next change.

The worst slack after the tree comes from the clock: the core clock reaches the lock synchronizer at 2,184 ps and the clock gate at 397 ps, and many register paths see more than a nanosecond of skew, which the hold repair then pads with the buffers above. A tree balanced from the gate's output, with the lock and reset synchronizers on their own short branches, is the next step for the clock.
