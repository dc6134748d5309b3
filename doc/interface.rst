Interface
=========

``zle_top`` sits between the CXL transaction layer on the west edge and two DDR5-5600 media controllers on the east edge. Every 4 KB page has a zero plane and a pattern plane with one bit per 64-byte line. A line is zero, pattern or real. Zero lines read as all zeros and pattern lines read as the page's 64-bit dictionary value repeated eight times, so neither costs a media access. Real lines live in a 4 KB media chunk that the page owns.

All host and media ports are on the core clock and are registered at the pins. No ready or credit passes combinationally through the unit.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - port
     - dir
     - function
   * - ``ref_clk``
     - in
     - 100 MHz PLL reference. In shift mode it is also the core domain's scan clock (the PLL is bypassed).
   * - ``rst_n``
     - in
     - Core reset, active low, asserted asynchronously. Release is synchronized to the core clock.
   * - ``hclk``
     - in
     - AHB-Lite fabric clock, 800 MHz. Asynchronous to the core clock.
   * - ``hresetn``
     - in
     - Fabric reset, active low, asserted asynchronously, released synchronously to ``hclk``.
   * - ``core_clk_out``
     - out
     - Core clock for the host and media partners, taken from the clock tree at the port registers' mean arrival.
   * - ``core_rst_n_out``
     - out
     - Core reset for the host and media partners, registered on the core clock. Low whenever the core domain is in reset.
   * - ``scan_mode``
     - in
     - 0 in function. 1 bypasses the PLL and the reset synchronizers.
   * - ``scan_en``
     - in
     - Scan shift enable. Also the test enable of every clock gate except the PLL lock gate, whose test enable is ``scan_mode``.
   * - ``scan_in[35:0]``, ``scan_out[35:0]``
     - in, out
     - Chains 0 to 31 are slice ``s`` chain ``c`` at index ``4*s + c``. Chains 32 to 34 are the top's core-domain chains and chain 35 is its fabric-domain chain.

The core domain is reset while ``rst_n`` is low, while the register bit ``CORE_HOLD`` is set, and until the PLL's lock output has been high for 64 consecutive reference cycles. The core clock is gated, glitch-free, until lock has been stable for those 64 cycles, and it keeps running through a reset from ``rst_n`` or ``CORE_HOLD``. The modes are function (``scan_mode`` = 0, ``scan_en`` = 0), shift (``scan_mode`` = 1, ``scan_en`` = 1) and capture (``scan_mode`` = 1, ``scan_en`` = 0). With ``scan_mode`` set each domain's reset comes straight from its pin and the lock term is ignored. In capture only one of ``ref_clk`` and ``hclk`` may be pulsed on a tester edge, with the other held low, because the test-mode clock trees of the two domains are not balanced to each other. Both may be pulsed in turn, a tester period or more apart.

Host ports
----------

A transfer happens at a rising edge of the core clock at which both valid and ready are high. Valid never waits for ready, and the payload is held while valid is high and ready is low. Addresses are line addresses, which are bits [39:6] of the 40-bit byte address.

.. list-table::
   :header-rows: 1
   :widths: 26 8 66

   * - port
     - dir
     - function
   * - ``host_rd_valid``, ``host_rd_ready``
     - in, out
     - read request handshake
   * - ``host_rd_addr[33:0]``
     - in
     - line address
   * - ``host_rd_tag[11:0]``
     - in
     - returned with the response
   * - ``host_wr_valid``, ``host_wr_ready``
     - in, out
     - write request handshake
   * - ``host_wr_addr[33:0]``
     - in
     - line address
   * - ``host_wr_tag[11:0]``
     - in
     - returned with the completion
   * - ``host_wr_data[511:0]``
     - in
     - line data, word ``i`` in bits ``[64*i+63:64*i]``
   * - ``host_rsp_valid``, ``host_rsp_ready``
     - out, in
     - read response handshake
   * - ``host_rsp_tag[11:0]``
     - out
     - the read's tag
   * - ``host_rsp_data[511:0]``
     - out
     - line data
   * - ``host_cmp_valid``, ``host_cmp_ready``
     - out, in
     - write completion handshake
   * - ``host_cmp_tag[11:0]``
     - out
     - the write's tag

