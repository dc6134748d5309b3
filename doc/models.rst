Protocol models
===============

The ordering rules of the slice are model-checked in Murphi with the Rumur checker. The message model (``model/messages.m``) holds the messages between the host, one slice, its pending-update table, the free-chunk allocator and the media controller, and treats a message that its receiver does not expect in its present state as an error. The pipeline model (``model/pipeline.m``) holds the slice's lookup and update pipeline cycle by cycle. The rules that the models check are those of the Interface document, sections Reads and writes and Ordering and collisions, and one rule found by the message model (see Decisions).

Running the models
------------------

``make model`` runs both models outside CI. Each run generates its checker with Rumur, compiles it with ``-O2 -mcx16`` under ``build/model/`` and runs it for at most 300 s. A run fails on an error, a time-out, a crash or a missing model file, and ``make model`` stops at the first failure. Runs that check the model use four threads. Runs that must find a counterexample use one thread, so that their trace is the same on every run.

The message model runs in several settings of its constants. A run that must fail passes only when the checker stops with the stated error, so every rule, every invariant, the read assertion and both progress checks are seen to fail once.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - run
     - settings
     - required outcome
   * - ``messages``
     - as written (two host slots, no flush)
     - no error, liveness proved
   * - ``messages_flush``
     - ``FLUSH`` true, ``PROGRESS`` false
     - no error (safety and deadlock only)
   * - ``messages_flush_one_slot``
     - ``FLUSH`` true, ``HOST_SLOTS`` 1
     - no error, liveness proved
   * - ``messages_without_writeback_hold``
     - ``WRITEBACK_HOLD`` false
     - vector fill reads a table line older than the newest vector
   * - ``messages_without_writeback_serial``
     - ``WRITEBACK_SERIAL`` false, ``FLUSH`` true
     - the newest copy of every vector is kept (invariant fails)
   * - ``messages_without_overwrite_entry``
     - ``OVERWRITE_ENTRY`` false
     - read returns the last write ordered before it (assertion fails)
   * - ``messages_without_chunk_requested``
     - ``CHUNK_REQUESTED`` false
     - every chunk has exactly one owner (invariant fails)
   * - ``messages_without_pin``
     - ``PIN_LIVE_VECTOR`` false
     - chunk grant for a vector that is not cached
   * - ``messages_without_pattern_one_index``
     - ``PATTERN_ONE_INDEX`` false
     - every line holds the last write ordered to it (invariant fails)
   * - ``messages_without_writeback_hold_single_access``
     - ``WRITEBACK_HOLD`` false, channel checks kept
     - at most one media access per address is in flight (invariant fails)
   * - ``messages_short_media_channel``
     - ``MEDIA_SLOTS`` 3
     - every channel has room for the next step (invariant fails)
   * - ``messages_one_chunk_deadlock``
     - ``CHUNKS`` 1
     - deadlock
   * - ``messages_one_chunk_progress``
     - ``CHUNKS`` 1, ``HOST_SLOTS`` 1, deadlock detection off
     - every outstanding request can complete (liveness fails)
   * - ``pipeline``
     - as written
     - no error

The six runs that remove a rule also clear ``CHANNEL_CHECKS``, which turns off the two channel invariants, so that their traces run on to the failure that the rule prevents instead of stopping where the second access to one address is issued. ``messages_without_writeback_hold_single_access`` keeps them, to show the single-access check failing.

Message model
-------------

Agents
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - agent
     - state
     - receives
   * - host
     - request slots, each free, queued or waiting for media read data
     - read data, write completion
   * - slice (request queue and vector cache)
     - one set of one way: valid, page, fill pending, dirty, chunk requested and the vector, and a count of unacknowledged writebacks per page
     - vector fill data, writeback acknowledge, chunk grant
   * - pending-update table
     - one entry per line: idle, waiting for a chunk, writing or reading, and the reading slot
     - line read data, line write acknowledge
   * - allocator
     - free pool of two chunks
     - chunk request
   * - media
     - vector table (nonzero plane, pattern plane, chunk pointer and valid, dictionary index and valid) and chunk lines
     - line read and write, vector read and write

A queued request that hits a filled vector and finds no live entry on its line is ordered. A read of a zero or pattern line answers at once. A read of a real line takes an entry and reads media. A write updates the reference memory, completes to the host, and then either updates the vector (zero and pattern writes) or takes an entry for its media write, requesting a chunk first if the page has none. A request that misses installs the tag with fill pending and issues the fill, writing back a dirty victim. Every media response and chunk grant is checked against the state of its receiver, and one that the state does not expect stops the run with an error.

