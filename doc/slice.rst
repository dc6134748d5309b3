Slice
=====

``zle_slice`` serves the pages of one slice of the unit. It holds the page vectors of 1,024 pages in a 4-way cache, answers reads of zero and pattern lines from them, orders every write, and sends the media accesses that real lines, vector fills and writebacks need. Eight copies are placed in the top. The slice's ports, the meaning of its requests and responses, and the outcome of requests that meet on one address are given in the Interface document (Partition ports, Ordering and collisions). This document specifies how the slice reaches those outcomes, cycle by cycle.

Every size comes from ``zle_pkg``, and the top instantiates the slice with no parameter override. ``SLICE_ENTRIES`` sets the request queue (``RD_CREDITS`` read and ``WR_CREDITS`` write entries) and the pending-update table.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - module
     - function
   * - ``zle_reqq``
     - input registers of the read and write lanes, request queue, replay register, read and write credits
   * - ``zle_vcache``
     - lookup pipeline: plane and meta SRAMs of the four ways, tag compare, victim choice, decision, the update stage, the whole-vector bypass, reset sweep, held read responses, response register
   * - ``zle_put``
     - pending-update table: one entry for every media access to a line and for every write waiting for a chunk, line match, held ways, chunk grant broadcast
   * - ``zle_fill``
     - media request and response registers, vector fill slots, writeback slots and their beat buffer, internal op register, flush sweep
   * - ``zle_dict``
     - dictionary SRAM, its load and clear ports, the hash and the pattern-write check
   * - ``zle_sram_256x128``, ``zle_sram_256x64``
     - wrappers of the kit macros ``fakeram_256x128`` and ``fakeram_256x64``

Each way has one plane SRAM and one meta SRAM, both addressed by the set. The pipeline uses an SRAM's read data only in the cycle after a read, never after a write. The plane word and the meta word have the layouts of the plan (Addresses and page vectors). The plane word holds the nonzero and pattern planes as in media, so a fill and a writeback copy it unchanged. While chunk requested is set, the low bits of the chunk pointer field hold the number of the table entry that asked for the chunk. The replacement state field is written as zero.

Lookup pipeline
---------------

Every access to a vector is an op that passes the same four stages. Host ops come from the request queue or straight from the read or write input register. Internal ops (a fill, the acknowledge of a media write, a chunk grant and a flush step) come from the internal op register in ``zle_fill``. Edges are numbered as in the plan's latency table, so edge 3 is the slice input register.

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - edge
     - stage
     - work in the cycle that ends at the edge
   * - 3
     - input
     - ``rd_*`` and ``wr_*`` are registered at the pins
   * - 4
     - L1
     - issue: the plane and meta SRAMs of all four ways capture the set of the first waiting op, and the table's held ways of that set are matched; the op, its queue entry and the held ways are registered as stage P1
   * - 5
     - P1
     - tag compare on the four meta words, victim choice; the four ways' 192-bit vectors and the selected way, one-hot, are registered as P2
   * - 6
     - P2
     - way select; dictionary SRAM captures the page's index (read) or the hash of the value (repeat write), or loads an entry (dictionary load); table line match; the selected vector and the tests of the line on it are registered as P3
   * - 7
     - P3
     - decision; the response register, the update register (U), the table allocation and the queue results are loaded, and the tests of the line of the op in P2 on the vector loaded into U
   * - 8
     - U
     - the SRAMs of the op's way write the plane and meta words; no lookup issues in this cycle

A read that reaches the input register at edge 3 and finds nothing waiting goes from the input register to the SRAMs in the cycle that ends at edge 4, so its response is in the response register at edge 7. A zero or real write takes the same path from the write input register when no read is in the read input register and no older write of its page is still in the queue. Every read and every write is written into the queue at edge 4, marked issued when it went straight to the SRAMs. Repeat writes, dictionary loads and flush commands always wait in the queue, since the value or the command's turn comes later. A queued op is loaded into the replay register one edge before its L1 cycle.