A read tag must not be reused until its response has transferred, and a write tag must not be reused until its completion has transferred. Read and write tags are separate spaces. Responses and completions come in any order.

``host_rd_ready`` and ``host_wr_ready`` are low while the core domain is in reset, and stay low after it until firmware sets ``CTRL.HOST_ENABLE``. They also fall when the unit cannot take another request (a slice without credit, or for a real write no free write buffer entry), which blocks the lane in order. How many of them the top's queues take before ready falls is free.

Address fields of a line address ``A``:

.. list-table::
   :header-rows: 1

   * - field
     - line address bits
     - byte address bits
   * - line in page
     - ``A[5:0]``
     - [11:6]
   * - slice
     - ``A[8:6]``
     - [14:12]
   * - vector cache set
     - ``A[16:9]``
     - [22:15]
   * - vector tag
     - ``A[33:17]``
     - [39:23]
   * - page number
     - ``A[33:6]``
     - [39:12]

Reads and writes
----------------

A read of a zero line returns 64 zero bytes. A read of a pattern line returns the page's dictionary value in each of the eight words. A read of a real line returns the line from the page's chunk in media.

Ingress classifies each write by its data:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - class
     - rule
   * - zero
     - all 512 bits are zero. The line becomes zero, with no media access.
   * - repeat
     - the eight 64-bit words are equal and not zero. The line becomes a pattern line if the dictionary entry at the hash of the value equals the value, and the page has no pattern line that uses another dictionary index. Otherwise it is a real write, and its data is rebuilt from the value.
   * - real
     - anything else. The data waits in the write buffer until the media write issues.

The hash of a 64-bit value is the XOR of its eight bytes. A dictionary entry of zero never matches. When a page's pattern plane is all zero, its dictionary index is free, and the next pattern write sets it.

A real write to a page without a chunk takes one from the free-chunk FIFO. The line's plane bits clear when the media write is acknowledged, so until then the line still reads as it did. A write completion is returned once the write is ordered in its slice, which is before the media acknowledge. The unit never returns a chunk to the FIFO.

Ordering and collisions
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - requests meeting on
     - outcome
   * - one line, two writes
     - Performed in the order accepted. The write lane is in order from the pins to the slice.
   * - one line, read and write
     - A read accepted after a write's completion has transferred returns that write's data or later data. A read that overlaps an outstanding write to the line (accepted before the completion transferred) may return the old or the new value. This order is free.
   * - one line, two reads
     - Free order. Both return the same value unless a write intervenes.
   * - one line, any media access
     - At most one media access to a line is in flight. Every request to the line waits for it in the slice's pending-update table and is replayed when it retires.
   * - one page, two pattern writes with different hashes
     - The one accepted first becomes the pattern line, and the later one is stored as real.
   * - one page, writes needing a chunk
     - The first requests a chunk. Later ones wait for the same grant.
   * - one page, miss
     - The first request to miss installs the tag with fill pending. Later requests to the page wait for the fill.
   * - one page, fill and writeback
     - A fill of a page whose writeback has not been acknowledged waits for that acknowledge.
   * - one page, two writebacks
     - A writeback of a page, from an eviction or from ``CMD.FLUSH``, waits until that page's earlier writeback is acknowledged.
   * - one page, write and writeback
     - A writeback carries every write to the page whose completion was returned before it. A write still outstanding, such as one waiting in the request queue behind a media access to its line, may or may not be in it, and a later writeback carries it.
   * - one set, four ways in use
     - A way with a live pending-update entry or a fill pending is not evicted. When every way of the set is held, the miss waits in the request queue and is replayed.
   * - write buffer entry
     - A real write is accepted only with a free entry among 16. The entry is freed when its media write issues.
   * - free-chunk FIFO
     - Grants are round-robin over the slices that ask. While the FIFO is empty, requests wait.
   * - dictionary entry, load and use
     - Free order. A read of a pattern line that meets a load of its entry returns the old or the new value. A read accepted after the ``DICT_HI`` write has completed returns the new value.
   * - media tag
     - Unique among the requests outstanding on one port by construction.
   * - host response port
     - Responses of elided reads and of media reads are merged round-robin. The order between reads is free. While ``host_rsp_ready`` is held low, a read's wait has no bound. Write completions may then stop as well.

Media ports
-----------

