top-16: write buffer entry life in wbuf_miss with 16 entries
=============================================================

The testbench run ``wbuf_miss`` was measured on the RTL of commit bb93bd6, which has 16 write buffer entries and a read port for each media port. It gives a write acceptance of 0.6560, 0.6700 and 0.6690 with seeds 1, 2 and 3 and 16.2%, 15.2% and 15.3% of real writes missing the vector cache, against the 0.98 that the run checks. The other nine runs of ``tb/run.sh`` pass on the same build, ``latency`` at 10 cycles and ``workload`` at 1.0000 for reads and writes.

Measurement
-----------

A monitor bound into ``zle_tb``, in a copy of the bench's file list outside the repository, printed at every rising edge of the core clock in the run's 2,000-cycle window, as placed by the monitor's own cycle count to within a few cycles: the take and release of each write buffer entry, each slice's write pins, media request pins and media response pins, the picks of ``zle_merge``, the media request and response transfers at the east pins, the beat register toward the hub, and the state of the write lane's credits in ``zle_ingress``. The build with the monitor gives the same acceptance as the one without it. A write counts as a miss when a vector read of its page left its slice between the write's arrival at the slice and its release.

In every cycle in which ``host_wr_ready`` was low the write lane had no write buffer credit (687 of 1,998 cycles with seed 1). The hub's write queue credits and the slices' write credits never ran out. With 15.0 of the 16 credits held on average, a credit is held 22.9 cycles per accepted write.

.. list-table:: Entry life in cycles, from the take in ``zle_ingress`` to the release at the pick, seeds 1, 2 and 3
   :header-rows: 1
   :widths: 52 16 16 16

   * - step
     - hit
     - miss
     - least, miss
   * - take to the slice's write pins
     - 2.0
     - 2.0
     - 2
   * - to the slice's vector read request
     - 
     - 9.6, 9.5, 9.6
     - 6
   * - to the pick of the vector read
     - 
     - 3.2, 3.5, 3.3
     - 2
   * - to the media request
     - 
     - 3.0
     - 3
   * - to the response's transfer into the response buffer
     - 
     - 18.1, 18.4, 18.4
     - 9
   * - to the first beat in the beat register toward the hub
     - 
     - 2.7, 2.8, 2.6
     - 2
   * - to the first fill beat at the slice's response pins
     - 
     - 4.0
     - 4
   * - to the slice's line write request
     - 7.8, 7.8, 7.7
     - 13.3, 13.4, 13.5
     - 11
   * - to the pick, which releases the entry
     - 2.6, 2.5, 2.6
     - 2.6, 2.5, 2.5
     - 2
   * - total
     - 12.4, 12.3, 12.3
     - 58.6, 59.0, 58.8
     - 41
   * - writes
     - 1,094, 1,133, 1,128
     - 202, 198, 201
     - 

The media model answers 8 to 24 cycles after it serves a request, and with seed 1 a vector read's response transferred 9 to 29 cycles after the request, so it was seldom held for ``media0_rsp_ready`` or ``media1_rsp_ready``. The response buffer's head was valid in 55% to 59% of cycles on each port (seeds 1 to 3). With seed 1, 65 of 205 fills left the response buffer later than they could have, behind an earlier response or the other port's fill, 0.7 cycles on average over all fills, and 8 of them waited one cycle more on their way to the slice. The fill's response path therefore adds under a cycle to a miss with 16 entries. The figures of top-10 (a miss holding its entry about 79 cycles, a vector read taking 32 cycles from its pick to its response, ports without ready in about 630 of 2,000 cycles) were taken with 32 entries, where more misses are in flight.

Limit
-----

16 entries carry 0.98 of a write a cycle only while a credit is held at most 16.3 cycles on average. With every write real and none missing (``+cold_per_16=0``), the run gives 0.9320, 0.9340 and 0.9430 with seeds 1 to 3, with 12.2 cycles from take to release by the monitor's stamps and 15.2 cycles of credit per write from the mean number of credits held. The write buffer is then again the only limit, in 136 of 1,998 cycles with seed 1. With 16.2% of writes missing, a mean of 16.3 would need a miss to hold its credit no longer than about 22 cycles. A miss holds its entry at least 41 cycles with every step at its least, and about 49 with the media model's mean delay, because its line write cannot be sent before its vector gives the page's chunk. No change to the fill's path, the response buffers or the route queues can therefore bring the run to 0.98 with 16 entries, and none was made. With every other step of a miss at its least and the media's mean delay, the same count gives at most about 0.75.

Not run
-------

No RTL was changed, so no synthesis or layout was run. The monitor was not run in the four-state simulator. Seeds 2 and 3 of the other nine runs were not run.
