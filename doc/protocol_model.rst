Pigfish-VTU protocol model
==========================

The miss, fill and invalidation protocol of the pending-vector table and the walk sequencer is model-checked with Murphi (rumur) at the smallest sizes at which requests collide. Two models cover it:

* ``model/vtu_msg.m`` is the message-level model. Each rule is one message or one atomic step of a unit, and a message that arrives in a state that does not expect it fails an assertion.
* ``model/vtu_pipe.m`` is the cycle-level model of the hit pipeline around the protocol. One rule is one clock cycle, with the request, ``xlat_ready`` and the L2 response as its inputs, and it holds the PVT entries, the walk slots, the DEC, GEN, CMP and MRG registers, the two parked contexts, the output queue and the port register.

``make model`` builds every run under ``build/model/`` from a copy of a model with some of its constants set, and prints one line a run with its states, rules fired, time and verdict, after the commit of the models and the date. It is not part of CI. It needs rumur (``apt-get install -y rumur``) and stops with a message when rumur is missing. The verifier C is compiled with ``-O2 -mcx16`` and runs with 4 threads. The A run of the message model must stop on the erratum, so the target fails if it passes.

Message model
-------------

.. list-table:: Contents and sizes
   :header-rows: 1
   :widths: 26 74

   * - part
     - model
   * - PVT
     - 2 entries, each with a state per page (absent, in lookup, marked, waiting, sent) and one wait record per slot naming the page
   * - ops
     - one or two pages out of 2. The first group may be cut after its lead page by a bank conflict, and the other page is then looked up as a parked group
   * - walk slots
     - 2, each with its page, open-for-joining bit, step, version, fault and the TLB fill step still to end
   * - walk
     - one cache lookup, a host read on a miss, then the guest read, which may fault. One read is outstanding per slot, and the L2 answers in any order after any delay
   * - TLB
     - one set of 2 ways. A fill reuses the way that holds its page, else any way, which covers every pseudo-LRU history
   * - partial-walk cache
     - one entry, the guest table page that both pages share
   * - cache fill register
     - one for the walker, loaded by a host leaf with its version. A host leaf that finds it taken is dropped, and a slot can free while its cache fill still waits
   * - table versions
     - 0 and 1. The host tables change once, and an invalidation presented after the change covers it. A translation carries the version of its host read or of the cache entry it used
   * - invalidation
     - kind all. It is pending (``req_ready`` low), then in its window from the transfer to the end of the sweep. The sweep is one step, taken once every op accepted before the transfer has looked up its first group. In the B stepping ``inv_accept`` is a step of its own between the transfer and the sweep
   * - fill suppression (B)
     - ``fill_block_q`` is set at ``inv_accept`` if a slot is busy or the cache fill register waits, and clears when neither holds. While it is set, a TLB or cache fill ends without a write as soon as it is pending, in a window too, results still reach their waiters, no walk starts and no page joins a walk. Cache lookups go on
   * - reset
     - the power-on clearing sweep and the return of both credits

Entries, slots, pages and ways are scalarsets, so the checker folds states that differ only by their numbering. A beat is accepted in the step that builds it, because the order of the output queue belongs to the pipeline model.

The model checks these properties:

* Ownership: an entry waits on a slot only while that slot walks the page it waits for, a waiting page has exactly one wait, no two open slots walk one page, no slot is open in an invalidation window, a read is outstanding only while its slot walks, and the TLB never holds a page twice (also asserted at every lookup).
* Data: no op accepted after a covering invalidation gets a translation of version 0. An L2 response for a slot with no read outstanding, or for another read than the one the slot waits for, is an error.
* Order: every page gets exactly one translation, an entry frees with its last one, and dispatch credits and busy entries always add up to 2.
* Fill suppression: no walk is open while ``fill_block_q`` is set. Walks open when they start and close only at a transfer or when they finish, so this holds only if no walk starts under the flag, and every walk in flight under it began before it. The flag therefore stays set no longer than the walks and the cache fill of the invalidation that set it.
* Deadlock: from every state, a state is reachable with no op, walk or invalidation left, and a state is reachable with ``fill_block_q`` clear. Both are rumur ``liveness`` properties, which check reachability and not fairness, so they say the flag can always clear and not that it must. The bound above gives the rest.

Covers confirm that two entries wait on one walk, two walks of one page run at once, a fill is held in an invalidation window, an op accepted after an invalidation waits on a walk, and a cache fill waits with every slot free. In the B run they also confirm that the flag is set with every slot busy, that it is set by a waiting cache fill alone, that a miss waits on the flag after the sweep with a slot free, and that a result is delivered after its fill was dropped.

