top-19: the changes of top-17, top-18 and the scan-enable tree together, routed, and the top's whole sign-off
=============================================================================================================

The host response skid register (top-17), the reset synchronizers' bypass (top-18), the scan-enable tree, the scan input buffers and repeaters, the held data port buffers and the PLL supply landings were built together from synthesis on commit 361f48a's sources (``make LEVEL=zle_top THREADS=8 final``, 21 minutes 29 seconds with the slice rebuilt from unchanged RTL). Figures are the flow's own, at the slow corner with the function mode's constraints.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - figure
     - top-15 (commit dbbb16d)
     - this run
   * - global route overflow
     - 21,105, then 3,867 and 271
     - 34,066, then 4,901
   * - detailed route
     - 0 violations at the last iteration
     - 17,289 at the first routes, 0 at the last
   * - after the ECO
     - WNS -396.8 ps, TNS -448.8 ns, hold -239.2 ps
     - WNS -263.0 ps, TNS -807.0 ns, hold -266.8 ps
   * - standard cells
     - 199,380
     - 198,419 (97,142 repair buffers, 34,308 flops, 298 clock gates), 28,342 um2 with the taps

The worst setup path after the ECO runs from ``host_rsp_ready`` into the enable of a clock gate of the host output register (``u_expand.u_out.g_group[1].u_icg``). The port budget counts from the core clock's mean arrival at the port registers (1,438 ps in this path's report), while the clock gate takes the clock some 400 ps earlier, near the root of its branch, so the gating check loses that skew. A hold of the output register by a data multiplexer, timed at the flops at their mean arrival, would remove it. The worst hold is the forwarded clock ``core_clk_out``, as listed. Recovery misses by 13.2 ps from ``west_rst_n`` to ``expand_rst_n`` at the slow corner.

TNS is worse than in top-17's build of the skid register alone (-554.7 ns), which had no scan-enable tree or scan input repeaters. Which of the two tree changes costs the TNS was not separated.

The scan port buffers of this build were wrong. The stitch step moved each scan port onto a new net and left the port's old net on the buffer's output. In the DEF that is legal, but a netlist gives the port's own name to its net, so in the netlist written from the layout the buffer drove the port and its input was undriven. The sign-off's ``structure`` check found it (37 undriven pins and 37 nets with drivers that can fight). The fix and its build are top-20.

Sign-off
--------

``signoff run signoff/zle_top.toml -j 6`` was started on this layout in the project's own checkout at 21:20 UTC. The testbench on the same sources ran beside it until about 21:40, the build of top-20 from 21:44 to 22:04 and that build's structure check just after, and from 22:49 a grid, ir and electrical subset on the build of top-20. Two earlier whole runs of the layout of commit bb93bd6 in this session were stopped by the machine's memory limit while other flows and sign-off subsets ran beside them: the run's own process holds 10 to 13 GB and each timing session 3.5 to 5 GB. The run had not ended when these records were written. The checks it had reported by then are below, with their time from the start. The drc check had cut the die into 744 windows and was working through them.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 60

   * - check
     - result
     - time (s)
     - finding
   * - lock
     - pass
     - 0
     - the limits equal the specification's lock
   * - size, design
     - pass
     - 105, 107
     - 
   * - structure
     - fail
     - 198
     - 37 undriven pins (``scan_en_port_buffer.A``, ``scan_in_0_port_buffer.A`` and 35 more) and 37 nets with drivers that can fight (``scan_en``, ``scan_in[0]`` and 35 more), from the scan port buffers, corrected in top-20
   * - placement
     - pass
     - 1,972
     - 
   * - equiv
     - pass
     - 3,982
     - compared with ``scan_en`` and ``scan_mode`` at 0 and the scan outputs left out
   * - coverage
     - open
     - 6,103
     - stops on ``wbuf_miss``, as listed
   * - rtl
     - pass
     - 6,119
     - 
   * - bench
     - open
     - 6,401
     - 14 of 15 items, ``wbuf_miss`` at 0.6560 with 0.162 of real writes missing, as listed
   * - mutants
     - open
     - 6,934
     - stops on ``wbuf_miss``, as listed
   * - gatesim
     - open
     - 7,287
     - 20 of 22 items; ``wbuf_miss`` fails on the synthesized and the final netlist from every start, as listed, and every other run, ``line_sweep`` among them, passes on both
   * - grid
     - fail
     - 7,332
     - 11 of 13 items; both misses say that nothing fails under the pending rows ``fed/VDDPLL`` and ``fed/VSSPLL`` any more, since the feed points are given, and the rows are removed
   * - crossings
     - pass
     - 8,326
     - 13 of 13 items, with the reset synchronizers' bypass of top-18
