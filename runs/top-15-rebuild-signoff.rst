top-15: both levels rebuilt on commit dbbb16d and the top's whole sign-off
===========================================================================

Both levels were built from an empty build folder on commit dbbb16d, the slice first (``make LEVEL=zle_slice THREADS=4 final``, 2 minutes 48 seconds) and then the top on the slice's views (``make LEVEL=zle_top THREADS=4 final``, 8 minutes 39 seconds). Figures are the flow's own, at the slow corner with the function mode's constraints.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - stage
     - result
   * - global route
     - 18% of the routing resource used; overflow 21,105, then 3,867 and 271 in the repair passes, none left for detailed routing to report
   * - detailed route
     - 15,061 violations at the first routes, then 4,124, 2,038, 798, 498, 97, 3, 3, 1 and none at the last iteration
   * - ECO
     - before it WNS -495.0 ps, TNS -400.8 ns, hold -238.9 ps; 4,698 hold buffers inserted, some hold ends left over margin; after it WNS -396.8 ps, TNS -448.8 ns, hold -239.2 ps
   * - final
     - 199,380 standard cells (86,444 repair buffers, 33,782 flops, 289 clock gates) and 9 macros

The pictures ``doc/images/zle_top_routed.png`` and ``doc/images/zle_slice_routed.png`` are this run's final layouts.

Sign-off
--------

``signoff run signoff/zle_top.toml -j 5`` was run on this layout in a separate checkout of commit dbbb16d. The checkout had no specification lock beside it, so the lock check reported N/A in this run. The lock is compared in the project's own checkout and in CI. The results below were read from the run's log when these records were written, with the run still going after 5,426 s. Checks not in the table (clocks, drc, lvs, ir, routing and the rest) had not reported.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - check
     - result
     - finding
   * - size, structure, design, rtl, equiv, placement, parasitics, corners, power, macros
     - pass
     - equiv compared with scan_en and scan_mode at 0, the scan outputs left out
   * - bench, coverage, mutants
     - open
     - ``wbuf_miss`` at 0.656, as listed; coverage and mutants stop on it
   * - crossings
     - fail
     - 7 of 10; the same 27 unlisted crossings and two rejected reset schemes as top-14, now listed
   * - gatesim
     - fail
     - 18 of 20; ``wbuf_miss`` on both netlists from every start, now listed
   * - grid
     - fail
     - 9 of 11; ``fed/VDDPLL`` and ``fed/VSSPLL`` have no feed, now listed
   * - electrical
     - fail
     - 6 of 13; slew at every corner and mode (242 pins at the slow corner, worst ``u_slice_0/scan_in[0]`` 0.309 ns against 0.252 ns and ``load_slew36776/A`` 0.368 ns against 0.32 ns) and ``host_wr_valid`` with no input buffer, now listed
   * - slack
     - open
     - 41 of 48; setup -390.7 ps slow, -235.2 ps typical, -152.8 ps fast, all from ``host_rsp_ready`` to ``u_expand.md_credit``; recovery -277.1 ps from the lock synchronizer to the core reset delay stage; output setup -170.1 ps at ``scan_out[34]``; hold -1.6 ps (function) and -2.8 ps (shift) at the fast corner on media response data

Since these checks were listed in ``signoff/pending`` after the run had started, the verdict of this run still counts them as failures. A run after the listing is needed to show OPEN.
