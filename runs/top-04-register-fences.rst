top-04: fences for the registers that the data flow places
==========================================================

The fences now hold registers, with the logic that feeds only them, and the logic of the free units follows its nets. Four fences were set: the write buffer and the media port registers in the east strip, the corridor stages above the hub, the host port registers (write data stage 1, read request, response and completion output registers) in a 25 um band along the west edge, and the register block and clock generation in the west half of the south strip. The slots were also put on the track grid of the slices' pins, which leaves every channel at 11.93 to 11.98 um, and the bump feed points for sign-off were written from the grid. The slice views are the estimates of top-01.

Utilization of the row area by region:

.. list-table::
   :header-rows: 1

   * - region
     - cells
     - cell area (um2)
     - row area (um2)
     - utilization (%)
   * - west strip
     - 21,098
     - 2,780
     - 23,363
     - 11.9
   * - north strip
     - 29,508
     - 3,083
     - 25,376
     - 12.1
   * - east strip
     - 32,911
     - 6,637
     - 16,817
     - 39.5
   * - south strip
     - 9,964
     - 1,018
     - 15,118
     - 6.7
   * - hub
     - 60,541
     - 8,582
     - 22,910
     - 37.5

Cells include taps, end caps and repair buffers. The PLL ring check passed (no cell in the ring, only the two PLL supply straps over it), and every slice edge carries 190 or 194 pins. The arms between two slices carry 345 to 385 nets and those beside the hub 190 to 194, but the four arms that take the lanes between the hub and the strips fail::

    nets arm (0, 0)-(0, 1): 1200
    nets arm (0, 2)-(1, 2): 1465
    nets arm (1, 0)-(2, 0): 1155
    nets arm (2, 1)-(2, 2): 1768
    check_channels: FAIL, 4 misses

The east lane is the largest because the merge's route queues toward the slices sit in the hub and hold whole lines (``u_merge.route_queue`` is 567 bits an entry), so both media ports' response lines cross from the east strip into the hub, where the plan has 64-bit beats. The other lanes count every net between the hub and logic that the free placement put in a strip. The count takes each net between a strip and the hub through the arm that the plan gives that strip's lanes, and does not credit M7 over the slices, which north and south lanes could take.

Placed timing at the slow corner, with ideal clocks:

.. list-table::
   :header-rows: 1

   * - group
     - worst path
     - slack (ps)
   * - ``core_clk``
     - ``u_ingress.u_w2`` (corridor) to a write buffer entry (east strip)
     - -3,118.3
   * - ``core_clk``
     - ``u_slice_7/scan_out[0]`` to ``scan_out[28]``
     - -2,298.2
   * - recovery
     - ``u_clkgen.u_lock_ref_sync`` (``ref_clk``) to the clear of ``slice_rst_n[3]``
     - -1,754.3
   * - PLL lock bound
     - ``u_clkgen.u_pll/lock`` to ``u_regs.u_lock_sync``
     - -730.6
   * - ``hclk``
     - ``u_regs.pll_cfg[2]`` to ``ahb_hrdata[2]``
     - 87.3

WNS is -3,118.3 ps and TNS -11,641.1 ns, with 7,730 endpoints and slew limits missed. The worst paths show drive 2 and 3 buffers behind nets of 60 to 100 fF. Repair puts a new buffer in the fence of its driver, so the repeaters of a net that leaves a fence are legalized back inside it, and detailed placement moved cells by up to 219.7 um. Releasing them was tried in top-05.

Global routing of this placement (M2 to M7, 25% adjustment, before the clock tree and with ``scan_en`` still one net of 14,412 pins) was stopped in its second round of repair. The first routes were short of 1,483,656 tracks on 607,914 gcell edges, and after the first and second rounds 980,364 and 967,478 tracks remained short.

No congestion map was written, so where the overflow lies was not found. The slack and overflow figures rest on the slice's budget view and abstract and are estimates.
