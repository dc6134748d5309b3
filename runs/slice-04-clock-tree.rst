slice-04: first clock tree
==========================

The sources had changed since slice-03, and the partition was built again through the clock tree (``make cts``). Synthesis gave 27,123 cells, 9,272 of them flops, 4,824 um2 of cell area and 6.7% SLVT cells, and its estimate met 714 ps with 3 ps to spare. The core came out at 150.01 um. After placement setup missed by 124.7 ps with a total of -20.1 ns, hold held with 18.1 ps under ideal clocks, and the floorplan check passed with four chains of 2,318 flops.

The tree was built with the SRAM clock pins held out and a skew limit of 25 ps:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - sinks
     - 9,272 flops, then the nine SRAMs on the nearest leaves
   * - buffers
     - 1,189
   * - latency
     - 363.0 to 385.8 ps
   * - skew of the tree
     - 22.8 ps, and 78.1 ps across all registers with derates
   * - slew at a register
     - 37.2 ps at most
   * - clock gates reached ahead of the last register
     - 189.0 ps

Repair against the built tree, with the constraints read again, ended at -81.4 ps and -39.8 ns over 1,336 ends, and hold was met with 0.8 ps to spare after 3,578 hold buffers (1.8% of the area). Placed utilization rose from 66.7% to 69.4%. The SLVT share of logic cells was 16.7% after placement and 14.6% after the tree, since few of the 3,578 hold buffers are SLVT cells.

The worst end after the tree is the enable of a clock gate:

.. list-table::
   :header-rows: 1

   * - start
     - end
     - slack (ps)
   * - ``u_dict.u_ram.u_macro/clk``
     - ``u_put.g_entry[4].u_fixed.g_group[1].u_icg.u_cell/ENA``
     - -77.6

The gates of the pending-update table's entries sit near the root of the tree and see the clock 189 ps before the flops that they feed, so an enable that the dictionary SRAM's read decides loses that much of its cycle. With ideal clocks before the tree these ends had the flops' clock, and the setup misses moved from the table's data paths to the gates' enables. Registering the enables one stage earlier in the RTL, or copies of the gates beside their flops, would take the loss back. Neither was tried.

A vectorless estimate of the supply drop on the placed design, with the platform's rail resistance, read 1.74% on VDD and 0.86% on VSS, over the partition's 0.8% (see slice-03 for how this estimate depends on the rail resistance).

Slack is an estimate, since paths through the SRAMs rest on their typical-only Liberty. Routing, shift-mode timing and the fast corner were not run.
