top-27: dictionary load, sweep status and core-alive crossing, on a new layout of both levels
=============================================================================================

Failing testbench cases gave the reasons for three RTL changes. Both levels were laid out again from them, with the ECO of top-26 that reads the constraints after the extracted wires, at 8 threads (``make final-top``, which rebuilds the slice first, 8 minutes). The slice's new layout is slice-13.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - change
     - reason
   * - each slice answers a dictionary load with ``RSP_FLUSH_DONE`` and tag 1 after its P2 write, and the hub completes the load only once all eight have answered (``zle_vcache``, ``zle_dist``, ``zle_pkg``)
     - a ``DICT_HI`` write completed 45 cycles after slice 3's write lane had stopped, and a pattern read of slice 3 accepted after the completion returned the old value (``dict_load``)
   * - the reset sweep ends at each slice's first returned credit (``zle_dist``)
     - ``STATE[0]`` still read 1 1,195 cycles after ``core_rst_n_out`` rose, while reads held slice 0's credits and writes waited for chunks (``resets``)
   * - the bus state reads ``core_alive`` through a two-stage synchronizer on ``hclk``, cleared by ``hresetn`` alone (``zle_regs``)
     - the reset synchronizer's output, which a core reset clears between ``hclk`` edges, was data to more than one bus state register; the assertion in ``zle_regs`` that ``core_alive`` changes only after a rising ``hclk`` edge failed at both core resets of ``resets`` that meet a waiting access
   * - the net that an output port's new buffer reads at the slice's tree step loses the port's name (``flow/zle_slice/cts_pre.tcl``)
     - the first build of these sources wrote that net as a second driver of ``mreq_valid`` and ``mreq_addr[13]``, and the sign-off's structure, equiv and rtl checks failed on the loops through their port buffers

The bench now has twelve runs, as the sign-off's design check requires (14 before, which failed it). A run may name several tests, each after a full reset, and ``latency,first_access,dict_load`` and ``spread_rates,media_rates,line_turns`` are such runs. ``line_turns`` is the case of the line turn order of top-25: the host write lane must accept a write at least every 400 cycles while one real line is overloaded, which the RTL before the turn order missed at 1,094 cycles.

A ``DICT_HI`` write completes at least four core cycles after the last slice has written the entry, so a read accepted after it returns the new value. ``STATE[0]`` clears 261 core cycles after ``core_rst_n_out`` rises (260 as the testbench measures it through ``STATE`` reads). A core-register access held when the core reset begins ends with ERROR at the fifth ``hclk`` edge, against the third before.

Testbench
---------

``signoff run signoff/zle_slice.toml --only lock,design,bench -j 4`` on these sources: design 14 of 14 items, bench 14 of 15 items, and the open one is ``wbuf_miss`` at its listed rate (0.6565). It took 3,469 s, nearly all of it the bench's build.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - ``bench_read_accept_rate``, ``bench_write_accept_rate``
     - 1, 1
   * - ``bench_spread_read_accept_rate``, ``bench_spread_write_accept_rate``
     - 1, 1
   * - ``bench_sustained_read_accept_rate``
     - 1
   * - ``bench_one_port_media_rsp_cycles``, ``bench_two_ports_media_rsp_cycles``
     - 64, 62
   * - ``bench_hit_read_latency_cycles``
     - 10
   * - ``bench_line_turn_write_gap_cycles``
     - 103 (at most 400)
   * - ``bench_sweep_state_busy_cycles``
     - 260 (at most 320)

Layout
------

The flow's final reports after the ECO, function mode.

.. list-table::
   :header-rows: 1
   :widths: 30 22 22 26

   * - figure
     - top-25
     - top-27
     - note
   * - slice setup SS, hold SS / FF (ps)
     - +9.3, +27.1 / not given
     - +22.3, +19.3 / +9.2
     - the slice's ECO found nothing to repair
   * - top setup SS / FF (ps)
     - -141.3 / -23.2
     - -137.4 / +13.0
     - host inputs
   * - top TNS SS (ns)
     - -534.9
     - -314.2
     -
   * - top hold SS / FF (ps)
     - +4.4 / +1.8
     - +10.8 / -19.3
     - top-25's ECO read the constraints before the wires and took a later reference register (top-26)
   * - top output setup SS (ps)
     - -54.6
     - +0.5
     -
   * - top recovery SS (ps)
     - -26.1
     - -7.2
     - ``hub_rst_n`` into ``slice_rst_n[2]``
   * - top output hold SS / FF (ps)
     - -161.1 / -126.7
     - -143.4 / -99.8
     - the forwarded clock ``core_clk_out``
   * - router DRC, both levels
     - 0
     - 0
     -
   * - design area, utilization
     - slice 17,568 um2; top 234,521 um2, 63%
     - slice 17,426 um2, 69%; top 234,619 um2, 63%
     -
   * - SLVT share, final database
     - slice 11.5%, top 20.5%
     - slice 11.6% (5,316 of 45,890), top 20.9% (37,255 of 177,927)
     - ``make check-slvt``
   * - synthesized cells
     - slice 36,260, top 95,303
     - slice 36,319, top 95,349
     - slice registers 12,963

