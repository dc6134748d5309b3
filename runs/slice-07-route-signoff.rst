slice-07: routing, ECO, GDS and the first whole sign-off of the slice
=====================================================================

The slice was taken from placement through the clock tree, global and detailed routing, a scripted ECO on the routed database, the GDS merge and its hand-off views, on 4 threads. Overflow is counted in gcell edges over capacity, at the first global route and after repair. Timing figures before sign-off come from the flow's own extraction at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 6 36 14 24 10 10

   * - run
     - RTL and change
     - stage reached
     - WNS, TNS, hold
     - overflow
     - router DRC
   * - A
     - RTL of ci-02 (32,764 cells), the flow's 25% routing reserve on every layer
     - global route
     - -51.8 ps, -23.7 ns, met
     - 218, 166 (mostly M6)
     - not run
   * - B
     - reserve 15% on M5 and M6
     - detailed route
     - -48.5 ps at global route
     - 22, 19
     - 7 (4 M4 spacing at each meta SRAM's first read data pin, under the plane SRAM)
   * - C
     - meta SRAM not mirrored
     - floorplan stopped: the SRAMs snapped 24 nm apart
     -
     -
     -
   * - D, E
     - 0.048 um and 0.096 um between a column's SRAMs
     - detailed route
     -
     - 29, 24 and 24, 26
     - 6 SRAM-to-SRAM spacing, and 0
   * - F
     - 2.16 um (two row halos) between a column's SRAMs
     - detailed route
     - -55 ps at global route
     - 11, 13
     - 0
   * - G
     - pipelined RTL of slice-06 (34,597 cells)
     - GDS, views
     - -21.0 ps routed, -9.4 ps and -0.32 ns after the ECO, hold +10.1 ps
     - 36, 48
     - 0
   * - I
     - 35,032 cells; whole sign-off run
     - GDS, views, sign-off
     - +30.6 ps routed, +30.5 ps after the ECO, TNS 0, hold +10.2 ps (1,331 hold buffers)
     - 49, 42
     - 0
   * - J
     - RTL of commit 3ec37ee (35,656 cells), a buffer at every output port
     - GDS, views
     - +18.8 ps, TNS 0, hold +10.1 ps
     - 353, 315
     - 0

Run I took 6 minutes 41 seconds from synthesis to views (placement 55 s, clock tree 51 s, global route 44 s, detailed route 30 s, ECO 41 s, final report 13 s, GDS merge 20 s). Its placed cell area is 8,355 um2 and its utilization 70.7%. The final netlist of run J proves equal to the RTL with ``scan_en`` held low in 21 s, and its synthesized netlist in 20 s.

The overflow is never zero. Every edge over capacity is one track over and has free tracks beside it, and detailed routing closes clean in every run. The hot spots are on M6 over the SRAM columns at the inner ways' pin edges, and with the RTL of run J, about 600 cells larger, at the north end of the west logic channel, where the two west ways' plane read pins face each other. A reserve of 10% on M6 hides the overflow but made the router's estimate of what detailed routing can fill worse, so it was not taken.

Sign-off of run I (``signoff run signoff/zle_slice.toml -j 4``) took 108 minutes, 21 of them in DRC, and ended in SIGNOFF FAIL.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - result
     - checks and causes
   * - passed
     - lock, size, placement, grid, structure, design, lvs, drc (no marker beyond the stock cells' own), equiv, parasitics, corners, rtl, crossings, routing (no violation), power (69.6 mW), ir (0.20% against 0.8%), macros, exceptions, constrained, sdc
   * - slack
     - every item passes, at +33.1 ps setup and +10.2 ps hold; the check failed only on the pending row of slice setup slack, which no longer matched a failure
   * - electrical
     - ``port_buffers``: ``scan_out[2]`` and ``scan_out[3]`` shared a net with logic, since the stitch joins each scan output to its chain's last flop. The clock-tree hook now gives every output port its own buffer (run J), not yet through sign-off.
   * - clocks
     - clock pin slew 61.5 ps at the typical corner against 60, on 2 pins of ``u_fill``, from the tree's leaf clusters
   * - bench
     - ``wbuf_miss`` at 0.608 (listed); ``first_access`` read 0x0badf00d at register 0x124, on RTL that was changing between the run's steps; the ``workload`` row no longer matched a failure
   * - coverage, mutants
     - not run, since a bench run fails
   * - gatesim
     - none of 20 runs passed: each stopped at an assertion in ``zle_alloc.sv`` line 139, with the synthesized netlist as well as the final one. A second run of the check alone, on run J's netlists with matching sources, failed every run of both netlists at power-on the same way, with ``host_req_ready`` high and media requests during the core reset, which comes from the core reset's distribution stages starting in any state (DR-20).
   * - record
     - no row of ``zle_slice`` in ``runs/signoff.csv``, which a ``--record`` run writes

Three faults that an earlier run of some checks found were fixed before run I, which confirmed each fix: 103 slew misses on the ``scan_en`` tree, a hold miss of -8.8 ps on ``scan_in[0]`` in shift mode, and a net that kept the name ``scan_out[0]`` after the stitch and was written to Verilog as that port with two drivers, which failed ``structure`` and made 164 registers differ in ``equiv``.
