Pigfish-VTU design review
=========================

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and a second time, on paper, after the specification was written. Each finding below gives the failing case, its severity, the fix now in the specification or the reason for none, and the test or run that covers it. Bench runs are named by their plusarg (``+test=NAME``) and the section of the run that holds the directed case. The protocol model is the one of *Pigfish-VTU protocol model*.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A 64-page op at stride 4096 holds GEN for 16 cycles, so a hit op accepted behind it gets its first page after 20 cycles.
     - high
     - A newly decoded op's first group goes ahead of parked groups, two parked contexts, and the acceptance rule of the plan keeps a third op from parking.
     - ``pages`` (multi-group ops followed at once by single-page hits), ``workload`` (``first_page_cycles``), pipeline model
   * - R2
     - At stride 8192 the pages of four elements fall in banks 1, 3, 1, 3. Cutting the group after two pages while advancing by four strides loses two pages and the entry never frees.
     - high
     - The op advances by the number of pages issued, from stride multiples made in DEC. GEN forms and cuts the group in one cycle.
     - ``pages`` (bank-conflicting strides 8192, 16384, 12288 and negative)
   * - R3
     - A load and a store share the walk of a read-only page. One fault decision for the slot either gives the store a writable page or faults the load.
     - high
     - The walker decides walk faults only. Each waiter's check is made when its beat is built. A permission fault does not stop the fill.
     - ``walks`` (a load and a store share a walk), message model
   * - R4
     - No port carries the op's privilege, so a user load of a supervisor page hits.
     - high
     - ``req_user`` on the request link, checked on hits and on fill returns.
     - ``pages`` (user and supervisor ops on user and supervisor pages)
   * - R5
     - (a) Fills read and write their bank ahead of lookups, so hits come 7 or 8 cycles late under misses. (b) A cold 64-page op overflows a miss queue and stops GEN.
     - medium
     - (a) A fill drops ``req_ready`` for two cycles and uses that gap. (b) Missed pages are marked in the entry and picked from there, so misses never stop GEN.
     - ``workload``, ``walks`` (a cold 64-page op while hits go on)
   * - R6
     - ``xlat_ready`` and ``l2_req_ready`` cannot pass through an input register without doubling beats or halving the rate.
     - low
     - Both reach their load enables in the same cycle, with budgets of 468 and 378 ps. The credit register sits near the inner corner.
     - sign-off timing of those ports; ``credit_loop_cycles``
   * - R7
     - The 61-bit compare was counted over 60 bits of fields.
     - low
     - The count is of stored bits: valid, global, tag, VMID and ASID.
     - none needed
   * - R8
     - An invalidation with idle slots lets misses of earlier groups start walks that read stale cache entries and fill after the sweep. A walk begun before it fills the cache after the cache sweep. A spare flop on a gated leaf misses its edge.
     - high
     - No walk starts, no cache lookup is made and no fill is written from the cycle in which ``inv_ready`` is high until the sweep ends. The B flag blocks cache fills as well. The B spares sit on ungated leaves.
     - message and pipeline models for A and B; ``invalidate`` (every kind against idle and busy walkers, slow L2)
   * - R9
     - Faulting walks and suppressed fills are never written, so under "frees once written" eight faults hold every slot for good.
     - high
     - A slot frees once its waiters have the result and its fill step has ended, written or not.
     - ``walks`` (eight concurrent guest faults, then traffic)
   * - R10
     - Bank clock gates closed during reset keep the synchronous resets of bank registers from acting.
     - high
     - The synchronized reset opens every clock gate. ``rst_n`` lasts 8 cycles.
     - four-state check after reset; ``resets`` (``rst_n`` in mid-traffic with fills pending)
   * - R11
     - ``rst_n`` alone with a read outstanding: a late response is taken as data of a new walk.
     - high
     - The L2 partner is reset by the same pin. The walker drops a response for a slot with nothing outstanding, and the bench's L2 model drops its reads on ``rst_n``.
     - ``resets``, ``walks`` (stray responses)
   * - R12
     - (a) A transfer completes in the two cycles before the reset synchronizer acts. (b) An op in the first cycle of ``ctx_valid`` is accepted in the old context.
     - medium
     - (a) The reset takes effect when its synchronizer asserts, and partners share the pin. (b) An op accepted before the context transfer uses the old context. Dispatch sends new-context ops after the transfer.
     - ``resets`` (each reset alone at its minimum length), ``context`` (an op in the first cycle of ``ctx_valid``)
   * - R13
     - The 6-cycle bound also failed under a full miss queue and an invalidation right after a hit op.
     - high
     - As R1 and R5, and the sweep starts only after the first groups of earlier ops have left GEN.
     - ``workload``, ``invalidate`` (invalidations right behind hit ops)
   * - R14
     - The floorplan holds at 62% only with about 9,000 um2 of cells.
     - medium
     - The arm minimums and the fallback are in the plan. The first placement measured the cell area (runs record).
     - floorplan check in CI
   * - R15
     - Bank 3 ended past the die edge, and banks 0 and 1 put their pins between M4 tracks.
     - low
     - Outline 264.384 by 190.08 um, macro origins on multiples of 2.16 um, bank 3 flush at x 214.944.
     - floorplan check in CI, sign-off macros check
   * - R16
     - The spare group listed a MUX2, which ASAP7 lacks.
     - low
     - AO22 with an inverter serves as the mux.
     - spare coverage check

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - ``inv_valid`` and ``req_ready`` are both registered, so an op can be accepted in the cycle after the invalidation's transfer and hit the entry that the sweep is about to remove, or make the sweep wait and break the 6-cycle bound.
     - high
     - A pending invalidation first drops ``req_ready``, and ``inv_ready`` rises only when ``req_ready`` is already low.
     - ``invalidate`` (invalidations right behind hit ops), pipeline model
   * - S2
     - A miss of an op accepted before the invalidation starts a walk between the transfer and the sweep, reads an old cache entry and, with no slot busy at the transfer, fills a stale translation in B too.
     - high
     - Walk starts and cache lookups are barred from the cycle in which ``inv_ready`` is high until the sweep ends, so no walk can start in the transfer cycle.
     - message model, ``invalidate`` (every kind against idle walkers)
   * - S3
     - A faulting walk writes nothing and makes no fill gap, so its beat waits for ever behind a stream of one-page hits.
     - high
     - A fill-return beat that waits 8 cycles asks for one idle GEN slot, which opens a hole at the port.
     - ``walks`` (eight concurrent guest faults while hits go on), ``stalls``
   * - S4
     - With the first acceptance rule, 8-page hit ops reach 800 pages per lane per 1,000 cycles.
     - medium
     - The acceptance rule simulates the next three GEN slots and accepts whenever a parked context will be free, which keeps GEN busy every cycle.
     - ``workload`` (4- and 8-page ops, ``hit_pages_per_kcycle``), pipeline model
   * - S5
     - After a reset of one domain alone, ``CTRL`` and its core shadow disagree, and ``presetn`` in mid-transfer changes data that the handshake holds.
     - medium
     - After ``rst_n`` the shadow is marked stale and sent again before ``req_ready`` rises. ``CTRL`` is cleared by ``presetn`` only after the request has been low for a cycle, and then sent to the core.
     - ``resets`` (each reset in each cycle of a ``CTRL`` transfer), four-state check
   * - S6
     - After one ``xlat_ready`` stall the output queue stays three beats deep under a stream of hits, and later ops break the 6-cycle bound with ``xlat_ready`` high.
     - medium
     - ``req_ready`` is low and parked groups wait while the group queue holds more than one beat, so the queue drains first.
     - ``stalls`` (one stall followed by a stream)

