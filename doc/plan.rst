Tobermory-ZLT elision unit
==========================

``zle_top`` is the zero- and pattern-line elision unit of a CXL memory-expansion controller. It sits between the CXL transaction layer on the west edge and two DDR5-5600 media controllers on the east edge. For every 4 KB page it keeps a zero plane and a pattern plane, with one bit per 64-byte line. A zero line reads as 64 zero bytes and a pattern line reads as the page's 64-bit dictionary value repeated eight times, so neither costs a media access. All other lines are real and live in a 4 KB media chunk that the page owns.

The unit is built on ASAP7 and runs at 1.4 GHz (0.714 ns) at SS, 0.63 V and 100 C, from an integrated PLL. It accepts one read and one write per cycle while traffic spreads across its slices, that is, while the slice of each request is drawn uniformly at random, and a read of a zero or pattern line whose vector is cached returns within 10 cycles. What is seen at the ports and registers, including the outcome of requests that meet on one address or resource, is specified in the Interface document and is not repeated here. The slice pipeline has a specification of its own, and the protocol models are described with the models.

Levels
------

.. list-table::
   :header-rows: 1
   :widths: 12 14 22 30 22

   * - level
     - module
     - instances
     - size (estimate)
     - routing
   * - top
     - ``zle_top``
     - 1
     - about 40,000 cells of its own, counted bottom-up
     - M1 to M7, power on M8 and M9
   * - partition
     - ``zle_slice``
     - 8 (``u_slice_0`` to ``u_slice_7``)
     - about 36,000 cells and 9 SRAMs each
     - M1 to M6

The slice is hardened once and placed eight times. The top instantiates its RTL without parameter overrides, so the sizing parameter lives in the package ``zle_pkg``. Each level has its own sign-off configuration in ``signoff/`` and is run whole, the slice before the top.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 16 10 20 54

   * - unit
     - level
     - place
     - function
   * - ``zle_ingress``
     - top
     - west strip
     - host request registers, zero and repeat detection on the 512-bit write data, a write buffer entry only for a write whose eight words differ
   * - ``zle_dist``
     - top
     - hub
     - routing of requests to slices by page on separate read and write lanes, per-slice credits, merge of slice responses toward the host
   * - ``zle_wbuf``
     - top
     - east strip
     - 16 entries of write data, bit-sliced along the east edge beside the media data pins, with a read port for each media port, each held until its media write issues
   * - ``zle_merge``
     - top
     - hub and east strip
     - round-robin of the eight slices onto the two media ports, per-port credits, routing of media responses by tag
   * - ``zle_alloc``
     - top
     - hub
     - free-chunk FIFO loaded by firmware, round-robin grants to slices
   * - ``zle_expand``
     - top
     - north strip and west strip
     - host read response arbitration, expansion of zero and pattern lines to 512 bits
   * - ``zle_regs``
     - top
     - south strip
     - AHB-Lite slave on the fabric clock, crossing to the core registers, PLL configuration
   * - ``zle_clkgen``
     - top
     - south-west corner
     - PLL wrapper, bypass mux, lock clock gate, reset synchronizers
   * - ``zle_reqq``
     - slice
     - slice
     - request queue of ``SLICE_ENTRIES`` entries, replay of blocked requests
   * - ``zle_vcache``
     - slice
     - slice
     - lookup pipeline over the 4-way vector cache, tag compare, one update stage for every writer of a vector, bypass of the whole vector
   * - ``zle_dict``
     - slice
     - slice, beside the port corner
     - dictionary copy and its load port
   * - ``zle_put``
     - slice
     - slice
     - pending-update table of ``SLICE_ENTRIES`` entries, address match for racing reads and writes
   * - ``zle_fill``
     - slice
     - slice
     - vector fill on a miss, writeback of dirty victims

The merge points use round-robin arbitration as described in *Design and Performance Analysis of Efficient Bus Arbitration Schemes for On-Chip Shared Bus Multi-processor SoC*, section 2.2, and credit flow control as described in *Communication Synthesis for On Chip Networks*, chapter IV, section B. A ready or credit never passes combinationally through the unit, and every port register sits at its pins.

Addresses and page vectors
--------------------------

