top-17: host response skid register and placed setup slack
==========================================================

The worst path of the placed and routed top in every corner ran from ``host_rsp_ready`` to ``u_expand.md_credit``. The input pin stood with the other host handshakes beside the channel between the south-west and west slots, 65% of the period is spent outside the unit, and the pin reached the expansion's round robin, both queues' pops and credits and the output register's clock gates within the third of a cycle that is left. The output register's bits stand beside the response data pins, 230 to 440 um north of that pin, so its clock gates missed even without the queues (-140.3 ps), and so did ``host_rsp_valid`` from the output register's valid (-169.6 ps).

The response now leaves through an output register and a skid register at the pins (Top-level units, Host response output). The queues hand on a response whenever the skid register is empty, and only the registers at the pins see ``host_rsp_ready``. The response's valid, ready and tag pins stand halfway along the response data bits, and the response pins take a reset stage of their own (``host_port_rst_n[1]``), since they are now away from the other handshakes. The host band's fence finds the response stage by query from the ``host_rsp_*`` ports: 1,070 registers and clock gates (524 output and 524 skid flops, 18 clock gates, both valids, ``rsp_done`` and the reset stage).

Each run is the top placed from synthesis on 4 threads (``make LEVEL=zle_top THREADS=4 place``, after ``make LEVEL=zle_top flow-clean_floorplan flow-clean_place`` for runs 2 to 4), with the slice's views of the main build of commit bb93bd6. Slack is the placed database's at the slow corner with ideal clocks and estimated wires, and equals the flow's own ``3_detailed_place.rpt``. The row before is the main build of commit bb93bd6 at the same stage. Every failing endpoint is counted once, in the group of its endpoint.

.. list-table::
   :header-rows: 1
   :widths: 8 50 11 11 10 10

   * - run
     - change
     - WNS (ps)
     - TNS (ns)
     - failing endpoints
     - hold (ps)
   * - before
     - commit bb93bd6
     - -563.7
     - -442.1
     - 4,583
     - not taken
   * - 1
     - skid register, response pins halfway along the data bits, reset stage of their own, fence by query. The query took registers that feed the skid register too, so half of the media queue's lines joined the band.
     - -921.6
     - -790.2
     - 6,755
     - not taken
   * - 2
     - query one register deep; the elided queue's fence moved from the north-west corner to the end of the channel between the north-west and north slots; the dictionary load's registers in the allocator's fence at the hub's south edge; the ingress counters of outstanding requests in the host band
     - -665.3
     - -692.1
     - 6,239
     - not taken
   * - 3
     - the slices' response queues and credits in the merge fence at the hub's centre, widened from 40 to 60 um; the media queue's credit in the elided queue's fence and its relay register in the corridor
     - -649.7
     - -422.1
     - 4,951
     - -8.0
   * - 4
     - the valid and tag of the media read data's corridor register in the corridor fence, beside its data
     - -529.1
     - -436.2
     - 4,630
     - -8.0

.. list-table:: Worst groups, WNS (ps) / TNS (ns)
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - group (endpoint)
     - before
     - 1
     - 2
     - 3
     - 4
   * - ``host_rsp_*`` ports, as start or end
     - -563.7 / -5.6
     - met
     - -33.3 / -0.0
     - met
     - met
   * - ``u_merge.route_queue``
     - -540.3 / -120.2
     - -921.6 / -137.6
     - -659.1 / -203.0
     - -322.9 / -93.9
     - -445.6 / -74.2
   * - ``u_merge.request_queue``
     - -454.2 / -120.0
     - -558.3 / -257.1
     - -464.4 / -214.8
     - -649.7 / -133.6
     - -417.4 / -170.5
   * - ``u_dist.el_value``, ``el_tag``, ``cmp_merge_tag``, ``rsp_queue``
     - -372.2 / -20.3
     - -795.6 / -65.1
     - -665.3 / -54.1
     - -497.6 / -25.0
     - -502.3 / -27.4
   * - ``u_dist.dict_load_ready``
     - -516.2 / -0.5
     - -646.2 / -0.6
     - met
     - met
     - met
   * - ``u_expand.el_queue``
     - -315.8 / -35.0
     - -272.0 / -37.9
     - -31.5 / -0.2
     - -10.3 / -0.1
     - -27.3 / -0.1
   * - ``u_merge.md_valid``, ``md_tag``
     - -441.4 / -2.9
     - -594.5 / -1.1
     - -547.8 / -0.8
     - -467.2 / -2.8
     - -258.3 / -1.1
   * - ``scan_out``
     - -398.1 / -2.6
     - -445.7 / -2.2
     - -632.9 / -1.5
     - -415.4 / -2.8
     - -490.4 / -3.6
   * - ``u_merge.g_landing``
     - -133.7 / -1.4
     - -563.3 / -10.0
     - -434.7 / -6.1
     - -128.5 / -2.1
     - -529.1 / -11.3
   * - ``u_wbuf.stage_entry``
     - -325.6 / -1.3
     - -458.4 / -1.2
     - -613.7 / -0.9
     - -310.8 / -1.2
     - -439.6 / -1.0

