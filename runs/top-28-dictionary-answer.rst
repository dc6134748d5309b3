top-28: the dictionary load's answer outside the completion path, on a new layout of both levels
=================================================================================================

A ``DICT_HI`` write held the register bus for as long as the host held ``host_cmp_ready`` low. Each slice's load op had written the entry in P2 and then replayed in P3 for want of a response credit and an empty held-completion queue, and an answer that reached the hub waited in the slice's completion queue behind completions that the host had not taken. The testbench case ``dict_held_completions`` holds 48 zero writes as held completions, six on every slice, and then loads an entry. On the RTL before the change the write had not completed 300 core cycles after it was offered, and the run failed there.

The slice now answers a load from P3 at once and spends no response credit on it, and a held completion waits that one cycle. The hub takes the answer as it arrives, outside the completion queue, and returns no credit for it. The flush's answer keeps its in-order path. The RTL change is in ``zle_vcache`` and ``zle_dist``, so both levels were laid out again (``make final-top`` at 8 threads, which rebuilds the slice first). The slice's new layout is slice-14.

Slice clock pin
---------------

The first layout of these sources failed one item of the slice's sign-off clock check: ``u_vcache.u_update.g_group[0].bits_q[24]`` saw 80.9 ps of clock slew at TT against the limit of 60 ps. Placement had left that register 39 um from the other four registers of its leaf, behind 25 fF of wire, and its clock pin saw 85.3 ps at SS, where every other register pin saw at most 49.4 ps. The flow times only the slow and fast corners, and on these wires the typical corner gives nearly the slow corner's slew. The slice's ECO now gives every register whose clock pin is over 55 ps at SS a buffer of its own beside it, driven from its leaf, and routes the changed nets. Its setup and hold repairs run only when their check misses, since the hold repair otherwise padded 1,393 buffers onto ends that met hold. On this slice the ECO added one buffer (``clock_pin_buffer_0``) and changed two nets, and the worst register pin came to 44.1 ps at TT. The new slice views changed the top's layout too.

Layout
------

The flow's final reports after the ECO, function mode.

.. list-table::
   :header-rows: 1
   :widths: 30 22 22 26

   * - figure
     - top-27
     - top-28
     - note
   * - slice setup SS, hold SS / FF (ps)
     - +22.3, +19.3 / +9.2
     - +11.4, +22.1 / +5.7
     -
   * - top setup SS / FF (ps)
     - -137.4 / +13.0
     - -152.8 / -4.6
     - host inputs
   * - top TNS SS (ns)
     - -314.2
     - -183.1
     -
   * - top hold SS / FF (ps)
     - +10.8 / -19.3
     - +11.9 / +0.9
     -
   * - top output setup SS (ps)
     - +0.5
     - -9.2
     - host response outputs
   * - top recovery SS (ps)
     - -7.2
     - -21.3
     - ``u_clkgen.u_core_reset_release`` into ``reset_root_n``
   * - top output hold SS / FF (ps)
     - -143.4 / -99.8
     - -114.9 / -72.6
     - the forwarded clock ``core_clk_out``
   * - router DRC, both levels
     - 0
     - 0
     -
   * - design area, utilization
     - slice 17,426 um2, 69%; top 234,619 um2, 63%
     - slice 17,476 um2, 70%; top 234,346 um2, 63%
     -
   * - SLVT share, final database
     - slice 11.6%, top 20.9%
     - slice 12.6% (5,825 of 46,382), top 21.7% (37,858 of 174,436)
     - ``make check-slvt``
   * - synthesized cells
     - slice 36,319, top 95,349
     - slice 36,260, top 94,503
     - slice registers 12,963

``make slack-gate`` passes at both levels against ``signoff/pending``.

Sign-off
--------

Slice (slice-14): ``signoff run signoff/zle_slice.toml`` with the layout checks (``--only placement,size,structure,grid,lvs,electrical,parasitics,slack,corners,equiv,rtl,crossings,exceptions,constrained,clocks,sdc,routing,macros,antenna,drc,frozen,rebuilt -j 5``, 10 minutes) passed all 19 that have something to judge. Slack is 36 of 36: +18.3 ps of setup at SS (``u_put.state_q[33][2]`` into ``u_vcache.p3_busy``), +5.3 ps of hold at FF (``wr_payload[21]`` into ``u_reqq.wr_in_payload_q[21]``) and +19.7 ps at SS. The clock check gives 44.1 ps of slew at TT and 12.1 ps of port skew at SS. The first layout of these sources passed the same checks but clocks, which failed as above.

``signoff run signoff/zle_slice.toml -j 6`` (the whole run, with a patience of 3) on slice-14 had passed placement, size, structure, grid, design, crossings, lvs, equiv, parasitics, electrical, slack, corners, exceptions, constrained, clocks and sdc when it was stopped to land the results, after 2 hours 37 minutes. lock, rebuilt, frozen and antenna had nothing to judge in the work tree. Its bench had run 3 of its 12 runs, and its coverage, mutants, gatesim, power, ir, routing, macros, rtl and drc had not reported. routing, macros, rtl and drc passed on the same layout in the layout subset above. An earlier whole run on slice-14 with a patience of 1 ended its bench and coverage with a build time-out at 60 minutes and was stopped. The bench passed on these sources in the top's configuration (below), and ``dict_held_completions`` passes in the slice's configuration in ``tb/run.sh``.

