top-14: the first whole sign-off run of the top, cut off
=========================================================

``signoff run signoff/zle_top.toml -j 6`` was run on the routed top of top-13 (commit 849931c, the hand-off DEF, GDS and netlist of that build, the slice's final GDS and views of the same build). The session that ran it ended after about 6,700 s, with the run still going, and its log and report were lost with the machine. The results below were read from the log while it ran. The checks not listed (clocks, drc, lvs, ir, power, routing, sdc, constrained, exceptions, levels, goals, faults and the rest) had not reported when it was read.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - check
     - result
     - finding
   * - lock, size, design, rtl, parasitics, macros, corners
     - pass
     -
   * - placement
     - pass
     - 1,122 s
   * - equiv
     - pass
     - scan outputs left out of the comparison
   * - structure
     - fail
     - ``ahb_htrans[0]`` unread; listed as an unread input in commit dbbb16d, after which ``--only structure`` passed 7 of 7
   * - bench, coverage, mutants
     - open
     - ``wbuf_miss`` at 0.656, as listed
   * - gatesim
     - fail
     - 18 of 20 items; ``wbuf_miss`` fails on the netlist at its RTL rate
   * - grid
     - fail
     - ``fed/VDDPLL`` and ``fed/VSSPLL``: the PLL's supply nets have no block pin and no feed point
   * - crossings
     - fail
     - 7 of 10 items; 27 unlisted crossings in the function mode, two reset schemes rejected (below)
   * - electrical
     - fail
     - 6 of 13 items; slew and port buffers (below)
   * - slack
     - open
     - 38 of 48 items pass; the ten misses are those of top-13 and are listed

Crossings. The unlisted crossings start at ``regs_rst_n`` (core clock) into the fabric clock's ``u_regs.u_core_alive_sync``, at ``u_clkgen.lock_count[6]`` and ``u_clkgen.u_lock_ref_sync.second_stage`` (reference clock) into the core reset synchronizer, delay and release stages, ``u_lock_core_sync``, ``reset_root_n``, ``u_regs.u_core_alive_sync`` and ``scan_out[34]``, and at the PLL's lock output into ``u_regs.u_core_alive_sync``. The core-alive synchronizer takes the AND of three asynchronous sources (core reset, register reset and lock) as its clear. The reset check of ``rst_n`` rejects ``hresetn``, whose first stage must feed exactly one flip-flop, because the bus state and ``ahb_hreadyout`` use the port itself; the check of ``u_regs.core_hold`` rejects ``reset_root_n``, which feeds the east, hub and south reset stages of the core reset cascade.

Electrical. At the slow corner 178 pins exceed the slew limit, the worst on the scan-enable net of the write buffer's flops (0.391 ns against 0.32 ns at ``bits_q[35]/SE``), and at the typical and fast corners four to five pins, the worst ``u_slice_0/scan_in[0]`` (0.315 ns against 0.252 ns). The input ``host_wr_valid`` meets logic before any buffer.