Each of the two ports (``media0_*``, ``media1_*``) has a request channel with credits and a response channel with valid and ready. A media line address ``M`` goes to port ``M[0]``.

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - port
     - dir
     - function
   * - ``mediaN_req_valid``
     - out
     - request
   * - ``mediaN_req_write``
     - out
     - 1 for a write
   * - ``mediaN_req_addr[33:0]``
     - out
     - media line address
   * - ``mediaN_req_tag[23:0]``
     - out
     - returned unchanged with the response
   * - ``mediaN_req_data[511:0]``
     - out
     - write data
   * - ``mediaN_req_credit``
     - in
     - a one-cycle pulse returns one request credit
   * - ``mediaN_rsp_valid``, ``mediaN_rsp_ready``
     - in, out
     - response handshake
   * - ``mediaN_rsp_tag[23:0]``
     - in
     - the request's tag
   * - ``mediaN_rsp_data[511:0]``
     - in
     - read data, ignored for a write acknowledge

After the core reset the unit holds 16 credits on each port and sends a request only with a credit. Every request gets exactly one response: the data of a read, or the acknowledge of a write. The controller may answer in any order. ``mediaN_rsp_ready`` is a registered output that is low in reset and falls while the unit's response buffer has room for fewer than two more responses.

A media tag holds the slice in [23:21], the request kind in [20:18], the slice's entry in [17:12] and, for a line read, the host tag in [11:0].

Media addresses are formed from two base registers, each in 4 KB units:

.. list-table::
   :header-rows: 1

   * - access
     - media line address
   * - line of a chunk
     - ``CHUNK_BASE * 64 + chunk * 64 + line``
   * - page vector
     - ``VT_BASE * 64 + page``

A page vector in media is the low 192 bits of its table line, and the rest is zero:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [63:0]
     - nonzero plane, bit ``i`` set when line ``i`` is not a zero line
   * - [127:64]
     - pattern plane
   * - [151:128]
     - chunk pointer
   * - [152]
     - chunk valid
   * - [160:153]
     - dictionary index
   * - [161]
     - dictionary valid

A table line of all zeros is therefore a page whose every line reads zero, with no chunk. The media controller's own initialization zeroes DRAM, and the command ``CMD.CLEAR`` writes such lines for pages 0 to ``VT_PAGES - 1`` where firmware must do it itself.

AHB-Lite and registers
----------------------

The register slave is AHB-Lite on ``hclk``. Only 32-bit accesses (``ahb_hsize`` = 2) to the addresses below are served. Any other access, a write to a read-only register and an access that the table marks as refused get the two-cycle ERROR response and have no effect.

.. list-table::
   :header-rows: 1
   :widths: 25 8 67

   * - port
     - dir
     - function
   * - ``ahb_hsel``
     - in
     - slave select
   * - ``ahb_haddr[11:0]``
     - in
     - byte address
   * - ``ahb_htrans[1:0]``
     - in
     - transfer type, NONSEQ and SEQ served alike
   * - ``ahb_hwrite``
     - in
     - write
   * - ``ahb_hsize[2:0]``
     - in
     - transfer size
   * - ``ahb_hwdata[31:0]``
     - in
     - write data
   * - ``ahb_hready``
     - in
     - previous transfer done
   * - ``ahb_hreadyout``
     - out
     - this slave's ready
   * - ``ahb_hresp``
     - out
     - 1 for ERROR
   * - ``ahb_hrdata[31:0]``
     - out
     - read data

