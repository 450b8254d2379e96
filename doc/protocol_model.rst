Pigfish-VTU protocol model
==========================

The miss, fill and invalidation protocol of the pending-vector table and the walk sequencer is model-checked with Murphi (rumur) at the smallest sizes at which requests collide. The message-level model is ``model/vtu_msg.m``. ``make model`` builds and runs every configuration under ``build/model/`` and is not part of CI. It needs rumur (``apt-get install -y rumur``) and stops with a message when rumur is missing. The verifier C is compiled with ``-O2 -mcx16`` and runs with 4 threads.

Message model
-------------

Each rule is one message or one atomic step of a unit. An L2 response, a fill or a beat that arrives in a state that does not expect it fails an assertion.

.. list-table:: Contents and sizes
   :header-rows: 1
   :widths: 28 72

   * - part
     - model
   * - pending-vector table
     - 2 entries, each with a state per page (absent, in lookup, marked, waiting, sent) and one wait record per slot naming the page
   * - ops
     - one or two pages out of 2. The first group may be cut after its lead page (a bank conflict), and the rest is looked up later as a parked group
   * - walk slots
     - 2, each with its page, context, open-for-joining bit, version, fault and the two fill steps still to end
   * - walk
     - one cache lookup, a host read on a miss, then the guest read. One read is outstanding per slot, and the L2 answers in any order after any delay
   * - TLB
     - one set of 2 ways. A fill reuses the way holding its page, else any way, which covers every pseudo-LRU history
   * - partial-walk cache
     - one entry, swept with the TLB (kind all)
   * - table versions
     - 0 and 1. The host tables change once, an invalidation presented after the change covers it, and a translation carries the version of the first table read of its walk, or of the cache entry it used
   * - invalidation
     - pending (``req_ready`` low), window from the transfer to the end of the sweep, sweep as one step once every op accepted before it has looked up its first group
   * - context change
     - two contexts (a scalarset). The transfer waits until no op, walk or sweep is left
   * - reset
     - one ``rst_n`` at any point, which drops ops, slots, L2 reads and credits, then the clearing sweep and the return of all credits

The stepping and two switches are constants at the top of the file (``STEPPING_B``, ``CHECK_STALE``, ``WITH_RESET``, ``WITH_CONTEXT``), and ``model/model.mk`` makes each run from a copy with its constants edited.

Properties
~~~~~~~~~~

* Ownership: an entry waits on a slot only while that slot is busy and walks that page, a waiting page has exactly one wait, no two open slots walk the same page, no slot is joinable in an invalidation window, a read is outstanding only while its slot walks, and the TLB never holds a page twice (also asserted at every lookup).
* Data: every translation has the context of its op, and no op accepted after a covering invalidation (or after a reset) gets a translation of version 0 once the tables have changed. Fills must be tagged with the context they were walked in.
* Order: a page gets exactly one translation, an entry frees with its last one, and dispatch credits plus busy entries always equal 2. The B flag is never set with every slot free.
* Deadlock: from every state after the reset a state is reachable with no op, walk, invalidation or context change left (a rumur ``liveness``, checked as reachability). States before the reset drain through it trivially, and the states after it repeat every behaviour from a cleared unit, so the check is made there.

Covers confirm that two entries wait on one walk, two walks of one page run at once, a fill is held in an invalidation window, an op accepted after an invalidation waits on a walk, and a context change waits on a walk.

Results
~~~~~~~

Rumur v2025.02.02-1, 4 threads.

.. list-table::
   :header-rows: 1
   :widths: 22 30 14 10 24

   * - run
     - setting
     - states
     - seconds
     - verdict
   * - ``msg_a``
     - A stepping
     - 42,072
     - 1
     - erratum counterexample, as expected
   * - ``msg_a_nostale``
     - A, stale check off, no reset or context change
     - 5,639,375
     - 178
     - pass
   * - ``msg_b``
     - B stepping, everything on
     - 1,014,289
     - 35
     - pass

The A run without the stale check also leaves out reset and context changes, because with them it passed 27 million states and did not finish within five minutes. Both are checked in the B run, and neither depends on the stepping.

What the model had to decide
----------------------------

* A fill is one step from the read of its set to the write, because it owns the set for both cycles of its gap.
* The guest read carries no version of its own. Versions only grow, so the first read of a walk (or the cache entry it used) is the oldest data in its result.
* A walk fault is taken on the guest read only. A fault on a host read ends the slot the same way and adds nothing.
* The B flag is tested when the fill is written, not when the result enters the walker's report register. A flag sampled at the report register, as ``FILL_DIS`` is, would let a result loaded before the transfer and held through the sweep be written afterwards.
* An op accepted after a reset counts as accepted after an invalidation, so a dropped walk that wrote after the reset, or an incomplete clearing sweep, would be caught.
* Parked groups wait while an invalidation is in its window, as the splitter loads them only outside it.

What it leaves out
------------------

* Invalidation kinds other than all. With one virtual machine, kind 1 is the same. Kinds 2 to 4 leave the partial-walk cache alone and only remove guest translations, which the versions here do not separate.
* TLB sets and entries tagged with the old context. A context transfer clears the TLB and cache in the model instead, which is safe because every invalidation here removes every context.
* Partial-walk cache evictions, ``PWC_MISS`` and the dropping of a cache fill that finds the walker's fill register taken. Each only removes a cache entry, which changes no result. They were in a first version of the model and made the A run too long.
* ``FILL_DIS``, which ends a fill step without a write, as a walk fault does.
* Timing. GEN slots, the output queue and ``req_ready`` are the subject of the pipeline model.

Counterexamples and bench tests
-------------------------------

A stepping, stale translation after an invalidation (``msg_a``). This is the documented erratum, found as the shortest trace:

#. Op 1 (two pages) is accepted, and page 1 misses and starts a walk in slot 1.
#. The cache misses and the host read returns version 0 data, which fills the cache.
#. The host tables change, an invalidation is presented, transfers and sweeps the TLB and cache.
#. Op 2 is accepted. The guest read of slot 1 returns, and the walk writes page 1 into the TLB after the sweep.
#. Op 2 looks up page 1 and hits the translation of version 0.

Bench tests that follow from the models:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - test
     - sequence and check
   * - ``inv_during_walk_a``
     - the trace above with a slow guest read. On A the stale hit is the expected result of the erratum, on B op 2 must walk again and get the new translation
   * - ``inv_during_walk_b``
     - on B, two walks in flight at the transfer, one finishing during the sweep and one after it. Both results reach their waiters, neither is written, and the flag clears when the last slot frees
   * - ``inv_fill_held``
     - a walk finishes while an invalidation is in its window. On A its fill is written after the sweep, on B it is not, and the slot frees in both
   * - ``join_after_inv``
     - op 1 misses page X, an invalidation transfers, op 2 misses page X after the sweep. Op 2 must start its own walk and never join the walk of op 1
   * - ``two_walks_one_page``
     - a lookup before a fill write misses and walks again, both walks fill the same page, and the TLB holds it once
   * - ``ctx_during_walk``
     - a context change presented with a walk in flight. ``ctx_ready`` waits for the walk and its fill, and no translation uses the new context
   * - ``reset_during_walk``
     - ``rst_n`` with reads outstanding and a fill pending. No translation or credit of the old ops appears, all 16 credits return, and a later op accepted after a table change walks again