Size
~~~~

The size is the smallest at which requests meet on a line, a page, a set and the free pool.

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - host lines
     - lines 0 and 1 of page 0 and line 0 of page 1, all in one cache set
   * - vector cache
     - one way, so that every miss in the set evicts
   * - free pool
     - two chunks
   * - dictionary
     - values 1 and 2, each loaded at its own hash
   * - host writes
     - zero, repeat of 1, repeat of 2, real (page 1 takes repeat of 1 only)
   * - host requests outstanding
     - two (writes complete when ordered, so up to two line accesses and two writebacks can be in flight behind them)
   * - media channel
     - six requests, any of which may be served next

Properties
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - property
     - kind
     - holds that
   * - read returns the last write ordered before it
     - assertion
     - every read returns the class and, for a real line, the data of the last write ordered to its line when the read was ordered
   * - every line holds the last write ordered to it
     - invariant
     - the newest vector and the chunk lines agree with the reference memory on every line without a write in flight, and every pattern line has a dictionary index and every real line a chunk
   * - every chunk has exactly one owner
     - invariant
     - each chunk is in the free pool or in the newest vector of exactly one page, so no chunk is shared or leaked
   * - the newest copy of every vector is kept
     - invariant
     - a page's newest vector is cached, in a writeback on its way, or in the table
   * - at most one media access per address is in flight
     - invariant
     - no two requests to one line or to one page's table line are outstanding
   * - every channel has room for the next step
     - invariant
     - the media channel has room for two requests and the allocator channel for one, so that no guard on room ever blocks a step
   * - unexpected message
     - error
     - fill data, writeback acknowledge, line data, line acknowledge, chunk grant, read data and write completion each find a state that waits for them
   * - deadlock
     - checker
     - in every state some rule leads to another state
   * - every outstanding request can complete
     - liveness
     - from every state, each host slot can become free again

Of the receive errors, only the chunk grant for a vector that is not cached (run ``messages_without_pin``) and the fill of a stale table line (run ``messages_without_writeback_hold``) have been seen to fire. No run has shown the others firing on a bad input: line data without a read entry, a write acknowledge without a write entry or for a vector that is not cached, fill data for a way that is not waiting, a writeback acknowledge without a writeback, a chunk grant that was not requested, a media read of a chunk line that holds no data, the three host receive errors, and the two channel overflow assertions.

Liveness in Rumur asks that a state satisfying the property be reachable from every state. It shows that every request can complete, not that the unit is forced to complete it, so a request queue that keeps serving two pages of one set alternately is not caught here.

Abstractions
~~~~~~~~~~~~

The model makes these reductions to stay within five minutes. Each keeps the behaviours that the properties can see.

- Both media ports are one channel in which any request may be served next, which is the order that the media controllers allow. Serving a request and delivering its response are one step. This is exact while no two requests to one media address are in flight, and the single-access invariant holds that in every passing run. The room invariant shows that the channel sizes never limit the model.
- A chunk grant is issued and received in one step.
- The unit never inspects real data, so a chunk line records only whether it holds the last write ordered to its line, and the reference memory keeps the class of each line (zero, repeat 1, repeat 2, real). A second real value adds no behaviour.
- Data that no read can reach is dropped: the chunk line of a line that is no longer real, a table line older than the cached vector, and a writeback overtaken by a later change to its vector. A fill that would read a dropped table line is an error.
- Page 1 has one host line, so its two repeat values behave alike and only value 1 is written there.
- The request queue may take any waiting request next, which includes every order that the in-order write lane allows.
- Channels are kept packed and sorted, so that one set of messages is one state. Host slots, chunks and allocator slots are symmetric.

Results
~~~~~~~

Figures are from one ``make model`` run (target ``model-messages``) of the model files in this revision, on the 15-core machine shared with other jobs. Times are whole seconds as the checker reports them.