Pipeline model
--------------

.. list-table:: Contents and sizes
   :header-rows: 1
   :widths: 26 74

   * - part
     - model
   * - PVT and walks
     - 2 entries and 2 slots (3 entries and 1 slot in the parked-context run). A walk is one L2 read
   * - ops
     - one or two groups of one page each, out of 2 pages
   * - TLB
     - one set per page with a context tag, read in CMP and written by a fill write passing CMP
   * - output
     - a 4-deep queue and the port register. ``xlat_last`` is set when a beat is loaded into the port register and no other page of its op is left
   * - invalidation
     - ``inv_valid`` is registered. The window opens at the transfer, and the sweep is one GEN slot per set (2)
   * - context change
     - ``ctx_valid`` is registered, and the context register flips at the transfer
   * - fill suppression (B)
     - ``inv_accept`` and ``fill_block_q`` are registers. The flag is set by ``inv_accept`` in a cycle with a busy slot and clears after the first cycle with none. While it is set, the PVT pick neither joins nor starts a walk, and a finished walk's fill ends without asking for a gap
   * - reset
     - one ``rst_n`` at any point, which drops the work in flight, the L2 reads and the dispatch credits together, then a 2-cycle clearing sweep and the return of all credits

The model follows the rules of *Pigfish-VTU plan* (section Acceptance and GEN order), listed here as the model applies them:

* GEN slot order: the first group of the op in DEC, fill read and fill write, an idle slot asked for by the output queue, sweep slots, then parked groups, oldest first.
* A parked group waits while ``req_ready`` is low and the queue holds more than one beat, and also while the queue lacks room for every group in CMP and MRG, for the op accepted in this cycle and for itself.
* Port order: the queue head, then the beat leaving MRG when the queue is empty, then a fill-return beat. A fill-return beat that loses the port asks for an idle GEN slot (after 1 cycle in the model, 8 in the RTL).
* A finished walk requests its fill. ``req_ready`` drops for two cycles, and the fill read and write take the next two GEN slots. One fill is in progress at a time.
* ``req_ready`` for the next cycle needs a free entry, the queue and MRG to hold one beat at most, no fill or hole pending, no invalidation pending or in its window, no context change pending, and the acceptance rule. That rule simulates the next three GEN slots (the op in DEC, an op accepted in this cycle taken to have groups left, and the new op) and admits the new op only if one other op at most still holds a parked context after its first group leaves GEN.
* ``inv_ready`` and ``ctx_ready`` rise only when ``req_ready`` is low in the present and the next cycle. ``inv_ready`` also waits for a fill in progress to end, and ``ctx_ready`` for no op, walk or group in flight.

The model checks the first group of every op in GEN at acceptance+2 (no fill slot may hold it there), no parked-context or output-queue overflow, parked groups leaving in order, every page translated exactly once, ``xlat_last`` on exactly the beat that completes its op, every translation in the context of its op, no fill written in an invalidation window, no ready raised during the clearing sweep, an L2 response only for a read outstanding, credits (held, in the credit register and busy) always equal to the entry count, no fill written and no fill gap under way while ``fill_block_q`` is set, and no walk open while it is set. A ``liveness`` asks that from every state a state is reachable in which no op, walk, invalidation or context change is left, and a second that a state with the flag clear is always reachable. With ``RESETS`` set, only one reset is allowed and the check bites on the states after it. States before the reset drain through it trivially, and the states after it repeat every behaviour from a cleared unit.

Results
-------

The figures below come from ``make model`` with the models of commit 328fb22, run on 2026-12-23 at 16:43 UTC with rumur v2025.02.02-1 and 4 threads. The whole target took 8 min 13 s. With 4 threads the rules fired, and the states of a run that stops on an error, change a little from run to run.

.. list-table::
   :header-rows: 1
   :widths: 15 33 13 14 8 17

   * - run
     - setting
     - states
     - rules fired
     - seconds
     - verdict
   * - ``msg_a``
     - message model, A stepping
     - 30,401
     - 95,784
     - 0
     - erratum counterexample, as expected
   * - ``msg_a_nostale``
     - A, stale check off
     - 4,891,026
     - 24,334,499
     - 165
     - pass
   * - ``msg_b``
     - B stepping
     - 596,631
     - 2,828,635
     - 24
     - pass
   * - ``pipe_a``
     - pipeline model, invalidations, A
     - 1,460,340
     - 5,398,114
     - 78
     - pass
   * - ``pipe_b``
     - invalidations, B
     - 834,720
     - 3,065,307
     - 40
     - pass
   * - ``pipe_ctx``
     - context changes and one reset
     - 1,895,376
     - 8,083,637
     - 104
     - pass
   * - ``pipe_parked``
     - 3 entries, 1 slot, no invalidation
     - 969,831
     - 3,014,767
     - 39
     - pass