The issue order in a cycle is: the internal op register, then the replay register, then the read input register, then the write input register. When the first of these that holds an op cannot issue, nothing issues, so a waiting internal op is never starved by host traffic and a waiting replay by new requests. A new write does not issue in the cycle after a write replays, for the reason given under Request queue and replay. The SRAMs read the set of the first waiting op whether or not it issues, so that their pins wait for no hazard logic. An op that does not issue ignores the data.

The four ways' vectors are registered whole at edge 5 and the way is selected in P2, so the tag compare ends in four flops instead of a 192-bit select. The tests of the op's line (zero, pattern, pattern plane empty) are made on each way in P2 and selected with the vector.

Update stage
~~~~~~~~~~~~

Every change to a vector is decided in P3 and written by the U register, which holds the way, the set, the meta word, and the plane word as the op found it (zero for a miss, the media planes for a fill) with the change to the op's line as four flags: nonzero bit set or cleared, pattern bit set or cleared. The written plane word, which the SRAMs and every bypass take, is formed from them after the register, so that the decision does not reach the 128 plane bits. Its write takes the SRAM port for one cycle.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - op
     - vector written
   * - miss (any host op)
     - the victim way gets valid, the tag and fill pending, all else zero
   * - zero write
     - nonzero and pattern bits of the line cleared, dirty
   * - pattern write
     - nonzero and pattern bits of the line set, index set to the hash of the value, index valid, dirty
   * - real write to a page without chunk or chunk request
     - chunk requested set, entry number in the chunk field; the planes stay as they are
   * - fill
     - the media vector with valid and the tag; dirty, fill pending and chunk requested clear
   * - write acknowledge
     - nonzero bit of the line set, pattern bit cleared, dirty
   * - chunk grant
     - chunk pointer and chunk valid set, chunk requested cleared, dirty
   * - flush step of a dirty way
     - dirty cleared

A real write to a page with a chunk or a chunk request, and a read, write nothing.

Bypass and stall
~~~~~~~~~~~~~~~~

A vector read at edge 4 is written at edge 8 at the earliest, so up to three younger ops can hold a copy of it that is out of date. The rules below keep each copy current.