A stepping, open items
----------------------

These items were left after the A stepping passed sign-off in run 011. An item marked open has no covering test or run yet.

.. list-table::
   :header-rows: 1
   :widths: 14 32 30 24

   * - case
     - failing case
     - fix or answer
     - covering test or run
   * - planned size
     - The plan and the requirements gave about 80,000 placed cells. The block has 54,950 cells after synthesis and 66,093 placed standard cells with spares, plus 7,178 taps.
     - ``LANES`` is at its maximum of 4, and nothing is padded or cut. The plan gives the measured size with this reason, and the README shows both figures.
     - run 011 (size check: 54,774 cells without buffers and ties, at most 240,000)
   * - surviving mutants
     - Sign-off's mutants leave 2 of 30 (a bank 0 clock gate enable stuck at 1, bit 32 of a missed-page mask stuck at 0 in ``has_marks``) and 2 of 20 in control (the reset stuck at 1 in the logic of the walker's ``size_q``, ``report_load`` stuck at 1 for ``fill_write_q``). The bars are met.
     - An answer for each survivor, a new test or a reason why none can catch it, is still to be written in *Pigfish-VTU own checks*.
     - open
   * - protocol-model cases
     - *Pigfish-VTU protocol model* (Counterexamples and bench tests) lists 16 bench tests for its counterexamples and covers, each with the stepping it checks. The committed bench has two of them by name.
     - Each listed test becomes a directed case of the bench, run on the stepping that the table gives.
     - open
   * - hold margin
     - Run 011 leaves +7.6 ps of hold slack at FF. A flat timing run of the top reads hold inside a block 4 to 6 ps worse than the block alone, which leaves as little as 1.6 ps, and the B rewiring can take more.
     - The block keeps at least +6 ps at FF through the B respin, as the integration notes state.
     - run 011 for A. For B: open
   * - rows under the notch
     - The M5 translation pins stop the M5 straps, so the two rails below the notch get no vias. The VSS rail dropped 93 mV at a spare cell in run 008.
     - The two rows hold only taps, under placement blockages, and stay so. They cost 64.9 um2, 0.16% of the L (*Pigfish-VTU plan*, Power grid).
     - runs 009 and 011 (static drop 1.65% on VDD, 1.33% on VSS)
   * - names of the mutant bars
     - The README called the mutant and coverage bars "specification", but they are the sign-off command's own (85% of 30, 70% of 20 in control, 90% of lines and branches).
     - The README names the source of every bar: the locked limits, the requirements or the sign-off command.
     - none needed

