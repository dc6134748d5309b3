top-02: placement with only the east strip and the corridor fenced
==================================================================

The netlist with unit paths (top-01) was placed with two fences: the write buffer and the media port registers, with the logic that feeds only them, in the east strip, and the second stage of the host write data and the media read data toward the host in the corridor above the hub. Every other cell was left to follow its nets. The slice views are the estimates of top-01.

The units did not go where the plan puts them. The host output register sat in the north strip, 160 um in from the host pins, and the register block sat in the hub:

.. list-table::
   :header-rows: 1

   * - cells
     - median x (um)
     - median y (um)
     - plan
   * - ``u_ingress.u_w1`` (host write data, stage 1)
     - 4.0
     - 495.4
     - west strip, at the pins
   * - ``u_expand.u_out`` (host output register)
     - 160.7
     - 535.7
     - west strip, at the pins
   * - ``u_regs``
     - 316.6
     - 223.8
     - south strip
   * - ``u_dist``
     - 240.7
     - 288.6
     - hub

The west strip was 2.8% full. With logic of the hub spread over the strips, the channel count (``scripts/check_channels.py``) found three arms far over their limit, the lanes between the hub and the north, south and east strips::

    nets arm (0, 2)-(1, 2): 1428
    nets arm (1, 0)-(2, 0): 2199
    nets arm (2, 1)-(2, 2): 2047
    check_channels: FAIL, 3 misses

The slice edges themselves carried 190 and 194 pins, and the arms between two slices 378 to 385 nets. Placed timing at the slow corner was WNS -6,778.6 ps and TNS -16,069.9 ns, on a path from the merge's port credits through the pick logic, whose nets ran between the hub and the east strip. The fences were then extended to every unit (top-03).