Every verdict is the same as with the models of ab2f565, which had the B flag as it was planned before the patch. The B runs now follow the patch, and the message model gives the cache fill its own register, as the walker has. The pipeline A runs did not change at all. The message A runs changed only by the register, because a slot can now free while its cache fill waits and a second fill is dropped:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - run
     - states at ab2f565
     - states at 328fb22
     - verdict
   * - ``msg_a``
     - 20,685
     - 30,401
     - erratum, unchanged
   * - ``msg_a_nostale``
     - 4,541,809
     - 4,891,026
     - pass, unchanged
   * - ``msg_b``
     - 810,374
     - 596,631
     - pass, unchanged
   * - ``pipe_b``
     - 945,055
     - 834,720
     - pass, unchanged

The B runs have fewer states because no walk starts while the flag is set.

We also ran each rule that the B property rests on taken out of the B models, and the variants of the pipeline rules that the plan had before. These runs are listed under the counterexamples below and are not part of ``make model``.

What the models had to decide
-----------------------------

* A fill is one step from the read of its set to the write, because it owns its set for both cycles of its gap. A fill held over an invalidation reads its set again after the sweep, and a cache fill rewrites the other way of its word only as read in the same gap.
* ``fill_block_q`` acts at the walker's enables, so a pending TLB or cache fill ends without a write in the step in which the flag is seen, in a window too. A fill gap can never be under way when the flag rises, because ``inv_ready`` waits for a gap that has begun and no gap starts in the window. The pipeline model checks this, since a gap begun before the flag would still write the TLB.
* The flag is set from the walks in flight at ``inv_accept``, one cycle after the transfer. A walk whose report ends in the transfer cycle is not counted, which is safe because its fill was written or ended before the transfer. The message model lets ``inv_accept`` come at any point before the sweep, which covers the one cycle of the RTL.
* While the flag is set, joins are refused as well as new walks, because ``alloc_grant`` falls for both. This makes the closing of busy slots at the transfer redundant in the B stepping (see the runs below), and the closing stays for the A stepping.
* Both bars of the window stay: no walk starts and no cache lookup is made. In the B model either bar alone keeps every translation fresh, because a walk started in the window makes its first lookup after the sweep. With both taken out, the case of R8 in *Pigfish-VTU design review* comes back.
* The guest read carries no version of its own, because only the host tables change in the model and the first read of a walk is the oldest data in its result.
* ``xlat_last`` is decided when a beat is loaded into the port register, from the pages of its op already sent. The order of beats in the queue then never decides which beat is last.
* Parked groups wait for room in the queue only while ``req_ready`` is low. A version of the model in which they also waited with ``req_ready`` high broke the acceptance rule, which counts on a parked group leaving GEN in a free slot.
* With registered ``inv_valid`` and ``ctx_valid``, ``req_ready`` is low from the second cycle after the valid rises. Ops accepted in the first two cycles use the old context, as *Pigfish-VTU interface* allows.
* The sweep takes GEN ahead of parked groups, so the parked groups of ops accepted before an invalidation wait for its sweep.

What they leave out
-------------------

The message model leaves out:

* guest-table changes and the invalidation kinds that leave the partial-walk cache alone (kinds by ASID and by address). Only a host-table change is made, which needs the cache swept too, so it is the harder case.
* context changes and reset in mid-traffic. With context changes the A run passed 20 million states without finishing in five minutes, so both moved to the pipeline model.
* the order of the output queue, walks of more than two reads, cache evictions, ``FILL_DIS`` and ``PWC_MISS``, and the access check of each waiter, which is made per beat and holds no state. ``PWC_MISS`` only takes away the cache-hit path, which every run already explores with the cache empty.
* time. The cache fill register can wait in the model for any number of steps, so the model reaches a flag set by a waiting cache fill alone. In the RTL a cache fill outside a window waits at most for the 2-cycle fill ahead of it, which is shorter than the rest of its walk, so the bench cannot reach that state.

The pipeline model leaves out:

