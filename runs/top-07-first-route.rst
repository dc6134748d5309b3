top-07: first route of the top to GDS
=====================================

The top was taken through the clock tree, global and detailed routing and the GDS merge to find what stops the flow, however far its timing stood from the target. It ran on the RTL before top-06 (synthesized at the start of that work, so its lane arms carry the traffic of ci-02), with the slice's clock-tree views, on 4 threads. These settings were given on the command line for this run only and are in no project file: a setup margin of -20 ns, no incremental repair, global routing allowed to end congested after 4 iterations, a detailed route limit of 2,100 s, and the routed database written ahead of the flow's stop on unrouted nets.

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - stage
     - result
     - time, peak memory
   * - placement
     - WNS -4,673 ps, TNS -15,025 ns, hold -8.0 ps, 68% utilization; every VDD and VSS shape connected
     - 8 min, 2.3 GB
   * - clock tree
     - core skew 37 ps, insertion 1.11 to 1.61 ns; slice clock pins at 1,210 to 1,219 ps with 422 to 490 ps inside each slice, against a mean of 1,636 ps at the port registers; PLL output 1.73 fF slow, 1.83 fF fast; ``core_clk_out`` hold +65.6 ps slow, +49.8 ps fast, setup -62 ps; hold -5.7 ps after 31,589 hold buffers
     - 3 min 20 s, 3.2 GB
   * - global route
     - 1,602,257 tracks over capacity (2,461,883 at first), 23% of the die
     - 4 min 44 s, 2.8 GB
   * - detailed route
     - stopped with nets unrouted and 1,104,599 violations
     - 16 min, 6.0 GB
   * - final timing (placement estimates on the routed database)
     - slow WNS -2,132.7 ps, TNS -10,893 ns, hold -20.3 ps; fast WNS -829.7 ps, hold -51.9 ps
     -
   * - GDS merge
     - written without the slice and PLL layouts
     - 1 min 20 s

The congestion map shows one band from the hub's east edge across the north of the east slice and its channel into the east strip, then along the strip. Over the slices only M7, which runs north to south, is free, so east to west traffic between the hub and the east strip has only the two 12 um channels (578 tracks each) and the north and south strips, against 7,524 nets on the east arm in this RTL. top-06 cut that arm to 409 nets, so the next route runs on its RTL.

The first tries of the clock tree grew it from ``ref_clk`` through the PLL's model arc (31,572 sinks, 24,492 buffers, 800 ps of skew), and the fences kept clock buffers out of the east strip (1.5 to 1.7 ns slews). Detaching the PLL's reference pin and the bypass mux's reference input during the tree, and removing the fences before it, cured both; the clock tree hooks now do so. Most of the 31,589 hold buffers sit on scan connections between neighbouring flops, whose clocks differ by up to 0.5 ns through 1.6 ns of tree with 5% derates.

The lock counter's seven flops close the last core chain. In function mode that gives a path from ``core_clk`` to the counter's scan input on ``ref_clk``, which misses by 1,012 ps at the slow corner and by 296 ps at the fast one. A function-mode false path on those scan inputs, or the counter left off the chains, is still to be chosen.

Sign-off, with a copy of the configuration pointed at this build: ``placement``, ``grid`` (with the feed points as power sources) and ``macros`` passed on the final DEF, ``antenna`` was not applicable, and ``routing`` was stopped after 58 minutes with 120,848 markers in its first tiles (shorts, end-of-line keep-out, cut spacing). Power, IR, DRC and LVS were not run.

A drop analysis on the placed database with every M9 strap as a source and an input activity of 0.2 gave 13.8 mV on VDD (2.20%) and 14.8 mV on VSS (2.35%), against the top's share of 1.2%, with the worst drop at the hub's east edge. Its cause was not found.
