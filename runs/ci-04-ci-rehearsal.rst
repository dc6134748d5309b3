ci-04: the CI command from a fresh clone, with the top's reset pins bounded
==========================================================================

``.ci/run`` was run in a fresh clone of commit 19c0ac8 with an empty home folder and ``CI=true``, on 8 threads. It took 47 minutes and passed: every stage passed or failed only where ``signoff/pending`` lists it.

.. list-table::
   :header-rows: 1
   :widths: 44 12 44

   * - stage
     - time (s)
     - result
   * - function checks of the slice (lock, design, bench)
     - 662
     - OPEN: ``wbuf_miss`` fails (listed), every other bench item passes
   * - function checks of the top
     - 642
     - OPEN: ``wbuf_miss`` fails (listed), every other bench item passes; ``rtl_simulation_s`` 25.1
   * - the flow checks on their bad cases
     - 2
     - each failed, as it must
   * - slice synthesis, floorplan, placement, placed report
     - 143
     - floorplan and scan check passed; placed setup -36.8 ps, hold +19.9 ps
   * - slice clock tree, route, ECO and GDS, views
     - 195
     - no router DRC violation
   * - top synthesis, floorplan, placement, placed report
     - 322
     - passed, on the routed slice's views; placed setup -1,003.0 ps, hold -8.0 ps
   * - top channel and PLL ring checks
     - 21
     - channel arms listed as ``check_channels``; ring passed
   * - slice equivalence
     - 36
     - equivalent
   * - early sign-off of both levels
     - 808
     - PARTIAL at both levels, with lock, placement, exceptions, constrained and sdc passed

The top's placed setup slack fell from -789.6 ps (ci-03) to -1,003.0 ps. The worst path now runs from a slice's response outputs through the response distribution logic to ``u_dist.el_value``, with three wire segments of 140 to 180 ps, and the asynchronous group shows -296 ps from ``u_clkgen.u_lock_ref_sync`` to ``u_regs.u_core_alive_sync``. Both figures stand in ``signoff/pending`` under ``zle_top:slack:setup/*``.
