Top-level units
===============

The top carries the data paths between the host ports on the west edge, the eight slices around the hub and the two media ports on the east edge. Five units make them up: ``zle_ingress`` at the host pins and in the north corridor, ``zle_dist`` in the hub, ``zle_wbuf`` along the east edge, ``zle_merge`` in the hub and at the media pins, and ``zle_expand`` in the north strip and at the host pins. Every crossing of the die, the hub or a strip starts and ends at a register. Where a handshake would have to cross the die and come back within a cycle, the sender holds credits for a buffer at the receiver instead, and the credits come back through their own register.

Port behaviour, encodings and ordering outcomes are given in the Interface document and are not repeated here.

Pipeline
--------

Edges count from the edge at which a request transfers at the host pins, which is edge 1.

.. list-table:: Elided read that hits the vector cache
   :header-rows: 1
   :widths: 8 20 72

   * - edge
     - unit
     - register
   * - 1
     - ``zle_ingress``
     - host read input register at the pins
   * - 2
     - ``zle_dist``
     - distribution register, one payload register for each hub corner, shared by the two slices that meet there, and a valid per slice. A read that finds the hub's read queue empty goes straight from the input register.
   * - 3 to 7
     - slice
     - slice input register to slice response register
   * - 8
     - ``zle_dist``
     - response merge register, at the hub's centre. A response that finds its queue empty takes part in its merge in the cycle it arrives.
   * - 9
     - ``zle_expand``
     - elided queue entry (expansion input register)
   * - 10
     - ``zle_expand``
     - host output register, loaded with the expanded line

The host sees ``host_rsp_valid`` high at the edge after edge 10, the 10th edge after the transfer. The elided queue sits in the north strip at the end of the channel between the north-west and north slots, so that the wire from the hub's centre to the host pins is shared between edges 9 and 10.

.. list-table:: Write
   :header-rows: 1
   :widths: 8 20 72

   * - edge
     - unit
     - register
   * - 1
     - ``zle_ingress``
     - host write input register at the pins, tag, address and 512 data bits
   * - 2
     - ``zle_ingress``
     - corridor register with the data, and beside it the request register with the tag, the address, a copy of the first word, a nonzero flag for each 64-bit word and an equal flag for each pair of neighbouring words
   * - 3
     - ``zle_wbuf``, ``zle_dist``
     - a real write's data enters the write buffer's input register beside its bit slices, and the write enters the hub's write queue with its class, entry and first word
   * - 4
     - ``zle_wbuf``
     - the write buffer entry
   * - 4 and later
     - ``zle_dist``
     - the slice's write register, first beat and, for a repeat write, the value in the next cycle

A line is zero when no word is nonzero and is real when any pair of neighbouring words differs. The class is decided from the flags in the request register, so that only the data travels along the corridor toward the write buffer.

.. list-table:: Media request
   :header-rows: 1
   :widths: 8 20 72

   * - edge
     - unit
     - register
   * - 1
     - ``zle_merge``
     - the slice's beat enters its request queue in the hub, with its kind decoded beside it
   * - 2
     - ``zle_merge``
     - pick register of the port that won the arbitration, in the hub. A vector write's second and third beats follow it in the next two cycles.
   * - 3
     - ``zle_merge``
     - landing register, for port 0 in the east strip, for port 1 at the east end of the north strip
   * - 4
     - ``zle_merge``
     - issue register at the east pins, with the media address, tag and data source. A vector write gathers its three beats here. A line write reads its write buffer entry in this cycle, through its port's own read port.
   * - 5
     - ``zle_merge``
     - media request register at the east pins

Only 64-bit beats leave the hub toward the media pins, each port's on a lane of its own, and the base addresses are added at the east pins. Port 0's lane takes the channel between the east and north-east slots, with the beats coming back, and port 1's lane leaves the hub northward, so that neither channel arm carries more than its share.

.. list-table:: Media response
   :header-rows: 1
   :widths: 8 20 72

   * - edge
     - unit
     - register
   * - 1
     - ``zle_merge``
     - response buffer entry at the east pins
   * - 2
     - ``zle_merge``
     - beat register toward the hub at the east pins, and for a line read also the port's read data register there
   * - 3
     - ``zle_merge``
     - route queue entry in the hub, and for a line read the read data register in the north corridor
   * - 4
     - ``zle_merge``, ``zle_expand``
     - the slice's response register at its port corner, and the media queue entry of ``zle_expand``
   * - 5
     - ``zle_expand``
     - host output register. A line that finds the media queue empty goes there from the corridor register one edge earlier.

A response leaves its buffer as one beat toward the hub, without data, or as the three 64-bit beats of a vector fill. The two ports share one fill data bus, and the route queue gathers a fill's beats in its tail entry before it hands them to the slice in three consecutive cycles.

Buffers
-------

Every buffer is written only while its sender holds a credit for it, so none can overflow. Entries of 512 bits are clock-gated registers, one clock gate for each 64 bits.