- Stall. An op does not issue while P1, P2 or P3 holds an op of another page of the same set. A flush step conflicts with every op of its set, in both directions. So all vector ops between their read and their write in one set are of one page, and their vectors are the same way's.
- Bypass. While U writes a set, the whole 192-bit vector in U replaces the vector of the op of that set in P1 (in the register of U's way) and in P2 (before the dictionary read). An op in P3 whose predecessor wrote its set at the same edge (adjacent) uses the vector in U. The tests of its line on that vector (zero, pattern, pattern plane empty, index equal to its hash, index equal to the entry it read) are made in the cycle before, beside the decision that builds the vector, for each way the decision can build it, and registered with the op. A bypassed op hits in the way of U. Whether U writes the set of the op in P1 or P2 is registered at the edge that loads U.
- Dictionary index. A read of a pattern line that is adjacent to a write that changed the page's dictionary index has read the old entry. It is replayed.
- Table match. The line match of the op in P2 also counts the allocation that the op in P3 makes at the same edge.

No other stall or bypass exists. The counterexamples below show what each rule prevents.

Decision
~~~~~~~~

An op completes, replays, or (a miss) installs its page and replays. A host op whose page has fill pending, or whose line has a live table entry or is reserved for another op (see Request queue and replay), replays.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - op and state
     - outcome
   * - read, zero line
     - ``RSP_READ_ZERO``, at once or from a held response (see Responses)
   * - read, pattern line
     - ``RSP_READ_PATTERN`` with the dictionary entry, at once or from a held response
   * - read, real line
     - a table entry for the line read; no response from the slice, since the top answers from media
   * - zero write
     - vector updated, ``RSP_WRITE_DONE`` at once or from a held completion; needs a response credit or a free held completion
   * - repeat write
     - pattern line when the dictionary entry at the hash of the value equals the value and the page's pattern plane is all zero or uses that same index; otherwise as a real write with its value
   * - real write
     - a table entry for the line, then ``RSP_WRITE_DONE`` at once or from a held completion; needs a free entry, and a response credit or a free held completion
   * - miss
     - installs the page in the victim way and allocates a fill slot; a dirty victim also needs a free writeback slot, the free beat buffer and no writeback of its page outstanding
   * - dictionary load
     - ``RSP_FLUSH_DONE`` with the tag of its first beat, at once (the entry was written in P2); needs no response credit
   * - flush command
     - starts a flush, or replays while one runs

A repeat write counts its own line among the page's pattern lines, so a repeat of B over the page's only pattern line of index A is stored as real.

Request queue and replay
------------------------

The queue has ``RD_CREDITS`` read entries and ``WR_CREDITS`` write entries. An entry is taken when its first beat leaves the input register and freed when its op completes. A two-beat write becomes eligible when its value has arrived. Dictionary loads and flush commands take write entries too, so every write-lane transfer holds one write credit until it completes.

An entry is marked issued while its op is in the replay register or the pipeline, and a replay clears the mark. The replay register takes reads and writes in turn, each by round robin over its eligible entries. It holds the entry, the op and the address, and the op's tag, write buffer entry and value are read from the entry in the L1 cycle. A replayed op is eligible again at once, so a blocked request retries until what it waits for has changed.

A host op that replays while its line has a live table entry, or is reserved for another op, waits on its line, and its entry is marked waiting until the op completes. A pointer over the read entries and one over the write entries each move one entry a cycle and stop at a waiting entry until its op completes. One of the two entries they stop at is the holder, the two kinds in turn while both pointers stop at one. Once the holder's op reaches P3, its line is reserved for it: every other host op of the line behind it replays as if the line had a live entry, so the holder takes the line at its first pass through P3 after the entry that it found there retires. The holder's turn ends, and the next holder is chosen, when its completion reaches the queue. The line match is made in P2 and registered with the op, as the table's is. A waiting op therefore becomes the holder after at most 2 × ``RD_CREDITS`` − 1 (39) turns of other entries, ``WR_CREDITS`` being the same: at most one turn of each other entry of its own kind, and one of the other kind before each of those and before its own, with at most one cycle for each entry its pointer passes. The holder completes at its first pass through P3 as holder, or, if its line has a live entry then, at its first pass after that entry retires, unless it also waits for something other than its line (its page's fill, a free table entry, a held response or a response credit). A write that follows an older write of its page starts to wait on its line only once that write has completed.

Writes to one page leave the queue in the order they were accepted. A new write records the newest older write to its page still in the queue, and it is eligible only while that write is issued or done. Such a write never issues straight from the input register. When a write of a page replays in P3, every younger write of that set in P2, P1 or the L1 cycle is taken back to the queue, and so is a write of the set in the replay register in the next cycle. Reads are not ordered against writes in the queue.

Results of P3 (done and replay for each entry) reach the queue at the edge after the decision. For that one cycle the replay register takes no new op and no new write issues after a write replays, so that no write can pass the write it follows while the queue does not yet know of the replay.

The read and write credits are pulses from registers. After reset the slice owes ``RD_CREDITS`` and ``WR_CREDITS`` credits and sends them once the reset sweep ends. Afterwards it returns one credit for every entry freed.

Responses
---------

Elided read responses and write completions share the slice's response port and its ``RSP_CREDITS`` credits. A dictionary load's answer uses the port without a credit, since the top takes it as it arrives. The top keeps a slice's read responses and completions in two queues and returns a credit for every response it takes. Read responses wait there for the host's read response port, which reads from media share. At most ``READ_LIMIT`` (1) of the responses that hold a credit may be a read response, as the slice counts them, which keeps write completions moving while read responses wait briefly. Since the count is an estimate (below), read responses can still come to hold every credit under a long stall of the host's read port, and completions then wait too.

