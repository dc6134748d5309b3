top-24: a shorter core clock tree, at both levels
=================================================

The port paths of top-23 could not meet setup and hold at once: the input and output delays count from the reference register's late clock arrival, the capture from the port register's early one, and the 5% derates take about a tenth of the tree's insertion from each side of the 65% host budget (top-23). This run shortens the tree. Changes, each with its reason:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - change
     - reason
   * - tree buffers in SLVT at both levels (``CTS_BUF_LIST``), with ``BUFx16f`` at the top
     - the RVT tree put the top's registers about 1.39 ns after the PLL at the slow corner, and the slice's about 0.47 ns after its clock pin
   * - the core clock gate becomes ``ICGx4_ASAP7_75t_SL`` at the floorplan (``CORE_GATE_CELL``)
     - the RTL's ``ICGx2`` in RVT took 140 to 166 ps with the whole core tree behind it
   * - a buffer halfway between the trunk's last buffer and the gate (``TRUNK_END_CELL``)
     - the trunk ended at the hub's corner, about 150 um from the gate and its synchronizers, and the slew of that wire (242 ps at the gate in one trial) slowed the gate
   * - the top's tree built with ``-no_timing``
     - built by timing on the new placement, the tree put every sink at least 1,048 ps after the gate's input, up to 46 buffers deep, with about 25 single-load buffers on each way; without timing the same placement gave 545 to 856 ps
   * - ``zle_dist``: ``host_cmp_ready`` selects between two completion counts made ahead of it
     - the worst setup path of top-23's sign-off ran from ``host_cmp_ready`` through the count's adder into ``cmp_count`` (-199.1 ps)

Trial trees
-----------

Clock tree synthesis alone, on the placed top of top-23 (first five rows) and of this run (last two), with the slow corner's libraries and placement parasitics, in scratch sessions outside the flow. Arrivals count from the clock's source at ``ref_clk``.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - tree
     - core gate output (ps)
     - slice clock pins (ps)
     - register mean (ps)
     - hold buffers
   * - top-23 as built: RVT buffers, ``ICGx2`` RVT
     - 538
     - 894 to 919
     - 1,392
     - 20,553
   * - SLVT ``BUFx12``, ``BUFx8``, ``BUFx4``
     - 427
     - 645 to 650
     - 1,103
     - 16,625
   * - and ``BUFx16f`` SLVT, ``ICGx4`` SLVT
     - 380
     - 493 to 501
     - 949
     - 15,934
   * - and the trunk end buffer
     - 374
     - 476 to 497
     - 943
     - 18,856
   * - and the slice's SLVT views
     - 393
     - 657 to 662
     - 957
     - 17,432
   * - this run's placement, tree by timing
     - 376
     - 1,177 to 1,187
     - 1,469
     - 16,819
   * - this run's placement, ``-no_timing``
     - 378
     - 637 to 654
     - 950
     - 16,217

On this run's placement without timing, ``-load_ratio 1.2`` gave a later mean (974.9 ps) and ``-max_skew 40`` the same tree as 25. ``-distance_between_buffers 80`` changed nothing on the trunk, whose buffers can stand only in the channels, and ``-sink_clustering_size 40`` gave more hold buffers (15,768) for no gain; neither is kept. With the slice's SLVT views the slices' pins move later by as much as the slice gained, since the top's own registers now set the tree's length.

Slice
-----

The slice was rebuilt from its placed database with the SLVT tree (``make final LEVEL=zle_slice`` on 8 threads, 2 minutes 10 seconds from the clock tree). Its own figures after the ECO: setup +13.8 ps, hold +8.7 ps (+24.0 ps and +10.5 ps before). Its views give a clock tree path of 276 to 307 ps at the slow corner, against 438 to 515 ps. The own clock tree check reads 247.1 to 282.0 ps, skew 34.9 ps with the SRAM clock pins and 27.9 ps without (42.1 ps before), and utilization 69.2% after routing, which passes the check's 70%.

A whole sign-off of the slice on this layout (``signoff run signoff/zle_slice.toml -j 4``, started in the work tree) had reported, when this record was written: placement, size, grid, structure, design, lvs, crossings, equiv, slack (36 of 36 items), corners, power, routing, exceptions, constrained, clocks, sdc and ir pass; bench open, 14 of 15 items, on ``wbuf_miss`` (0.656). The rest had not reported.

