Protocol
========

The store check keeps a copy of the vector cache's tags and invalidates every cached line that a bypassed store
writes, while fills, evicts, invalidates, store writes and loads of one line can all be in flight at once. The rules
below were fixed by two Murphi models, all but cache rule 6 before the store check RTL was written. The message model
(``model/protocol/messages.m``) covers the messages between the ordering check, the store check, memory and the cache.
The pipeline model (``model/protocol/pipeline.m``) covers the merge table and one tag bank cycle by cycle. Rules that
the architecture (section Operation) and the design review (R1, R2, R4, R5 and R6) already state are repeated here
only where the models made them exact. Every other rule was decided with the models, and the Decisions tables give the
reason for each.

Cache interface
---------------

The cache keeps these rules, and the testbench's cache model must keep them too.

1. The cache presents a fill on ``vc_fill`` only for an empty way, that is a way that never held a line or whose evict
   has been accepted on ``vc_evict``. It never presents a fill for a line that it holds valid or is filling. It reads
   the line from memory only after the fill is accepted. The block takes fills and evicts in either order, so a fill
   presented before the evict of its way could be written into the copy first and then cleared by that evict.
2. The cache sends an evict on ``vc_evict`` whenever a line leaves a way, which happens on replacement, when an
   invalidate drops a valid line and when an invalidate cancels a fill. A line whose evict has not yet been accepted
   may be filled again into another way.
3. The cache accepts ``vc_inv`` in every state, including while a fill waits on ``vc_fill``.
4. An invalidate of a valid line drops the line. An invalidate of a line whose fill has been accepted and whose data
   is not yet installed cancels the fill. The data is discarded when it arrives, and the way is returned with an
   evict. An invalidate of a line whose fill still waits for ``vc_fill_ready``, of a line being evicted, or of a line
   that the cache does not hold has no effect.
5. Messages from the block (``vc_req``, ``vc_wdata``, ``vc_inv``) take effect in the order in which they are
   accepted. A cached line may be older than memory while an accepted invalidate of it is still queued in the cache,
   because every later access to that line is queued behind the invalidate.
6. The cache reports ``vc_done`` for a store only after memory has acknowledged every write of that store's data. A
   write-through cache may update its line and send the memory write later, but the block releases the store's line
   range at ``vc_done``, and a bypassed load or store of that line then goes to memory directly.

Store check
-----------

1. Ordering ranges cover whole 64-byte lines on both paths. Two stores to one line are therefore never in flight
   together, and an invalidate merges only with one of the same instruction that still waits in the block's queue,
   never with one already accepted on ``vc_inv``.
2. A store element takes the current write epoch, and is counted in it, at the edge at which it is handed to the
   store check and its write enters the issue path. This is before its lookup and before its write is issued. The
   count falls when the write is acknowledged.
3. A fill is registered at the first edge at which ``vc_fill_valid`` is seen, and the epoch flips at that edge.
   Elements handed over at the same edge take the old epoch. ``vc_fill_ready`` rises once the old epoch's counter is
   zero. The old epoch takes no new writes, so its counter never rises while the fill waits. Only one fill waits at a
   time, so the new epoch's counter is zero at every flip.
4. From the edge that registers a fill to the edge that accepts it, no lookup of the fill's set reads. Every lookup of
   that set is held, including those handed over before the fill arrived.
5. A store element's write waits neither for its lookup nor for its invalidate.
6. A store completes when every write is acknowledged, every lookup is done and every invalidate that it caused has
   been accepted on ``vc_inv``.
7. Evicts wait for no write.

Merge table timing
------------------

Edge ``r`` is the edge at which an entry's response is registered.

1. Each lane, in lane order, folds onto the lowest-numbered open entry of its sector that has room, counting the folds
   of lower lanes in the same cycle. Failing that, it folds onto a lower lane of the same cycle that allocated an
   entry in this cycle and has room. Failing that, it allocates the lowest-numbered free entry, and with none free it
   issues untracked. A lower lane that folded onto an older entry, or issued untracked, takes no fold.
2. The entry closes at edge ``r``. A fold decided in the cycle before edge ``r`` is written into the waiter list at
   edge ``r``, and a compare after edge ``r`` sees the entry closed.
3. The waiter list is read in the cycle after edge ``r``. The element of the response and all its waiters are written
   at edge ``r + 1``, which frees the entry, so the entry can be allocated again from edge ``r + 2``.
