top-25: flush, clear, line turns and response rates, on a new layout of both levels
==================================================================================

Failing cases at the ports of ``zle_top`` gave the reasons for five RTL changes, and both levels were laid out again from them at 8 threads (``make final-top``, which rebuilds the slice first). The slice's new layout is slice-12.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - change
     - reason
   * - flush: the sweep waits for the acknowledges of the writes that the flush owes, and ``RSP_FLUSH_DONE`` for those of its writebacks (``zle_put``, ``zle_fill``, ``zle_vcache``)
     - ``STATE[1]`` read clear while 9 of 32 table lines still lacked a write whose completion had transferred, and while 14 of 24 writebacks were unacknowledged (``flush``, cases ``late_line`` and ``late_vector``)
   * - fills and table requests wait while a writeback waits for its three beat credits (``zle_fill``)
     - under media back-pressure a writeback was sent after ``STATE[1]`` read clear (``flush``, case ``busy_media``)
   * - the clear counts the table writes still to be acknowledged, 28 bits (``zle_merge``)
     - a 6-bit count took 64 outstanding writes as none, and ``STATE[2]`` read clear with 64 of 64 unacknowledged (``flush``, case ``clear``)
   * - requests that wait on a line with a live entry take it in turn, reads and writes alternately (``zle_vcache``)
     - a read or write of one line waited about 9,700 cycles while other requests of the line were served, and the in-order write lane stopped for every slice; the case was run outside the testbench, and the testbench has no run for it yet
   * - separate read response and completion queues of four for each slice in the hub (``zle_dist``)
     - read acceptance 0.904 with both lanes at full rate and the slice of each request drawn at random (``spread_rates``)
   * - the media queue's credit reaches its count in one cycle, a loop of four cycles for four entries (``zle_merge``)
     - 64 held media responses took 82 cycles on one port, and sustained media reads were accepted at 0.936 (``media_rates``)

Testbench
---------

The CI function run on commit fdfb30d, which holds these sources, ran the bench through sign-off (``--only lock,design,bench``). Every run passed but ``wbuf_miss``, which stayed at its listed rate, and the design check failed, since the bench had 14 runs and sign-off takes at most 12.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - figure
     - value
   * - ``bench_read_accept_rate``, ``bench_write_accept_rate`` (workload)
     - 1, 1
   * - ``bench_spread_read_accept_rate``, ``bench_spread_write_accept_rate``
     - 1, 1
   * - ``bench_sustained_read_accept_rate``
     - 1
   * - ``bench_one_port_media_rsp_cycles`` (64 held responses)
     - 64
   * - ``bench_two_ports_media_rsp_cycles``
     - 62
   * - ``bench_hit_read_latency_cycles``
     - 10
   * - ``wbuf_miss`` write acceptance
     - 0.6565 (open)

Layout
------

The flow's final reports, function mode. Slice setup and hold are at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - figure
     - top-24
     - top-25
     - note
   * - slice setup, hold after the ECO (ps)
     - +13.8, +8.7
     - +9.3, +27.1
     - sign-off +14.2 and +10.9, slack 36 of 36 items (slice-12)
   * - top setup, slow / fast (ps)
     - -97.8 / not given
     - -141.3 / -23.2
     - worst from ``host_rsp_ready`` into ``u_expand.host_rsp_data``, whose register is clocked 154 ps before the reference register of the input delay
   * - top TNS (ns)
     - -117.0
     - -534.9
     -
   * - top output setup, slow (ps)
     - -35.5
     - -54.6
     - ``core_rst_n_out``
   * - top recovery, slow (ps)
     - passes
     - -26.1
     - ``hub_rst_n`` into ``slice_rst_n[2]``
   * - top hold, slow / fast (ps)
     - -64.3 / -47.7
     - +4.4 / +1.8
     -
   * - top output hold, slow / fast (ps)
     - -137.1 / -119.5
     - -161.1 / -126.7
     - the forwarded clock ``core_clk_out``
   * - router DRC, both levels
     - 0
     - 0
     -
   * - SLVT share, final database
     - slice 10.6%, top 22.9%
     - slice 11.5% (5,491 of 47,833), top 20.5% (36,284 of 177,350)
     - ``make check-slvt``, taps, fill, decap and macros left out
   * - synthesized cells
     - slice 35,656, top 94,414
     - slice 36,260, top 95,303
     - registers 12,963 and 34,769

Sign-off
--------

``signoff run signoff/zle_slice.toml --only slack,electrical,equiv,routing,placement,structure,crossings`` on slice-12 ended SIGNOFF PARTIAL with all 7 checks passed: slack 36 of 36 items, +14.2 ps setup and +10.9 ps hold.

``signoff run signoff/zle_top.toml --only slack,electrical`` on top-25 ended SIGNOFF FAIL before the pending rows of this run were written, and both checks are listed now:

.. list-table::
   :header-rows: 1
   :widths: 26 14 14 46

   * - item
     - top-24 (ps)
     - top-25 (ps)
     - worst path, endpoints
   * - setup/func/SS
     - -82.6
     - -112.1
     - ``media1_rsp_data[508]`` into the media response buffer, 4,901 of 71,255 endpoints, 399.7 ns
   * - setup/func/TT
     - -2.0
     - -26.9
     - ``host_rsp_ready`` into ``u_expand.host_rsp_data``, 992
   * - hold/func/SS, TT, FF
     - -71.6, -62.4, -60.9
     - -16.3, -23.9, -29.4
     - ``host_rsp_ready`` into ``u_expand.rsp_done``, 157, 425 and 970
   * - hold/shift/SS, TT, FF
     - -75.4, -62.8, -62.6
     - -19.6, -26.2, -30.9
     - the same, 221, 458 and 1,060
   * - recovery/func/SS
     - passes
     - -10.2
     - ``u_clkgen.u_core_reset_release`` into ``reset_root_n``, 2 of 49
   * - output_setup/func/SS
     - +3.9
     - -8.0
     - ``u_expand.host_rsp_data`` to its pins, 76 of 1,757
   * - slew, each corner and mode
     - 12 pins at SS
     - 3 pins
     - A1 of cells that timing repair put in near the host pins, worst ``remap92571/A1`` 0.405 ns against 0.32 ns

The other 38 slack items and 7 of 13 electrical items pass.

The top's drc, on the layout of top-24 rebuilt from commit 91c6302, passed: the deck ran on 745 of the die's 3,721 windows in 8,690 s at 4 threads, and 699,442 markers lay in 17 rules that stock blocks break too, which the sign-off does not judge. It has not been run on this layout.

Not run or not passed
---------------------

- The top's setup got worse by 43.5 ps in the flow, at a port path whose RTL did not change. The hub's new queues moved its registers, and the tree now clocks the response output registers 154 ps before the input delay's reference register. Nothing was tried against it in this run.
- The dictionary load's completion, the end of the reset sweep in ``STATE[0]`` and the core-alive status that the AHB bus state reads are not repaired in this run.
- No whole sign-off of either level, and no sign-off bench, coverage, mutants or gate-level run, on these sources.
