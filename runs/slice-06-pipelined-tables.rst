slice-06: table and queue selections pipelined
==============================================

The slice's worst paths after placement ran from the request queue's write dependence registers to the queue's value register, and from the update stage's state and request index to the request data and the vector cache's plane register, each 450 to 670 ps of entry selection and dependence logic. Each trial below changed the RTL and was placed again at the slow corner with scan flops, 4 threads, ``make LEVEL=zle_slice place placed-report``. Cells and flops are synthesized counts, and area is the placed area with the SRAMs.

.. list-table::
   :header-rows: 1
   :widths: 8 44 10 10 8 10 10

   * - trial
     - change
     - WNS (ps)
     - TNS (ns)
     - ends
     - cells
     - area (um2)
   * - base
     - RTL of ci-02
     - -160.4
     - -47.93
     - 692
     - 32,764
     - 16,150
   * - t1
     - queue and table selections one-hot, the four ways registered whole, held ways matched a stage earlier, direct write path, read limit
     - -148.7
     - -42.49
     - 829
     - 34,588
     - 16,654
   * - t2
     - line tests per way, bypass line tests precomputed at the decision, chunk request counter, internal op register loaded only when empty
     - -81.5
     - -7.84
     - 238
     - 35,274
     - 16,789
   * - t3
     - table candidate and internal op chosen a cycle ahead, new-entry state shared, credit flags registered
     - -71.1
     - -2.37
     - 79
     - 34,962
     - 16,589
   * - t4
     - replay register holds only entry, op and address; bypass and same-line flags registered
     - -38.3
     - -0.35
     - 14
     - 34,085
     - 16,554
   * - t5
     - update chosen by the dictionary result (dropped)
     - -131.5
     - -6.59
     - 92
     - 34,095
     - 16,552
   * - t6
     - update stage keeps the plane as found, with four line-change flags
     - -48.6
     - -0.59
     - 47
     - 34,220
     - 16,568
   * - t7
     - candidate selects duplicated, table selects from their own flops
     - -22.7
     - -0.27
     - 24
     - 34,242
     - 16,633
   * - t8
     - held read responses
     - -10.1
     - -0.02
     - 2
     - 34,906
     - 16,781
   * - t9
     - held write completions
     - -72.0
     - -0.14
     - 2
     - 35,032
     - 16,821
   * - t10
     - held reads and completions sent in turn
     - 0.0
     - 0.00
     - 0
     - 35,085
     - 16,825
   * - t11
     - final RTL (commit 3ec37ee)
     - -22.1
     - -0.04
     - 3
     - 35,656
     - 16,906

t1 to t10 were placed with a trial macro script that parted each way's meta and plane SRAMs, and t10 placed with the committed script gave -47.8 ps, so placement moves the worst slack by about 25 ps between otherwise equal runs. t11 is placed with the committed script and meets the -36 ps target, with 12,834 flops. Its worst path is the fill unit's flush step (``wb_state_q`` to ``flush_set_q``). With the same RTL, the parted columns gave -36.8 ps.

The held completions and read responses (t8 to t10) also decide the write acceptance of the ``workload`` run. In the RTL of ci-02 every replayed write in that run was waiting for a response credit, since completions queued behind read responses in the top's response queue, and two slices ran out of all 20 write credits. With completions and elided reads held outside the queue, at most one read response holding a credit, and the two kinds sent in turn, the run accepts a write every cycle (1.000, from 0.839). The ``wbuf_miss`` run stays at 0.608: its write buffer entries live 21.1 cycles on average, of which about 11.7 are the top's, and each miss adds about 40.