The slice counts with a register of the kinds of the responses sent and not yet credited back, oldest first. Every credit after the first ``RSP_CREDITS`` after reset is taken to retire the oldest, and the first ones arrive while the reset sweep runs, before any response is sent. Since the top takes the two kinds from separate queues, a credit may belong to a younger response of the other kind, so the count is an estimate, exact again whenever every response sent has been credited.

A write in P3 answers at once when it has a credit and no completion waits. Otherwise it completes into one of ``HELD_DONES`` (4) held completions, which keep the tag, and its queue entry and write credit are freed at once. Only when all four are taken does it replay. An elided read in P3 answers at once when it has a credit, is under the read limit and no other response waits. Otherwise it completes into one of ``HELD_READS`` (4) held read responses, which keep the kind, the tag and the dictionary entry, and its queue entry is freed. Only when all four are taken does it replay. The flush's done op answers only when no completion waits, and otherwise retries. A dictionary load answers at once.

The oldest held read is sent when a credit and room under the read limit are there and the op in P3 is not a host write, a flush step or a dictionary load, which may answer in that cycle. The oldest held completion is sent when a credit is there, no held read is sent and P3 holds no dictionary load. When both wait, they are sent in turn. While a completion is held, P3 sends only a dictionary load's answer, since every other answer from P3 needs the held completions empty. Every choice is made from registers, not from the decision.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - response register loads
     - when
   * - the oldest held read
     - a read is held, a credit is free, the slice counts no read response among those holding a credit, P3 holds no host write, flush step or dictionary load, and either no completion is held or the last held response sent was a completion
   * - the oldest held completion
     - a completion is held, a credit is free, no held read is sent, and P3 holds no dictionary load
   * - the op in P3's answer
     - a dictionary load, or nothing is held ahead of it, a credit is free, and a write completes, the flush's done op passes, or an elided read under the limit completes

Pending-update table
--------------------

The table has ``SLICE_ENTRIES`` entries. An entry holds the line address, the way, whether it is a read and whether it carries a repeat value, the chunk pointer, the entry that owns the page's chunk request, and the data for its media request (the host tag of a read, the write buffer entry of a real write, or the 64-bit value of a repeat write). A media access to a line, and a write waiting for its page's chunk, hold an entry. There is at most one live entry per line, because a request to a line with a live entry replays.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - state
     - meaning and next state
   * - free
     - allocated by P3 as ready, waiting for a chunk, or chunk request
   * - chunk request
     - the page's first real write; sends ``MREQ_CHUNK``, then waits for a chunk
   * - waiting for a chunk
     - owner: its grant makes it granted; other writes of the page: the owner's grant op makes them ready with the chunk
   * - granted
     - waits for the internal op register, then its grant op
   * - ready
     - sends its line request (``MREQ_LINE_READ``, ``MREQ_LINE_WRITE`` or ``MREQ_LINE_REPEAT``), then issued
   * - issued
     - a read is freed by its read-done response; a write becomes acknowledged
   * - acknowledged
     - waits for the internal op register, then its acknowledge op
   * - op
     - the grant op makes it ready, the acknowledge op frees it

The line match for the op in P2 compares the whole line address with every live entry. The held-ways match for the op in its L1 cycle compares the set with every live entry, marks the entry's way and is registered with the op. An entry allocated at the edge that starts P1 or P2 of the op is not among them. It belongs to an op of the same page, since the stall keeps other pages of the set out of P1 to P3, so the op hits that page's way and chooses no victim.

The table's next media request is chosen a cycle ahead, by round robin over ready and chunk-request entries, and held in a candidate register until the media request port takes it. When no other entry is ready, an entry allocated with its chunk becomes the candidate at the edge that allocates it. The candidate register holds the entry and the request kind, and the address and data are read from the entry, whose fields do not change while it waits. The internal op is the lowest acknowledged or granted entry, chosen a cycle ahead. A count of chunk requests made candidate and not yet granted keeps the slice to the four that the Interface document (Partition ports) allows: while four are outstanding, chunk-request entries wait and other requests go on.

