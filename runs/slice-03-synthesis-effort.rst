slice-03: synthesis at high effort
==================================

The same sources were synthesized at the default and the high effort and compared by the synthesis estimate, then the high-effort netlist was placed.

.. list-table::
   :header-rows: 1

   * - figure
     - default effort
     - high effort
   * - estimate against 714 ps
     - missed by 318 ps
     - met by 1 ps
   * - cells
     - 27,138
     - 26,599
   * - flops
     - 9,131
     - 9,131
   * - cell area (um2)
     - 4,695
     - 4,750
   * - SLVT cells
     - 1.1%
     - 7.9%
   * - run time
     - 20 s
     - 65 s

High effort is now the setting in the synthesis script. Placed, the netlist gave:

.. list-table::
   :header-rows: 1

   * - figure
     - slice-02
     - slice-03
   * - WNS (ps)
     - -276.2
     - -145.3
   * - TNS (ns)
     - -108.5
     - -29.1
   * - hold (ps)
     - 18.6
     - 19.1
   * - placed utilization
     - 66.9%
     - 66.7%
   * - SLVT share of logic cells
     - 18.1%
     - 18.3%

The core is 149.58 um square, from (4,750 + 9,129) / 0.62 = 22,385 um2 before the scan swap. The floorplan check passed with chains of 2,282 and 2,283 flops.

The worst registers now (times in ps, distance in um):

.. list-table::
   :header-rows: 1

   * - end
     - start
     - slack
     - logic
     - buffers
     - wire
     - distance
   * - ``u_fill.mreq_addr``
     - ``u_put.state_q``
     - -145.3
     - 493.7
     - 177.1
     - 100.5
     - 125.3
   * - ``u_put`` chunk entries
     - ``u_vcache.p3_kind``
     - -125.0
     - 199.5
     - 359.4
     - 171.5
     - 70.3
   * - ``u_fill.iop_chunk``
     - ``u_put.state_q``
     - -91.4
     - 516.9
     - 38.4
     - 128.3
     - 115.4
   * - ``u_vcache.p2_plane``
     - meta SRAM ``rd_out``
     - -86.1
     - 291.2
     - 135.4
     - 84.6
     - 80.1
   * - ``u_reqq.wr_dep_valid_q``
     - dictionary SRAM ``rd_out``
     - -81.0
     - 382.8
     - 66.6
     - 52.4
     - 70.3

The paths from the pending-update table into fill and from the request queue's dependence logic still carry close to 500 ps of gates, and ``u_vcache.p3_kind`` reaches the 32 table entries through 360 ps of buffers. These need pipelining or copies of the register in the RTL, since repair after the clock tree is not expected to recover them. The SLVT share rose from 7.9% to 18.3% through the repairs of floorplan and placement, against the 25% limit, with the clock tree and routing repairs still to come.

A vectorless estimate of the supply drop on the placed design (every input toggling once in five cycles, 69 mW) gave 1.40% on VDD and 1.09% on VSS with the rails at the platform's wire resistance (70 ohm/um on M1, 46 on M2), over the partition's 0.8%. With the rail values of the platform's extraction rules read as ohm/um (31.3 and 29.7) it gave 0.50% and 0.45%, and 0.33% and 0.31% with the M5 straps at 1.8 um in place of 2.7. Which rail resistance the sign-off drop uses was not found, so the grid's margin is open until that check runs. The estimate rests on an assumed activity and on the typical-only SRAM power.

Slack is an estimate, since paths through the SRAMs rest on their typical-only Liberty. The clock tree, routing, shift-mode timing and the sign-off drop were not run.
