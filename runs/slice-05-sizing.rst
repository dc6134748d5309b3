slice-05: sizing parameter
==========================

The slice RTL of the first full pass was synthesized with ``zle_pkg::SLICE_ENTRIES`` at the planned 32 and at 40, the top of the accepted range, with ``tools/synth.tcl`` at high effort and 4 threads. The timing estimates rest on the synthesis wire model and on the SRAMs' typical-only Liberty, so they are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - 32 entries
     - 40 entries
   * - cells
     - 27,242
     - 32,764
   * - flops
     - 9,379
     - 11,189
   * - SLVT share
     - 6.6%
     - 7.5%
   * - cell area (um2)
     - 4,820
     - 5,793

At 32 the slice is 8,800 cells short of the 36,000 that the specification plans, and every step of 2 entries adds about 1,380 cells. The nearest value to 36,000 in the accepted range is therefore 40, which leaves the slice 3,200 cells short. ``SLICE_ENTRIES`` is set to 40, giving 20 read and 20 write credits a slice. The larger tables add one level to the entry match and selection logic, whose slack is judged at placement.