Fill and writeback
------------------

``zle_fill`` has two fill slots and two writeback slots, and one beat buffer for the writeback being sent. A miss allocates a fill slot. The slot sends ``MREQ_VEC_READ`` at once, or, while a writeback of the same page is outstanding, waits until that writeback is acknowledged. The three beats of the fill arrive in consecutive cycles and fill the slot, which then offers a fill op to the internal op register.

A dirty victim is copied into the beat buffer at the decision and its page into a writeback slot. The three beats of ``MREQ_VEC_WRITE`` go out in consecutive cycles once three beat credits are held, and while the writeback waits for them, fill and table requests wait too, so that the credits returned gather for it. The slot is freed by ``MRSP_VEC_WRITE_ACK``. A miss whose dirty victim's page already has a writeback outstanding replays, so two writebacks of one page are never outstanding.

A way is a victim only when it has no live table entry and no fill pending. An empty eligible way is taken first, otherwise the first eligible way from a pointer that moves past each way installed. When no way of the set is eligible, the miss replays.

The internal op register takes fills first, then the table's grants and acknowledges, then the flush's steps and its done op. It loads only while empty, so that the lookup's issue decision does not reach the table's selection, and internal ops issue at most every second cycle.

The media request register sends at most one beat a cycle, each against one beat credit (four once the top has returned them): writeback beats first, then fill requests, then the table's requests. ``mreq_id`` is the table entry of a line request or chunk request, the fill slot of a vector read and the writeback slot of a vector write. Responses are registered at the pins and routed by kind and id.

Dictionary
----------

The dictionary SRAM holds the firmware's 256 entries. A dictionary load (``WR_DICT``) passes the pipeline as an op and writes the entry in its P2 cycle, when it owns the dictionary port. In P3 it answers with ``RSP_FLUSH_DONE`` and the tag of its first beat, so that the top completes the load only once every slice has written the entry. A read of a pattern line reads the entry of the page's index in P2, and a repeat write reads the entry at the hash of its value. The hash is the XOR of the eight bytes. In P3 the entry is compared with the value of a repeat write, and an entry of zero never matches.

Reset sweep
-----------

``rst_n`` is registered once at the pin corner and then resets every control register synchronously. For the 256 cycles after reset the sweep writes a zero meta word (not valid) and a zero plane word into every way of one set a cycle, and a zero entry into the dictionary. No op issues during the sweep, and the read and write credits are returned only after it. The response and media request credits start at zero and are returned by the top.

Flush
-----

A flush command passes the pipeline and starts a flush in ``zle_fill``. The flush owes media the writes ordered before it: at its start it marks every live write entry of the table, including writes that wait for a chunk, and every live writeback slot, and it marks each writeback allocated until its sweep has passed the last way. A mark goes when its entry is freed or its writeback acknowledged. The sweep offers no step while a marked entry is live, so every marked write is in its vector before the first step. It then offers one flush step for every way of every set (1,024 steps) through the internal op register, after fills, acknowledges and grants. A step of a valid, dirty way without fill pending writes the vector back and clears its dirty bit. It needs a free writeback slot and beat buffer and no writeback of the page outstanding, and otherwise retries. Once the last way is passed and no marked writeback is left, a done op (id 1) passes the pipeline and sends ``RSP_FLUSH_DONE``, which needs a response credit and no held completion, and otherwise retries. A flush command that arrives while a flush runs replays until it ends.

Pipeline model
--------------

The pipeline model (``make model``, run ``pipeline``) is a Murphi model of the lookup pipeline, clocked cycle by cycle, checked with Rumur. One rule is the clock edge, which computes every register of the slice from the state before the edge, as the RTL does. The other rules are the environment: the host puts a read or a write into its input register, and media answers any outstanding request. The model holds the request queue with its replay register, page order and squash, the direct read, the internal op register, the SRAM port shared by reads and the update stage, the tag compare and victim choice, the P1 to P3 registers, the decision, the U register, the three bypass points, the stall, the dictionary index check, the table with all its states, the fill and writeback slots with the writeback-page hold, and the one-cycle delay of queue results. Fields of idle entries are undefined, so that states differ only in what matters, and a read of an undefined field is an error.

