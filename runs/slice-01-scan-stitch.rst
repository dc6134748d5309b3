slice-01: first placement of the partition
==========================================

The partition was synthesized at the default effort, floorplanned, given its grid, swapped to scan flops and placed, and its chains were stitched after global placement (``make placed-report``). Synthesis gave 26,982 cells, 9,128 of them flops, 4,709 um2 of cell area and 1.8% SLVT cells. The square core came out at 149.36 um, at 62% with the SRAMs counted. After placement the utilization was 66.9% and SLVT cells were 18.1% of the logic cells.

The floorplan check failed on the scan enable::

    scan_enable_widest_net: 46
    MISS: scan enable reaches 9276 of 9284 SE pins
    check_floorplan: FAIL, 1 misses

Repair had already built a buffer tree on ``scan_en`` during placement. The stitch took the net of the first flop's SE pin as the root of its own tree, which was a leaf of that tree, and moved every pin on it to two new buffers, the leaf buffer's output among them. One net was left with no driver and another with two, and eight SE pins hung below the undriven one.

The timing report also showed a chain that ended far from its port, since the serpentine order ran from the south edge upward:

.. list-table::
   :header-rows: 1

   * - end
     - start
     - slack (ps)
     - wire to the port (um)
   * - ``scan_out``
     - ``u_vcache.p2_plane``
     - -113.9
     - 243

In function ``scan_out`` carries the last flop of each chain, with 60% of the period as its output delay, so the chain must end beside its port.

The stitch now builds its tree only from the input pins on the port's own net, and builds none where repair already has. The chains are cut into four equal sectors by their angle seen from the scan ports, and each sector is walked from its far end toward the ports. The same netlist was placed again as slice-02:

.. list-table::
   :header-rows: 1

   * - figure
     - slice-01
     - slice-02
   * - floorplan check misses
     - 1
     - 0
   * - worst ``scan_out`` slack (ps)
     - -113.9
     - met, not among the 60 worst registers
   * - WNS (ps)
     - -270.0
     - -276.2
   * - TNS (ns)
     - -107.5
     - -108.5

Slack is an estimate, since paths through the SRAMs rest on their typical-only Liberty. Shift-mode timing was not run.