4. A waiter records its own word of the sector, never the word of the element that issued the read.

Tag bank timing
---------------

Edge ``a`` is the edge at which a fill or evict to the bank is accepted.

.. list-table::
   :header-rows: 1

   * - edge
     - bank port
     - lookups of the bank
   * - ``a``
     - reads the row of the fill or evict
     - none reads, and the head of the queue replays
   * - ``a + 1``
     - free, while the merged row waits in the write-back register
     - one may read, and if it reads the changed row its compare takes the write-back register
   * - ``a + 2``
     - writes the merged row
     - none reads

1. ``vc_fill_ready`` and ``vc_evict_ready`` rise only for a message that was registered at an earlier edge, so the
   bank and row of every acceptance are known from registers in the cycle before it.
2. A bank accepts no fill or evict at edges ``a + 1`` and ``a + 2``. It therefore has one change in flight and takes
   at most one fill or evict every three cycles. Banks are independent of each other.
3. When a fill and an evict to one bank are both ready, the fill is accepted first.
4. A lookup queue is served in order, so a head held by a waiting fill also holds the lookups behind it.
5. A ready fill is accepted within two cycles. A lookup at the head of its queue that is not held reads within two
   cycles.

Decisions
---------

.. list-table:: Message model
   :header-rows: 1

   * - rule
     - decision
     - reason
   * - cache 1
     - a way is filled only after its evict is accepted
     - ``vc_fill`` and ``vc_evict`` are separate ports and the block may take them in either order (fault 9). The
       store check writes a fill into its way and clears the way on an evict without comparing the line, so a fill
       taken first is lost from the copy. A variant of the model whose block updates the copy in that way stopped on
       the ownership invariant that the copy holds every line the cache holds or reads
   * - cache 2
     - the cache sends an evict for an invalidated line and for a cancelled fill
     - otherwise the copy keeps a line that the cache dropped (fault 11)
   * - cache 3
     - kept, although a variant of the model in which the cache holds ``vc_inv`` while a fill waits found no
       deadlock at either size
     - with writes independent of invalidates (store check 5) no write waits on ``vc_inv``, but a store's completion
       does, so holding invalidates while a fill waits delays every later instruction to that line by up to one
       memory round trip
   * - cache 4
     - only a fill already accepted is cancelled
     - a fill still waiting reads memory after every write looked up before it. A cache that also cancels waiting
       fills passed the model at both sizes in an earlier run
   * - cache 6
     - ``vc_done`` for a store waits for memory's acknowledgement of its write-through
     - the ordering check frees the store's lines at ``vc_done``, and the block cannot see the cache's memory writes.
       With an earlier ``vc_done`` a bypassed load of the line can read memory before the write lands, and a
       bypassed store's write can be overtaken by it (fault 12)
   * - store check 1
     - merging only within one instruction
     - the ordering check serialises stores to one line, and merging with an accepted invalidate loses the second
       invalidate after a refill (fault 10)
   * - store check 2
     - the epoch is taken when the element is handed over, before its lookup
     - counting a write when it is issued lets a lookup run uncounted before the fill arrives (fault 8). Counting at
       the lookup is also sound if the write is issued no earlier than its lookup and carries that epoch. A variant
       of the model with that rule passed at both sizes
   * - store check 4
     - every lookup of the set is held, not only new ones
     - old lookups are waited for anyway, and telling them apart needs a bit in every queue entry
   * - store check 5
     - a write does not wait for its lookup
     - an element counted in the old epoch whose lookup is held would block the fill that holds it (fault 7)

.. list-table:: Pipeline model
   :header-rows: 1

   * - rule
     - decision
     - reason
   * - merge 1
     - entries before lower lanes, lowest number first
     - the architecture leaves the order open. The model checks this one, and since the Interface leaves the choice
       free at the ports, the bench must not depend on it
   * - merge 2, 3
     - close at the registering edge, read the list one cycle later
     - a list read earlier (fault 5), or an entry that closes later (fault 1), loses the fold of the closing cycle
   * - tag 1
     - ready only for registered messages
     - the port's address select and the replay decision then come from registers, not from the late east-edge
       inputs
   * - timing table
     - the merged row is registered before it is written
     - the read, merge and write is one of the two tightest paths of the block, and a register between merge and
       write splits it. The registered row is what makes the forwarding of the architecture necessary (fault 7)
   * - tag 2
     - one change per bank in flight
     - a change accepted at the edge at which the previous one writes back reads the row without it (fault 8)
   * - tag 3
     - fills before evicts
     - gives the two-cycle bound on a ready fill, and evicts cannot starve, because fills need empty ways

