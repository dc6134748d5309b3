Runs
====

Each row is a stage that a run of the partition ``zle_slice`` (slice-NN) or of the top (top-NN) reached in the flow, at the slow corner (SS, 0.63 V, 100 C) with the constraints of the function mode, 5% derates on cells and nets and the setup and hold uncertainty included. Slack before the clock tree is taken with ideal clocks, after it with the tree's own delays, after routing with the flow's extraction, and in a sign-off row as the sign-off command measured it. Paths that start or end at an SRAM rest on its typical-only Liberty with a 10% derate, and the top's rest on the slice's views, so every slack figure here is an estimate. Overflow is the global route's, at the first routes and after repair, and DRC is the detailed router's count. Area is the placed standard-cell area, taps and repair buffers included, and leaves out the nine SRAMs (9,129 um2) unless the row says otherwise.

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
   * - slice-06
     - placed
     - -22.1
     - -0.04
     - not given
     - not routed
     - not run
     - 16,906 (with SRAMs)
     - `slice-06 <slice-06-pipelined-tables.rst>`_
   * - slice-07 (I)
     - sign-off
     - +33.1
     - 0.0
     - +10.2
     - 49, 42 gcell edges
     - 0
     - 8,355
     - `slice-07 <slice-07-route-signoff.rst>`_
   * - slice-07 (J)
     - GDS, views
     - +18.8
     - 0.0
     - +10.1
     - 353, 315 gcell edges
     - 0
     - about 8,466
     - `slice-07 <slice-07-route-signoff.rst>`_
   * - top-06
     - placed
     - -945.1
     - -909.9
     - -8.0
     - not routed
     - not run
     - not given
     - `top-06 <top-06-reset-tree-east-pins.rst>`_
   * - top-07
     - GDS (routing failed)
     - -2,132.7
     - -10,893
     - -20.3
     - 1,602,257 tracks
     - 1,104,599
     - not given
     - `top-07 <top-07-first-route.rst>`_
   * - top-08
     - global route (stopped on congestion)
     - -2,670.7 (clock tree)
     - -5,380.7
     - not given
     - 101,667 tracks
     - not run
     - not given
     - `top-08 <top-08-tree-global-route.rst>`_
   * - top-09
     - testbench only
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - not given
     - `top-09 <top-09-write-buffer-depth.rst>`_
   * - ci-03
     - slice final, top placed
     - +18.8 (slice), -789.6 (top placed)
     - 0.0, not given
     - +10.1, -8.0
     - not given
     - 0 (slice)
     - not given
     - `ci-03 <ci-03-ci-rehearsal.rst>`_
   * - ci-04
     - slice final, top placed
     - +18.8 (slice), -1,003.0 (top placed)
     - 0.0, -608.5
     - +10.1, -8.0
     - not given
     - 0 (slice)
     - not given
     - `ci-04 <ci-04-ci-rehearsal.rst>`_
   * - top-10
     - testbench and synthesis
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - 20,373.5 (synthesis)
     - `top-10 <top-10-write-buffer-drain.rst>`_
   * - top-11
     - placed
     - -1,089.7
     - -796.9
     - not given
     - not routed
     - not run
     - not given
     - `top-11 <top-11-placed-timing.rst>`_
   * - top-12
     - placed
     - -1,557.0
     - -719.4
     - -6.2
     - not routed
     - not run
     - not given
     - `top-12 <top-12-route-gds.rst>`_
   * - top-12
     - clock tree
     - -816.0
     - -207.3
     - not given
     - not routed
     - not run
     - not given
     - `top-12 <top-12-route-gds.rst>`_
   * - top-12
     - routed, after the ECO, one corner a session
     - -657.2
     - -954.6
     - -212.8
     - 20, 19
     - 0
     - not given
     - `top-12 <top-12-route-gds.rst>`_
   * - slice-08
     - placed, 3 threads
     - +24.0
     - not given
     - not given
     - not routed
     - not run
     - not given
     - `slice-08 <slice-08-clock-slew.rst>`_
   * - slice-08
     - GDS, after the ECO, 3 threads
     - +24.0
     - not given
     - +10.5
     - 271, 217 gcell edges
     - 0
     - 17,586 with SRAMs
     - `slice-08 <slice-08-clock-slew.rst>`_
   * - slice-09
     - gate-level runs only
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - not given
     - `slice-09 <slice-09-gate-level.rst>`_
   * - top-13
     - routed, after the ECO
     - -408.1
     - -462.0
     - -211.4
     - 50, 145 gcell edges
     - 0
     - not given
     - `top-13 <top-13-routed-head.rst>`_
   * - ci-05
     - slice final, top placed
     - +23.95 (slice placed), -563.67 (top placed)
     - not given
     - +21.28, +19.21
     - not given
     - 0 (slice)
     - not given
     - `ci-05 <ci-05-ci-rehearsal.rst>`_
   * - slice-10 (K)
     - sign-off
     - +26.9
     - 0.0
     - +10.1
     - not given
     - 0
     - 47,961 cells placed
     - `slice-10 <slice-10-signoff.rst>`_
   * - ci-06
     - slice final, top placed
     - not given
     - not given
     - not given
     - not given
     - not given
     - not given
     - `ci-06 <ci-06-landing.rst>`_
   * - top-14
     - sign-off, cut off
     - -408.1 (top-13 layout)
     - not given
     - not given
     - not given
     - not given
     - not given
     - `top-14 <top-14-first-whole-signoff.rst>`_
   * - top-15
     - routed, after the ECO
     - -396.8
     - -448.8
     - -239.2
     - 271 after repair
     - 0
     - not given
     - `top-15 <top-15-rebuild-signoff.rst>`_
   * - top-15
     - sign-off, not finished at landing
     - -390.7
     - not given
     - -1.6 (fast)
     - not given
     - not given
     - not given
     - `top-15 <top-15-rebuild-signoff.rst>`_
   * - top-16
     - testbench only
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - not given
     - `top-16 <top-16-write-buffer-entry-life.rst>`_
   * - top-17
     - placed (run 4)
     - -529.1
     - -436.2
     - -8.0
     - not routed
     - not run
     - not given
     - `top-17 <top-17-host-response-skid.rst>`_
   * - top-17
     - routed, after the ECO
     - -221.7
     - -554.7
     - -191.4
     - not read
     - 0
     - not given
     - `top-17 <top-17-host-response-skid.rst>`_
   * - top-19
     - routed, after the ECO
     - -263.0
     - -807.0
     - -266.8
     - 34,066, then 4,901
     - 0
     - 28,342 final
     - `top-19 <top-19-whole-signoff.rst>`_
   * - top-20
     - routed, after the ECO
     - -269.7
     - -676.9
     - -273.9
     - 33,288, then 4,711
     - 0
     - 28,196 final
     - `top-20 <top-20-scan-port-nets.rst>`_
   * - top-21
     - routed, after the ECO
     - not read
     - not read
     - not read
     - not read
     - not read
     - not given
     - `top-21 <top-21-scan-enable-supply.rst>`_
   * - top-22
     - routed, after the ECO
     - -269.7
     - -676.9
     - -273.9
     - 297 edges by 316 tracks, then 295 by 307
     - 0
     - not given
     - `top-22 <top-22-whole-signoff.rst>`_
   * - top-22
     - sign-off (drc stopped)
     - -239.9
     - -468.1
     - -22.7
     - 
     - not ended
     - 
     - `top-22 <top-22-whole-signoff.rst>`_
   * - top-23
     - routed, after the ECO
     - -203.9
     - -288.4
     - -145.7
     - 329 edges by 332 tracks, then 311 by 329
     - 0
     - not given
     - `top-23 <top-23-port-gates-shift.rst>`_
   * - slice-11
     - routed, after the ECO, SLVT tree
     - 13.8
     - 0
     - 8.7
     - not given
     - 0
     - not given
     - `top-24 <top-24-tree-insertion.rst>`_
   * - top-24
     - routed, after the ECO, tree by timing
     - -206.4
     - -664.2
     - -196.3
     - 264 edges by 276 tracks, then 229 by 243
     - 0
     - not given
     - `top-24 <top-24-tree-insertion.rst>`_
   * - top-24
     - routed, after the ECO
     - -97.8
     - -117.0
     - -137.1
     - 227 edges by 234 tracks, then 257 by 263
     - 0
     - not given
     - `top-24 <top-24-tree-insertion.rst>`_
   * - top-24
     - sign-off timing subset
     - -82.6
     - -91.6
     - -71.6
     - 
     - not run
     - 
     - `top-24 <top-24-tree-insertion.rst>`_
   * - slice-12
     - routed, after the ECO, with the repairs of top-25
     - 9.3
     - 0
     - 27.1
     - not given
     - 0
     - 17,568 (design area with the SRAMs)
     - `top-25 <top-25-repairs.rst>`_
   * - slice-12
     - sign-off subset
     - 14.2
     - 
     - 10.9
     - 
     - 
     - 
     - `top-25 <top-25-repairs.rst>`_
   * - top-25
     - routed, after the ECO
     - -141.3
     - -534.9
     - 4.4
     - not given
     - 0
     - 234,521 (design area with the macros)
     - `top-25 <top-25-repairs.rst>`_
   * - top-25
     - sign-off timing subset
     - -112.1
     - -399.7
     - -16.3
     - 
     - not run
     - 
     - `top-25 <top-25-repairs.rst>`_
   * - top-26
     - routed, after the ECO, constraints read after the extracted wires
     - -138.1
     - -457.6
     - not read
     - not given
     - 0
     - 
     - `top-26 <top-26-port-timing.rst>`_
   * - top-26
     - trial without hold repair on the global routes, sign-off timing subset
     - -108.4
     - -103.4
     - -17.5
     - 
     - not run
     - 
     - `top-26 <top-26-port-timing.rst>`_
   * - slice-13
     - routed, after the ECO, with the repairs of top-27
     - 22.3
     - 0
     - 19.3
     - not given
     - 0
     - 17,426 (design area with the SRAMs)
     - `top-27 <top-27-register-repairs.rst>`_
   * - slice-13
     - sign-off
     - 35.1
     - 
     - 18.9
     - 
     - 
     - 
     - `top-27 <top-27-register-repairs.rst>`_
   * - top-27
     - routed, after the ECO
     - -137.4
     - -314.2
     - 10.8
     - not given
     - 0
     - 234,619 (design area with the macros)
     - `top-27 <top-27-register-repairs.rst>`_
   * - top-27
     - sign-off timing
     - -139.8
     - -300.3
     - passes
     - 
     - not run
     - 
     - `top-27 <top-27-register-repairs.rst>`_
   * - slice-14
     - routed, after the ECO, with the dictionary answer of top-28
     - 11.4
     - 0
     - 22.1
     - not given
     - 0
     - 17,476 (design area with the SRAMs)
     - `top-28 <top-28-dictionary-answer.rst>`_
   * - slice-14
     - sign-off
     - 18.3
     - 
     - 19.7
     - 
     - 
     - 
     - `top-28 <top-28-dictionary-answer.rst>`_
   * - top-28
     - routed, after the ECO
     - -152.8
     - -183.1
     - 11.9
     - not given
     - 0
     - 234,346 (design area with the macros)
     - `top-28 <top-28-dictionary-answer.rst>`_
   * - top-28
     - sign-off timing
     - -179.0
     - -169.7
     - passes
     - 
     - 0 (sign-off drc passes)
     - 
     - `top-28 <top-28-dictionary-answer.rst>`_
   * - slice-15
     - placed, with the scan enable tree of top-29
     - 35.7
     - 0
     - 21.5
     - not routed
     - not run
     - 16,910 (design area with the SRAMs)
     - `top-29 <top-29-slice-scan-enable.rst>`_
   * - slice-15
     - routed, after the ECO
     - 12.6
     - 0
     - 21.5
     - not given
     - 0
     - 17,690 (design area with the SRAMs)
     - `top-29 <top-29-slice-scan-enable.rst>`_
   * - slice-15
     - sign-off
     - 21.2
     - 
     - 20.1
     - 
     - 
     - 
     - `top-29 <top-29-slice-scan-enable.rst>`_
   * - top-29
     - routed, after the ECO
     - -117.9
     - -208.2
     - -75.2
     - not given
     - 0
     - 234,461 (design area with the macros)
     - `top-29 <top-29-slice-scan-enable.rst>`_
   * - top-29
     - sign-off timing
     - -115.7
     - -196.1
     - -76.0
     - 
     - 0 (sign-off drc passes)
     - 
     - `top-29 <top-29-slice-scan-enable.rst>`_