Layout
------

The top was built from synthesis in a work tree on 8 threads with the new slice (23 minutes 40 seconds), first with the tree by timing, then again from the clock tree with ``-no_timing`` (10 minutes 36 seconds). Figures are the flow's own at the slow corner in function.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - figure
     - top-23
     - this run (``-no_timing``)
   * - synthesis
     - 93,958 cells
     - 94,031 cells, 34,308 registers
   * - hold buffers at the tree
     - 20,553
     - 16,217
   * - global route
     - 329 edges over the adjusted capacity by 332 tracks, 311 by 329 after repair
     - 227 edges by 234 tracks, 257 by 263 after repair, all with free tracks
   * - detailed route
     - 0 violations, 0 after the ECO
     - 0 violations, 0 after the ECO
   * - after the ECO
     - WNS -203.9 ps, TNS -288.4 ns, hold -145.7 ps
     - WNS -97.8 ps, TNS -117.0 ns, hold -137.1 ps at the forwarded clock
   * - worst setup
     - ``host_cmp_ready`` into ``u_dist.cmp_count[2]``
     - ``host_wr_data[151]`` into ``u_ingress.u_w1``, a pin register
   * - tree by timing, after the ECO
     -
     - WNS -206.4 ps, TNS -664.2 ns, hold -196.3 ps

A trial ECO with ``repair_design`` ahead of the setup repair, for the slew misses below, found 51 slew violations and 199 long wires on the routed top, inserted 211 buffers and resized 197 cells; after its detailed route (0 violations) setup was -135.5 ps and TNS -140.8 ns, 38 ps worse than without it, so the ECO stays as it was and the slew misses stay listed.

Own checks
----------

On the same build: the PLL ring check passes on the placed and on the routed top, the router DRC check finds 0 violations at both levels, the slice's floorplan check passes, the slack gate lists every placed miss (top -539.8 ps setup and -8.0 ps hold placed, before the tree), and the channel check fails on three lane arms (486, 644 and 579 nets against 450). The clock tree check fails at both levels and utilization passes at both (see the slice section; top 63.3%).

Flat timing
-----------

``make flat-timing`` on this build, both levels on extracted parasitics.

.. list-table::
   :header-rows: 1
   :widths: 16 16 17 17 17 17

   * - corner
     - mode
     - setup WNS (ps)
     - setup TNS (ns)
     - hold WNS (ps)
     - hold TNS (ns)
   * - slow
     - func
     - -90.0
     - -104.6
     - -129.3
     - -2.6
   * - slow
     - shift, capture
     - 1,370.2
     - 0
     - -129.8
     - -2.2
   * - fast
     - func
     - 46.7
     - 0
     - -96.4
     - -25.8
   * - fast
     - shift, capture
     - 1,262.7
     - 0
     - -95.5
     - -22.1

Setup misses are host inputs into their pin registers (``host_wr_data`` into ``u_ingress.u_w1``, -90.0 ps), through the hold buffers that the fast corner asks for. The worst hold is the forwarded clock ``core_clk_out`` (-129.3 ps), then ``host_cmp_ready`` into ``u_dist`` (-72.2 ps).

Sign-off timing subset
----------------------

``signoff run signoff/zle_top.toml --only slack,electrical,clocks -j 4`` in the work tree, beside the slice's whole run.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - checks
     - result
   * - slack
     - 40 of 49 items. Setup -82.6 ps slow (1,878 endpoints, 91.6 ns in all), -2.0 ps typical (6 endpoints), none fast; hold -71.6, -62.4 and -60.9 ps in function, -75.4, -62.8 and -62.6 ps in shift, host inputs into their pin registers. Output setup passes (``core_rst_n_out``, -74.2 ps in top-23), and its pending row is removed
   * - electrical
     - 7 of 13 items: 12 slew misses at the slow corner, 9 typical, 7 fast, at the scan-enable pins of the write buffer's staging register gates and the merge stage's (worst 0.550 ns against 0.32 ns)
   * - structure, equiv, rtl, crossings, placement, macros
     - pass: 7 of 7, 6 of 6, 6 of 6, 12 of 12, 4 of 4 and 11 of 11 items, in a second subset run (``-j 4``, 18 minutes)
   * - clocks
     - not reported when this record was written: its constraint audit sessions were still running after 75 minutes