.. list-table::
   :header-rows: 1
   :widths: 9 15 9 9 16 42

   * - offset
     - name
     - domain
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - fabric
     - RO
     - 0x5A4C_0001
     - identification
   * - 0x004
     - ``CORE_CTRL``
     - fabric
     - RW
     - 0 (``hresetn``)
     - [0] ``CORE_HOLD`` holds the core domain in reset
   * - 0x008
     - ``PLL_CFG``
     - fabric
     - RW
     - 0x0E (``rst_n`` only)
     - [7:0] PLL configuration. A write while ``CORE_HOLD`` is 0 is refused.
   * - 0x00C
     - ``STATUS``
     - fabric
     - RO
     - 0
     - [0] PLL lock, [1] core domain out of reset
   * - 0x100
     - ``CTRL``
     - core
     - RW
     - 0
     - [0] ``HOST_ENABLE``. Clearing it closes the host ports again, and requests already accepted are answered.
   * - 0x104
     - ``STATE``
     - core
     - RO
     - 0x8 once the sweep has ended and nothing is held
     - [0] reset sweep busy, [1] flush busy, [2] clear busy, [3] idle: every accepted read has had its response and every accepted write its completion, and no write buffer entry is in use
   * - 0x108
     - ``VT_BASE``
     - core
     - RW
     - 0
     - [27:0] vector table base, 4 KB units
   * - 0x10C
     - ``CHUNK_BASE``
     - core
     - RW
     - 0
     - [27:0] chunk area base, 4 KB units
   * - 0x110
     - ``VT_PAGES``
     - core
     - RW
     - 0
     - [27:0] pages written by ``CMD.CLEAR``
   * - 0x114
     - ``CMD``
     - core
     - WO
     - none
     - [0] ``FLUSH``, [1] ``CLEAR``. A command written while it is busy is ignored.
   * - 0x120
     - ``DICT_INDEX``
     - core
     - RW
     - 0
     - [7:0] entry loaded by the next write of ``DICT_HI``
   * - 0x124
     - ``DICT_LO``
     - core
     - RW
     - 0
     - [31:0] low half of the value
   * - 0x128
     - ``DICT_HI``
     - core
     - RW
     - 0
     - [31:0] high half. Writing it loads ``{DICT_HI, DICT_LO}`` into entry ``DICT_INDEX`` of every slice and then increments ``DICT_INDEX``, from 0xFF to 0. The write completes once every slice has taken the load and written the entry, so a read accepted after the completion returns the new value, and the write holds the bus while a slice has no write credit. A slice whose table waits for chunks holds its credits until firmware pushes more, and firmware cannot push while the bus is held, so a fabric reset ends such a write, and so does a core reset, with ERROR. Firmware keeps the free-chunk FIFO filled before it loads the dictionary in traffic.
   * - 0x130
     - ``FREE_PUSH``
     - core
     - WO
     - none
     - [23:0] pushes a chunk pointer into the free-chunk FIFO of 64 entries. Refused when the FIFO is full.
   * - 0x134
     - ``FREE_COUNT``
     - core
     - RO
     - 0
     - [6:0] chunks in the FIFO

Bits outside the fields read as 0, and writes to them are ignored. Fabric registers answer with no wait state. An access to a core register crosses into the core domain and back, with wait states. While the core domain is in reset such an access completes at once with ERROR and no effect. A read of a write-only register returns 0.

``FLUSH`` writes back every dirty cached vector in every slice and clears its dirty bit. Host requests may continue meanwhile, and a vector dirtied after its set was passed stays dirty. When ``STATE[1]`` clears, media have acknowledged every write whose completion transferred before ``FLUSH`` was written, and the table line of its page that records it. A real write that waits for a chunk keeps ``STATE[1]`` set until the free-chunk FIFO grants one, so firmware keeps the FIFO filled before a flush, or pushes chunks while it runs. ``CLEAR`` must be used only while ``HOST_ENABLE`` is 0 and no vector is cached, that is before the first enable after a reset. Cached vectors are not changed by it.

Resets
------

A core reset, from ``rst_n``, ``CORE_HOLD`` or loss of PLL lock, clears every queue, the pending-update tables, the write buffer, the free-chunk FIFO, the core registers and the media credits. Cached vectors are lost, dirty ones too, so firmware flushes before a planned reset. ``core_rst_n_out`` is low for the whole reset, and the partners drop their transfers in flight with it. It falls with the reset synchronizer's output, without waiting for a core clock edge, as do the port handshakes, so it is low from power-on and at once after a loss of lock. It rises three core clock edges after the synchronizer releases. The synchronizer has six stages, on the core clock ahead of the lock gate. After the release each slice sweeps its 256 sets for 256 cycles, writing invalid meta words and a zero dictionary. ``STATE[0]`` is set from the release until the sweep ends, 261 core cycles after ``core_rst_n_out`` rises. Firmware then loads the dictionary, the bases and the free-chunk FIFO, and sets ``HOST_ENABLE``, after which the host ports accept requests.