Size
~~~~

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - item
     - size
   * - cache
     - one set of two ways; three pages map to it
   * - page
     - two lines
   * - dictionary
     - two values, A at index 0 and B at index 1
   * - host writes
     - zero, repeat of A, repeat of B, real (value C)
   * - request queue
     - one read and two write entries
   * - pending-update table
     - two entries
   * - fill and writeback slots
     - one each
   * - free chunks
     - three, the lowest free one granted
   * - host requests
     - three from reset (empty cache), or two from a warm start with two pages cached, one of them dirty, and every page keeping the index A of pattern lines since overwritten

Properties
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - property
     - holds that
   * - every line reads as the reference memory
     - every line without a write in the table decodes, from its cached vector (as written by U), its writeback in flight or its media vector, to the last write ordered to it; a pattern line has an index and a real line a chunk
   * - read returns an allowed value (assertions)
     - a read returns the value of its line when it was accepted or of a write ordered while it was outstanding; zero and pattern reads are checked at the decision, real reads when media reads the line
   * - writes to a page performed in order (assertion)
     - a write is ordered only after every write to its page accepted before it
   * - one way per page
     - no two valid ways hold one page, so no page is filled twice
   * - ops between read and write of the set are of one page
     - the stall keeps P1, P2, P3 and U to one page, which the bypass relies on
   * - at most one media access per line
     - no two live table entries hold one line
   * - no fill of a page while its writeback is at media
     - a vector read and a vector write of one page are never both outstanding
   * - second chunk granted to one page (assertion)
     - a page takes one chunk
   * - the slice makes progress while media owes it nothing
     - while no media request or response is outstanding and the slice is not idle, something changes in the table, the slots or the queue within 12 cycles

The progress check stands in for a deadlock check, since the clock rule is always enabled: a slice that waits for nothing outside it must move, and one that spins replaying without effect is caught. The run uses ``--deadlock-detection off`` for that reason.

Results
~~~~~~~

Figures are from one run of the model as written, with Rumur v2025.02.02 and four threads on the shared 15-core machine.

.. list-table::
   :header-rows: 1

   * - run
     - states
     - rules fired
     - time (s)
     - result
   * - ``pipeline``
     - 6,487,810
     - 9,707,139
     - 105
     - no error

Generating and compiling the checker took a further 88 s.

Counterexamples
~~~~~~~~~~~~~~~

Each rule of the pipeline has a constant in the model. Setting one to false gives the run named in the table, which must stop with the stated error. These runs use one thread, so their traces are the same on every run. Figures are from the same session as above.

.. list-table::
   :header-rows: 1
   :widths: 36 22 30 12

   * - run
     - setting
     - error
     - states
   * - ``pipeline_without_whole_vector_bypass``
     - ``WHOLE_VECTOR_BYPASS`` false
     - pattern read returns a stale value
     - 85,106
   * - ``pipeline_without_whole_vector_bypass_writes``
     - ``WHOLE_VECTOR_BYPASS`` false, ``HOST_READS`` false
     - every line reads as the reference memory
     - 16,701
   * - ``pipeline_without_bypass``
     - ``BYPASS`` false
     - every line reads as the reference memory
     - 85,010
   * - ``pipeline_without_stall``
     - ``STALL`` false
     - ops between read and write of the set are of one page
     - 6,484
   * - ``pipeline_without_squash``
     - ``SQUASH`` false
     - writes to a page performed out of order
     - 635,632
   * - ``pipeline_without_writeback_hold``
     - ``WRITEBACK_HOLD`` false
     - no fill of a page while its writeback is at media
     - 980,872
   * - ``pipeline_without_fill_pending_wait``
     - ``FILL_PENDING_WAIT`` false
     - read of undefined value (an op uses the planes of a vector whose fill has not returned)
     - 47,139
   * - ``pipeline_without_chunk_requested``
     - ``CHUNK_REQUESTED`` false
     - second chunk granted to one page
     - 202,251
   * - ``pipeline_without_allocation_match``
     - ``ALLOCATION_MATCH`` false
     - at most one media access per line
     - 85,250
   * - ``pipeline_without_pin``
     - ``PIN_HELD_WAYS`` false
     - every line reads as the reference memory
     - 1,360,971
   * - ``pipeline_without_dictionary_check``
     - ``DICTIONARY_CHECK`` false
     - pattern read returns a stale value
     - 85,106