Host requests carry line addresses, which are bits [39:6] of the 40-bit byte address. Pages are interleaved across the slices by byte address bits [14:12]. Inside a slice, bits [22:15] select one of 256 sets of the 4-way vector cache and bits [39:23] are the 17-bit tag. The Interface document (Host ports) gives the same fields as line address bits. A slice holds 1,024 page vectors, so the eight slices cache 8,192 vectors and cover 32 MB of host space.

A cached vector is 192 bits, held in the plane SRAM and the meta SRAM of its way at the index of its set. Both words are written together, by the slice's one update stage. The plane word has the layout of the media form, so a fill and a writeback copy the planes unchanged. The zero plane is held inverted, as a nonzero plane, so that a vector of all zeros is a page of zero lines.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - plane word bits
     - field
   * - [63:0]
     - nonzero plane, bit ``i`` set when line ``i`` is not a zero line
   * - [127:64]
     - pattern plane, bit ``i`` set when line ``i`` is a pattern line

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - meta word bits
     - field
   * - [0]
     - valid
   * - [1]
     - dirty
   * - [2]
     - fill pending: the tag is installed and the fill has not returned
   * - [3]
     - chunk requested: a chunk request for the page is outstanding
   * - [4]
     - chunk valid
   * - [5]
     - dictionary index valid
   * - [7:6]
     - replacement state
   * - [24:8]
     - tag
   * - [48:25]
     - chunk pointer
   * - [56:49]
     - dictionary index
   * - [63:57]
     - unused, written as zero

In media, each page's vector is the low 192 bits of one 64-byte line of the vector table, and the table takes one such line for every 4 KB page (1/64 of the host space it covers). A writeback sends the planes, the chunk pointer and the dictionary index with their valid bits. The other meta fields belong to the cache alone. A table line of all zeros is a page of zero lines without a chunk, which is what the media controller's own initialization leaves, and ``CMD.CLEAR`` writes such lines where firmware must do it. The table's layout, the chunk addressing and the media port that each address uses are given in the Interface document (Media ports). A chunk pointer has 24 bits, so the chunk area can hold up to 16M chunks (64 GB).

Dictionary
----------

The dictionary holds 256 values of 64 bits. Every slice keeps the same copy in its own 256x64 SRAM, and a write of ``DICT_HI`` loads one entry into all eight slices over their write lanes. The index of a value is an 8-bit hash, the XOR of its eight bytes. For example, the hash of 0x1122334455667788 is 0x88. Firmware loads each pattern at its hash slot. An entry of zero never matches, because a write of zeros is classed as a zero write.

A repeat write (eight equal words, not zero) becomes a pattern line when the entry at the hash of its value equals the value and the page has no pattern line with another index. Otherwise it is stored as a real line, rebuilt from its 64-bit value, and it needs no write buffer entry. A page uses one index at a time, and the index is free again once its pattern plane is all zero.

Values made of a repeated byte, 16-bit word or 32-bit word all hash to 0, because their bytes cancel in pairs. Only one of them can be loaded, so for instance 0xFFFFFFFF_FFFFFFFF and 0xDEADBEEF_DEADBEEF cannot both be patterns.

Ordering
--------

Line order within a slice is kept by the pending-update table. Every media access to a line holds an entry from the moment it is ordered until its response, and a write that makes the line real updates the line's plane bits with that response. Requests to a line with an entry wait and are replayed when it retires, so at most one media access to a line is in flight. The write lane is in order from the pins to the slice. In a page, the first write that needs a chunk requests it and later ones wait for the same grant. The first miss installs the tag with fill pending, and later requests to the page wait for the fill. A fill waits for the acknowledge of any writeback of the same page. A way with a live table entry or a fill pending is never evicted. The full list of collisions and their outcomes, including the cases whose order is free, is the table in the Interface document (Ordering and collisions).

Every change to a vector (request updates, fills, chunk grants and media acknowledges) passes through the one update stage. A younger lookup of a set that is between its read and its write takes the whole 192-bit vector from the update stage, and stalls where the bypass cannot serve it. These rules are model-checked before the slice RTL is written (``make model``).

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 40 14 32

   * - clock
     - source
     - period
     - modes
   * - ``core_clk``
     - PLL output ``u_clkgen/u_pll/clk_out``
     - 0.714 ns
     - function
   * - ``ref_clk``
     - port ``ref_clk``, PLL reference and lock counter
     - 10 ns
     - function
   * - ``hclk``
     - port ``hclk``, AHB-Lite fabric clock
     - 1.25 ns in function, 10 ns in shift and capture
     - all
   * - ``scan_clk``
     - port ``ref_clk`` through the PLL bypass mux
     - 10 ns
     - shift, capture