.. list-table::
   :header-rows: 1
   :widths: 26 16 14 44

   * - buffer
     - unit
     - entries
     - flow control
   * - hub read queue
     - ``zle_dist``
     - 4
     - credits to ``zle_ingress``, loop of 3 cycles
   * - hub write queue
     - ``zle_dist``
     - 8
     - credits to ``zle_ingress``, up to two a cycle, loop of 5 cycles
   * - response queues, per slice
     - ``zle_dist``
     - 4 read responses and 4 completions
     - ``RSP_CREDITS`` (4) to the slice for both, one back for each response taken; a dictionary load's answer is taken on arrival and holds no credit
   * - completion queue at the west pins
     - ``zle_dist``
     - 4
     - credits held by the completion merge, loop of 4 cycles
   * - write buffer
     - ``zle_wbuf``
     - 16 x 512 bits, one read port for each media port
     - credits held by ``zle_ingress``
   * - request queue, per slice
     - ``zle_merge``
     - 4 beats
     - ``MREQ_CREDITS`` to the slice
   * - response buffer, per port
     - ``zle_merge``
     - 3 x (24 + 512) bits
     - ``mediaN_rsp_ready``
   * - route queue, per port
     - ``zle_merge``
     - 4
     - credits held by the beat register at the east pins, loop of 4 cycles
   * - elided queue
     - ``zle_expand``
     - 4
     - credits to the response merge of ``zle_dist``, loop of 4 cycles
   * - media queue
     - ``zle_expand``
     - 4 x 512 bits
     - credits to ``zle_merge``, loop of 4 cycles through the read data registers at the east pins and in the corridor, with the credit back to the count at the east pins in one cycle
   * - skid register
     - ``zle_expand``
     - 1 x (12 + 512) bits
     - the elided and media queues hand on a response only while it is empty

A unit that receives credits starts from none and gets them from the unit that holds the buffer, in the cycles after reset, as the slices do. The write buffer is the exception, since its credits and its entry state are both in ``zle_ingress``.

The response buffer of a media port raises ``mediaN_rsp_ready`` from the count before the edge's transfer, while at least two entries are free. It takes one response a cycle while the responses drain. The entry next in line loads on every edge while it is free, and ``mediaN_rsp_valid`` moves only the write pointer, so that the valid pin reaches no clock gate (run top-22).

Write buffer
------------

``zle_ingress`` reserves a write buffer entry for every write it accepts, because its class is known only in the corridor register, an edge later. A zero or repeat write gives its reservation back from the corridor register. A real write takes the lowest free entry there, and its line reaches the entry two edges later, through the write buffer's input register. ``host_wr_ready`` stays high only while at least one reservation is free, so a real write never waits for an entry after it is accepted.

Each media port has a read port of its own, a 16-to-1 multiplexer in every bit slice, so line writes leave on both ports in the same cycle. An entry is given back when a port picks its line write, two cycles before that port's read at the east pins, and ``zle_ingress`` registers the release. Both ports may give an entry back in one cycle. A new line for the entry reaches the write buffer's input register at the edge that ends the read at the earliest, and the entry itself an edge later.

In the testbench run ``wbuf_miss`` about 9 cycles of a reservation's life are spent in the top (run top-16). A write takes two cycles from the corridor register to the slice's write pins, and its line write about 2.6 from the slice's request pins to the pick. Two more cycles pass from the host transfer to the corridor register, and two from the release to ``host_wr_ready``. The slice holds the entry for the rest, about 8 cycles when the write's vector is cached and about 54 when it misses, of which about 28 are its vector's fill from the pick of the vector read to the first beat at the slice.

Host response output
--------------------

A read response leaves through the host output register and a skid register beside it, both at the west pins next to the response data bits, with the response's valid, ready and tag pins halfway along those bits. ``host_rsp_ready`` reaches only registers there: the output register's data mux, its valid, the skid register's valid and the register that reports a transferred response to the idle status. The elided and media queues see only the skid register's valid, a register, and never the ready pin.

While the skid register is empty, the queues hand on a response in every cycle that they hold one, and the round robin between them advances. The response enters the output register at that edge when the output register is empty or ``host_rsp_ready`` is high, so an idle port adds no cycle to a response. Otherwise it enters the skid register, which is then full, and the queues stop from the next cycle. When ``host_rsp_ready`` is high with the skid register full, the output register takes the skid register's line and the queues start again in the next cycle, so responses still leave one a cycle while the host takes them. The output register holds its line while ``host_rsp_ready`` is low through its clock gates, not a data mux, and loads whenever ``host_rsp_valid`` is low or ``host_rsp_ready`` is high. The skid register loads while it is empty and the output register is full, whatever the queues hold, so that its clock gates see only registers at the pins.

The response pins take a reset stage of their own, beside them, from the west region's stage. It holds ``host_rsp_valid`` low in reset as the other host handshakes are held by theirs.

Arbitration
-----------