.. list-table::
   :header-rows: 1

   * - run
     - states
     - rules fired
     - time (s)
     - result
   * - ``messages``
     - 2,352,147
     - 9,070,606
     - 113
     - no error, liveness proved
   * - ``messages_flush``
     - 6,022,287
     - 28,066,735
     - 129
     - no error
   * - ``messages_flush_one_slot``
     - 735,895
     - 2,601,392
     - 26
     - no error, liveness proved
   * - ``messages_without_writeback_hold``
     - 10,770
     - 31,298
     - 0
     - stale fill, as required
   * - ``messages_without_writeback_serial``
     - 42,173
     - 125,921
     - 1
     - newest vector lost, as required
   * - ``messages_without_overwrite_entry``
     - 37,625
     - 107,833
     - 1
     - stale read, as required
   * - ``messages_without_chunk_requested``
     - 5,902
     - 13,915
     - 0
     - chunk leaked, as required
   * - ``messages_without_pin``
     - 1,716
     - 4,018
     - 0
     - unexpected grant, as required
   * - ``messages_without_pattern_one_index``
     - 1,141
     - 2,430
     - 0
     - pattern line reads the other value, as required
   * - ``messages_without_writeback_hold_single_access``
     - 6,391
     - 15,732
     - 0
     - two accesses to one table line, as required
   * - ``messages_short_media_channel``
     - 696
     - 1,757
     - 0
     - channel short of room, as required
   * - ``messages_one_chunk_deadlock``
     - 123,969
     - 373,611
     - 5
     - deadlock, as required
   * - ``messages_one_chunk_progress``
     - 123,415
     - 288,661
     - 4
     - liveness fails, as required

An earlier trial run of the model with flush, two host slots and liveness together explored the same 6,022,287 states in 419 s, 244 s of it in the liveness proof, which runs on one thread. That is past the five-minute limit, so the check is split into the ``messages``, ``messages_flush`` and ``messages_flush_one_slot`` runs.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

- More than one way per set. Replacement, a miss that waits while every way is held, and the second case of DR-1 (two reads of an uncached page filling two ways) belong to the pipeline model.
- Cycle timing, the update stage and its bypass, which belong to the pipeline model.
- Depths and credits: the request queue and pending-update table of ``SLICE_ENTRIES``, the 16-entry write buffer, the limit of four chunk requests per slice, and the host, slice and media credits.
- Dictionary loads during traffic, ``CMD.CLEAR`` and resets.
- Liveness with flush and two host slots. The ``messages_flush`` run checks safety and deadlock with two slots, and ``messages_flush_one_slot`` checks liveness with one.
- Three outstanding host requests.
- Fair service, as stated under Properties.

Decisions
~~~~~~~~~

These points are not settled by the Interface document and were decided for the model.

- A writeback of a page, from an eviction or from ``FLUSH``, waits until the page's earlier writeback is acknowledged. A dirty victim in that state is held like a pinned way, and the flush waits at that set. Without this the media controller can apply two writebacks of one page out of order and keep the older vector (counterexample below).
- ``FLUSH`` may write back a vector that has live entries. Their acknowledges dirty it again. The RTL is stricter, since its flush first waits for the acknowledges of the writes that it owes, as the Interface document states under ``FLUSH``, and the model does not represent that wait.
- A repeat write counts its own line among the page's pattern lines, so a repeat of 2 over the page's only pattern line of index 1 is stored as real.
- A zero or pattern write over a real line makes no media access, and the old data in the chunk line is never read again.
- An update that leaves the vector as it was need not set the dirty bit. The RTL may set it, which costs only a writeback.

Counterexamples and testbench cases
-----------------------------------

Each trace below is an excerpt of the named run's log, with state lines cut to those that matter. Pages A and B below are two pages that map to one slice and one vector cache set. The media model of each testbench case can hold a response and can answer requests out of order. A case that evicts a page reads enough other pages of its set to fill every way.

Fill overtakes a writeback
~~~~~~~~~~~~~~~~~~~~~~~~~~

Rule: a fill of a page waits until that page's writeback is acknowledged (``WRITEBACK_HOLD``, DR-12). Run ``messages_without_writeback_hold``:

.. code-block:: text

   Rule "host issues read", s: slot_t_1, p: 0, l: 0 fired.
   Rule "host issues write", s: slot_t_0, p: 0, l: 0, d: Repeat1 fired.
   Rule "request misses the vector cache", s: slot_t_1 fired.
   Rule "media serves request and slice receives response", m: 0 fired.
   Rule "request is ordered", s: slot_t_0 fired.
   way.vector.pattern[0]:true
   table_current[0]:false
   reference[0][0]:Repeat1
   Rule "host issues read", s: slot_t_0, p: 1, l: 0 fired.
   Rule "request misses the vector cache", s: slot_t_0 fired.
   way.page:1
   writebacks[0]:1
   media_net[0].kind:VectorRead
   media_net[1].kind:VectorWrite
   Rule "media serves request and slice receives response", m: 0 fired.
   Rule "request misses the vector cache", s: slot_t_1 fired.
   way.page:0
   media_net[0].kind:VectorRead
   media_net[1].kind:VectorWrite
   Rule "media serves request and slice receives response", m: 0 fired.
   vector fill reads a table line older than the newest vector