``core_clk`` and ``hclk`` are asynchronous. The lock qualifier counts on ``ref_clk`` and reaches the core domain through a synchronizer. The PLL output drives one bypass mux, then the lock clock gate, and then the core clock tree, whose root is at the die centre. The gate and the synchronizers that share its input (the lock's and the core reset's) stand together at the die centre, on the trunk from the mux, so that they are not balanced against the tree behind the gate (run top-12). Both levels build their trees of SLVT buffers, and the top's core gate is the SLVT ``ICGx4`` cell, with one buffer on the trunk's last stretch beside it; the top's tree is built without regard to data paths, so that it stays as short as its sinks allow, since every port path loses a tenth of the tree's insertion to the derates (run top-24). The slice sees only its port ``clk``. The partners on the core clock get ``core_clk_out`` and ``core_rst_n_out`` from the top. ``core_clk_out`` is taken from the tree at the mean arrival of the port registers' clock, and this balance is set at clock tree synthesis. Uncertainty is 25 ps for setup, PLL jitter included, and 8 ps for hold, in every mode.

Resets
------

Each domain's reset is asserted asynchronously and released through a synchronizer in that domain. The core reset's sources (``rst_n``, ``CORE_HOLD`` and the lock qualifier on ``ref_clk``) are combined only at the clear of the core reset synchronizer, and the fabric's copy of the core reset is cleared by the register block's own stage of the core reset distribution. No port accepts a transfer while the logic behind it is in reset. The table gives what a reset of one domain alone does. The Interface document (Resets) gives the register-level detail that firmware follows.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - 
     - core domain
     - fabric domain
   * - asserted by
     - ``rst_n``, ``CORE_HOLD``, or the PLL lock not yet high for 64 consecutive reference cycles
     - ``hresetn``
   * - clears
     - queues, pending-update tables, write buffer, free-chunk FIFO, core registers, media credits and both halves of the register crossing, the fabric half through a synchronizer. Cached vectors are lost, dirty ones too. ``PLL_CFG`` is cleared by ``rst_n`` alone.
     - AHB slave, ``CORE_CTRL`` and both halves of the register crossing, the core half through a synchronizer
   * - leaves untouched
     - ``CORE_CTRL`` and the AHB slave, which answers an access to a core register at once with ERROR and no effect
     - ``PLL_CFG``, the core registers, and all host and media traffic
   * - ports during reset
     - ``host_rd_ready``, ``host_wr_ready``, ``mediaN_rsp_ready`` and ``core_rst_n_out`` low, no media request sent, the core clock gated while the lock is awaited
     - ``ahb_hreadyout`` high and ``ahb_hresp`` low
   * - after release
     - each slice sweeps its 256 sets for 256 cycles, writing invalid meta words and a zero dictionary, and returns no credit until the sweep ends. The host ports stay closed until firmware has reloaded the dictionary, bases and free-chunk FIFO and set ``CTRL.HOST_ENABLE``.
     - the slave accepts the next transfer. An access caught in the crossing by either reset takes effect at most once and is never repeated.

The partners reset their own ports with ``core_rst_n_out`` and drop their transfers in flight, so no stale media response or credit survives a core reset. Firmware flushes dirty vectors before a planned core reset. ``PLL_CFG`` is written only while ``CORE_HOLD`` holds the core in reset, and the core clock stays gated, glitch-free, until the lock has been stable for 64 reference cycles.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 12 11 9 34 34

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - core domain
     - fabric domain
   * - function
     - 0
     - 0
     - PLL output, resets through their synchronizers and the lock term
     - ``hclk`` at 800 MHz
   * - shift
     - 1
     - 1
     - ``ref_clk`` through the bypass, every clock gate open, resets straight from the pins, lock term ignored
     - ``hclk`` at 100 MHz, reset straight from ``hresetn``
   * - capture
     - 1
     - 0
     - ``ref_clk`` through the bypass, clock gates at their functional enables except the lock gate, which ``scan_mode`` holds open, resets straight from the pins
     - ``hclk`` at 100 MHz, reset straight from ``hresetn``