The first counterexample is DR-2 of the design review. Run ``pipeline_without_whole_vector_bypass_writes`` starts warm, with page 0 cached in way 0 and its index still A. A repeat of B to line 0 installs index B, and a zero write to line 1 of the same page follows it one cycle behind. The zero write is adjacent to the repeat, so it takes the new plane word from U but keeps its own meta word, read before the repeat wrote, and writes index A back. Line 0 is then a pattern line of index A while the reference holds B. Excerpt of the log, with state lines cut to those that matter:

.. code-block:: text

   Startstate "warm", a: page_t_0, b: page_t_1 fired.
   s.sram[0].pattern[0]:false
   s.sram[0].dict_valid:true
   s.sram[0].dict:0
   Rule "host write", p: page_t_0, l: 0, k: 2 fired.
   Rule "clock" fired.
   Rule "host write", p: page_t_0, l: 1, k: 0 fired.
   ...
   Rule "clock" fired.
   s.p3.op.kind:OP_REPEAT
   s.p3.op.value:V_B
   s.p2.op.kind:OP_ZERO
   s.p2.op.line:1
   Rule "clock" fired.
   s.u.vec.pattern[0]:true
   s.u.vec.dict:1
   s.p3.adjacent:true
   s.p3.op.kind:OP_ZERO
   s.ref[page_t_0][0]:V_B
   Rule "clock" fired.
   s.u.vec.dict:0
   s.sram[0].pattern[0]:true
   s.sram[0].dict:1
   invariant "every line reads as the reference memory" failed

With the whole vector bypassed, the zero write takes the meta word from U as well and keeps index B, and the ``pipeline`` run finds no error in any state.

Testbench cases
~~~~~~~~~~~~~~~

Each counterexample is a directed case of the top-level testbench. Pages P and Q below map to one slice and one set (line addresses that differ only in bits [33:17]). "Back to back" means accepted in consecutive cycles of the write lane, or of the read and write lanes together, as the case says. A and B are loaded dictionary values with different hashes.

.. list-table::
   :header-rows: 1
   :widths: 26 48 26

   * - case
     - stimulus
     - expected
   * - ``bypass_pattern_then_zero``
     - P cached, with a pattern line of A overwritten earlier; write B repeated to line 0 of P and a zero write to line 1 back to back; read both lines
     - line 0 returns B, line 1 zero
   * - ``bypass_pattern_then_pattern`` (DR-2)
     - P cached and clean; write A repeated to line 3 and B repeated to line 5 back to back; read both
     - line 3 returns A, line 5 returns B (stored as real)
   * - ``bypass_pattern_then_read``
     - as the first case, with a read of line 0 of P accepted one cycle after the repeat of B
     - B, or zero (the write is outstanding), never A
   * - ``stall_two_pages``
     - P and Q uncached; a read of P and a zero write to Q back to back, then reads of both
     - each read returns its own page's value; no page is filled twice
   * - ``squash_write_order``
     - P uncached; a zero write and a repeat of A to line 0 back to back, the first of which misses; read line 0
     - A
   * - ``writeback_hold``
     - P dirty; reads of four other pages of the set evict it; read P at once, with the media model holding the acknowledge of P's table-line write
     - no read of P's table line before that acknowledge; the read returns P's last value
   * - ``fill_pending_two_requests`` (DR-1)
     - P uncached; two reads of P back to back
     - one vector read of P at media, both reads answered
   * - ``chunk_requested_two_writes`` (DR-1)
     - P cached without a chunk; real writes to lines 0 and 1 back to back
     - ``FREE_COUNT`` falls by one, both lines read back
   * - ``allocation_match``
     - P cached with a chunk; two real writes to line 0 back to back; read line 0
     - one line write at a time at media; the second value is read back
   * - ``pin_held_way``
     - P cached; a real write to P held at media, then reads of four other pages of the set
     - P is not evicted while its write is outstanding; every line reads back
   * - ``dictionary_index_replay``
     - P cached, every pattern line of A overwritten; write B repeated to line 0 and read line 0 one cycle later
     - B or zero, never A

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

