top-26: port paths of the top, the ECO's constraints and hold repair by stage
=============================================================================

This run looks for the causes of the top's port-path misses of top-25 and changes the top's flow, on the same sources and placement. Every layout figure is from ``make final-top`` or its stage targets at 8 threads in a work tree, and every sign-off figure from ``signoff run signoff/zle_top.toml --only slack,electrical -j 6`` on the layout that the row names. The build of the committed sources of top-25 repeated its flow figures exactly (setup -141.30 ps, TNS -534.87 ns after the ECO).

Causes
------

The host budget is 65% of the period, which leaves the top 250 ps of it on each host input. The input delay counts from the reference register's clock and the capture from the port register's, with no reconvergence credit between the two (2.7 ps in the sign-off's report of ``u_expand.rsp_done``). The 5% derates therefore take about a tenth of the insertion from the setup side and another tenth from the hold side. With the core tree's 848 ps at the slow corner, setup and hold of one host input share about 20 ps at that corner, and hold padding costs the slow corner 2 to 2.5 times what it gives at the fast one. In this run's sign-off, ``u_expand.host_rsp_data[192]`` misses setup by 85.2 ps and hold by 17.5 ps at SS, and ``u_expand.rsp_done`` by 47.1 and 12.8 ps. The host port registers are clocked 8 to 19 ps before the mean at SS on average (28 ps at the earliest), and the sign-off's clock check holds registers on port paths within 5% of the period or 30 ps of the mean, so skew cannot close them.

Three faults of the flow added to that.

- The ECO read the constraints before any wire was loaded, so the reference register was picked on arrivals without wires. It picked a write buffer register 15 ps later at the fast corner than the one picked once the wires are read, and the flow's final report gave +1.8 ps of hold at ``host_rsp_ready`` where the sign-off measured -29.4 ps.
- Hold was repaired at the tree (14,130 buffers) and again on the global routes (13,269). One media input of the response buffer, ``media0_rsp_data[511]``, carried 11 hold buffers and ended with 78.6 ps of hold slack at the fast corner and -132.9 ps of setup at the slow one. Its capture register stood 81 ps after the reference register at the fast corner on the tree's estimates and 62 ps on the extracted wires.
- The extraction of the ECO and of the flow's final report puts the tree about 38 ps earlier at the fast corner than the sign-off's extraction of the same layout, and the reference register 25 ps earlier. A media input that met hold by 0.9 ps in the flow missed it by 12.8 ps with the sign-off's parasitics read into the same session (``media0_rsp_data[322]``).

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - change
     - reason
   * - the ECO reads the constraints after each extraction, and the tree step after its wire estimate
     - the reference register is then picked on the extracted arrivals, as in the sign-off; the tree step gave the same repair as before on this placement
   * - no hold repair on the global routes (a hook before global routing, ``PRE_GLOBAL_ROUTE_TCL``, sets ``HOLD_SLACK_MARGIN`` a period below zero), trial only
     - the global routes' estimates padded inputs that the extracted wires did not need padded

The flow keeps the first change. The second is held out of it: it took the sign-off's setup TNS from 399.7 to 103.4 ns, but raised the hold misses at FF from 970 endpoints to 3,072, among them 1,919 media inputs that the flow's extraction does not show, and a hold miss is not mended by a slower clock.

Layout
------

The flow's final report after the ECO, function mode. Hold buffers are those that the tree step, the global route and the ECO put in.

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - figure
     - top-25
     - ECO constraints read after the wires
     - and no hold repair on global routes
   * - setup, slow / fast (ps)
     - -141.3 / -23.2
     - -138.1 / not read
     - -126.5 / -8.0
   * - TNS, slow (ns)
     - -534.9
     - -457.6
     - -130.1
   * - hold, slow / fast (ps)
     - +4.4 / +1.8
     - not read
     - -17.3 / -24.0
   * - output setup, slow (ps)
     - -54.6
     - not read
     - -31.2
   * - recovery, slow (ps)
     - -26.1
     - not read
     - -27.0
   * - output hold at ``core_clk_out``, slow / fast (ps)
     - -161.1 / -126.7
     - -143.7
     - -143.3 / -109.6
   * - hold buffers
     - 14,130, 13,269, 3,366
     - 14,130, 13,269, 2,764
     - 14,130, 0, 6,925
   * - nets routed again in the ECO
     - 8,249
     - 7,042
     - 16,139
   * - router violations after the ECO
     - 0
     - 0
     - 0

Sign-off timing
---------------

Worst slack in ps, with the endpoints that miss. The first column is the record of top-25; its FF and TT hold and TT setup were measured again on this work tree's build of those sources and agree to 0.1 ps.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - top-25
     - this run
   * - setup/func/SS
     - -112.1 (4,901; 399.7 ns)
     - -108.4 (1,793; 103.4 ns)
   * - setup/func/TT
     - -26.9 (992)
     - -27.7 (443)
   * - hold/func/SS
     - -16.3 (157)
     - -17.5 (177)
   * - hold/func/TT
     - -23.9 (425)
     - -30.4 (411)
   * - hold/func/FF
     - -29.4 (970)
     - -38.9 (3,072)
   * - hold/shift/SS, TT, FF
     - -19.6, -26.2, -30.9
     - -22.7, -32.6, -40.4
   * - recovery/func/SS
     - -10.2 (2)
     - -8.5 (2)
   * - output_setup/func/SS
     - -8.0 (76)
     - passes
   * - slew pins, SS
     - 3
     - 6 (``remap92570/A1`` 0.406 ns)

Every setup and hold miss but the two recovery endpoints is at a host or media input. The worst setup runs from ``host_rsp_ready`` into ``u_expand.host_rsp_data``, and then come ``host_cmp_ready`` into ``u_dist.cmp_count`` (-108.3 ps), ``host_rd_addr`` (-97.8 ps), ``host_wr_data`` into ``u_ingress.u_w1`` (-86.8 ps), the slices' ``rsp_kind`` into ``u_dist`` (-67.1 ps) and ``u_merge.md_stage_port`` into the corridor (-62.9 ps). The media inputs fell from -112.1 to -14.4 ps. At FF the worst hold is ``host_rd_valid`` into ``u_ingress.rd_valid`` (-38.9 ps), then ``host_rsp_ready`` (-37.8 ps), and 1,919 media inputs miss by up to 13.3 ps, which the flow's extraction does not show (see Causes).

Tried and not kept
------------------

Three trial trees on the placed top, each followed by the tree step's setup and hold repair: no skew limit (``-max_skew 0``) still gave a balanced tree with its registers at 944 ps on average at the slow corner, ``-max_slew 50`` moved them to 1,005 ps, and sink clusters of 64 over 60 um to 1,033 ps, against 929 ps with the committed arguments. The tree stays 13 to 25 buffers deep from the core clock gate, much of it single-load buffers a few micrometres apart, and none of these settings shortens it. Setup repair alone at the tree, with every hold left to the ECO (21,644 buffers there), gave -121.4 ps of setup in a session that reads the wires before the constraints, but hold at ``host_cmp_ready`` fell from -21.6 to -46.9 ps at the fast corner. A hold margin of 0 ps at the tree changed setup by under 2 ps and left hold at ``host_cmp_ready`` at -43.8 ps. A hold margin of 18 ps in the ECO, the 5 ps it keeps and the 13 ps of the extraction gap, put in 26,094 hold buffers and routed 51,156 nets again (0 violations), but the sign-off's hold at FF in shift stayed at -40.2 ps (3,368 endpoints) and TT at -30.3 ps, since the media and host inputs that miss also miss setup at SS and the repair does not pad them. None of these is kept.

Not run or not passed
---------------------

- The host ports miss setup and hold at every corner. The tree's insertion would have to come down to about 640 ps at the slow corner for hold padding to fit the budget, and no setting of the tree builder reached that.
- The flow's extraction still differs from the sign-off's by about 38 ps on the tree at the fast corner, so the ECO cannot see the media inputs' hold misses.
- With the second change, hold at FF is worse than in top-25 (-38.9 against -29.4 ps, 3,072 endpoints against 970), since the global routes no longer pad the media and host inputs. The first change alone has no sign-off run in this record.
- With the second change the output setup row of ``signoff/pending`` has nothing left under it.
- The top's layer adjustments for global routing (M2 to M4 at 0.25, M5 to M7 at 0.15) have not been named by its configuration since the detailed route was bounded at twelve iterations, so the top's global route keeps the flow's default layer adjustments.
- Only slack and electrical were run. The clock check, which bounds the port registers' spread, and the other sign-off checks were not run on these layouts.
