top-09: write buffer depth against write acceptance with misses
===============================================================

slice-06 measured a mean write buffer entry life of 21.1 cycles in the testbench run ``wbuf_miss``, where 16 entries carry a write a cycle only under 16.3, and estimated that about 24 entries would be needed. The estimate was tested by building the unit with other values of ``zle_pkg::WBUF_ENTRIES`` in a copy of commit d0d056c's sources (before that commit, the request queue took its entries' fixed field at the width of a 16-entry index, which d0d056c corrects). Each size ran ``tb/run.sh`` with seed 1.

.. list-table::
   :header-rows: 1

   * - entries
     - ``wbuf_miss`` write acceptance (miss rate)
     - ``workload`` write acceptance
     - ten runs
   * - 16
     - 0.6080 (0.166)
     - 1.0000
     - 9 pass, ``wbuf_miss`` fails
   * - 20
     - 0.7010 (0.153)
     - 1.0000
     - 8 pass, ``wbuf_miss`` and ``random`` fail
   * - 24
     - 0.7440 (0.154)
     - 1.0000
     - 9 pass, ``wbuf_miss`` fails
   * - 32
     - 0.7735 (0.159)
     - 1.0000
     - 9 pass, ``wbuf_miss`` fails
   * - 64
     - 0.7930 (0.160)
     - not run
     - not run

More entries do not bring the rate near 0.98. Counters added to a copy of ``zle_ingress`` showed every cycle in which the host write port was held off waiting for a write buffer credit, none for a lane credit, and an entry life that grows with the buffer (about 28.7 cycles at 24 entries and 70.9 at 64, with 58 of 64 entries busy on average). The entries queue behind a slower drain further on. With no vector misses at all the rate is 0.892 at 24 entries and 0.921 at 64. The drain has not been found yet. The write buffer's single read port, which the two media ports take in turn a cycle each, is the first suspect.

An entry costs 513 flops (512 data flops and a busy bit) and 8 clock gates. ``zle_wbuf`` alone, synthesized at the slow corner with RVT cells only, grew from 14,562 cells at 16 entries to 21,340 at 24, so that figure is an estimate.

Extra seeds of the ``random`` run also failed at every size, 16 included (seed 23 of 22 seeds at 16 entries), each on a written-back vector that differs from the reference model's. In the traced case a pattern write to a line is accepted, the page's vector is written back without it, and the write completes after the page has been filled again, so the next writeback carries it. The reference model applied a zero or pattern write at once when nothing else was outstanding on its line, and the RTL lets such a write wait through an eviction. In seed 23 at 16 entries the pattern write waited behind a media read of its line, and the page was evicted for another page's miss before the write was ordered. The Interface document (Ordering and collisions) now states that a writeback carries every write completed before it and may or may not carry one still outstanding, and the reference model counts a page with a write accepted and not completed as not quiet. With that model seeds 1 to 30 of ``random`` pass, and the ten runs give the figures above; about 3 of some 1,600 writeback checks in those seeds are given up.

Counters added to a copy of the testbench, sampled in every cycle of the 2,000-cycle window of ``wbuf_miss`` at 16 entries, placed the time as follows. An entry spent 17.65 cycles on average from its take in ``zle_ingress`` to the slice's line write request (8 to 15 cycles on a hit, 32 to 127 on a miss, which replays about six times until its page's vector arrives) and 4.79 cycles from there to the merge's pick, 23.3 cycles in all, with 14.18 of 16 entries busy and the host held off in 784 cycles. Each media port waited for the other port's turn at the write buffer's one read port in about 400 cycles, and left 220 and 266 of its 1,000 turns unused while the other port had a line write waiting. The media ports were busy in 49% of cycles, their credits never ran out, and the slices' request credits and the merge's request queues were almost never full. With one read port for each media port the rate rose only to 0.656, and the merge's share fell to 2.55 cycles, so the slice's hold of an entry through a miss is the larger part. The read port's turns limit the rate to about 0.72 to 0.79 whatever the depth, which matches the table above. Two read ports with 24 to 32 entries, or an entry taken only once the slice knows its page's vector, have not been built or measured.