Every flop is a scan flop except the stages of reset and data synchronizers. With ``scan_mode`` set, each domain's reset comes straight from its pin, so shifted data never resets a chain. The bypass in each reset synchronizer is one and-or cell rather than a mux from synthesis, which would add a consensus term and keep the pin in the fan-in of the synchronized reset in function. The core reset's source, ``rst_n`` and either ``scan_mode`` or the qualified lock, is an OR and an AND cell that synthesis keeps, so that case analysis on ``scan_mode`` blocks the lock term in test modes. A chain whose last flops shift on a clock branch of their own ends on a lockup latch on that branch, open while its clock is low, so that its scan output changes half a shift period after that edge: chain 34 ends on the lock counter's flops, on ``ref_clk`` beside the PLL, and on the latch ``scan_out_34_lockup``. Chains do not cross clock domains. There are 36 chains: four in each slice, three in the top's core domain and one in its fabric domain, numbered as in the Interface document (Clocks, resets and test). Every clock gate is an ICG whose test enable is ``scan_en``, except the lock gate, whose test enable is ``scan_mode``. The test-mode trees of the core and fabric domains are not balanced to each other, so a capture pulse drives one domain's test clock while the other is held low, and a pattern may pulse both in turn, a tester period apart. All three modes have timing constraints, and in each the paths between the domains are bounded with no hold check. Sign-off runs function and shift, the modes of the specification's limits, and the flat timing of both levels runs all three. The scan shift simulation captures with one pulse a domain, on the top ``ref_clk`` first and then ``hclk``.

Sizing
------

``zle_pkg::SLICE_ENTRIES`` sets the depth of the request queue and of the pending-update table in every slice. It is planned at 32, and any even value from 12 to 40 is accepted. The read and write credits of a slice are half of it each (16 at 32). The first synthesis sets it so that a slice comes nearest 36,000 cells. At 32 the slice synthesized to 27,242 cells and 9,379 flops (slice RTL of the first full pass, estimate by the synthesis timing model), well under the target, so it is set to 40, the top of the accepted range, with 20 credits a lane. The counts at 40 are recorded in runs/.

The write buffer has 16 entries and a read port for each media port. In the testbench run ``wbuf_miss``, where every write is real and media serve a request a cycle on each port, it carries 0.656 to 0.670 of a write a cycle with about 16% of real writes missing the vector cache, against the 0.98 that the run checks (seeds 1 to 3, run top-16). A write whose vector is cached holds its entry about 12 cycles from its take to its release and one that misses about 59, and its credit is held three to four cycles longer. A miss waits for its vector's fill, about 28 cycles from the pick of the vector read to the first beat at the slice, most of it the media's delay, and for the slice's steps before and after the fill, about 23 cycles. The fill's response waits under a cycle on average behind other responses. 16 entries carry 0.98 of a write a cycle only while a credit is held at most 16.3 cycles on average, and with no miss at all the run gives 0.932 to 0.943, so no change to the path of a miss can reach 0.98 with 16 entries (run top-16). With 32 entries the run reaches 0.92 to 0.93, but the top then synthesizes to 110,255 cells, beyond the 1.5 times its planned size that the specification allows, and its east strip does not route in 48 um, so the buffer stays at 16 entries (run top-10).

Tables marked as estimates rest on the kit's LEF and Liberty files, the SRAMs' typical-only views and the target cell counts, and none of their figures comes from a run. The first synthesis replaces the cell-count estimates, and the measured counts are recorded in ``runs/`` after synthesis.

.. list-table:: Cell count (estimate)
   :header-rows: 1
   :widths: 40 20 40

   * - item
     - cells
     - basis
   * - slice
     - 36,000
     - target
   * - top, own cells
     - 40,000
     - 12,586 flops (write buffer 8,192, media port registers 2,222, host port registers 1,148, one stage on each data bus 1,024) with port buffers, muxes, merges and repeaters
   * - unit
     - 328,000
     - 8 x 36,000 + 40,000