A fabric reset alone resets the AHB slave, ``CORE_CTRL`` and the fabric half of the register crossing, and through a synchronizer the core half as well. It does not touch ``PLL_CFG``, the core registers or host and media traffic. An access caught in the crossing by either reset takes effect at most once and is never repeated. While ``hresetn`` is low the slave drives ``ahb_hreadyout`` high and ``ahb_hresp`` low. It holds ``ahb_hreadyout`` low for two ``hclk`` edges after ``hresetn`` rises, until its synchronizer releases it, so the first access after the reset waits and is not lost.

To change the PLL configuration, firmware sets ``CORE_HOLD``, writes ``PLL_CFG``, waits for ``STATUS`` to show lock, and clears ``CORE_HOLD``. The core clock stays gated until lock has been stable for 64 reference cycles.

Performance
-----------

The unit accepts one read and one write per cycle while traffic spreads across the slices, that is, while the slice of each request is drawn uniformly at random. A read of a zero or pattern line whose vector is cached, with no other traffic, returns in at most 10 cycles: the response valid is first sampled high at the 10th rising edge after the edge at which the request transferred.

Partition ports
---------------

Each ``zle_slice`` has 384 signal pins. Requests reach a slice by page (line address bits [8:6]), and the slice sees the rest of the address.

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - port
     - dir
     - function
   * - ``clk``
     - in
     - core clock
   * - ``rst_n``
     - in
     - synchronous reset, active low
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, out
     - four scan chains
   * - ``rd_valid``
     - in
     - read request
   * - ``rd_addr[30:0]``
     - in
     - {vector tag, set, line}, line address bits [33:17], [16:9], [5:0]
   * - ``rd_tag[11:0]``
     - in
     - host tag
   * - ``rd_credit``
     - out
     - pulse returns one read credit, ``SLICE_ENTRIES / 2`` (20) in all
   * - ``wr_valid``
     - in
     - write lane beat
   * - ``wr_op[2:0]``
     - in
     - ``WR_ZERO``, ``WR_REAL``, ``WR_REPEAT``, ``WR_DICT``, ``WR_FLUSH`` on the first beat
   * - ``wr_payload[63:0]``
     - in
     - first beat: address in [30:0], host tag in [42:31], write buffer entry in [46:43], or dictionary index in [7:0] with tag 1 in [42:31], or 0 for a flush. Second beat of ``WR_REPEAT`` and ``WR_DICT``, in the next cycle: the value.
   * - ``wr_credit``
     - out
     - pulse returns one write credit, ``SLICE_ENTRIES / 2`` (20) in all, one per transfer
   * - ``rsp_valid``, ``rsp_kind[1:0]``, ``rsp_tag[11:0]``, ``rsp_value[63:0]``
     - out
     - ``RSP_WRITE_DONE``, ``RSP_READ_ZERO``, ``RSP_READ_PATTERN`` with its value, ``RSP_FLUSH_DONE`` with the tag of the flush (0) or of a dictionary load (1). A dictionary load's answer is sent without a credit, and the top takes it as it arrives.
   * - ``rsp_credit``
     - in
     - pulse returns one response credit, 4 in all
   * - ``mreq_valid``, ``mreq_kind[2:0]``, ``mreq_addr[29:0]``, ``mreq_id[5:0]``, ``mreq_data[63:0]``
     - out
     - media request beat. ``mreq_addr`` is {chunk, line} for a line and the slice's page {vector tag, set} for a vector. ``mreq_data`` holds the host tag of a line read, the write buffer entry of a line write, the value of a repeat write, and one of three beats of a vector write.
   * - ``mreq_credit``
     - in
     - pulse returns one beat credit, 4 in all
   * - ``mrsp_valid``, ``mrsp_kind[2:0]``, ``mrsp_id[5:0]``, ``mrsp_data[63:0]``
     - in
     - media response beat: line read done, line write acknowledge, three beats of a vector fill, vector write acknowledge, chunk grant with the pointer in [23:0]. The slice always accepts it.

A slice has at most four chunk requests outstanding, and the grant echoes the request's ``mreq_id``. The second beat of a two-beat write transfer and the beats of a vector transfer follow in consecutive cycles. Credits start at zero after reset. A slice returns its read and write credits only when its reset sweep has ended, and the top returns the response and media request credits as soon as it leaves reset. Encodings are in ``zle_pkg``.