Testbench case ``fill_waits_for_writeback``. Write a repeat of a loaded dictionary value to line 0 of page A. Read other pages of the set until A is evicted, and hold the acknowledge of the write of A's table line for 200 cycles. Read line 0 of A meanwhile, with the media model set to answer a read of A's table line at once. Expected: no read of A's table line appears at a media port before that write is acknowledged, and the read returns the value in all eight words.

Two writebacks of one page
~~~~~~~~~~~~~~~~~~~~~~~~~~

Rule: a writeback of a page waits until the page's earlier writeback is acknowledged (``WRITEBACK_SERIAL``, found by this model). Run ``messages_without_writeback_serial``:

.. code-block:: text

   Rule "host issues read", s: slot_t_1, p: 0, l: 0 fired.
   Rule "host issues write", s: slot_t_0, p: 1, l: 0, d: Repeat1 fired.
   Rule "request misses the vector cache", s: slot_t_0 fired.
   Rule "media serves request and slice receives response", m: 0 fired.
   Rule "request is ordered", s: slot_t_0 fired.
   reference[1][0]:Repeat1
   Rule "host issues write", s: slot_t_0, p: 1, l: 0, d: Zero fired.
   Rule "flush writes back the vector" fired.
   writebacks[1]:1
   media_net[0].kind:VectorWrite
   Rule "request is ordered", s: slot_t_0 fired.
   media_net[0].fresh:false
   reference[1][0]:Zero
   Rule "request misses the vector cache", s: slot_t_1 fired.
   writebacks[1]:2
   media_net[1].fresh:false
   media_net[2].fresh:true
   Rule "media serves request and slice receives response", m: 2 fired.
   table_current[1]:true
   Rule "media serves request and slice receives response", m: 1 fired.
   table_current[1]:false
   invariant "the newest copy of every vector is kept" failed

Testbench case ``writeback_waits_for_writeback``. Write a repeat value to line 0 of page A and issue ``CMD.FLUSH``, and hold the acknowledge of the flush's write of A's table line for 200 cycles. Meanwhile write zero to line 0 of A and read other pages of the set until A must be evicted. The media model applies a later write of A's table line ahead of the held one whenever both are pending. Expected: at most one write of A's table line is outstanding at the media ports at any time, and a read of line 0 of A after all acknowledges returns zero.

Overwrite of a real line without an entry
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Rule: every media access to a line holds a pending-update entry until its response (``OVERWRITE_ENTRY``, DR-13). Run ``messages_without_overwrite_entry``:

.. code-block:: text

   Rule "host issues read", s: slot_t_1, p: 0, l: 0 fired.
   Rule "host issues write", s: slot_t_0, p: 0, l: 0, d: Mixed fired.
   Rule "request misses the vector cache", s: slot_t_1 fired.
   Rule "media serves request and slice receives response", m: 0 fired.
   Rule "request is ordered", s: slot_t_0 fired.
   entries[0][0].state:ChunkWait
   Rule "host issues write", s: slot_t_0, p: 0, l: 0, d: Mixed fired.
   Rule "allocator grants chunk and slice receives it", a: allocator_slot_t_1, c: chunk_t_1 fired.
   Rule "pending-update table issues write after grant", p: 0, l: 0 fired.
   Rule "media serves request and slice receives response", m: 0 fired.
   way.vector.zero[0]:false
   line_store[chunk_t_1][0]:true
   Rule "request is ordered", s: slot_t_0 fired.
   media_net[0].kind:LineWrite
   line_store[chunk_t_1][0]:false
   Rule "request is ordered", s: slot_t_1 fired.
   entries[0][0].state:Reading
   media_net[0].kind:LineRead
   media_net[1].kind:LineWrite
   Rule "media serves request and slice receives response", m: 0 fired.
   Assertion failed: read returns the last write ordered before it

Testbench case ``overwrite_holds_entry``. Write real data X to line 0 of page A and wait for its completion and its media acknowledge. Write real data Y to the line, and on its completion read the line, with the media model answering a read before an earlier write to the same address whenever both are pending. Expected: the read returns Y, and the media ports never carry a read and a write of one line outstanding together.

Two chunk requests for one page
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Rule: the first write that needs a chunk sets chunk requested and later ones wait for the same grant (``CHUNK_REQUESTED``, DR-1). Without it every such write requests a chunk and every grant installs its pointer. Run ``messages_without_chunk_requested``:

.. code-block:: text

   Rule "host issues write", s: slot_t_1, p: 0, l: 0, d: Mixed fired.
   Rule "host issues write", s: slot_t_0, p: 0, l: 1, d: Mixed fired.
   Rule "request misses the vector cache", s: slot_t_1 fired.
   Rule "media serves request and slice receives response", m: 0 fired.
   Rule "request is ordered", s: slot_t_1 fired.
   entries[0][0].state:ChunkWait
   Rule "request is ordered", s: slot_t_0 fired.
   entries[0][1].state:ChunkWait
   Rule "allocator grants chunk and slice receives it", a: allocator_slot_t_1, c: chunk_t_1 fired.
   way.vector.chunk:chunk_t_1
   free_pool[chunk_t_1]:false
   Rule "allocator grants chunk and slice receives it", a: allocator_slot_t_0, c: chunk_t_0 fired.
   free_pool[chunk_t_0]:false
   invariant "every chunk has exactly one owner" failed

Testbench case ``one_chunk_per_page``. Read ``FREE_COUNT``. On page A, whose table line is all zero, write real data to lines 0 and 1 in consecutive cycles. Expected: ``FREE_COUNT`` falls by exactly one, and both lines read back their data.

Eviction under a chunk request
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Rule: a vector with a live pending-update entry is not evicted (``PIN_LIVE_VECTOR``). Run ``messages_without_pin``:

.. code-block:: text

   Rule "host issues read", s: slot_t_1, p: 0, l: 0 fired.
   Rule "host issues write", s: slot_t_0, p: 1, l: 0, d: Mixed fired.
   Rule "request misses the vector cache", s: slot_t_0 fired.
   Rule "media serves request and slice receives response", m: 0 fired.
   Rule "request is ordered", s: slot_t_0 fired.
   way.chunk_requested:true
   entries[1][0].state:ChunkWait
   Rule "request misses the vector cache", s: slot_t_1 fired.
   way.page:0
   Rule "allocator grants chunk and slice receives it", a: allocator_slot_t_1, c: chunk_t_1 fired.
   chunk grant for a vector that is not cached

Testbench case ``pinned_vector_waits_for_grant``. Empty the free-chunk FIFO. Write real data to line 0 of page B, which has no chunk, then read other pages of B's set, enough to need every way. After 200 cycles push one chunk with ``FREE_PUSH``. Expected: B's table line is neither written nor read at the media ports until B's line write is acknowledged, every read returns its data, line 0 of B reads back its data, and ``FREE_COUNT`` ends at zero.

Two dictionary indices in one page
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Rule: a repeat write is a pattern write only if the page has no pattern line that uses another dictionary index (``PATTERN_ONE_INDEX``). Run ``messages_without_pattern_one_index``:

.. code-block:: text

   Rule "host issues write", s: slot_t_1, p: 0, l: 0, d: Repeat1 fired.
   Rule "host issues write", s: slot_t_0, p: 0, l: 1, d: Repeat2 fired.
   Rule "request misses the vector cache", s: slot_t_1 fired.
   Rule "media serves request and slice receives response", m: 0 fired.
   Rule "request is ordered", s: slot_t_1 fired.
   way.vector.pattern[0]:true
   way.vector.dict:1
   reference[0][0]:Repeat1
   Rule "request is ordered", s: slot_t_0 fired.
   way.vector.pattern[1]:true
   way.vector.dict:2
   reference[0][1]:Repeat2
   invariant "the newest vector is whole and every line holds the last write ordered to it" failed

Testbench case ``pattern_index_conflict``. Load two dictionary values with different hashes. On a page whose table line is all zero, write a repeat of the first value to line 0 and a repeat of the second to line 1 in consecutive cycles, then read both lines. Expected: each line returns its own value, and line 1 is written to media as a real line (one line write at a media port, and ``FREE_COUNT`` falls by one).

Empty free pool
~~~~~~~~~~~~~~~

With one chunk for two pages, run ``messages_one_chunk_deadlock`` ends in a deadlock: a real write to the second page waits for a chunk that never comes, and both host slots wait behind it. This is the behaviour that the Interface document gives while the free-chunk FIFO is empty, and the run shows that the deadlock and liveness checks work.

Testbench case ``empty_free_fifo``. Empty the free-chunk FIFO. Write real data to line 0 of a page without a chunk, then read that line. Expected: the write completes, the read does not return, and after ``FREE_PUSH`` of one chunk the read returns the written data.