These reductions keep the run under five minutes.

- One set, so the set compares of the stall, bypass and squash are true for every pair of ops, and only pages are compared. The RTL compares the set and then the tag.
- Three host requests from reset or two from the warm start. Longer sequences, such as four writes to one page or a second eviction of one page, are not explored. A run with four requests from reset (three from the warm start) explored 51,610,000 states in 900 s with four threads, found no error and was stopped unfinished, with 2.7 million states still queued.
- One fill slot and one writeback slot (two each in the RTL), three chunks, two table entries and three queue entries. Two entries cannot reach the limit of four chunk requests, so that limit is not modelled.
- Fills and writebacks move as one step, not three beats. Media request credits, response credits and the beat buffer are left out, so a request never waits for a credit.
- Flush, dictionary loads and the reset sweep. The dictionary is fixed.
- The victim is the lowest eligible way and the table sends its lowest ready entry first, in the cycle after it becomes ready, where the RTL uses a rotating pointer, round robin and a candidate register. Both choices are among those the RTL can make, and the candidate's cycle of delay is one that media may add anyway.
- The speculative SRAM read of an op that does not issue, which changes no state the model holds.
- The direct path of new writes from the write input register, the held-ways match in the L1 cycle (the model matches in P1), the internal op register that loads only while empty (the model reloads it in the cycle it issues), the candidate taken at allocation and the internal op chosen a cycle ahead, the read response limit, the held read responses and completions, and the line reservation. These are not yet in the model, so the results above do not cover them.

What had to be decided
~~~~~~~~~~~~~~~~~~~~~~

These points are not settled by the Interface document. The model and the RTL follow them.

- Writes to one page are ordered in the queue, not only writes to one line, so that of two pattern writes with different hashes the one accepted first becomes the pattern line.
- A replayed write takes the younger writes of its set back to the queue.
- The stall covers every op of another page of the set, including ops that will not write, because whether an op writes is known only in P3.
- A pattern read adjacent to a write that changed the page's index replays rather than reading the dictionary again.
- A miss whose dirty victim's page has a writeback outstanding replays instead of choosing another way.
- A replayed request retries at once. There is no wake-up event, which keeps the design free of lost wake-ups at the cost of SRAM reads while requests wait.
- The first real write of a chunkless page owns the chunk request, and the others of the page wait on that entry. The owner's number is kept in the vector while the request is outstanding.
- A real read needs no response credit, since the top answers it from media.
- Queue results arrive one cycle after the decision, to keep the decision's logic out of the queue's selection path.

The three points below are in the RTL alone (see What the model leaves out).

- A new write issues straight from its input register only when it follows no queued write of its page, and never in the cycle after a write replays, so that page order holds without a new check.
- Read responses hold at most one of the four response credits, as the slice counts them, so that read responses that wait for the host's read port do not stop write completions, and with them the write credits.
- An elided read or a write that cannot answer completes into a held response rather than replaying or waiting in the queue. A request that waits in the queue needs five cycles from its release to reach the decision again, and a write that waits holds its write credit.
