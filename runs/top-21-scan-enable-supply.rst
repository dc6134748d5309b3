top-21: scan-enable tree, scan inputs, port buffer and PLL supply landings
=========================================================================

These builds were made in a separate work tree on the RTL of commit bb93bd6 while the scripts of commit 361f48a were written, and each was taken to the final database (``make LEVEL=zle_top THREADS=4 final``). The sign-off subsets ``--only electrical`` and ``--only grid,ir`` were run on them with ``-j 2``. The scripts of commit 361f48a are those of build b5, on which no check was run.

In top-15 the slow corner had 242 pins over their slew limit, most of them on the scan-enable tree and the scan inputs. Timed global placement had already buffered ``scan_en`` into chains up to about 30 buffers deep, so the stitch step's own tree was never built, and the flow's repair leaves alone the nets of ports held by case analysis. The stitch step now takes the 1,603 placement buffers off ``scan_en``, builds a tree of at most 12 loads a buffer with held leaves, and buffers every scan port at its pin with repeaters at most 60 um apart on the scan inputs. After timing repair at the clock tree, every data port that meets logic directly gets a held buffer at its pin.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - build
     - scripts
     - result
   * - top-15
     - commit dbbb16d
     - 242 slew pins over at the slow corner, worst ``u_slice_0/scan_in[0]`` 0.309 ns against 0.252 ns; ``host_wr_valid`` without an input buffer; ``fed/VDDPLL`` and ``fed/VSSPLL`` not fed
   * - b1
     - scan input buffers at the pins only, feed points given to the sign-off
     - 289 slew pins; grid 11 of 13 items, the two failing ones being the pending rows of the PLL supplies, now fed; IR drop VDD 0.474%, VSS 0.595%, VDDPLL and VSSPLL 6.158% (43.1 mV) through the M7 strap alone
   * - b2
     - the new scan-enable tree, the data port buffer
     - 7 slew pins at the slow corner, ``port_buffers`` passed; the ir check stopped, since the tree gave instances and nets the same names, which was then corrected
   * - b4
     - scan input repeaters as well
     - 7 slew pins at the slow corner in both modes, 4 and 3 at the typical and fast corners in function, all on data nets of ``u_merge``; worst ``load_slew34350/A`` 0.399 ns against 0.32 ns; the run had not ended, so these are read from its reports

The PLL supplies' straps are at most 0.544 um wide on M7 and came to about 7.7 ohm, against the 1.47 ohm that the drop limit allows at 5.7 mA. An M8 pad and an M9 landing 1.6 um wide now run over each strap from the PLL's edge to 2 um beyond the ring, and each net is fed at the landing's south end. The sign-off's own drop script for those nets, rerun by hand on b2's layout with the landings drawn by the final ``supply.tcl``, read 6.17 mV (0.88%) fed there. The sign-off's ir check was not run on that geometry.
