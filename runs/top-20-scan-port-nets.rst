top-20: scan port buffers on their own nets
===========================================

In top-19 the stitch step had moved each buffered scan port (``scan_en`` and ``scan_in[0]`` to ``scan_in[35]``) onto a new net and left the port's old net, which carries the port's name, on the buffer's output. A netlist names a port's net after the port, so the netlist written from that layout had the buffer driving the port and its input undriven. The step now keeps each port on its own net and moves the loads to a new net on the buffer's output.

The top was built again from placement, in a separate build folder with the slice and the top's synthesis and floorplan of top-19 (``make LEVEL=zle_top flow-clean_place``, then ``make LEVEL=zle_top THREADS=4 final``, 18 minutes 48 seconds beside the sign-off run of top-19). ``signoff run signoff/zle_top.toml --only structure -j 1`` was run on it in that work tree, where the lock check has no specification lock to compare with.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - figure
     - top-19
     - this run
   * - sign-off structure
     - 5 of 7 items, 37 undriven pins and 37 nets with drivers that can fight
     - 7 of 7 items
   * - after the ECO
     - WNS -263.0 ps, TNS -807.0 ns, hold -266.8 ps
     - WNS -269.7 ps, TNS -676.9 ns, hold -273.9 ps
   * - detailed route
     - 0 violations
     - 0 violations
   * - standard cells
     - 198,419, 97,142 of them repair buffers
     - 196,909, 95,761 of them repair buffers
   * - scan stitch
     - 1,603 placement buffers taken off ``scan_en``, 202 repeaters on the scan inputs
     - the same

No other check of the sign-off was run on this build, and its layout is not the one that the whole run of top-19 judged.