In run 2 one response data pin missed by 33.3 ps. In run 4 the worst path from ``host_rsp_ready`` (to ``rsp_done``) has +33.8 ps, ``host_rsp_valid`` +75.2 ps from its reset stage, and the worst response data pin +41.8 ps. The paths into the expansion are within -106.4 ps (``u_merge.md_tag`` to the output register, -65.8 ps from the corridor's data register, -104.7 ps from the merge's ``el_valid`` to the elided queue's count and -42.2 ps from ``skid_valid`` to the media queue's credit count).

Causes
------

The dictionary load's ready was placed beside the register block in the south strip, and synthesis formed its next state in the hub together with the pending flags, so its path ran from the register block's load valid into the hub and back (-516.2 ps before, -646.2 ps in run 1). Fenced at the hub's south edge, each direction is a cycle of its own.

The merge register at the hub's centre was about 530 um of wire from the elided queue in the north-west corner, and the queue about 30 um from the output register. At the end of the channel between the north-west and north slots the two cycles carry about 365 and 200 um. The merge to the queue went from -315.8 ps to -10.3 and -27.3 ps in runs 3 and 4, and the queue to the output register stays within -60 ps in runs 2 to 4.

The response merges are held by repeaters that the placement's repair led away from both ends of a net. In run 1 the inverter of ``u_slice_2/rsp_value[60]`` stood in the hub after the first global placement, at (269, 315) um beside its five loads, was placed over the north-west slice at (133, 467) um by the timing-driven placement with two new buffers, and was legalized in the north strip at (134, 540) um, with one of the buffers in the west strip at (55, 326) um. With the response queues fenced at the hub's centre (run 3) those input cells stay in the hub, but the repair still leads the net from the hub's north-west corner into the north strip and back: in run 4, ``u_slice_2/rsp_value[6]`` reaches (229, 366) um, then (183, 540), (226, 562) and (230, 364) um, and enters the merge's logic 750 ps after the pin. The same detour through the north strip appears on ``u_merge.g_landing`` (-529.1 ps) and on ``u_wbuf.stage_entry`` from ``u_ingress.free_index`` (-439.6 ps). The placement's wire estimate reports that it leads wires around places where every signal layer in one direction is closed. Which areas it takes as closed, and whether the hub's corners or the channels are among them, was not looked into.

Placement noise is large. Groups that no change touched moved by several hundred picoseconds between runs (``u_merge.route_queue`` from -322.9 to -921.6 ps), as in top-11, so each figure is one sample.

Testbench and size
------------------

``tb/run.sh`` (3 threads) passed 9 of the 10 runs on the final RTL. ``latency`` gave ``hit_read_latency_cycles`` 10, and ``wbuf_miss`` failed as listed, with a write acceptance of 0.6560 at a miss rate of 0.162. ``+test=random`` with seeds 2 to 9, in which ``host_rsp_ready`` is high in 70% of cycles, passed. Synthesis gave 94,414 cells and 34,308 flops, against 92,148 and 33,782 for commit bb93bd6, 2,266 cells more and 1,586 under the size limit of 96,000. Of the added cells, 526 are flops (the skid register, its valid and the reset stage) and 9 are clock gates. The rest is logic, mostly the skid register's select in front of the output register, but units that did not change also moved by up to 345 cells between the two syntheses, so the change's own logic is not separated exactly.

Placed checks
-------------

On run 4's placed layout (DEF written from ``3_place.odb``), ``make LEVEL=zle_top check-pll-ring`` passed, and ``make LEVEL=zle_top check-channels`` failed with two arms over 450 nets: 891 in the lane between the north-west and north slots and 687 in the lane between the south and south-east slots. The placed layout of commit bb93bd6, checked the same way, had four: 522, 641, 630 and 466. A net counts in a lane when it joins the hub or a slice to that strip, so the counts also follow where the repair places its buffers. Which of the 250 nets added to the north lane come from the moved fences and which from the repair's detours was not sorted out, since most of them are repair nets.

Routed
------

The scripts and RTL of run 4 were taken through routing, the ECO and the GDS merge in a separate build (``make LEVEL=zle_top THREADS=4 final``, 30 minutes beside other runs, the slice rebuilt from unchanged RTL). After the ECO the flow reads WNS -221.7 ps, TNS -554.7 ns and hold -191.4 ps at the slow corner, against -396.8 ps, -448.8 ns and -239.2 ps in top-15, with no router DRC violation. No sign-off check was run on this build.

What is left
------------

The placed WNS is -529.1 ps against the target of -36 ps. The worst groups are in ``zle_merge`` (landing, request and route queues), the response merges behind the repair's detours, the scan outputs and the reset and lock paths of the clock generation, none of which the host response's change touches. The figures are placed figures with estimated wires, on the slice's views, so they are estimates. Nothing was routed.