* table versions and the partial-walk cache, which the message model covers.
* walks of more than one read, ops of more than two groups, and more than one page in a group.
* invalidations together with context changes or reset. With all three, 2 entries and 2 slots it passed 16 million states without finishing, so each run keeps one kind of event.
* the 6-cycle bound of the first translation and the wait of a fill-return beat, which the workload run measures. The model checks the first group at acceptance+2 and that all work can drain.
* the cache fill term of ``fill_block_q``, which the message model checks.

Neither model bounds in cycles how long ``fill_block_q`` stays set, because the L2 answers after any delay. The bound is stated in walks instead (see the fill suppression property of the message model). Both models clear the flag at reset. The RTL flag has no reset term and clears on the clock after the reset has freed every slot. While ``rst_n`` is asserted and during the clearing sweep ``walk_hold`` holds every allocation anyway, so this is not modelled.

Counterexamples and bench tests
-------------------------------

A stepping, stale translation after an invalidation (``msg_a``). This is the documented erratum, found as the shortest trace:

#. Op 1 is accepted, its first page misses and starts a walk. The cache misses, and the host read returns version 0 and fills the cache.
#. The host tables change. An invalidation is presented, transfers and sweeps the TLB and the cache.
#. Op 2 is accepted with the same page. The guest read of the walk returns after the sweep, and the A stepping writes the page into the TLB with version 0.
#. Op 2 looks the page up and hits the stale translation.

B models with one rule taken out. Each run is the B run with one change, built from the models of 328fb22:

.. list-table::
   :header-rows: 1
   :widths: 36 18 46

   * - rule taken out
     - states
     - result
   * - the flag gates TLB fills
     - 28,508
     - stale translation. A walk in flight at a covering invalidation writes its version 0 result after the sweep
   * - the flag gates cache fills
     - 560,363
     - stale translation. A host read answered in the window of an invalidation before the table change leaves a held cache fill, which is written after the covering sweep and used by the walk of a later op
   * - the flag counts the waiting cache fill
     - 208,260
     - stale translation. A host read is answered in the window of an invalidation before the table change, and the guest read faults, so the slot frees before ``inv_accept`` and the flag stays clear. The cache fill still waits when the covering invalidation is accepted, is written after its sweep, and is used by the walk of a later op
   * - the flag is set at all
     - 14,201
     - stale translation, the A erratum
   * - no walk starts and no page joins while the flag is set
     - 1,330
     - no open walk while fills are suppressed fails. A marked page starts a walk as soon as the window ends
   * - the flag clears
     - 596,631
     - the liveness of the flag fails
   * - busy slots close at the transfer
     - 596,631
     - pass. The flag refuses joins, so an op accepted after the sweep can no longer join a walk begun before the change. The old B model failed here
   * - no walk starts in the window
     - 800,492
     - pass
   * - no cache lookup in the window
     - 596,642
     - pass
   * - both of the last two
     - 349,017
     - stale translation. An invalidation transfers with every slot idle, so the flag stays clear. A marked page starts a walk in the window and reads the stale cache entry before the sweep, and an op accepted after the sweep hits the fill of that walk
   * - pipeline: a suppressed fill ends without a gap
     - 3,126
     - no fill gap while fills are suppressed fails
   * - pipeline: no walk starts and no page joins while the flag is set
     - 1,497
     - no open walk while fills are suppressed fails
   * - pipeline: the flag clears
     - 821,164
     - both liveness properties fail, because held misses never walk

No model run found a fault in the B patch.

Pipeline rules as the plan first had them:

* Parked groups that never wait (``xlat_ready`` low, ``req_ready`` on queue occupancy alone) overflowed a 4-deep queue in a trace of 26 cycles (405,410 states). Three two-page ops hit the TLB while the port stalls, and their parked groups keep coming after ``req_ready`` drops.
* With the rules of the plan (*Pigfish-VTU plan*, section Acceptance and GEN order), the queue must hold the beat that the rule counts, a parked group in GEN and one in CMP, and the first group of the new op. A 3-deep queue overflowed (296,207 states), and 4 is enough with 3 entries. In the full design the op in DEC adds one more, so the queue needs 5 beats, and the RTL has 8.
* Parked groups that waited for room also while ``req_ready`` was high overflowed the parked contexts in 3,557 states. The acceptance rule raised ``req_ready`` counting on a parked group to leave GEN in the next free slot, and a third op parked.

Bench tests that follow from the models. The stepping column gives the stepping whose behaviour the test checks.

