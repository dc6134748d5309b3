slice-10: whole sign-off of the slice on the flow of slice-08
=============================================================

Run K is ``signoff run signoff/zle_slice.toml -j 5`` on commit b583379, with the slice built by the flow of slice-08 (SRAM clock buffers, setup repair at placement, output port nets kept) in the build of top-13, whose final stage copied its DEF, GDS and netlist to the hand-off folder. It took 113 minutes beside other runs and ended in SIGNOFF OPEN: 23 checks passed, and the five open ones are all listed in ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - check
     - result
   * - passed
     - lock, placement, size, grid, structure, design, lvs, crossings, equiv, rtl, routing, electrical, parasitics, slack, corners, macros, power, ir, drc, exceptions, clocks, constrained, sdc
   * - bench
     - 12 of 13 items; ``wbuf_miss`` fails at 0.6560 with 16.2% of real writes missing
   * - coverage, mutants
     - not measured, since ``wbuf_miss`` fails
   * - gatesim
     - 18 of 20 items; ``wbuf_miss`` fails on each netlist at its rate, and every other run passes from three random starts and from all ones
   * - record
     - no row is written until a whole run passes

.. list-table:: Figures of run K
   :header-rows: 1
   :widths: 40 60

   * - figure
     - value
   * - setup slack, function mode
     - +26.9 ps slow, +128.7 ps typical, +158.7 ps fast
   * - hold slack, function mode
     - +22.6 ps slow, +16.7 ps typical, +10.1 ps fast
   * - clock tree
     - latency 411 ps at the slow corner, skew 41.5 ps, clock pin slew 36.2 ps, port register skew 15.9 ps
   * - static IR drop
     - 1.46 mV, 0.21%
   * - power
     - 69.6 mW, 60.6 mW of it in the SRAMs (an estimate from their Liberty)
   * - DRC
     - no violation
   * - cells
     - 35,656 synthesized, 47,961 placed; utilization 70.2%

Paths and power that touch the SRAMs rest on their typical-only Liberty and are estimates. The slice's clock pin slew and output port buffers, which failed in run I of slice-07, pass.
