top-01: first floorplan of the top
==================================

The top was synthesized with the eight slices as black boxes, taking the slice's timing from a budget view (inputs due at 40% of the period, outputs valid at 40%), and floorplanned against an abstract written from the slice's placed DEF (151.557 um square, its 384 pins where its pin script puts them). Both views are stand-ins until the slice's own views exist, so every figure of this run is an estimate. Synthesis gave 84,652 cells, 30,878 of them flops, 15,328 um2 of cell area and 1.5% SLVT cells, against the 40,000 cells and 12,586 flops counted bottom-up in the plan (Sizing).

The floorplan, the PLL with its ring, the channels and the grid were built as intended. The PLL ring check passed on the floorplan's DEF::

    cells_in_ring: 0
    pll_nets: 13
    shapes_over_ring: 2
    check_pll_ring: PASS, 0 misses

The two shapes over the ring are the ``VDDPLL`` and ``VSSPLL`` straps, which cross its north side straight from their pins.

Two faults stopped the run. The scan swap refused the 41 flops with an asynchronous reset (reset synchronizer stages and the reset distribution registers), because it matches ``SCAN_EXCLUDE`` only against the flops that it can swap. A local copy that checks the exclusions first was used from then on. Global placement then had to put every cell that no fence named into the row area that no fence covered: 6,268 um2 of cells in about 6,340 um2 of rows, a utilization of 98.8%.

The placer keeps every cell out of a fence that does not name it. In the flat netlist only registers carried their unit's name, so the fences, which covered the strips and the hub, held the registers alone, and their logic had almost nowhere to go.

The top is now synthesized with its modules kept for naming only, still optimized across their borders, and written flat with the module path on every cell, so that a fence can hold a unit's logic as well as its registers. That netlist had 84,173 cells, 30,885 flops and 15,333 um2, and missed the clock by 88 ps at synthesis (56 ps before).
