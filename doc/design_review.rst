Design review
=============

The plan of the unit was reviewed against its targets before design work began, by working concrete cases through it: area and pin counts against the floorplan, timing budgets across boundaries, clocks, resets, power and the design's own hazards. A finding was kept only when its failing case could be shown. Later changes to the architecture were reviewed the same way, and their findings follow as DR-12 to DR-20. The fixes are part of the specification. A finding stays open until the test or run that covers it exists and passes. The testbench runs named below are those of ``design.json``, as run by the function checks of CI.

Severity is high where data, a transfer or a whole test mode is lost, and medium where a target or a margin is missed.

Plan
----

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Two real writes to lines 0 and 1 of a zero page without a chunk arrive one cycle apart. Both find no chunk and both request one, so a chunk leaks from the pool or a line is read from the wrong chunk. Two back-to-back reads of an uncached page likewise both miss and fill the page into two ways.
     - high
     - The meta word carries chunk requested and fill pending. Later requests to the page wait for the grant or the fill.
     - The pipeline model's runs ``pipeline_without_chunk_requested`` and ``pipeline_without_fill_pending_wait`` and the message model's ``messages_without_chunk_requested`` fail without the rule, and ``pipeline`` and ``messages`` pass with it. The testbench run ``hazards`` passes both sequences.
   * - DR-2
     - A pattern write to line 3 of a clean page is followed one cycle later by a write of another pattern to line 5. The second reads a stale meta word, finds no dictionary index and installs its own, so line 3 then reads the second pattern. A stale meta word can also drop a chunk pointer or a dirty bit.
     - high
     - Every change to a vector passes through one update stage that writes the plane and meta words together. A younger lookup of the same set takes the whole 192-bit vector from it, and stalls where the bypass cannot serve.
     - The pipeline model's run ``pipeline_without_whole_vector_bypass`` finds this case when only part of the vector is bypassed, and ``pipeline`` passes. The testbench run ``hazards`` passes the back-to-back updates.
   * - DR-3
     - After reset the meta SRAMs hold random valid and dirty bits. The first miss writes back a garbage victim over another page's vector, and a four-state simulation shows unknown response valids. Unloaded dictionary entries compare as unknown.
     - high
     - After every core reset each slice sweeps its 256 sets, writing invalid meta words and a zero dictionary, and returns no credit until the sweep ends.
     - ``make sim-unknowns`` found no unknown control output in 54,941 samples, on the RTL of commit b508959. The testbench runs ``resets`` and ``first_access`` pass an access in the first cycle after each reset.
   * - DR-4
     - In shift the second stage of the ``hresetn`` synchronizer sits on a chain, and a shifted 0 resets the fabric domain. The core reset also depends on the PLL lock, which is unknown with the PLL bypassed.
     - high
     - With ``scan_mode`` set each reset comes straight from its pin and the lock term is ignored. Synchronizer stages are kept off the chains. The bypass is one and-or cell in each reset synchronizer, so that in function the pin reaches only the synchronizer's own clears.
     - Closed. ``make scan-shift`` passes on the slice (four chains) and ``make scan-shift LEVEL=zle_top`` on the top through all 36 chains, the slices' 32 simulated from the slice's final netlist (zeros, ones, a pattern and one capture), on the placed and the routed top of commit bb93bd6. The top's own four chains are stitched per domain with every synchronizer stage off them (run top-07). ``make scan-shift-fails`` fails at both levels with one shift too few and with no capture.
   * - DR-5
     - While the core is in reset, an AHB write to a core register waits for an acknowledge that never comes, and the bus hangs. After ``hresetn`` alone, a toggle handshake replays a phantom write or loses the first one.
     - high
     - Both halves of every crossing are reset by either domain's reset. A core-register access during a core reset ends at once with ERROR and no effect.
     - The testbench run ``resets`` passes each reset alone in mid-traffic, with an access in the first cycle after each.
   * - DR-6
     - With ``PLL_CFG`` reset by ``hresetn``, a fabric reset alone changes the PLL under a running core, which then runs off frequency until lock loss resets it. With ``PLL_CFG`` in the core domain, the core reset during relock undoes every write.
     - high
     - ``PLL_CFG`` is in the fabric domain and reset by ``rst_n`` alone. It is written only while ``CORE_HOLD`` holds the core in reset, and the core clock is gated, glitch-free, until the lock has been stable for 64 reference cycles.
     - The testbench run ``pll`` passes.
   * - DR-7
     - Two slices' port corners meet at each hub corner. With the first slice interface one channel arm took about 760 nets against 770 tracks, 578 after the router's adjustment, and a detour through the strips would add 400 to 600 um to latency stages.
     - high
     - The slice interface is cut to 384 signal pins, 192 on each port edge, by narrow separate lanes, 64-bit vector beats, grants and completions on the response lanes, and bases added in the top. No arm carries more than 384 slice nets, within the cap of 450.
     - Open. ``scripts/check_channels.py`` on the placed top (run top-06) finds 190 to 194 nets on the arms between slices and 409 on the east lane arm, but 499, 936 and 525 on the west, north and south lane arms, which is listed in ``signoff/pending``. A first global route, on the RTL before top-06 (7,524 nets on the east arm), overflowed by 1.6 million tracks in a band from the hub to the east strip (run top-07).
   * - DR-8
     - With one request lane per slice, a read and a write to the same slice in one cycle (1 in 8 under spread traffic) lose a slot that is never made up, so each acceptance rate settles near 0.94.
     - medium
     - Separate read and write lanes, which can both enqueue in one cycle.
     - The testbench run ``workload`` gives a read and a write acceptance of 1.000 (run slice-06), where completions had waited behind read responses in the top's response queue until the slice held them apart.
   * - DR-9
     - Every write took a write buffer entry at ingress, zero and pattern writes too. Misses hold entries for about 40 cycles, so at 30% write misses write acceptance falls to about 0.91.
     - medium
     - Only a write whose eight words differ takes an entry, and a pattern write that turns real is rebuilt from its value. The write buffer has one read port for each media port, and the specification states the acceptance that its 16 entries give with misses.
     - Open. The testbench run ``wbuf_miss`` gives a write acceptance of 0.656 to 0.670 (seeds 1 to 3) with about 16% of real writes missing, against 0.608 with one read port that the media ports took in turn (run top-10). A miss holds its entry about 59 cycles from its take to its release. Its vector's fill takes 28 of them from the pick of the vector read to the slice, with under a cycle of waiting on the response path, and the slice's steps around the fill take 23. With no misses the run gives 0.932 to 0.943, so 16 entries cannot reach 0.98 with this mix (run top-16). 32 entries reach 0.92 to 0.93 but take the top beyond its size limit and do not route in its east strip (run top-10).
   * - DR-10
     - A core reset with ten media requests outstanding leaves them at the controller. A stale response with a reused tag is installed as a fill, and stale credit returns let the unit send more requests than the controller can hold.
     - medium
     - The core reset is shared with the transaction layer's and media controllers' ports, which drop their transfers in flight. The testbench resets its host and media models with it.
     - The testbench run ``resets`` passes, with the host and media models reset by ``core_rst_n_out``.
   * - DR-11
     - Counted bottom-up, the top holds about 12,500 flops and 40,000 cells against the target of 32,000, and the write buffer does not fit an 18 um east strip with its nets.
     - medium
     - The specification carries the bottom-up count. The buffer is bit-sliced along the east edge beside the media data pins, the east strip is 32 um, and the die is derived again at about 565 um.
     - Open. The top synthesizes to 89,989 cells and 33,281 flops of its own (run top-06), more than twice the bottom-up estimate. The east strip is 40 um, since its cells came to about 7,200 um2 beside 295 um of media data pins, and the die is 587.8 um.

