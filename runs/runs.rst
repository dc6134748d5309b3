Runs
====

Each row is a stage that a run of the partition ``zle_slice`` reached in the flow, at the slow corner (SS, 0.63 V, 100 C) with the constraints of the function mode, 5% derates on cells and nets and the setup and hold uncertainty included. Slack before the clock tree is taken with ideal clocks, and after it with the tree's own delays. Paths that start or end at an SRAM rest on its typical-only Liberty with a 10% derate, so every slack figure here is an estimate. Routing has not been run yet, so overflow and DRC count are not measured. Area is the placed standard-cell area, taps and repair buffers included, and leaves out the nine SRAMs (9,129 um2).

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 12 12 10 8 12 30

   * - run
     - stage
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - slice-01
     - placed
     - -270.0
     - -107.5
     - 18.4
     - not routed
     - not run
     - 5,793
     - `slice-01 <slice-01-scan-stitch.rst>`_
   * - slice-02
     - placed
     - -276.2
     - -108.5
     - 18.6
     - not routed
     - not run
     - 5,793
     - `slice-02 <slice-02-logic-depth.rst>`_
   * - slice-03
     - placed
     - -145.3
     - -29.1
     - 19.1
     - not routed
     - not run
     - 5,802
     - `slice-03 <slice-03-synthesis-effort.rst>`_
   * - slice-04
     - placed
     - -124.7
     - -20.1
     - 18.1
     - not routed
     - not run
     - 5,876
     - `slice-04 <slice-04-clock-tree.rst>`_
   * - slice-04
     - clock tree
     - -81.4
     - -39.8
     - 0.8
     - not routed
     - not run
     - 6,469
     - `slice-04 <slice-04-clock-tree.rst>`_
   * - slice-05
     - synthesized
     - not placed
     - not placed
     - not placed
     - not routed
     - not run
     - 5,793 (synthesis)
     - `slice-05 <slice-05-sizing.rst>`_
   * - top-01
     - floorplan
     - not placed
     - not placed
     - not placed
     - not routed
     - not run
     - not placed
     - `top-01 <top-01-unit-names.rst>`_
   * - top-02
     - placed
     - -6,778.6
     - -16,069.9
     - -8.0
     - not routed
     - not run
     - 22,451
     - `top-02 <top-02-free-placement.rst>`_
   * - top-03
     - placed
     - -18,137.3
     - -32,031.8
     - -8.0
     - not routed
     - not run
     - 24,679
     - `top-03 <top-03-unit-fences.rst>`_
   * - top-04
     - placed
     - -3,118.3
     - -11,641.1
     - -8.0
     - 967,478 tracks, unfinished
     - not run
     - 22,099
     - `top-04 <top-04-register-fences.rst>`_
   * - top-05
     - placed
     - -3,260.4
     - -12,957.9
     - -8.0
     - not routed
     - not run
     - 22,100
     - `top-05 <top-05-free-repeaters.rst>`_
   * - ci-01
     - placed
     - -160.4
     - -47.9
     - 15.9
     - not routed
     - not run
     - 7,021
     - `ci-01 <ci-01-clean-build.rst>`_
   * - ci-01
     - clock tree
     - -45.8
     - -22.5
     - 10.0
     - not routed
     - not run
     - 7,770
     - `ci-01 <ci-01-clean-build.rst>`_
   * - ci-01 (top)
     - placed
     - -8,431.6
     - -6,521.5
     - -8.0
     - not routed
     - not run
     - 23,018
     - `ci-01 <ci-01-clean-build.rst>`_
   * - ci-02
     - placed (both levels)
     - -160.4 (slice), -8,431.6 (top)
     - -47.9, -6,521.5
     - 15.9, -8.0
     - not routed
     - not run
     - as ci-01
     - `ci-02 <ci-02-ci-rehearsal.rst>`_