B stepping change
-----------------

These are the cases of the B patch (fill suppression and ``PWC_MISS``) that the respin must keep. No bench run on the B RTL is recorded yet, so none is claimed below.

.. list-table::
   :header-rows: 1
   :widths: 14 32 30 24

   * - case
     - failing case
     - fix or answer
     - covering test or run
   * - writes gated at their source
     - The TLB fill enable feeds both the fill request and the end of the fill step. A flag that gated only the request at the bank would leave the fill step waiting for an acknowledge that never comes, and the slot would never free. A flag that ended the step but left the request would still write the fill.
     - The flag gates the TLB and cache fill enables themselves. A suppressed TLB fill and a suppressed cache fill each end their fill step at once, without a write.
     - ``msg_b`` and ``pipe_b`` with the models of 328fb22 (pass), and the B runs with the gating of TLB fills, of cache fills or of the fill gap taken out (each fails). Bench run on B: open
   * - a flag that must clear
     - Had the flag held walks through the walker's hold input, which also stops cache lookups, the walks in flight would stop at their next lookup, no slot would free and the flag would never clear.
     - The flag holds walk allocation only. Lookups go on, and the flag clears in the first cycle with no walk in flight.
     - ``msg_b`` and ``pipe_b`` with the models of 328fb22 (pass, the flag can always clear, and fails with its clearing taken out). Bench run on B: open
   * - shift hold of the new crossing
     - In shift, ``clk`` and ``pclk`` are one tester clock, and the ``pclk`` tree is shorter (114 to 116 ps against 242 to 259 ps at the ``clk`` port registers at SS). The new path from ``CTRL`` bit 7 to its core shadow bit is launched early and can fail hold.
     - The path takes its hold delay from spare buffers or from the route. No new cell is added.
     - B respin run record, open
   * - functions and spares in the netlist
     - The respin must build both functions from spare cells alone and leave the rest of the netlist as A has it.
     - Fill suppression takes one flop and about 10 gates, ``PWC_MISS`` one flop in each domain and about 6 gates. The rewiring maps the patch onto 36 placed spare cells of A. The counts of cells used and spares left in the routed netlist follow from the respin.
     - B respin run record, open

