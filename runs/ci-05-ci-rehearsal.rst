ci-05: the CI command from a fresh clone, on the routed flows of both levels
==========================================================================

``.ci/run`` was run in a fresh clone of commit 066bc09 with an empty home folder and ``CI=true``, on 8 threads, while a whole sign-off of the slice and the top's flow ran beside it. It failed in the top's early sign-off, the last stage before the slack gate. Every earlier stage passed or failed only where ``signoff/pending`` lists it.

.. list-table::
   :header-rows: 1
   :widths: 44 12 44

   * - stage
     - time (s)
     - result
   * - function checks of the slice (lock, design, bench)
     - 1,016
     - OPEN: ``wbuf_miss`` fails at 0.656 (listed), every other bench item passes
   * - function checks of the top
     - not timed
     - OPEN: ``wbuf_miss`` (listed)
   * - slice synthesis, floorplan, placement, placed report
     - 242
     - floorplan and scan check passed; placed setup +23.95 ps, hold +21.28 ps
   * - slice clock tree, route, ECO and GDS, views
     - 262
     - no router DRC violation
   * - top synthesis, floorplan, placement, placed report
     - 448
     - passed, on the routed slice's views; placed setup -563.67 ps, hold +19.21 ps
   * - top channel and PLL ring checks
     - 33
     - three lane arms over 450 nets (522, 641, 630), listed as ``check_channels``; ring passed
   * - slice equivalence
     - 41
     - equivalent
   * - early sign-off of the top
     - 1,135
     - FAIL in ``exceptions``: the multicycle 0/-1 on ``core_clk_out`` and the false path from its falling edge matched no path in any mode

The window constraint of the forwarded clock, from top-12, was withdrawn in the next commit, and the port's output delay again only names the reference, as in ci-04. The slack gate, run by hand on this build with the pending list of that commit, passed. The slice's placed slack of +23.95 ps on 8 threads meets the placement target, so its pending row was removed.