The target for the top is about 32,000 cells. The bottom-up count is higher, mainly because of the write buffer's 8,192 bits, and the first synthesis gives the figure that the documents carry.

Floorplan
---------

Slice
~~~~~

Each way's plane SRAM (16.72 x 84 um) and meta SRAM (16.72 x 42 um) form one column 128.16 um tall, with a strip of 2.16 um (two row halos) between them. The strip lets M2 and M4 carry the inner columns' read data and tag nets across the backs of a pair, since M6 is the only horizontal layer over the SRAMs, and keeps the meta SRAM's first read data pin clear of the plane SRAM's M4 obstruction. The four columns stand in two mirrored pairs, with their pins facing across a logic channel, and the dictionary SRAM sits beside the port corner because it is the last read on the elided read path. The slice's 384 signal pins and its clock pin sit at one corner, 192 on each of the two edges that meet there. The utilization counts the SRAMs' area, as the floorplan step does.

.. list-table:: Slice side (estimate)
   :header-rows: 1
   :widths: 40 60

   * - item
     - arithmetic
   * - mean cell area
     - (1 x 0.3645 + 5 x 0.1021) / 6 = 0.1458 um2, taking one cell in six as a scan flop (1.35 x 0.27 um), about 6,000 flops, and the rest as logic cells of seven sites (0.378 x 0.27 um), the mean of a usual mix of the cells of drive x1 and up that synthesis may use
   * - cells
     - 36,000 x 0.1458 = 5,249 um2
   * - SRAMs, 256x128
     - 4 x 16.72 x 84 = 5,618 um2
   * - SRAMs, 256x64
     - 5 x 16.72 x 42 = 3,511 um2
   * - total
     - 5,249 + 5,618 + 3,511 = 14,378 um2
   * - area at 62%
     - 14,378 / 0.62 = 23,190 um2, a side of 152.28 um
   * - side
     - 564 rows of 0.27 um = 152.28 um, at 62.0% utilization
   * - column fit
     - 152.28 - 128.16 = 24.1 um of height left for the rows above and below the columns and their halos
   * - width fit
     - 5 x 16.72 = 83.6 um of SRAM width, leaving 68.7 um for the logic channels

Die
~~~

The top is a square with a 3 x 3 grid of slots. Eight slots hold slices and the centre slot is the hub, which holds distribution, merge control and the allocator. Strips outside the grid carry the rest. The channels between slots are 12 um wide and carry only slice traffic, never the data buses.

.. list-table:: Die side (estimate)
   :header-rows: 1
   :widths: 40 60

   * - direction
     - arithmetic
   * - west to east
     - 52 + 3 x 152.28 + 2 x 12 + 32 = 564.84 um
   * - south to north
     - 34 + 3 x 152.28 + 2 x 12 + 50 = 564.84 um

With the origin at the south-west corner of the die, the grid lines fall as follows.

.. list-table:: Grid (estimate, um)
   :header-rows: 1

   * - region
     - x
     - y
   * - west strip, south strip
     - 0 to 52
     - 0 to 34
   * - west column, south row
     - 52 to 204.28
     - 34 to 186.28
   * - channel
     - 204.28 to 216.28
     - 186.28 to 198.28
   * - hub column, hub row
     - 216.28 to 368.56
     - 198.28 to 350.56
   * - channel
     - 368.56 to 380.56
     - 350.56 to 362.56
   * - east column, north row
     - 380.56 to 532.84
     - 362.56 to 514.84
   * - east strip, north strip
     - 532.84 to 564.84
     - 514.84 to 564.84

Each slice copy is mirrored (N, FN, FS or S) so that its port corner faces the hub. At each hub corner one corner slot and one edge slot meet: each corner slot shares its hub corner with the edge slot before it going clockwise (north-west with west, north-east with north, south-east with east, south-west with south). The slices' clock pins are in the port corners, so the top's tree reaches all eight from the die centre.

Strips
~~~~~~

Pins on the west and east edges use M4 and M6, and pins on the south edge use M5 and M7, each on every second track. That gives 1 / 0.096 + 1 / 0.128 = 18.2 pins per um of edge. Routing along a strip uses the layers of its direction with the router's 25% adjustment. The horizontal layers give 1 / 0.036 + 1 / 0.048 + 1 / 0.064 = 64.2 tracks per um on M2, M4 and M6, which is 48.2 after adjustment, and 36.5 (27.3 after adjustment) on M4 and M6 alone. The vertical layers M3, M5 and M7 give the same figures. Pitches are those of the kit's technology LEF.