.. list-table::
   :header-rows: 1
   :widths: 28 10 62

   * - test
     - stepping
     - sequence and check
   * - ``inv_during_walk_a``
     - A
     - the erratum trace with a slow guest read. On A the stale hit is the expected result
   * - ``inv_during_walk_b``
     - B
     - the same on B, and with two walks in flight at the transfer, one ending in the window and one after it. Both results reach their waiters, neither is written, op 2 walks again and gets the new translation, and ``fill_block_q`` falls after the first cycle with no slot busy
   * - ``inv_held_cache_fill_b``
     - B
     - an invalidation transfers while a host read is outstanding, the tables change and a second invalidation follows. The held cache fill is not written, and a later walk misses the cache
   * - ``inv_join_closed_walk``
     - A, B
     - op 1 misses a page, an invalidation transfers, op 2 misses the same page after the sweep. Op 2 starts its own walk and never joins the walk of op 1
   * - ``inv_idle_walker_marked_page_b``
     - B
     - an invalidation with every slot idle while a page of an earlier op is marked. The marked page walks only after the sweep and gets the new translation
   * - ``two_walks_one_page``
     - A, B
     - a lookup misses while a walk of its page is closed or filling, both walks fill the page, and the TLB holds it once
   * - ``xlat_stall_parked_groups``
     - A, B
     - multi-group hit ops back to back while ``xlat_ready`` is held low for many cycles. No beat is lost or repeated, and ``req_ready`` stays low until the queue drains
   * - ``parked_contexts_full``
     - A, B
     - two multi-group ops parked, a stalled port, then a third op on the request link. It is not accepted until a context frees, and its first page still comes 5 cycles after acceptance
   * - ``fill_return_hole``
     - A, B
     - a stream of single-page hits on every cycle while a walk finishes. The fill-return beat reaches the port after the idle GEN slot
   * - ``ctx_change_first_cycles``
     - A, B
     - ops on the request link in the first two cycles of ``ctx_valid`` and a walk in flight. Both ops are translated in the old context, and ``ctx_ready`` waits for the walk and its fill
   * - ``reset_during_walk``
     - A, B
     - ``rst_n`` with reads outstanding and a fill pending. No translation or credit of the old ops appears, all 16 credits return before ``req_ready`` rises, and the first op after it walks again
   * - ``inv_alloc_before_transfer_b``
     - B
     - a miss is granted a walk in the cycle before the invalidation transfers. The slot is busy at ``inv_accept``, so ``fill_block_q`` is set, the result reaches its op, and neither the TLB nor the cache is written. A later op of the page walks again
   * - ``inv_all_slots_busy_b``
     - B
     - all 8 slots busy at the transfer under a continuous stream of misses to new pages. While ``fill_block_q`` is set, ``alloc_grant`` stays low for new walks and for joins, cache lookups of the old walks go on after the sweep, and no old walk writes the TLB or the cache. The first new walk is granted in the cycle after the first cycle with no busy slot and no waiting cache fill
   * - ``inv_waiting_cache_fill_b``
     - B
     - a host leaf of a table page is answered so that the cache fill register is loaded in the ``inv_ready`` cycle and waits behind ``walk_hold``. ``pwc_fill_valid`` never rises for it, the flag stays set until the register and every slot are empty, and a walk after the sweep misses the cache for that page
   * - ``inv_walk_ends_at_transfer_b``
     - B
     - the only walk ends with a fault and its report ends in the transfer cycle. ``fill_block_q`` stays clear, and a miss after the sweep is granted a walk as soon as the window ends
   * - ``inv_second_while_suppressed_b``
     - B
     - a second invalidation transfers while ``fill_block_q`` is set by the first and an old walk is still in flight. The flag stays set until that walk ends, and no new walk starts in between

Bench tests of the model cases
------------------------------

Every case of the list above has a directed test in the testbench. Both steppings run the same twelve runs, and the B list adds ``+stepping=b`` to each. A test of a B case therefore also runs on A, where it checks the A behaviour: fills of walks in flight are written after the sweep and walks start from its end. The flag itself is not visible at the ports, so the tests judge it by the L2 reads of later walks. A page that walks again was not written into the TLB, and a later walk that reads the host leaf of a guest table page found no cache entry for it.

