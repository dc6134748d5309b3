slice-09: gate-level runs after the core reset's clear
=====================================================

Sign-off's gate-level check of the slice (``signoff run signoff/zle_slice.toml --only gatesim -j 3``) was run twice on the synthesized and final netlists of the slice of slice-07 (run J), inside the top's RTL, each run from three random starts and from all ones.

On commit ec9fbb5, where the core reset's distribution stages take the synchronizer's output as an asynchronous clear (DR-20), every run still failed in its first core cycle with ``host request ready high in core reset``. The same failure showed on the RTL from a random start (``+verilator+rand+reset+2``), and two faults of the testbench were found behind it and behind further failures of the RTL from random starts:

- The host and media models compare copies of the unit's outputs that they take at the falling edge. The first core clock edge is a rising one, so the first check read copies that had never been taken, and a copy taken at time zero held the unit's outputs before its asynchronous clears had settled.
- The media model read a line that had never been written with a conditional operator, which on 512-bit data reads the associative array before testing the key and so adds the key with the array's random default. Every unwritten vector and chunk line then read back as one random value, where the Interface document has them zero.

With the models starting from reset and idle samples, taking no sample at time zero, and reading an unwritten line as zero (commits 6aa4e1d and 0299873), the nine runs that pass from zeros pass on the RTL from random seeds 1 to 19 and from all ones, and the second gate-level run, on commit 0299873, passed 18 of its 20 items in 2,000 s. The two that fail are ``wbuf_miss`` on each netlist, at its rate of 0.608, as in the RTL runs.

The netlists of this run have the write buffer index of 16 entries. The write buffer of 32 entries (top-10) widens the slice's write payload, so the gate-level check has to run again on the slice built from that RTL.