.. list-table:: Strip widths (estimate)
   :header-rows: 1
   :widths: 12 10 78

   * - strip
     - width
     - derivation
   * - west
     - 52 um
     - Set by the PLL and its ring, 8 + 36 + 8 = 52 um. The 1,148 host pins and ``ref_clk`` need 1,149 / 18.2 = 63 um of edge, of which the 1,024 data pins take 56 um toward the north. The host port registers, detection and expansion take about 3,400 um of row at 60%, which is 18 um of the strip's length.
   * - north
     - 50 um
     - Carries both 512-bit data buses and about 40 control nets, 1,064 nets in all. On M4 and M6 alone they need 1,064 / 27.3 = 39 um, and 50 um fills 78% of those tracks, leaving M2 to the bus pipeline registers and repeaters placed under them.
   * - east
     - 32 um
     - Set by the write buffer, 16 x 512 bits bit-sliced beside the media data pins. A bit slice holds 16 storage flops, two 16-to-1 read muxes, two request and two response data flops and the response merge, about 39.5 um of row, or 65.8 um at 60%. In 32 um the 512 slices take 512 x 65.8 / 32 x 0.27 = 284 um of the edge from the north, where the 2,048 media data pins sit at 7.2 per um (2,222 media pins in all). At the block's north end the write bus going south and the merged read bus going north cross 1,064 nets, 69% of the 1,542 adjusted vertical tracks in 32 um. M3 there is shared with the buffer's own wiring, so the placed congestion of the east strip is the check. An 18 um strip would give 867 tracks and a 505 um block, longer than the 481 um between the north and south strips.
   * - south
     - 34 um
     - The rest of the square outline, 52 + 32 - 50 = 34 um. It holds the register block and 165 pins (86 AHB-Lite, ``hclk``, ``hresetn``, ``rst_n``, ``scan_mode``, ``scan_en``, 72 scan pins, ``core_clk_out`` and ``core_rst_n_out``), which need 165 / 18.2 = 9 um of edge.

The strips are built wider than planned. The east strip is 48 um: its cells (write buffer, response buffers and media port registers) came to about 7,700 um2, under 40% of the strip beside the media data pins, but at its north end the write data from the corridor, the merged read data toward it and the strip's own wiring asked for more vertical tracks than 40 um gave, and global routing overflowed there (runs top-08 and top-12). The media data pins take every fourth M4 track, 393 um of the edge, so that the write buffer's bit slices stand beside their own pins. The west strip is 56.1 um, which leaves a passage of 4 um between the PLL's ring and the south-west slot for the nets between the south and west strips, among them the PLL's configuration, its lock and the reference clock (run top-12). With the slice's abstract of 157.3 um the die is 609.2 um square.

The data bits of the host and media ports are placed toward the north end of their edges, beside the corridor.

Channels
~~~~~~~~

A channel arm is the part of a channel between two slots. An arm between two slices carries the nets of the port edges that face it, which run along it to the hub corner. An arm beside the hub only feeds nets into the hub, which takes them along its whole edge.

.. list-table:: Channel track budget (estimate)
   :header-rows: 1
   :widths: 45 55

   * - item
     - arithmetic
   * - tracks in a 12 um vertical channel
     - M3 333 + M5 250 + M7 187 = 770 (12 / 0.036, 12 / 0.048, 12 / 0.064)
   * - tracks in a 12 um horizontal channel
     - M2 333 + M4 250 + M6 187 = 770
   * - after the router's 25% adjustment
     - 770 x 0.75 = 578
   * - nets of one port edge
     - 384 / 2 = 192
   * - arm shared by a corner slot and its paired edge slot
     - 2 x 192 = 384, 66% of 578
   * - arm between a corner slot and its other neighbour
     - 192, leaving 450 - 192 = 258 nets for lanes between the hub and a strip

No arm may carry more than 450 nets, 78% of its adjusted tracks, to leave room for the detours of the router and for the clock and scan nets to the slices.

