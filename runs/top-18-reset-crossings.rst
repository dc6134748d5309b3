top-18: reset synchronizer bypass and the top's crossings
=========================================================

The top's sign-off in top-15 failed ``crossings`` (7 of 10 items) and had a recovery miss of -277.1 ps at the slow corner from ``u_clkgen.u_lock_ref_sync`` to ``u_core_reset_delay``. Both came from the scan bypass mux of the reset synchronizer. Synthesis builds the written mux ``bypass ? rst_n : second_stage`` with a consensus term (an OA222 cell), so that it does not glitch when ``scan_mode`` changes. In function, with ``scan_mode`` held at 0, that term still keeps the raw reset in the fan-in of the synchronized reset. The crossing check and the timer therefore saw every raw source of a synchronizer (``rst_n``, ``hresetn``, ``CORE_HOLD`` and the lock qualifier) reach the clears behind it: the bus state, ``ahb_hreadyout`` and ``ahb_hresp`` behind the fabric synchronizer, and the delay and release stages and ``reset_root_n`` behind the core reset synchronizer. The recovery path ran from the lock synchronizer through the consensus term's C1 input into the clear of the delay stage, as a one-cycle path from ``ref_clk`` to ``core_clk``. It was not the assertion through a clear-to-output arc. In the kit's asynchronous flop the recovery check takes only the rising, releasing edge of the clear, and a clear-to-output arc passes only the assertion.

Changes
-------

- Each reset synchronizer with a scan bypass builds it from one inverter and one AO22 cell. Case analysis on ``scan_mode`` then blocks the raw reset, which reaches only the synchronizer's own clears in function. The three synchronizers without a bypass (the lock synchronizer on ``ref_clk`` and both copies in the register crossing) get no cell.
- The fabric's copy of the core reset (``u_core_alive_sync``) is cleared by the register block's own reset stage ``regs_rst_n`` alone, in place of the AND of the core reset, ``regs_rst_n`` and the PLL lock. The other two terms added nothing, since the distribution stages clear asynchronously from the synchronizer and hold the reset from power-on and at once after a loss of lock.
- The constraints bound ``ref_clk`` to ``core_clk`` by one core period, with no hold check, in place of the ``ref_clk`` to ``hclk`` bound, which no longer matches a path.
- New crossing entries: the lock qualifier (``lock_count[6]`` and the lock synchronizer) into the lock and core reset synchronizers as a reset scheme, ``regs_rst_n`` into the fabric's copy, ``scan_out[34]`` in function as other, and ``CORE_HOLD`` in shift as other.

The first layout of the change tied the select of the three bypass cells without a bypass to the tie net that the unstitched ``scan_out[32]`` to ``scan_out[35]`` shared after synthesis. Scan stitching then drove that net from the end of chain 32, so in the final netlist the lock synchronizer's output followed a scan flop. The crossing check showed it as 84 unlisted crossings from ``u_dist.dict_value_q[57]``. The synchronizers without a bypass have had no cell since then.

Runs
----

The top was built in a work tree from commit bb93bd6 with the changes above (``make LEVEL=zle_top THREADS=4 final``, 23 minutes with the synthesis). ``signoff run signoff/zle_top.toml --only crossings -j 2`` and ``--only crossings,slack,exceptions,constrained -j 2`` were run on it. The testbench was run with ``THREADS=3 tb/run.sh``.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - top-15
     - this run
   * - crossings
     - 7 of 10 items, 27 unlisted crossings in function
     - 13 of 13 items
   * - recovery, func, slow corner
     - -277.1 ps, lock synchronizer to the core reset delay stage
     - -204.4 ps, ``hub_rst_n`` to ``slice_rst_n[2]``
   * - lock qualifier into the core reset synchronizer, slow corner
     - timed as a one-cycle recovery path
     - +251.9 ps against the one-period bound
   * - recovery, func, typical and fast corners
     - not read
     - +66.0 ps and +212.6 ps
   * - testbench
     - 9 of 10 runs, ``wbuf_miss`` at 0.656
     - 9 of 10 runs, ``wbuf_miss`` at 0.656

The recovery misses left are release paths of the core reset distribution inside the core clock, which are real one-cycle paths. ``hub_rst_n`` reaches ``slice_rst_n[2]`` through about 20 repair buffers (729 ps), and the capture clock arrives 146 ps before the launch clock. The same path was -26.6 ps in the first layout, so it moves with placement. The release of ``u_core_reset_release`` on the ungated trunk (clock at 374 ps) reaches ``reset_root_n`` on the tree (clock at 1,104 ps) through 19 hold buffers and misses by 5.7 ps. Recovery in shift holds at the slow corner. The sign-off command's own verdicts on slack, exceptions and constrained had not been written when this record was, so the figures above were read from its timing reports.