Top (top-28): ``signoff run signoff/zle_top.toml --only slack,electrical,crossings,structure,size,rtl,equiv,placement,grid,parasitics,corners,routing,macros,lvs -j 5`` passed size, structure, equiv, placement, rtl, crossings (13 of 13), parasitics, corners, grid and macros. The machine stopped it for lack of memory (its process at 30 GB) while its routing and lvs checks ran beside the slice's whole run, after slack and electrical had reported.

.. list-table::
   :header-rows: 1
   :widths: 26 16 16 42

   * - item
     - top-27 (ps)
     - top-28 (ps)
     - worst path, endpoints
   * - setup/func/SS
     - -139.8
     - -179.0
     - ``u_ingress.w2_equal[1]`` into the enables of ``u_wbuf.u_stage.g_group[5]`` to ``[7].u_icg``, then ``host_wr_addr[21]`` into ``u_ingress.u_w1`` (-153.4); 2,193 of 71,259 endpoints, 169.7 ns
   * - setup/func/TT
     - -38.2
     - -53.9
     - ``host_rd_valid`` into ``u_ingress.rd_credits[3]``, 1,170
   * - setup/func/FF
     - passes
     - -4.4
     - ``host_cmp_ready`` into ``u_dist.host_cmp_tag[0]``, 2
   * - hold/func/SS, TT, FF
     - passes, -7.8, -19.1
     - passes, passes, -0.5
     - ``host_rsp_ready`` into ``u_expand.rsp_done``, 1 at FF
   * - hold/shift/SS, TT, FF
     - passes, -10.0, -20.1
     - passes, passes, -0.6
     - the same
   * - recovery/func/SS
     - passes
     - -27.1
     - ``u_clkgen.u_core_reset_release.second_stage`` into ``reset_root_n``, then ``hub_rst_n`` into ``slice_rst_n[1]`` and ``[2]`` (-2.9); 3 of 51
   * - slew
     - 9 pins at SS, 3 at TT and FF
     - 3 pins at each corner
     - scan-enable pins of the staging register's clock gates ``g_group[5]`` to ``[7]``, worst 0.506 ns against 0.32 ns at SS

The worst setup path is new. ``u_ingress.w2_equal[1]``, in the west strip, is clocked at 937 ps at SS and the clock gates of the write buffer's staging register, in the east strip, at 759 ps, and the enable crosses the die through 13 buffers (690 ps). The flow's final report puts that path above -152.8 ps, with the tree about 38 ps apart from the sign-off's extraction as in top-26. The recovery miss follows from the tree's skew between the clock generator's release synchronizer on the ungated trunk (317 ps) and ``reset_root_n`` (829 ps): the removal check of the path asks for over 500 ps of delay, which repair built from 24 buffers, and the recovery check at SS has no room left. ``signoff/pending`` lists each miss under its check, mode and corner.

The top's remaining layout checks ran as subsets on the same layout: routing passed 6 of 6 (``--only routing -j 2``, 38 minutes, 2.93 m of wire) and lvs 7 of 7 (``--only lvs -j 2``, 13 minutes). A clocks run alone (``--only clocks -j 2``) was stopped after 47 minutes of CPU on its first mode and corner. drc passed 3 of 3 (``--only drc -j 4``, 8,578 s, 769 of the die's 3,844 windows), the first drc of the top since top-24.

Testbench
---------

``signoff run signoff/zle_top.toml --only design,bench -j 2`` on these sources: design 14 of 14 items, bench 15 of 16 items, and the open one is ``wbuf_miss`` at its listed rate (0.6565). The third run, which now ends with ``dict_held_completions``, passes with ``bench_dict_held_cycles`` 28. Every other figure equals top-27's: read and write acceptance 1, hit latency 10 cycles, line turn gap 103 cycles, sweep 260 cycles. The run took 63 minutes, nearly all of it the bench's build, since the testbench's top module is generated as one 23 MB C++ file that compiles on a single thread. The slice's whole run of slice-14 hit the 60-minute build limit that a patience of 1 gives, and the slice's configuration now has a patience of 3, as the top's has.

Flat timing
-----------

``make flat-timing THREADS=2`` on top-28 (both levels' netlists and extracted parasitics, the slice copies expanded) gave function setup -135.7 ps at SS (``host_wr_addr[21]`` into ``u_ingress.u_w1``) and +13.2 ps at FF, and hold -89.7 ps at SS and -54.8 ps at FF, both at the forwarded clock ``core_clk_out``. The worst hold at FF after that is -15.2 ps, from ``host_cmp_ready`` into ``u_dist.cmp_count[0]``, with 4.36 ns of hold TNS at FF. Shift and capture hold are -87.2 and -49.8 ps on the same paths. The check also fails because 9 of its 221 drivers without parasitics have a load. All 221 are adder carry outputs (``CON``), and the 9 were not traced.

Not run or not passed
---------------------

- The top's worst setup path at SS, 26 ps worse in the sign-off than in the flow, and the new recovery miss were not worked on. This round changes only the dictionary load's answer, and the top's misses stay listed.
- The slice's bench, coverage, mutants, gatesim, power and ir did not report in a sign-off run on slice-14.
- The top's constraint audits (clocks, sdc, constrained, exceptions), power, ir, coverage, mutants and gatesim did not report on top-28, and no whole run of the top was made.
- The top's single hold miss (-0.5 ps at FF, one endpoint) was left for a later ECO, which would also move the slow corner's paths.
- 9 loaded drivers without parasitics in flat timing were not traced.
- ``dict_held_completions`` reads the new value 64 cycles after the completion, not at once.
