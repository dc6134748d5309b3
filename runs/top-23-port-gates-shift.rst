top-23: port paths without clock gates, the core reset's kept bypass, a lockup latch on chain 34 and capture by domain
======================================================================================================================

Four changes after the RTL freeze, each with its report:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - change
     - reason
   * - the host output register holds by a data mux (``zle_expand``)
     - the worst setup path of top-19 and top-22, ``host_rsp_ready`` into the register's clock gates, which take the clock near the root of their branch, about 400 ps ahead of the port registers' mean arrival
   * - the media response buffers' armed entry loads on every edge, and ``mediaN_rsp_valid`` moves only the write pointer (``zle_merge``)
     - after the tree in top-22 the worst path ran from ``media1_rsp_valid`` into a response entry's clock gate, at -267.0 ps
   * - the core reset's source is an OR cell with ``scan_mode`` and an AND cell with ``rst_n``, both instantiated (``zle_clkgen``)
     - the shift removal miss of top-22 (-768.5 ps flat, -798.1 ps in sign-off) from the lock counter into ``reset_root_n`` through the AO32 that synthesis had made of the term
   * - chain 34 ends on a lockup latch on the lock counter's ``ref_clk`` branch, and the capture pulses one domain at a time, with capture-mode constraints
     - the shift hold miss at ``scan_out[34]`` (-803.2 ps flat, -683.2 ps in sign-off), and a capture with both test clocks at once, which missed hold on all 38 crossing endpoints from ``hclk`` into the core domain by up to 1,208 ps on the routed top of top-22

The testbench passes as before (10 of 11 runs, ``wbuf_miss`` at 0.6560), as does the four-state simulation after reset (54,941 samples, none unknown). The scan shift simulation passes on the placed top, 1,508,125 outputs compared, with the capture on ``ref_clk`` changing 16,570 flops and on ``hclk`` 3, and both of its ``-fails`` cases fail. The slice's passes with 39,022 outputs.

Layout
------

The top was built from synthesis in a work tree on 4 threads with the slice of top-22 (``make LEVEL=zle_top THREADS=4 final``, 19 minutes 54 seconds). Figures are the flow's own at the slow corner in function.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - figure
     - top-22
     - this run
   * - synthesis
     - 93,881 cells, 298 clock gates
     - 93,958 cells, 289 clock gates, SLVT 2.6%
   * - global route
     - 297 edges over the adjusted capacity by 316 tracks, 295 by 307 after repair
     - 329 edges by 332 tracks, 311 by 329 after repair, all with free tracks
   * - detailed route
     - 0 violations, 0 after the ECO
     - 0 violations, 0 after the ECO
   * - after the ECO
     - WNS -269.7 ps, TNS -676.9 ns, hold -273.9 ps
     - WNS -203.9 ps, TNS -288.4 ns, hold -145.7 ps at the forwarded clock, 329 hold endpoints over
   * - worst setup
     - ``host_rsp_ready`` into ``u_expand.u_out``'s clock gate
     - ``host_cmp_ready`` into ``u_dist.cmp_count[2]``

The scan stitch reports ``chain 34 ends on u_clkgen.lock_count[6], closed by the lockup latch scan_out_34_lockup on ref_clk``.

Flat timing
-----------

``make flat-timing`` on this build now times all three modes.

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
     - -193.9
     - -261.3
     - -102.4
     - -19.9
   * - slow
     - shift, capture
     - 1,326.8
     - 0
     - -117.7
     - -18.1
   * - fast
     - func
     - 9.4
     - 0
     - -80.7
     - -65.1
   * - fast
     - shift, capture
     - 1,182.9
     - 0
     - -79.7
     - -61.2

The shift misses of top-22 are gone: no path leads from the lock counter into ``reset_root_n``, and ``scan_out[34]`` changes at the falling edge. Setup misses at ``core_rst_n_out`` (-193.9 ps) and from ``host_cmp_ready`` and ``host_rsp_ready`` into their pin registers (-175.7 ps). Hold misses at the forwarded clock and from ``host_cmp_ready`` into ``u_dist`` (-101.6 ps slow, -80.7 ps fast), which top-22 had repaired.

Every port path now limits the top. A path from a pin to a register with no logic between, ``host_rd_tag[10]`` into ``rd_tag[10]``, missed by -245.4 ps after the tree in a work tree's build of the first change alone. The input delay counts from the reference pin's late arrival under the 5% derate and the capture from the register's early arrival, about 1,492 and 1,310 ps, with no reconvergence credit between them (``clock reconvergence pessimism 0.00`` in the port paths' reports). Hold loses the same amount the other way. On a tree of about 1.45 ns to the port registers the 65% budget leaves about 80 ps for setup, while hold needs about 150 ps, so the two windows no longer overlap. A shorter tree to the port registers, under about 0.9 ns, would give them a common window.

Sign-off subsets
----------------

In the work tree, where the lock check has nothing to compare with. The timing subset (``--only slack,electrical,clocks,sdc,constrained,exceptions -j 4``) ran beside the subset of top-22.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - checks
     - result
   * - structure
     - pass, 7 of 7, with the lockup latch listed
   * - crossings
     - first 11 of 13: the shift-mode entry for ``CORE_HOLD`` and the lock counter's name in ``scan_out[34]``'s entry matched no crossing any more. With the entry naming the latch and the ``CORE_HOLD`` entry removed, pass, 12 of 12
   * - slack
     - 38 of 49 items. Setup -199.1 ps slow (2,533 endpoints), -72.3 ps typical, -5.0 ps fast, from ``host_cmp_ready`` and ``host_rsp_ready`` into their pin registers; hold -75.9, -66.6 and -59.1 ps in function and -78.3 ps slow in shift, from ``host_cmp_ready`` into ``u_dist``; output setup -74.2 ps at ``core_rst_n_out``. No removal or output hold item misses in shift, and nothing fails under the recovery row, which is removed
   * - electrical
     - 9 of 13 items: 8 slew misses at the slow corner and 3 at the typical, at the write buffer's clock gates' scan-enable pins (worst 0.356 ns against 0.32 ns), against 23 in top-22