Fast grade
----------

The fast grade's plan and limits were checked before its layout started, against the budgets at 800 ps, at the limits and across mode changes, and the cases below were found. The fast grade's whole sign-off is run 019 (SIGNOFF PASS).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix or answer
     - covering test or run
   * - F1
     - The bank's fill and sweep write runs in one cycle from a tag macro's read through the compare and the way choice to the write enables of eight macros. It was the worst setup path of run 008's layout (bank 1, way 1 to way 3), reckoned at about 813 ps, so at 800 ps it would miss by about 40 ps, of which about 318 ps is macro delay, setup and clock spread that sizing cannot move.
     - high
     - Decide its closure before placement: the compare, the pseudo-LRU state and one enable driver per macro column at the tag pins, or a registered way choice as an RTL patch on the fast copy. Answer: neither was needed. On A's layout timed at 800 ps it misses by 3.1 ps at one endpoint, and after synthesis at 800 ps and the flow's repair it met without an RTL change.
     - runs 016 (+33.7 ps) and 017 (+35.7 ps), run 018 (not among the ten worst endpoints), run 019 (setup +37.4 ps, worst path in the splitter)
   * - F2
     - At 800 ps the macros draw about 13% more current, and the released grid then drops about 1.85% on VDD against the block's share of 1.65%. With the chip's 1.35% on VDD the rail would exceed 3%.
     - medium
     - The block keeps 1.65% per rail, and the grid over the SRAM columns is strengthened: macro straps every 1.35 um and core M6 straps of 0.544 um. Sign-off read 1.84% with the released grid on the first fast layout.
     - run 018 (solver estimate 1.48%), run 019 (ir passed, 1.49% VDD, 1.08% VSS)
   * - F3
     - Hold repaired only to zero slack at FF would leave nothing for the top's flat run, which reads the block's hold up to 6 ps worse, and more SLVT shortens the fast corner's paths.
     - medium
     - A goal of at least +6 ps (``hold_slack_ns``) in the fast limits, and a hold repair margin of 15 ps in the fast grade's settings. Repair to 10 ps left +6.7 ps.
     - runs 017 (+10.7 ps) and 018 (+8.2 ps), run 019 (goals passed, +9.0 ps at FF)
   * - F4
     - The released shift SDC bounds the resets at 900 ps, above the 800 ps limit on every ``set_max_delay``, and the bench runs the workload at 0.9 ns unless told otherwise, so the power figure and the drop would be taken at the wrong period. The released SDCs are committed views and cannot change.
     - medium
     - The fast grade has its own func and shift SDCs with 800 ps bounds, and its own design file with ``+period_ns=0.8`` on every bench run.
     - run 019 (sdc, power and ir passed, bench run at 0.8 ns)
   * - F5
     - A timing patch written into B's RTL copy would break B's equivalence, move its cell count off the record and be lost on the next rebuild of that copy.
     - high
     - The fast grade has its own RTL copy (``build/fast/rtl``), design file and build folder. B's are never touched.
     - A's and B's view manifests rebuilt byte for byte after the fast grade's flow changes (runs record 020), and the release runs of A and B at release 1.1, whose equivalence, record and rebuilt checks passed (runs record 021)

Compact derivative
------------------