Models
------

The message model is built at two sizes from one file, selected by its constant ``SIZE``. Every lookup in it is atomic,
and memory takes each request when it is sent and returns responses in any order. A write that reaches memory late is
therefore the same as a write issued late. The cache's write-through is the one write held back. A cache-path store
updates the line if the cache holds it valid, and its memory write waits in the cache and is sent at any later time. The
cache allocates nothing for a store, but it may allocate any line at any time, which covers allocation on a miss and any
prefetch, and a cache-path load that misses reads memory directly. Lines and words are scalarsets, so states that differ
only in the naming of lines or of words are explored once.

The model's cache keeps two rules of its own, which the block cannot see. It holds a store while a fill of the same
line reads memory, and it sends its write-through of a line before any read of that line. Variants of the model
without either rule stopped on the stale-line invariant, because the fill installed the line without the stored
word.

.. list-table::
   :header-rows: 1

   * - model
     - size
     - checks
   * - message model, size 1
     - two lines of one set, two 8-byte words of one sector per line, one way, two bypassed stores of one element
       each, two bypassed loads, one cache-path load or store of one element, two fills and one replacement by the
       cache, one merge entry with one waiter, an invalidate queue of two, a cache input queue of three
     - every arrival is checked against the state of its receiver, and any other is an error. The copy equals the
       cache's tags when no fill or evict is in flight, and holds every line that the cache holds or reads. Memory
       holds the data of the last store accepted to each line once no store of that line is in flight. A valid
       cached line holds that data too, unless a store of the line is in flight or an invalidate of it is queued in
       the cache. Every load returns the data of the last store accepted before it. The waited-for epoch's counter
       never rises, and the counters equal the writes outstanding. Murphi's deadlock check holds, and since every
       rule but the idle one moves the model forward through a finite budget, it also shows that every run ends with
       all instructions complete
   * - message model, size 2
     - as size 1, with two ways and one bypassed load
     - as size 1
   * - pipeline model, merge table
     - four lanes, one load of eight elements in two beats with gaps of any length, three sectors, two entries of two
       waiters, one response a cycle after a latency of at least one cycle, in any order
     - no element is lost or answered twice, each gets its own word of its own sector, and no waiter list overflows
   * - pipeline model, tag bank
     - one bank of two rows of two ways, two tags, a lookup queue of two, one store element a cycle
     - a lookup never misses a tag that the cache holds when the element is handed over, or that a fill registered
       before then brings, unless an evict of that tag has been accepted since. The rows equal the accepted fills and
       evicts when no change is in flight, and the two bounds of tag rule 5 hold
   * - pipeline model, both
     -
     - from every state a state is reachable in which every element is answered and every lookup is done with no
       fill waiting (Rumur's liveness)

The pipeline model runs the merge table and the tag bank from two start states, because they share no state, and the
two state spaces then add instead of multiplying. Both models also count covers, and a cover never reached fails the
run. Among them are a fold written at the edge that closes its entry, a same-cycle fold onto a lower lane, a full
table, a full waiter list, a lookup forwarded from the write-back register, a fill that waits for an earlier write, an
invalidate that cancels a fill, an invalidate accepted while a fill waits, a lookup held by a waiting fill, a
write-through sent after its store updated the line, a fill accepted while an evict waits, and an evict accepted
while a fill waits.

What the models leave out:

* the core reset, the clear walk and the reset generation in request ids (review finding R7)
* ``vc_wdata`` as a message of its own, since a cache-path store carries its one element in its ``vc_req`` and so has
  one write-through
* more than one cache-path instruction, so a cached store and a cache-path load never meet in one run (with two, the
  model passed at size 1 with 24,063,837 states in 537 seconds on three threads, which is over the limit)
* more than one element per store, so an invalidate never merges with another in the message model
* the reorder buffer, so a load completes when its data arrives
* in the pipeline model, the epoch counters (a fill becomes ready at any time after it is registered), the
  invalidate queue, more than one bank, partial beats at the end of an instruction, the four response registers and
  the reorder-bank conflicts of the return path

Both models were cut to these sizes. Before cached stores were added, the message model with two ways and two
bypassed loads took 385 seconds on four threads, and the pipeline model with a third beat of four lanes had passed 200
million states when it was stopped after 20 minutes.

``make model`` builds both models from a clean checkout into ``build/model/`` with rumur, compiles the generated C
with ``cc -O2 -mcx16`` and runs each verifier on four threads with a limit of 300 seconds. It then runs every fault of
the next section and requires each to stop on its own property. The last run, with ``MODEL_RUMUR`` set on the command
line for three threads, gave these figures, each with the time that the verifier reported. The whole target took
14 minutes, most of it in compiling the 23 verifiers.

.. list-table::
   :header-rows: 1

   * - run
     - states
     - rules fired
     - seconds
   * - message model, size 1
     - 3,680,031
     - 14,897,188
     - 66
   * - message model, size 2
     - 9,728,082
     - 44,760,290
     - 184
   * - pipeline model, with liveness
     - 4,956,633
     - 13,229,469
     - 131

Counterexamples
---------------

Each model has a constant ``FAULT`` that breaks one rule, and ``make model`` requires every fault below to stop its
run on the property named. Each sequence is one that a model printed, reduced to its steps. The verifiers search on
several threads, so another run may print a different sequence that breaks the same rule. L is a line, S0 and S1 are
bypassed stores, A and B are bypassed loads, C is a cache-path store, and P, Q and R are sectors. Each bench case must
reproduce its sequence and check the outcome that the rule gives.

.. list-table:: Message model
   :header-rows: 1

   * - fault
     - broken rule
     - stops on
     - sequence
     - bench case
   * - 1
     - ordering ranges by element, not by line (R1)
     - load returned data older than a completed store
     - S0 writes word 1 of L. Load A of word 0 of L runs beside it, allocates a merge entry and reads L before S0's
       write. S0 is acknowledged and completes. Load B of word 1 then folds onto A's entry and returns the old word
     - ``case_fold_after_store_same_line``
   * - 2
     - an invalidate does not cancel an accepted fill (R4)
     - no stale cache line after its store completed
     - a fill of L is registered, then S0 to L is handed over. The fill is accepted and the cache reads L. S0's
       write reaches memory, its lookup hits the new tag, and its invalidate is accepted while the read is
       outstanding. S0 completes, and the line data installs L without S0's word
     - ``case_inv_cancels_reading_fill``
   * - 3
     - the cache takes messages out of order (R4)
     - cache-path load returned data older than a completed store
     - as fault 2 up to S0's completion, with the cache-path load of L waiting behind S0. It is then accepted and its
       ``vc_req`` is queued behind S0's invalidate. The line data installs L, and the cache takes the request first
       and hits the old line
     - ``case_inv_before_cache_request``
   * - 4
     - one write counter and no epochs (R5)
     - fill waits only for writes counted before it arrived
     - a fill of L is registered, then S0 is handed over and counted in the counter that the fill waits for
     - ``case_fill_wait_store_stream``
   * - 5
     - lookups of a waiting fill's set are not held (R5)
     - no stale cache line after its store completed
     - a fill of L is registered. S0 to L is handed over in the new epoch and its lookup misses. The fill is
       accepted and the cache reads L, then S0's write lands and S0 completes with no invalidate
     - ``case_lookup_held_by_waiting_fill``
   * - 6
     - a store completes before its invalidate is accepted (R5)
     - no stale cache line after its store completed
     - a fill of L is registered, S0 to L is handed over, and the fill is accepted. S0's write lands after the
       cache's read and its lookup hits. S0 completes on its acknowledgement while its invalidate still waits in the
       block, and the line is installed
     - ``case_store_done_after_inv_accept``
   * - 7
     - a write waits for its lookup and its invalidate (R5)
     - deadlock
     - S0 to L is handed over in epoch 0, then a fill of L is registered and waits for epoch 0. S0's lookup is held
       by the fill, and S0's write waits for the lookup
     - ``case_store_write_during_fill_wait``
   * - 8
     - a write is counted when it is issued
     - no stale cache line after its store completed
     - S0 to L is handed over and its lookup misses. A fill of L is registered and accepted at once, since no write
       is counted. S0's write is then issued, lands after the cache's read, and S0 completes
     - ``case_store_lookup_before_fill``
   * - 9
     - a way is refilled before its evict is accepted
     - block accepted a fill of an occupied way
     - L is filled into way 0, then replaced, and its evict is presented. The cache presents a new fill of way 0,
       and the block accepts it while its copy of way 0 still holds L
     - ``case_evict_then_fill_same_way``
   * - 10
     - a hit on the last invalidated line sends no invalidate
     - no stale cache line after its store completed
     - S0's invalidate of L drops L and the evict is accepted. The cache fills L again and the fill is accepted.
       S1 to L hits, but L is the last line invalidated, so S1 completes with no invalidate, and L is installed
       without S1's word
     - ``case_store_after_refill_invalidates``
   * - 11
     - an invalidated line is dropped without an evict
     - shadow tags equal cache tags when no fill or evict is in flight
     - S0's lookup hits L and its invalidate is accepted. The cache drops L and sends no evict, so the copy still
       holds L
     - ``case_inv_then_evict_same_line``
   * - 12
     - a cached store reports ``vc_done`` before memory acknowledges its write-through
     - memory holds the data of every completed store
     - C writes word 1 of L. The cache takes it, holds the write-through and reports ``vc_done`` at once, so C
       completes while memory still holds the old word. In a variant without this invariant, load A of the same word
       is then accepted, reads L before the write-through lands and returns the old word
     - ``case_cache_store_done_after_write``

.. list-table:: Pipeline model
   :header-rows: 1

   * - fault
     - broken rule
     - stops on
     - sequence
     - bench case
   * - 1
     - an entry stays open in the cycle its response is registered (R2)
     - every element is answered once the table is idle
     - beat 0 has sectors (P, Q, P, P), so entry 0 takes P with two waiters and entry 1 takes Q. Entry 1's response is
       registered at edge ``r``, and beat 1, all Q, is compared in the next cycle. Lanes 0 and 1 fold onto entry 1,
       which is freed at edge ``r + 1``, and both are lost
     - ``case_fold_at_response_edge``
   * - 2
     - a lane folds onto a lower lane that issued untracked (R2)
     - every element is answered once the table is idle
     - beat 0 (P, P, Q, Q) fills both entries. Beat 1 is all P. Lane 0 takes the last waiter of entry 0, lane 1
       issues untracked, and lanes 2 and 3 fold onto lane 1 and are never answered
     - ``case_full_table_lower_lane``
   * - 3
     - room counted without the other folds of the cycle (R2)
     - waiter list overflow
     - beat 0 is all P. Lane 0 allocates entry 0, and lanes 1, 2 and 3 each see two free waiters
     - ``case_four_lanes_one_sector``
   * - 4
     - a waiter records the owner's word
     - element answered with another word or sector
     - beat 0 (P, P, Q, P). Lanes 1 and 3 fold onto lane 0's entry and are written with word 0
     - ``case_waiter_word_select``
   * - 5
     - the waiter list is read in the cycle the response arrives (R2)
     - every element is answered once the table is idle
     - beat 0 (P, P, Q, R). Beat 1 (P, P, Q, Q) is compared in the cycle in which entry 0's response arrives. Lane 0
       folds onto entry 0 at the edge at which the list is read and the entry freed
     - ``case_fold_in_response_cycle``
   * - 6
     - the hold ends when ``vc_fill_ready`` rises, and a lookup reads at the accepting edge (R6)
     - lookup missed a tag that the cache holds
     - a fill of tag T into row 0 is registered, and a store element of row 0 and tag T is queued after it.
       ``vc_fill_ready`` rises. At the next edge the fill is accepted and the lookup reads row 0 before the new tag
     - ``case_fill_vs_lookup_edge``
   * - 7
     - no forwarding from the write-back register
     - lookup missed a tag that the cache holds
     - a fill of tag T into row 0 is registered and becomes ready. At edge ``a`` it is accepted and a store element
       of row 0 and tag T is queued. The lookup reads row 0 at ``a + 1``, while the merged row is still in the
       write-back register
     - ``case_lookup_after_fill_accept``
   * - 8
     - a change is accepted at the edge at which the previous one writes back
     - tag rows equal the accepted fills and evicts when no change is in flight
     - a fill of way 0 of row 0 is accepted at edge ``a``. A fill of way 1 of row 0 is registered at ``a + 1`` and
       accepted at ``a + 2``, reading the row before the first write. It writes at ``a + 4`` without the tag of way 0
     - ``case_fill_fill_same_row``
