top-22: the top of top-20 rebuilt in the project's checkout, its sign-off, flat timing and hand-off
====================================================================================================

The slice and the top were built from synthesis on the sources of commit 73194e1, which are those of top-20 (``make LEVEL=zle_top THREADS=8 final``, 22 minutes 44 seconds with the slice rebuilt). The flow's figures equal top-20's to the hundredth of a picosecond: WNS -269.65 ps, TNS -676.9 ns and hold -273.94 ps at the forwarded clock after the ECO, no router DRC violation in the first route or the ECO's, and 297 gcell edges over the adjusted capacity by 316 tracks at the first global route (295 by 307 after repair), all with free tracks. Synthesis gave 93,881 cells.

Sign-off
--------

``signoff run signoff/zle_top.toml -j 6`` was started at 01:59 UTC. Beside it ran the flat timing and hand-off below, a build of the top to placement and to the clock tree in two work trees on 4 threads, the top of top-23 to GDS on 4 threads with its scan shift simulations, and two sign-off subsets on that build. No run was stopped by the memory limit. At 04:52 the drc check had cut the die into 744 windows and finished 150 of them in two and a half hours, about one window a minute, so it would have needed another eight to ten hours. The run was stopped there, and the checks that it had not reported were started as a subset on the same layout (``--only macros,routing,ir,clocks,sdc,constrained,exceptions,levels,goals,faults,record,lvs -j 6 --out build/so_top22_rest``). drc was not run to its end.

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 64

   * - check
     - result
     - time (s)
     - finding
   * - lock, size, design, structure, placement
     - pass
     - 0 to 2,090
     - structure 7 of 7 with the scan port nets of top-20
   * - equiv
     - pass
     - 4,082
     - compared with ``scan_en`` and ``scan_mode`` at 0 and the scan outputs left out
   * - coverage, mutants
     - open
     - 5,961, 7,552
     - stop on ``wbuf_miss``, as listed
   * - bench
     - open
     - 6,727
     - 14 of 15, ``wbuf_miss`` at 0.6560 with 0.162 of real writes missing, as listed
   * - rtl, crossings, grid
     - pass
     - 7,212, 7,697, 8,418
     - crossings 13 of 13, grid 11 of 11 with the committed feed points
   * - gatesim
     - open
     - 7,904
     - 20 of 22, ``wbuf_miss`` on both netlists, as listed
   * - electrical
     - open
     - 8,703
     - 7 of 13: 23 slew misses at the slow corner, most on scan-enable leaves at the east strip's clock gates (worst 0.564 ns against 0.32 ns); the row is now written to these figures
   * - parasitics, corners, power
     - pass
     - 8,708 to 9,056
     - 
   * - slack
     - fail
     - 8,718
     - 31 of 48; unlisted: core_rst_n_out's output setup (-42.3 ps slow), and in shift the removal from the lock counter into ``reset_root_n`` (-798.1 ps slow) and the hold at ``scan_out[34]`` (-683.2 ps slow); listed: setup -239.9 ps, hold -22.7 ps at host inputs, recovery -28.6 ps
   * - drc
     - not ended
     - 
     - 150 of 744 windows in 2.5 hours
   * - macros
     - pass
     - 3,476
     - 11 of 11, in the subset run
   * - routing, ir, clocks, sdc, constrained, exceptions, levels, goals, faults, record, lvs
     - not reported
     - 
     - the subset run had not reported them after 1 hour 55 minutes, with the constraint audits of each mode at about 45 minutes of CPU, and it was stopped to land the results

The two shift misses are the flat timing's findings below, and top-23 removes both. The output setup miss has a row now. The forwarded clock, which the flow and the flat timing report at -273.9 and -197.6 ps, is not timed as data by the sign-off, and the hold row is written to the sign-off's own figures.

Flat timing
-----------

``make flat-timing`` (2 minutes 46 seconds on 4 threads) timed the top with its eight slice copies expanded, each level's netlist and SPEF written from its final database.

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
     - -247.5
     - -542.5
     - -197.6
     - -2.8
   * - slow
     - shift
     - 3,022.4
     - 0
     - -803.2
     - -4.3
   * - fast
     - func
     - -12.2
     - -0.1
     - -108.7
     - -5.6
   * - fast
     - shift
     - 3,238.2
     - 0
     - -459.7
     - -6.3

Function setup misses at the hub's write credit count (``u_dist.wr_credits[38]`` to ``[39]``) and from ``host_rsp_ready`` into the host output register's clock gates. Function hold misses at the forwarded clock and at host inputs by about 30 ps. In shift, ``scan_out[34]`` misses hold by 803.2 ps: its chain ends on the lock counter, whose flops take ``ref_clk`` beside the PLL at about 270 ps, while the port budget counts from the core tree's mean arrival of about 1,373 ps. The removal check from the lock counter into ``reset_root_n`` misses by 768.5 ps through the core reset's source term, which ``scan_mode`` masks in the logic but synthesis had merged into one AO32 where case analysis cannot block it.

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - PLL ring, placed and routed
     - pass; the check now holds a PLL net within the ring to the column over its own pin, a supply to the 1.6 um of its landing
   * - clock tree
     - fails: slice skew 42.1 ps against the tree's 25 ps; top core_clk 321.9 to 1,375.5 ps over one group from the clock generator's synchronizers to the merge buffers; no insertion delay target is stated (listed)
   * - utilization
     - slice 70.2% against 70% (listed); top 63.8%, west strip 7.1%, east strip 38.5%
   * - hand-off
     - ``make handoff`` wrote both levels' GDS, abstract, three corner views, final netlist, SPEF and resolved constraints of each mode, with checksums, in 1 minute 10 seconds plus 30 seconds for the constraints
