top-10: write buffer drain against write acceptance with misses
================================================================

Commit ec9fbb5 had a write buffer of 16 entries with one read port that the two media ports took in turn, a cycle each. Giving each media port a read port of its own and 32 entries raised the write acceptance of the testbench run ``wbuf_miss`` from 0.608 to 0.9305, 0.9255 and 0.9215 with seeds 1, 2 and 3 (``+seed=``), still below the 0.98 that the run checks. That size takes the top beyond its size limit and does not route (below), so the buffer keeps 16 entries with the two read ports, which give 0.656, 0.670 and 0.669. With each option the other nine runs of ``tb/run.sh`` pass, ``random`` passes with seeds 1 to 10, and ``hit_read_latency_cycles`` stays at 10.

Measurement
-----------

Counters were added to a copy of the testbench outside the repository and sampled at every falling edge of the core clock in the 2,000-cycle window of ``wbuf_miss``, seed 1. Each entry was followed by its index from its take in ``zle_ingress`` to the slice's write input register, to its first pass through the slice's decision stage, to the pass that completes it, to the slice's line write request at ``zle_merge`` and to its release at the pick. A write counts as a miss when any of its passes missed. The options were built in a copy of the RTL, with the read port arbitration chosen by a plusarg and ``zle_pkg::WBUF_ENTRIES`` by a define.

.. list-table:: Entry life in cycles, seed 1
   :header-rows: 1

   * - stage
     - ec9fbb5, hit
     - ec9fbb5, miss
     - this change, hit
     - this change, miss
   * - take to the slice's write input register
     - 3.00
     - 3.00
     - 3.00
     - 3.00
   * - to the first decision
     - 4.44
     - 4.00
     - 7.57
     - 6.65
   * - to the decision that completes the write
     - 0.31
     - 46.97
     - 0.54
     - 62.93
   * - to the line write request at the merge
     - 2.07
     - 2.03
     - 2.16
     - 2.18
   * - to the pick, which releases the entry
     - 4.86
     - 4.43
     - 3.91
     - 4.04
   * - total
     - 14.67
     - 60.43
     - 17.18
     - 78.81
   * - writes
     - 1,009
     - 206
     - 1,566
     - 288

A credit is held four cycles longer than its entry, two from the host transfer to the take and two from the release to ``host_wr_ready``. At ec9fbb5 each media port had a line write waiting and was refused its turn in 527 and 507 of the 2,000 cycles.

Options
-------

Acceptance is for seed 1, with seeds 2 and 3 where they were run. A work-conserving turn gives a port the read port in the other port's cycle when the other port has no line write to pick.

.. list-table::
   :header-rows: 1

   * - read ports
     - entries
     - ``wbuf_miss`` write acceptance
     - data flops
   * - one, in turns (ec9fbb5)
     - 16
     - 0.6080
     - 8,192
   * - one, in turns
     - 24, 32
     - 0.7440, 0.7735
     - 12,288, 16,384
   * - one, work-conserving
     - 16, 24, 32
     - 0.6530, 0.8250, 0.8830
     - 8,192 to 16,384
   * - one, work-conserving
     - 40
     - 0.8835, 0.8915, 0.8895
     - 20,480
   * - two
     - 16
     - 0.6560, 0.6700, 0.6690
     - 8,192
   * - two
     - 24
     - 0.8505, 0.8595, 0.8470
     - 12,288
   * - two (this change)
     - 32
     - 0.9305, 0.9255, 0.9215
     - 16,384
   * - two
     - 40
     - 0.9280, 0.9235, 0.9525
     - 20,480
   * - two
     - 48
     - 0.9045, 0.9125, 0.9385
     - 24,576
   * - two, with 8-entry route queues in the hub
     - 32
     - 0.9515, 0.9505, 0.9445
     - 16,384

The change was synthesized by the top's netlist target (``zle_top.v``), and so were ec9fbb5 and the change with 16 and 24 entries, all with the slice as a black box timed by the slow Liberty view of an earlier build of the slice, so their slack figures are estimates. The counts are cells by the module path they carry, since the units are optimized across their borders, and both read multiplexers are counted in ``zle_merge``.

.. list-table::
   :header-rows: 1

   * - netlist
     - ``zle_wbuf``
     - ``zle_merge``
     - ``zle_ingress``
     - top cells
     - top flops
     - cell area (um2)
   * - ec9fbb5
     - 9,899
     - 41,071
     - 3,051
     - 90,660
     - 33,281
     - 16,443.2
   * - two read ports, 16 entries
     - 9,898
     - 44,088
     - 3,044
     - 93,635
     - 33,249
     - 16,878.4
   * - two read ports, 24 entries
     - 14,072
     - 47,003
     - 3,161
     - 101,054
     - 37,368
     - 18,651.0
   * - this change, 32 entries
     - 18,238
     - 50,562
     - 3,065
     - 107,401
     - 41,472
     - 20,373.5

The read path from a port's entry register through the multiplexer to its media request register keeps 46.0 ps of slack at the slow corner without wires, against 47.8 ps at ec9fbb5, by a timing of the synthesized netlist. Neither netlist was placed, so the strip's wires are not in these figures. The 3,930 um2 of added cell area falls in the east strip, which was sized at 40 um for about 7,200 um2 of cells at 60% utilization beside 295 um of media data pins (run top-06). By the same rule it would need about 63 um (estimate).

Remaining cause
---------------

With two read ports a line write waits about four cycles for its pick, and the rest of an entry's life is spent in the slice. A miss holds its entry about 72 cycles there, 63 of them between its first decision and the one that completes it, while its vector's fill is outstanding. A vector read took 32.0 cycles from its pick to the transfer of its response at the east pins, against about four cycles to the pins and a media delay of 16 cycles on average, and 7.2 cycles from there to the slice. Each media port held a response without ready in 638 and 613 of the 2,000 cycles, and the media model held 6.8 responses on average that were due. The response buffers, route queues and slice response lanes carry a line write acknowledge for every write, and a fill takes three beats. More entries put more misses in flight and lengthen each (88 cycles at 40 entries, 115 to 125 at 48), so the rate stays between 0.90 and 0.95.

Each route queue holds 4 entries, as many as the cycles of its credit loop. With 8 entries each, built in the copy, a vector read took 25.2 cycles from its pick to its response and the rate rose to 0.9445 to 0.9515 (seeds 1 to 3), still below 0.98. That change is in the media response path and is not part of this one.

Swept over the run's share of writes to evicted pages, the change gives 1.0000 with 4.2% to 6.8% of real writes missing, 0.9845 to 0.9915 with about 10% and 0.9215 to 0.9305 with 15.0% to 15.7% (``+cold_per_16=`` 1, 2 and 3, seeds 1 to 3).

Size and routing
----------------

The top of commit 53b43f7, with 32 entries and the timing changes of top-11, was synthesized and taken through its flow on 4 threads with the floorplan of top-12. It synthesized to 110,255 cells and 42,005 flops, where the specification's size check allows 1.5 times the planned 64,000 cells, buffers and ties aside. Its global route left 221 gcell edges over their adjusted capacity by 228 tracks, the tightest at (581.4, 536.9) um at 115%, the north end of the east strip, and its detailed route came down only from 115,196 to 82,975, 37,732 and about 31,000 violations in its first three iterations, against none by the sixth in top-12 with 16 entries. The run was stopped there. The write buffer therefore keeps 16 entries, with one read port for each media port.
