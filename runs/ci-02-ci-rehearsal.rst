ci-02: the CI command from a fresh clone
========================================

``.ci/run`` was run in a fresh clone of commit 6265d2a with an empty home folder and ``CI=true``, as CI runs it. It exited 0 after 61 minutes on 8 threads. The layout figures equal those of ci-01 to the last digit, so the flow repeats exactly from committed files.

.. list-table::
   :header-rows: 1
   :widths: 44 12 44

   * - stage
     - time (s)
     - result
   * - function checks of the slice (lock, design, bench)
     - 515
     - OPEN: 10 of 12 bench items; ``workload`` and ``wbuf_miss`` listed
   * - function checks of the top
     - 486
     - OPEN: 11 of 13 bench items; the same two runs listed
   * - the flow checks on their bad cases
     - 2
     - each failed, as it must
   * - slice synthesis, floorplan, placement, placed report, clock tree, views
     - 252
     - floorplan and scan check passed
   * - top synthesis, floorplan, placement
     - 435
     - passed
   * - top placed report
     - 10
     - failed in the VDD connectivity check, listed as ``top_placed_report``
   * - top channel check
     - 8
     - 4 arms over 450 nets, listed as ``check_channels``
   * - top PLL ring check
     - 16
     - passed
   * - slice equivalence
     - 1,046
     - no answer, listed as ``equiv_zle_slice``
   * - early sign-off of both levels
     - 762
     - both PARTIAL, with lock, placement, sdc, constrained and exceptions passed
   * - slack gate
     - 0
     - slice setup -160.4 ps, top setup -8,431.6 ps and hold -8.0 ps, each listed

The sign-off bench measured a write acceptance of 0.898 in ``workload`` and 0.604 in ``wbuf_miss``, where ``tb/run.sh`` on the same sources measures 0.839 and 0.596. The difference is not explained yet. The hit latency was 10 cycles.

The equivalence proof spends 17 of the 61 minutes running out its budget. Once the proof of the 40-entry slice is brought back to the seconds that the 32-entry slice took, the command takes about 45 minutes.
