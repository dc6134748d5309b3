slice-02: failing paths after placement
=======================================

slice-02 placed the netlist of slice-01 with the corrected stitch. The floorplan check passed: four chains of 2,282 flops, a scan enable tree whose widest net has 46 loads, 194 pins on the south edge and 190 on the west edge, the dictionary SRAM 44.7 um from the port corner. Setup missed by 276.2 ps with a total of -108.5 ns, and hold held with 18.6 ps under ideal clocks.

The worst registers, from the layout tool's report of failing paths (times in ps, distance in um):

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
     - ``u_put.req_ptr_q``
     - -276.2
     - 542.4
     - 176.8
     - 176.9
     - 30.1
   * - ``u_vcache.p2_plane``
     - ``u_put.state_q``
     - -215.4
     - 506.5
     - 191.9
     - 121.0
     - 137.2
   * - ``u_fill.mreq_data``
     - ``u_put.state_q``
     - -197.3
     - 603.1
     - 122.4
     - 90.8
     - 148.7
   * - ``u_put.state_q``
     - ``u_put.state_q``
     - -144.6
     - 671.8
     - 32.9
     - 55.1
     - 5.5
   * - ``u_reqq.q_addr``
     - ``u_reqq.wr_issued_q``
     - -143.2
     - 628.1
     - 23.9
     - 82.8
     - 29.5

Most of the time is logic, not wire: 500 to 670 ps of gates against 689 ps of period after uncertainty, and one path inside the table (``u_put.state_q`` to itself) spans only 5.5 um. Synthesis had already said so. Its estimate missed the clock by 306 ps, and synthesis relaxes a clock missed that far for every path, so the netlist was built for a slower clock than 714 ps. The next run tried synthesis at high effort (slice-03).