The compact derivative's plan and limits were checked before its layout started, against the area goal, the floorplan check's rules, the released abstract and the grid, and the cases below were found. The reading found the following sound: the notch and grid arithmetic, the pin offsets on their tracks, the left edge's 308 pins in order with ``clk`` near the middle, the walk pins at 0.432 um, cell density and utilization against the floorplan check's cap, the GEN, credit and bank distances, the fill and sweep write, the port budgets, the drop estimate with the fast grade's grid, spares, scan and clock entry, and the modes and bounds of the limits. The request strip's single core M5 pair was left to be read in the solver.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix or answer
     - covering test or run
   * - C1
     - The first sketch's box of 252.288 by 179.28 um is 45,230.19 um2, over the draft goal of 45,230 um2, and that goal was not 10% below the released 50,254.1 um2, of which 90% is 45,228.7 um2. At the new width the last M7 and M9 straps of the released offsets overrun the right edge and are dropped, so the right side of bank 3's data column would be fed from one side only.
     - medium
     - The goal is at most 45,228 um2, and the width 251.856 um (45,152.7 um2). The upright straps start at x 4.728 um, set for the new width.
     - the ``die_area_um2`` goal of the compact limits and the floorplan check's outline size item (45,152.7 um2 against 45,228), the ir check and the solver's worst node (run 023 failed at 2.12% on the walk port's starved rails, fixed there; run 024 passed at 1.30% VDD and 0.86% VSS, 4.6 mV in the request strip and 7.5 mV at bank 3's data column)
   * - C2
     - The released rule puts macros 0 or at least 14 um from each other and from the edges. The sketch leaves 8.352 um between banks 2 and 3 and the notch's lower edge, and the abutted banks 0 and 1 leave 0.096 um diagonally between their aligned stack gaps, so the floorplan check's macro item gave 10 misses on the first compact database. Neither gap can follow the rule within the area goal.
     - medium
     - The rule is restated with its reason (*Pigfish-VTU plan*, Compact derivative), and the floorplan check changed with it and keeps its released verdicts. The output strip counts as 25 rows.
     - the floorplan check on the compact and released layouts (10 of 10 items passed on each), and its fault run, in which each of seven faults fails its own item on A's and the compact layout

Low-power derivative
--------------------

The low-power derivative's plan and limits were checked before its RTL was written, against ordinary operation, the limits, mode changes and the budgets, and the two cases below were found and fixed in the plan. The same reading corrected the split of the 60 mW of SRAM power above the limits' fixed figure (about 4 mW of it is macro leakage, so the clock pins take about 56 mW in the released parts and about 31 mW in the derivative) and the CMP estimate (about 570 ps, since a tag gate drives its four clock pins through a buffer). It found sound the serial read's order against the fill gap, the pseudo-LRU update, fill-return beats and miss marks from the registered hit mask, the worst return path kept free of the macro read, reset and the clearing sweep, the B fill rule, scan shift, the fixed macro power of 106 mW and hold on the gated macro clocks.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix or answer
     - covering test or run
   * - P1
     - The draft allowed a data stage of its own if MRG missed its time, at 6 cycles to the first translation. The released pipeline already takes 6 cycles when an op is accepted with one beat still queued after a one-cycle ``xlat_ready`` stall, since that beat stays ahead of the new op. With one more stage the op's first beat comes at cycle 7, and the locked testbench fails its bound of 6.
     - high
     - MRG closes within the five cycles. There is no extra stage, and time that MRG lacks is found in the placement of the crossbar against the data columns and in threshold choice.
     - the locked testbench on the low-power RTL, with the cycle count of every run equal to B's and the first page at 5 cycles (``+test=stalls`` and ``+test=review`` at 6 under stalls); the bench and gatesim checks of the whole sign-off, run 029 (SIGNOFF PASS), with the first page at 5 cycles
   * - P2
     - The draft opened only tag gates on an invalidation sweep. An invalidation by VMID or of all sweeps and clears the cache's two macros, which would then get no clock edge, so a later walk of that VMID would hit a stale guest-table entry and an op accepted after the invalidation would get a translation from before it.
     - high
     - An invalidation sweep opens every bank's tag gate and, for the kinds that name a VMID or all, the cache gate, and never a data gate. The cache gate's enable is the cache's own macro read or write enable.
     - the locked testbench's invalidation runs (``+test=invalidate``, ``+test=random``) on the low-power RTL and its netlists (run 029), and the macro clock edge check (*Pigfish-VTU own checks*, Macro clock edges), whose ``inv_vmid`` and ``inv_all`` scenarios count 128 and 64 cache edges