.. list-table::
   :header-rows: 1
   :widths: 30 8 24 38

   * - model case
     - stepping
     - bench run
     - test
   * - ``inv_during_walk_a``
     - A
     - ``+test=invalidate``
     - ``inv_during_walk`` (exactly one stale hit)
   * - ``inv_during_walk_b``
     - B
     - ``+test=invalidate``, ``+test=fill_window,pwc_miss``
     - ``inv_during_walk``, ``fill_two_walks``, ``fill_walk_in_flight``
   * - ``inv_held_cache_fill_b``
     - B
     - ``+test=fill_window,pwc_miss``
     - ``inv_held_cache_fill``
   * - ``inv_join_closed_walk``
     - A, B
     - ``+test=invalidate``
     - ``protocol_cases``
   * - ``inv_idle_walker_marked_page_b``
     - B
     - ``+test=review``, ``+test=fill_window,pwc_miss``
     - ``miss_before_invalidation`` (S2), ``fill_transfer_offsets``
   * - ``two_walks_one_page``
     - A, B
     - ``+test=invalidate``
     - ``protocol_cases``
   * - ``xlat_stall_parked_groups``
     - A, B
     - ``+test=stalls``
     - ``xlat_stall_parked_groups``
   * - ``parked_contexts_full``
     - A, B
     - ``+test=stalls``
     - ``parked_contexts_full``
   * - ``fill_return_hole``
     - A, B
     - ``+test=review``
     - ``faults_under_hits`` (S3)
   * - ``ctx_change_first_cycles``
     - A, B
     - ``+test=context``
     - ``ctx_change_first_cycles``
   * - ``reset_during_walk``
     - A, B
     - ``+test=registers,resets``
     - ``reset_during_walk``
   * - ``inv_alloc_before_transfer_b``
     - B
     - ``+test=fill_window,pwc_miss``
     - ``fill_transfer_offsets``
   * - ``inv_all_slots_busy_b``
     - B
     - ``+test=fill_window,pwc_miss``
     - ``fill_eight_slots``
   * - ``inv_waiting_cache_fill_b``
     - B
     - ``+test=fill_window,pwc_miss``
     - ``inv_waiting_cache_fill``
   * - ``inv_walk_ends_at_transfer_b``
     - B
     - ``+test=fill_window,pwc_miss``
     - ``inv_walk_ends_at_transfer``
   * - ``inv_second_while_suppressed_b``
     - B
     - ``+test=fill_window,pwc_miss``
     - ``inv_second_while_suppressed``

Three tests step one event a cycle at a time against the transfer, because the cycle that matters lies inside the unit:

* ``fill_transfer_offsets`` moves the transfer from 3 to 12 cycles after the op's acceptance. A walk begun before the transfer makes its first read before the transfer or 3 cycles after ``req_ready`` returns, and a walk held by the transfer 5 to 9 cycles after it. The walk of a missed page starts 9 cycles after acceptance, so the transfer 10 cycles after acceptance is the one that follows the walk's start by one cycle. On B its TLB and cache fills are dropped, and the transfer one cycle earlier leaves both written.
* ``inv_waiting_cache_fill`` moves the answer of a table read from 7 cycles before the transfer to 1 after it. On B the fill of an answer 3 cycles before the transfer is written, and the fill of an answer 2 cycles before it, which waits in its register in the ``inv_ready`` cycle, is dropped.
* ``inv_walk_ends_at_transfer`` moves the faulting answer from 4 cycles before the transfer to 3 after it. In every round the miss behind the invalidation makes its first read 15 cycles after acceptance, as on a quiet unit, and its fill is written.

``inv_held_cache_fill`` does not tell the steppings apart on the RTL. The fill held over the first sweep is written in the one cycle between the first sweep and the second ``inv_ready``, because ``inv_ready`` rises only once the sweep has ended, and the second sweep then removes it. The test still requires that B misses the cache and gets the new translation. The cache gate of the flag is judged by ``fill_walk_in_flight``, ``fill_transfer_offsets``, ``inv_waiting_cache_fill`` and ``fill_eight_slots``.

We ran the ``fill_window,pwc_miss`` run on three copies of the B RTL, each with one part of the change taken out. Each copy fails the run:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - taken out
     - tests that fail
   * - the flag gates the cache fill
     - ``fill_walk_in_flight``, ``fill_transfer_offsets``, ``inv_waiting_cache_fill``, ``fill_eight_slots``
   * - a walk started in the cycle before the transfer sets the flag (the copy sets it from the busy slots of two cycles earlier)
     - ``fill_transfer_offsets``
   * - the flag holds walk allocation
     - ``fill_two_walks``, ``inv_second_while_suppressed``, ``fill_eight_slots``