The lanes between the hub and the strips take the single-edge arms: the host lanes the arm between the west and south-west slots, the expansion lanes the arm between the north-west and north slots, the media lanes the arm between the north-east and east slots, and the register lanes the arm between the south-east and south slots. Media port 1's request lane is the exception: it leaves the hub through the arm between the north-west and north slots and runs along the north strip to a landing register at its east end, since the media arm could not carry both ports' lanes (run top-06).

PLL
~~~

The PLL (36 x 28 um) is placed at (8, 8) in the south-west corner with its pins facing north. An 8 um ring around it, from (0, 0) to (52, 44), is a hard placement blockage, and no signal or core power metal crosses the macro or the ring. Only the PLL's own nets cross the ring, straight from the north, on M5 for the signals and M7 for ``VDDPLL`` and ``VSSPLL``, whose own M8 and M9 landings lie over their straps (Power). The project's ring check holds each PLL net within the ring to the column straight north of its own pin, the pin's width and 0.15 um each side, or for a supply the 1.6 um of its landing, centred on the pin; on the placed DEF it also wants every signal layer blocked over the ring outside those columns, and on the final DEF it judges the routed metal. ``ref_clk`` is on the west edge just north of the ring. The bypass mux sits just north of the ring, so the PLL output sees about 10 um of M5 (0.172 fF per um) and one AO22 input (0.47 fF at SS), about 2.2 fF against the limit of 10 fF (estimate).

Timing
------

Elided read
~~~~~~~~~~~

The elided read that hits the vector cache is the latency budget. The request transfers at edge 1, when the host input register captures it, and the host output register loads the response at edge 10. The partner first samples the response valid high at edge 11, the 10th edge after the transfer.

.. list-table::
   :header-rows: 1
   :widths: 8 22 40 30

   * - edge
     - place
     - register
     - span from the previous register (estimate)
   * - 1
     - west strip
     - host input register at the pins
     - at the pins
   * - 2
     - hub
     - distribution register
     - about 245 um
   * - 3
     - slice port corner
     - slice input register
     - up to 245 um
   * - 4
     - slice
     - plane and meta SRAMs capture the set
     - inside the slice
   * - 5
     - slice
     - hit way, plane bits and dictionary index
     - inside the slice
   * - 6
     - slice
     - dictionary SRAM captures the index
     - inside the slice
   * - 7
     - slice port corner
     - response register
     - inside the slice
   * - 8
     - hub
     - response merge register in ``zle_dist``
     - up to 305 um
   * - 9
     - north strip, at the end of the channel between the north-west and north slots
     - expansion input register
     - about 365 um
   * - 10
     - west strip
     - host output register at the pins
     - about 200 um and the 512-bit expansion

The host output registers hold while ``host_rsp_ready`` is low through a data mux, since clock gates take the clock near the root of their branch, ahead of the port registers' mean arrival from which the port budget counts (run top-19), and a skid register beside them takes the response that the queues hand on in that cycle, so that the ready pin reaches only registers at the pins (Top-level units, Host response output). Every slice's port corner is at a hub corner, so the path to the farthest slice is the path to the farthest hub corner, and the spans above are for that corner. The SRAM timing views are typical only, so their figures carry the 10% derate and are estimates.

.. list-table:: SRAM stages (estimate, ps)
   :header-rows: 1
   :widths: 30 70

   * - stage
     - arithmetic
   * - edge 3 to 4
     - 714 - 25 uncertainty - 55 SRAM setup (50 + 10%) = 634, for the slice input register to the SRAM address
   * - edge 4 to 5
     - 714 - 25 - 240 SRAM clock to output (218 + 10%) = 449, about 400 after the capturing flop's setup, for the tag compare and the way select

Port budgets
~~~~~~~~~~~~

The external delay of each port group is the share of its clock given below, for inputs and outputs alike. What is left, less the setup uncertainty, is the unit's own share of the path from pin to register or register to pin.

.. list-table::
   :header-rows: 1
   :widths: 22 16 22 40

   * - ports
     - clock
     - external delay
     - left inside
   * - ``host_*``, west
     - ``core_clk``
     - 464 ps (65%)
     - 714 - 464 - 25 = 225 ps
   * - ``media0_*``, ``media1_*``, east
     - ``core_clk``
     - 286 ps (40%)
     - 714 - 286 - 25 = 403 ps
   * - ``ahb_*``, south
     - ``hclk``
     - 625 ps (50%)
     - 1,250 - 625 - 25 = 600 ps

