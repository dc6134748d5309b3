top-29: the slice's scan enable tree, on a new layout of both levels
====================================================================

The placed slice of slice-14 failed the floorplan check, which CI runs on the slice's placed DEF::

    chain_lengths: [3240, 3241, 3241, 3241]
    scan_enable_widest_net: 71
    MISS: scan enable has a net of 71 loads, over 64: no buffer tree

The slice set no ``SCAN_ENABLE_FANOUT``, so its scan enable tree was the one that timed global placement had built as for a data net, and the stitch took only buffers off ``scan_en``, not the inverter pairs that this placement had used. A probe of slice-14's databases found 71 loads on the widest net of the tree after placement and 65 after routing. The slice now sets ``SCAN_ENABLE_FANOUT`` to 32: the stitch buffers the scan ports, takes every buffer and inverter off ``scan_en`` (727 in the slice, 1,602 in the top, where top-28 took 1,390 buffers off) and builds the tree anew, and it stops on a pin that sits behind an odd number of inverters. The slice's tree has 425 buffers in 2 levels, at most 32 loads a buffer, 408 leaves held, and 13 repeaters on the scan inputs. The floorplan check passes on the placed slice, with the widest net at 32 loads. The RTL is that of top-28.

Both levels were laid out again by ``make ci-flow`` at 8 threads, which builds the slice to GDS and its views and then the top. The new slice is slice-15 and the new top is top-29. The top's slack gate failed that run at its end, on the new hold miss at SS below, and passes once ``signoff/pending`` lists it; every stage before it passed, the top's channel check as its listed miss (486, 662 and 624 nets in three lane arms).

Layout
------

The flow's final reports after the ECO, function mode.

.. list-table::
   :header-rows: 1
   :widths: 30 22 22 26

   * - figure
     - top-28 (slice-14)
     - top-29 (slice-15)
     - note
   * - slice setup SS, hold SS / FF (ps)
     - +11.4, +22.1 / +5.7
     - +12.6, +21.5 / +10.1
     -
   * - top setup SS / FF (ps)
     - -152.8 / -4.6
     - -117.9 / +12.1
     - host inputs
   * - top TNS SS (ns)
     - -183.1
     - -208.2
     -
   * - top hold SS / FF (ps)
     - +11.9 / +0.9
     - -75.2 / -56.0
     - host inputs into the hub's port registers
   * - top output setup SS (ps)
     - -9.2
     - -8.2
     - host response outputs
   * - top recovery SS (ps)
     - -21.3
     - -28.5
     - ``u_clkgen.u_core_reset_release`` into ``reset_root_n``
   * - top output hold SS / FF (ps)
     - -114.9 / -72.6
     - -167.9 / -111.7
     - the forwarded clock ``core_clk_out``
   * - router DRC, both levels
     - 0
     - 0
     -
   * - design area, utilization
     - slice 17,476 um2, 70%; top 234,346 um2, 63%
     - slice 17,690 um2, 70%; top 234,461 um2, 63%
     -
   * - SLVT share, final database
     - slice 12.6%, top 21.7%
     - slice 12.3% (6,028 of 48,874), top 21.3% (37,755 of 177,167)
     - ``make check-slvt``
   * - synthesized cells
     - slice 36,260, top 94,503
     - slice 36,260, top 96,316
     - slice registers 12,963

Top hold
--------

The hold misses come from the top's repair after the clock tree. Its hold repair found 7,921 endpoints and inserted 14,695 buffers, but took back the buffers of 1,168 endpoints whose setup the following setup repair could not win back; in top-28 that was 1 endpoint. The ECO's hold repair then found 1,547 endpoints and left some of them unrepaired within its margin. The misses are at the hub's host port registers. In the sign-off timing at SS, ``u_dist.cmp_done`` is clocked at 970 ps and the input delay's reference register at about 863 ps, and ``host_cmp_ready`` reaches the register through its port buffer and one AND gate, 76 ps too early. In a probe of the final database at SS, with the constraints read before the parasitics, the internal paths into ``u_dist.cmp_count[2]``, ``u_dist.host_cmp_tag[3]`` and ``u_expand.rsp_done`` missed setup by 106, 91 and 6 ps, so a delay in front of their D pins costs setup; a delay on the port's own branch was not tried. At FF most of the misses are the host response outputs, whose registers are clocked ahead of the reference register.

The top's synthesized netlist grew from 94,503 to 96,316 cells with the same RTL. Synthesized against the views of slice-14, the same sources give 94,503 cells again, so the growth comes from the new slice views alone, through which synthesis draws its cells anew. The sign-off's ``size`` check counts 96,128 cells, buffers and ties aside, against at most 96,000.

Sign-off
--------

