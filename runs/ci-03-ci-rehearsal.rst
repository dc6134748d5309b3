ci-03: the CI command from a fresh clone, with the slice routed
===============================================================

``.ci/run`` was run in a fresh clone of commit ee0a2dd with an empty home folder and ``CI=true``, on 8 threads. It took 52 minutes and failed in the top's early sign-off, as below. Every earlier stage passed or failed only where ``signoff/pending`` lists it.

.. list-table::
   :header-rows: 1
   :widths: 44 12 44

   * - stage
     - time (s)
     - result
   * - function checks of the slice (lock, design, bench)
     - 714
     - OPEN: 12 of 13 bench items; ``wbuf_miss`` listed
   * - function checks of the top
     - 686
     - OPEN: 13 of 14 bench items; ``wbuf_miss`` listed
   * - the flow checks on their bad cases
     - 2
     - each failed, as it must
   * - slice synthesis, floorplan, placement, placed report
     - 166
     - floorplan and scan check passed; placed setup -36.8 ps, hold +19.9 ps
   * - slice clock tree, route, ECO and GDS, views
     - 216
     - no router DRC violation; +18.8 ps setup and +10.1 ps hold after the ECO, as in run J of slice-07
   * - top synthesis, floorplan, placement, placed report
     - 354
     - passed, on the routed slice's views; placed setup -789.6 ps, hold -8.0 ps; every VDD and VSS shape connected
   * - top channel check
     - 8
     - 605, 697 and 467 nets on three lane arms, listed as ``check_channels``
   * - top PLL ring check
     - 19
     - passed
   * - slice equivalence, synthesized and final netlists
     - 37
     - both equivalent
   * - early sign-off of the slice
     - 343
     - PARTIAL, with lock, placement, exceptions, constrained and sdc passed
   * - early sign-off of the top
     - 929
     - FAIL in ``constrained``

The top's constraints had cut the reset pins and the paths from ``ref_clk`` to ``hclk`` with false paths. The sign-off check wants every crossing bounded by ``set_max_delay -ignore_clock_latency`` and every asynchronous input given one, and a false path overrides the bound. The constraints of the next commit bound ``rst_n`` and ``hresetn`` by their domains' periods and the paths from ``ref_clk`` to ``hclk`` by the core period, each with no hold check, as ci-02 had them.

The slice's placed setup slack of -36.8 ps is 0.8 ps beyond the placement target and stands in ``signoff/pending`` as ``placed_slack_zle_slice``, since routing closes it. The figures of the slice's layout are equal to those of run J of slice-07, which ran on 4 threads.
