top-06: reset tree, register copies and media data at the east pins
===================================================================

In ci-02 the top's worst paths were the core reset's recovery paths from ``rst_n`` through chains of repeaters, the register block's ``VT_PAGES`` copy to the AHB read data across the die, and media response data into the response buffers in the hub. Each trial below changed the RTL, the fences or the pins and was placed again at the slow corner, 4 threads, on the slice's clock-tree views of the RTL before slice-06, so every figure is an estimate. Arms are the four lane arms between the hub and the strips, as west, north, south and east, against 450 nets each.

.. list-table::
   :header-rows: 1
   :widths: 6 38 10 10 10 26

   * - trial
     - change
     - WNS (ps)
     - TNS (ns)
     - cells
     - arms
   * - 00
     - RTL and floorplan of ci-02
     - -4,875.7
     - -7,940.8
     - 82,555
     - 863, 1,389, 1,100, 1,927
   * - 01
     - reset tree, register copies, media beats and write data restructured, unit fences
     - -4,081.5
     - -14,223.1
     - 86,314
     - 2,065, 3,330, 1,917, 7,257
   * - 02
     - 2 um free lanes along every fence, smaller fences, AHB and test pins under the register block
     - -1,660.9
     - -2,560.5
     - 86,314
     - 515, 904, 566, 725
   * - 03
     - write buffer input register, read data register, media pins on 4 tracks
     - -1,129.1
     - -967.7
     - not counted
     - 568, 797, 651, 481
   * - 04
     - east strip 40 um, media pins on 3 tracks, one-hot head select, read data register per port
     - -1,680.3
     - -1,864.4
     - 89,375
     - 935, 1,035, 567, 434
   * - 05
     - exclusive hub fence (dropped)
     - -5,183.6
     - -13,571.8
     - 89,375
     - 2,100, 1,709, 678, 294
   * - 06
     - no hub fence
     - -1,445.2
     - -1,298.1
     - 89,375
     - 1,099, 1,292, 494, 430
   * - 07
     - inclusive hub fence (dropped)
     - -6,609.8
     - -13,536.7
     - 89,375
     - 1,812, 1,962, 690, 313
   * - 08
     - write request registers left out of the fences
     - -812.8
     - -710.5
     - 89,375
     - 471, 930, 578, 449
   * - 09
     - read lane fenced at the hub centre (dropped)
     - -1,292.6
     - -1,021.2
     - 89,375
     - 704, 1,179, 442, 466
   * - 10
     - one-hot write buffer read select (dropped, 2,663 cells for no gain)
     - -1,173.7
     - -830.5
     - 92,038
     - 513, 930, 567, 406
   * - 13
     - final RTL and floorplan (commit b508959)
     - -945.1
     - -909.9
     - 89,989
     - 499, 936, 525, 409

The reset leaves its synchronizer through three register stages (root, region and unit), all of one depth, and the reset pins are false paths with the reason in the constraints. Recovery fell from -2,910 ps to -59.9 ps (``regs_rst_n`` to the core-alive synchronizer), and the register block left the list of worst paths. The fences' free lanes were the largest single step (01 to 02): without them port and repair buffers had no room along the fences, settled beside the PLL ring and in the hub, and the wires detoured.

Trial 13 has 33,281 flops and 1.4% SLVT cells, hold -8.0 ps on ``core_clk_out`` and -129.8 ps setup on ``hclk`` (``core_alive`` to ``ahb_hrdata[1]``). Its worst paths are the completion and response merges in the hub, the read distribution register (placed in the west strip, with 1.4 ns slews into the slices' ``rd_tag`` pins), the landing to issue registers of the media requests, the corridor to the write buffer's input register, the clear engine's counters and the fan-out of ``merge_rst_n``. Nothing can be placed in the channels or over the slices, so every channel crossing is about 152 um without a repeater. Timed again on the placement of trial 08 with the wire values of M4 and M5, the worst slack was -735.9 ps, and with those of M6 and M7 it was -603.2 ps, against -812.8 ps with the platform's values, so the estimate's wire values matter at this size and wait for a global route to be settled.

The same files, placed again from a clean synthesis with the placed report of commit fa7933c (M8 and M9 given their resistance), gave the same -945.06 ps, so placement repeats exactly at 4 threads, and the report's supply check found every VDD and VSS shape connected.