Slice (slice-15): ``signoff run signoff/zle_slice.toml`` with the layout checks (``--only placement,size,structure,grid,lvs,electrical,parasitics,slack,corners,equiv,rtl,crossings,exceptions,constrained,clocks,sdc,routing,macros,antenna,drc,frozen,rebuilt -j 5``, 14 minutes) passed all 19 that have something to judge. Slack is 36 of 36: +21.2 ps of setup at SS (``u_dict.u_ram.u_macro/rd_out[0]`` into ``u_vcache.credit_q[1]``), +9.5 ps of hold at FF (``u_reqq.wr_in_payload_q[7]`` into the scan input of ``u_reqq.rd_in_valid_q``) and +20.1 ps at SS. The clock check gives 31.2 ps of clock slew at TT and 19.4 ps of port skew at SS.

``signoff run signoff/zle_slice.toml -j 4`` (the whole run, patience 3) on slice-15 had passed placement, size, structure, grid, design, lvs, equiv, parasitics, electrical, slack, corners, crossings and rtl when the results were recorded, after 3 hours 15 minutes, and its bench had not reported.

Top (top-29): ``signoff run signoff/zle_top.toml --only slack,electrical -j 5`` (23 minutes) and ``--only structure,size,equiv,rtl,placement,grid,parasitics,corners,macros,crossings,lvs -j 4`` (29 minutes), then ``--only routing -j 2`` (36 minutes) and ``--only drc -j 4`` (769 windows, 7,733 s), each in a folder of its own. structure, placement, equiv, rtl, grid, macros, crossings (13 of 13), parasitics, corners, lvs (7 of 7), routing (6 of 6) and drc (3 of 3) pass. size fails, and slack and electrical are open with each miss listed::

    FAIL  size         1 of 2 items passed, 38 s
            fail cells: 96128 cells (at most 96000), buffers and ties aside; 64000 planned
    FAIL  slack        39 of 49 items passed, 1407 s
            fail hold/func/SS: -0.075991 ns (at least 0), host_cmp_ready to u_dist.cmp_done$_DFF_P_/D; 245 of 71253 endpoints miss, by 1.188 ns in all
            fail setup/func/SS: -0.11567 ns (at least 0), host_wr_tag[4] to u_ingress.u_w1.g_group[8].bits_q[38]$_DFF_P_/D; 3065 of 71259 endpoints miss, by 196.1 ns in all
            fail pending/setup/func/FF: nothing fails under the pending row zle_top:slack:setup/func/FF: remove the row
    PASS  drc          3 of 3 items passed, 7733 s

The row ``zle_top:slack:setup/func/FF`` is removed, since that item now passes.

``--only sdc,constrained,exceptions,power,ir -j 3`` passed power (4 of 4) and ir (4 of 4): static drop from the bump feed points of 0.65% on VDD, 0.75% on VSS and 0.88% on VDDPLL and VSSPLL, against 1.2%. Its sdc, constrained and exceptions, and a clocks run of its own, had not reported when the results were recorded.

.. list-table::
   :header-rows: 1
   :widths: 26 16 16 42

   * - item
     - top-28 (ps)
     - top-29 (ps)
     - worst path, endpoints
   * - setup/func/SS
     - -179.0
     - -115.7
     - ``host_wr_tag[4]`` into ``u_ingress.u_w1``, then other host inputs into their pin registers; 3,065 of 71,259 endpoints, 196.1 ns
   * - setup/func/TT
     - -53.9
     - -28.7
     - ``host_rsp_ready`` into ``u_expand.host_rsp_data[471]``, 1,070
   * - setup/func/FF
     - -4.4
     - passes
     -
   * - hold/func/SS, TT, FF
     - passes, passes, -0.5
     - -76.0, -62.6, -54.6
     - ``host_cmp_ready`` into ``u_dist.cmp_done`` at SS and TT, ``host_rsp_ready`` into ``u_expand.rsp_done`` at FF; 245, 362 and 546 of 71,253 endpoints
   * - hold/shift/SS, TT, FF
     - passes, passes, -0.6
     - -78.3, -64.3, -57.5
     - the same; 278, 383 and 931 of 71,257
   * - recovery/func/SS
     - -27.1
     - -22.8
     - ``hub_rst_n`` into ``slice_rst_n[2]``, 1 of 51
   * - slew
     - 3 pins at each corner
     - 4 pins at SS, 3 at TT and FF
     - scan-enable pins of the staging register's clock gates ``g_group[5]`` to ``[7]``, worst 0.409 ns against 0.32 ns at SS
   * - size (cells)
     - passes
     - 96,128, at most 96,000
     - the top's own synthesized cells, buffers and ties aside

Flat timing (``make flat-timing``, top-29): setup -77.5 ps at the slow corner and +44.3 ps at the fast corner; hold -116.4 ps at the slow corner and -85.6 ps at the fast corner in function mode. 11 of the 215 drivers without parasitics have a load, which the check counts as a miss.

``signoff/pending`` lists each miss under its check, mode and corner.