Sign-off
--------

``signoff run signoff/zle_slice.toml -j 8`` (the whole run) on slice-13 had passed these checks when it was stopped to land the results: placement, size, structure, grid, design, lvs, electrical (13 of 13), parasitics, slack (36 of 36: +35.1 ps setup at SS, +8.6 ps hold at FF, +18.9 ps hold at SS), corners, equiv, crossings, exceptions, constrained, clocks and sdc. lock, antenna, rebuilt and frozen had nothing to judge in the work tree (the lock compares with the specification's copies, which ``signoff lock`` passes in the repository). Its bench, coverage, mutants, gatesim, rtl, macros, routing, power, ir and drc had not reported after 2 hours 15 minutes. ``--only rtl,routing,macros`` on the same slice passed all three (6, 6 and 11 items).

A first build of these sources, before the slice's port buffer fix, gave the same top, whose final report equals the rebuild's to the hundredth of a picosecond, and a slice whose structure, equiv and rtl checks failed on the two loops named above, with routing, placement, crossings, electrical and slack passing. ``signoff run signoff/zle_top.toml --only slack,electrical,crossings,structure,size,rtl -j 6`` on that top (17 minutes) passed size, structure, rtl and crossings (13 of 13), and gave:

.. list-table::
   :header-rows: 1
   :widths: 26 16 16 42

   * - item
     - top-25 (ps)
     - top-27 (ps)
     - worst path, endpoints
   * - setup/func/SS
     - -112.1
     - -139.8
     - ``host_rd_addr[14]`` into ``u_ingress.rd_addr[14]``, 4,690 of 71,323 endpoints, 300.3 ns
   * - setup/func/TT
     - -26.9
     - -38.2
     - ``host_rsp_ready`` into ``u_expand.host_rsp_data``, 1,166
   * - hold/func/SS, TT, FF
     - -16.3, -23.9, -29.4
     - passes, -7.8, -19.1
     - ``host_rsp_ready`` into ``u_expand.rsp_done``, 0, 1 and 428
   * - hold/shift/SS, TT, FF
     - -19.6, -26.2, -30.9
     - passes, -10.0, -20.1
     - the same, 0, 1 and 523
   * - recovery/func/SS
     - -10.2
     - passes
     -
   * - output_setup/func/SS
     - -8.0
     - passes
     -
   * - slew
     - 3 pins at each corner
     - 9 pins at SS, 3 at TT and FF
     - scan-enable leaves of the write buffer's staging clock gates at SS (0.374 ns against 0.32 ns), two repair cells near the host pins at TT and FF

``signoff/pending`` lists each miss under its check, mode and corner with these figures. The media inputs no longer miss, and every setup and hold miss of the top is at a host input (top-26 gives the cause). The slice's setup moved from +14.2 to +35.1 ps.

``signoff run signoff/zle_top.toml`` with every check but drc, lvs, the bench and the checks that repeat it, on the rebuilt top at 4 threads, had passed size, structure, equiv, rtl and crossings when it was stopped to land the results, its constraint audits at about 50 minutes of CPU for each mode.

Not run or not passed
---------------------

- The top's setup at SS is 27.7 ps worse than top-25's in sign-off, at host inputs whose paths did not change. The repairs moved registers of the hub, and the ports' windows are narrower than the derates take.
- No whole sign-off of the top, and no drc of the top since top-24. The slice's whole run was stopped before its bench, coverage, mutants, gatesim, power, ir and drc reported. The bench passed on these sources in a run of its own, with ``wbuf_miss`` open.
- A false OKAY after a core reset still needs the first stages of the core-alive synchronizer and of the crossing's acknowledge toggle, both two stages deep, to resolve opposite ways on one ``hclk`` edge. Static timing does not judge it.
- The sign-off's crossings check does not follow a synchronizer's clear to its output, so it cannot show the use of that output as data. The fault rests on the RTL's reading and on the assertion in ``zle_regs``.