The slice's own port budgets are given in the notes that go with the constraints.

Power
-----

The core supply is ``VDD`` and ``VSS`` at 0.7 V. The top's grid has straps 1.6 um wide on M8 and M9, each net every 8 um, and joins each slice's M6 grid through M7 vias. The cells' power is taken from the activity of the testbench's sustained workload run.

The bumps of each core net stand on a 50 um grid, and the ``VSS`` grid is offset from the ``VDD`` grid by 25 um in x and in y. Each bump has a 16 um pad, which feeds every M9 strap of its net that runs under it, at three points 6 um apart along the strap. A pad that would touch the PLL ring or the PLL's landings is left out, which leaves 143 bumps on ``VDD`` and 120 on ``VSS``. The grid script writes the feed points with the floorplan, and the sign-off configuration reads a copy of them.

The PLL has its own pair, ``VDDPLL`` and ``VSSPLL``, with a bump for each. Each net runs as an M7 strap from the PLL's pin straight north across the ring to 2 um beyond it. M7 is at most 0.544 um wide, so an M8 pad and an M9 landing, both 1.6 um wide, run over the strap from the PLL's edge to the strap's end, joined to it by vias along their length. The package feeds each landing at its south end, beside the pin. North of the ring the core's M8 and M9 straps keep 1.2 um from the landings, and no core metal crosses the ring.

.. list-table:: Power (estimate)
   :header-rows: 1
   :widths: 40 60

   * - item
     - arithmetic
   * - SRAMs of one slice
     - 4 x 5 mW + 5 x 3 mW = 35 mW, 50 mA at 0.7 V
   * - SRAMs of the unit
     - 8 x 35 mW = 280 mW, 400 mA
   * - PLL
     - 4 mW, 5.7 mA on ``VDDPLL``

The static IR drop limit of 2% per rail is shared between the levels, since their drops add.

.. list-table:: IR drop budget
   :header-rows: 1
   :widths: 30 20 50

   * - part
     - share
     - at 0.7 V
   * - top, from the bumps to the slice pins
     - 1.2%
     - 8.4 mV
   * - slice, inside its grid
     - 0.8%
     - 5.6 mV
   * - PLL pair, wholly in the top
     - 1.2%
     - 8.4 mV, a feed resistance of at most 8.4 mV / 5.7 mA = 1.47 ohm

RTL freeze
----------

The RTL is frozen at commit 8c08b0c. A later change to ``rtl/`` needs a reason from a sign-off or layout report, a review finding or a failing test, and its commit message names it. Changes made since, each with its report, are the host output register's hold by a data mux and the media response buffers' entry enable without the valid pin, whose clock gates sat early on the tree and missed their gating checks from ``host_rsp_ready`` and ``media*_rsp_valid`` (runs top-19 and top-22), and the core reset's source term in two kept cells, so that ``scan_mode`` blocks the lock term for the timer as it does in the logic (flat timing of run top-22, shift removal -768.5 ps), all in run top-23, and the completion count in ``zle_dist``, where ``host_cmp_ready`` now only selects between two counts made ahead of it, after the worst setup path of top-23's sign-off ran through the count's adder (-199.1 ps, run top-24). In run top-25, failing testbench runs gave the reasons for four more: the flush, which now waits for the acknowledges of the writes and writebacks that it owes, and the clear, whose count of unacknowledged table writes was too narrow (``flush``), the turn order of requests that wait on one line, whose failing case is ``line_turns``, the hub's read responses and write completions, now in separate queues for each slice (``spread_rates``), and the media queue's credit loop, now four cycles (``media_rates``). In run top-27, failing testbench cases gave the reasons for three more: the completion of a dictionary load, which now waits until every slice has written the entry (``dict_load``), the end of the reset sweep in ``STATE[0]``, and the core-alive status that the AHB bus state reads, now through a synchronizer of its own (``resets``). In run top-28, ``dict_held_completions`` gave the reason for one more: a dictionary load's answer, which no longer waits for response credits or for the slice's completions to the host. What the write acceptance with misses (DR-9) needs is still to be decided.
