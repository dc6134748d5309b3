top-05: repeaters released from the fences
==========================================

top-04's placement was repaired again with every buffer or inverter that drives a cell outside its fence taken out of the fence, after global placement and again after repair, so that legalization would leave repeaters where repair put them. 5,587 repeaters of the timing-driven placement and 1,841 of repair were released.

Timing did not improve:

.. list-table::
   :header-rows: 1

   * - figure
     - top-04
     - top-05
   * - WNS (ps)
     - -3,118.3
     - -3,260.4
   * - TNS (ns)
     - -11,641.1
     - -12,957.9
   * - violating endpoints
     - 7,730
     - 12,531
   * - east strip utilization (%)
     - 39.5
     - 35.6

The worst path of top-05 runs through 1.7 ns of merge logic before it reaches the long nets toward ``u_merge.route_queue`` in the hub, so the depth of the merge between the east strip and the hub, not the repeaters alone, sets the slack. The release was dropped from the flow, and top-04's settings stand.