.. list-table::
   :header-rows: 1
   :widths: 28 30 42

   * - point
     - sources
     - rule
   * - hub write queue
     - the two oldest writes
     - Both leave in one cycle when they go to different slices that can take them. A write never passes an older write to its own slice. Dictionary loads and flush commands go ahead of queued host writes to a slice.
   * - read response merge
     - the eight slices' read response queues
     - round robin among slices that hold a read response, while the elided queue has credit
   * - completion merge
     - the eight slices' completion queues
     - round robin among slices whose completion queue's head is a write completion. A flush completion is taken at once.
   * - media port
     - the eight slices' request queues, and the clear engine
     - round robin, one request a cycle on each port, with a port credit. The clear engine goes first. Each port reads the write buffer on its own read port, so a line write never waits for the other port.
   * - read data toward the host
     - the two response buffers
     - alternating between the ports when both hold a line read
   * - fill data bus toward the hub
     - the two response buffers
     - A fill keeps the bus for its three beats. Alternating between the ports when both start a fill.
   * - slice response lane
     - the two route queues and the chunk grant
     - A fill in progress keeps its slice until its third beat. A chunk grant goes next, and the route queues alternate.
   * - host read response
     - elided queue and media queue
     - round robin

Resets
------

The core reset is asserted at once by its synchronizer in ``zle_clkgen`` and released there on the core clock. From there it passes through three register stages: a root beside the synchronizer, one stage for each region (hub, west, east and south) and one beside each unit, each slice, each pin edge and the ``core_rst_n_out`` register. The synchronizer clears the root asynchronously, the root clears the region stages and each region stage clears the stages of its own units, so a reset reaches every stage at once, without a clock edge, and every stage holds it from power-on while the core clock is still gated. A stage leaves reset at the first edge after the stage that clears it has left it, so the release travels one stage a cycle, and every path has the same depth. Every unit, the slices, the stages that hold the host and media handshakes low and ``core_rst_n_out`` therefore leave reset on the same edge, three edges after the synchronizer. A unit starts to return credits at the next edge, so every receiver is out of reset when the first credit arrives. The stages have no scan twin and stay off the scan chains, like the synchronizer stages, and synthesis keeps them apart although they are equal.

While the lock is awaited the core clock is stopped. A reset that begins with a loss of lock reaches every stage and ``core_rst_n_out`` at once, and the stages leave it three edges after the synchronizer releases it, once the clock runs again.

The synchronizer's output reaches only the root and the register block, so each release is timed as an ordinary path of one cycle from one stage to the next, and no reset net spans the die.

The core half of the register crossing is reset by its own stage. The fabric side takes the core as alive only when both the synchronizer's output and that stage are high, so an access never reaches a core half that is still in reset.

Register block
--------------

The register block sits in the south strip, beside the AHB-Lite pins. Its core registers feed the read mux there, and each far consumer takes a registered copy of its own: the issue registers at the east pins copy ``VT_BASE`` and ``CHUNK_BASE``, the clear engine in the hub copies ``VT_PAGES``, and ``zle_ingress`` takes ``CTRL.HOST_ENABLE`` through two registers, since it sits across the die from the register block. A copy follows a write one or two cycles later, long before the next access can arrive through the crossing. ``STATE`` and ``FREE_COUNT`` are registered beside the read mux. ``PLL_CFG`` is held twice, one copy beside the PLL and one beside the read mux, both written and reset alike. A write of ``DICT_HI`` completes once every slice has taken the load and written the entry into its dictionary. Each slice answers the load on its response lane after its P2 write, without a response credit. The hub takes each answer as it arrives, outside the completion queue, so the load never waits for the host's completion port, and it raises the load's ready only when all eight answers are in. The register block completes the write when the load's valid then falls, at least four core cycles after the last slice's write, so that a read accepted after the completion returns the new value.

Details beyond the Interface document
-------------------------------------

- A table line written by ``CMD.CLEAR`` carries kind 7 in its media tag, with slice 0 and the low 18 bits of the page in [17:0], which is unique among the requests outstanding on a port.
- A chunk written to ``FREE_PUSH`` lands in a register beside the free-chunk FIFO in the hub and enters the FIFO at the next edge, where ``FREE_COUNT`` starts to count it. Pushes reach the core through the crossing, several cycles apart, so the refusal of a push to a full FIFO still sees every earlier push.
- A chunk request goes to the allocator as a one-cycle request when it reaches the head of its slice's request queue, and its beat credit returns at once. The allocator's grant waits while the slice is taking a vector fill.
- A vector request keeps its page, {vector tag, set, slice}, in the address field of its request queue entry, so that every media address is the base times 64 plus that field.
- The write lane is in order for each slice. Writes to different slices may leave the hub in another order than they arrived.
- ``ahb_hreadyout`` is low from the rise of ``hresetn`` until the fabric reset's synchronizer releases the slave two ``hclk`` edges later, so that an access in the first cycle after a fabric reset waits instead of being lost. The lock bit of ``STATUS`` is cleared by the ``hresetn`` pin itself, so that it is settled when the slave leaves a fabric reset.
- The host write input register loads whenever ``host_wr_ready`` is high, whatever ``host_wr_valid`` is, since the valid pin arrives too late for a clock gate.