Later changes
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-12
     - A dirty vector is evicted and its writeback issued. A miss on the same page then issues a fill, the media controller answers the fill first, and the stale vector is restored, losing the page's newer lines, chunk pointer or pattern.
     - high
     - A fill of a page waits until that page's writeback is acknowledged.
     - The message model's run ``messages_without_writeback_hold`` and the pipeline model's ``pipeline_without_writeback_hold`` fail without the rule. The testbench runs ``hazards`` and ``models`` (case ``fill_waits_for_writeback``) pass.
   * - DR-13
     - An overwrite of a line that was already real had no pending-update entry. A later read or write of the line could pass it at the media controller and return or leave stale data.
     - high
     - Every media access to a line holds a pending-update entry until its response.
     - The message model's run ``messages_without_overwrite_entry`` fails without the rule. The testbench runs ``hazards`` and ``models`` (case ``overwrite_holds_entry``) pass.
   * - DR-14
     - Nothing initialized the vector table in media, so the first access to a page used a meaningless vector, with random planes and chunk pointer.
     - high
     - In the media encoding an all-zero table line is a page of zero lines without a chunk, which the media controller's own initialization gives. ``CMD.CLEAR`` writes such lines for pages 0 to ``VT_PAGES - 1`` where firmware must.
     - The testbench's media model starts with an all-zero table, and the run ``alloc_fill`` passes a ``CMD.CLEAR`` of 16 table lines before the first enable. No run starts from nonzero table contents.
   * - DR-15
     - The partners on the core clock had neither the core clock nor the core reset, so their port registers could not be timed against the unit's and the reset shared for DR-10 had no source.
     - high
     - The outputs ``core_clk_out`` and ``core_rst_n_out``. Balancing ``core_clk_out`` to the port registers' mean arrival is a clock tree step that is not done yet.
     - Open. Every testbench run clocks and resets its partners from these outputs and passes. After the clock tree, which taps ``core_clk_out`` near the port registers' mean arrival, hold holds with +65.6 ps slow and +49.8 ps fast, and setup misses by 62 ps at the slow corner, where the output delay compares the forwarded clock's falling edge with the next rising edge (run top-07). The placed top, with ideal clocks, still shows the 8 ps hold miss listed in ``signoff/pending``.
   * - DR-16
     - After a core reset the host ports reopened when the sweep ended, before firmware had reloaded the dictionary. A read of a pattern line then met a zero entry and returned the wrong data.
     - high
     - The host ports stay closed until firmware sets ``CTRL.HOST_ENABLE``.
     - The testbench run ``resets`` passes a read of a pattern line offered before the reset ends, which transfers only after ``HOST_ENABLE``.
   * - DR-17
     - The PLL lock clock gate took ``scan_en`` as its test enable. In capture, with ``scan_en`` low, the gate followed the lock qualifier and could block the core domain's capture pulse.
     - high
     - The lock gate's test enable is ``scan_mode``, and capture mode is part of the specification. Its constraints and a capture cycle in the scan shift simulation are not built yet.
     - Open. The lock gate's test enable is ``scan_mode`` in the RTL. The test-mode trees of the two domains are not balanced to each other. On the routed top of top-22 at the slow corner the core registers take the test clock at about 1,350 to 1,385 ps and the fabric registers at about 81 to 96 ps, so a capture pulse on both clocks at once fails hold on all 38 crossing endpoints from ``hclk`` into the core domain, by up to -1,208 ps. The capture procedure therefore pulses one domain at a time, and the scan shift simulations of both levels capture that way, on the top ``ref_clk`` first and then ``hclk``. Both pass on top-22, each on the netlist written from its level's placed database, with the top's slices from the slice's final netlist. The constraints of both levels have a capture mode, in which the paths between the domains keep the bound of shift and have no hold check. The sign-off configurations run the modes that the specification's limits give, function and shift, so capture is timed by the project's flat timing (top-23). In a timing session of the routed top of top-22 in capture the worst hold was -814.4 ps, from the lock counter's last flop to ``scan_out[34]``, the same as in shift, and the slice held with +26.6 ps.
   * - DR-18
     - A flush writeback of a page and a later eviction writeback of the same page were both in flight. The media controller performed them in reverse order and kept the older vector. Found by the message model.
     - high
     - A writeback of a page waits until that page's earlier writeback is acknowledged.
     - The message model's run ``messages_without_writeback_serial`` fails without the rule and ``messages_flush`` passes with it. The testbench run ``models`` (case ``writeback_waits_for_writeback``) passes.
   * - DR-19
     - Every value whose eight bytes XOR to zero, such as a repeated byte, a repeated 16-bit word or a repeated 32-bit word, hashes to dictionary slot 0. Only one such value can ever be a pattern, so common fill values (all ones, 0xDEADBEEF twice) compete for one slot.
     - low
     - None. The hash is fixed by the specification, and firmware chooses which value holds slot 0. Such writes are stored as real.
     - Not covered by a test. The limitation is stated in the plan.
   * - DR-20
     - At power-on the core reset's three distribution stages (root, region, unit) start in any state and keep it while the core clock is gated for lock. Units, the slices and ``core_rst_n_out`` leave reset at random until three core clock edges after the gate opens, so the partners are not held in reset and ``host_req_ready`` and media requests can be high during the core reset. After a loss of lock the stages keep their last state until the clock restarts. Found by the gate-level runs of sign-off.
     - high
     - The distribution stages take an asynchronous clear from the synchronizer's output and release through the pipeline, the root with a constant high and every other stage with its data input low at the release. They stay off the scan chains, and the clear's recovery to the far stages is timed as an ordinary core clock path.
     - Closed. Every run of the slice's gate-level check but ``wbuf_miss``, which fails on its rate, passes on both netlists from three random starts and from all ones (run slice-09).
