Pigfish-VTU plan
================

Pigfish-VTU is the vector translation unit of one core of a 96-core virtualized server CPU. It takes one vector load or store op a cycle, finds the 4 KiB guest virtual pages that the op's elements touch, and translates them to host pages through a 2,048-entry combined TLB, an eight-walk nested walk sequencer and a 256-entry partial-walk cache. Ops that wait for walks are held in a 16-entry pending-vector table, which returns issue credits to vector dispatch. The block is one flat level, ``pigfish_vtu``, in ASAP7 at 1.11 GHz (900 ps) at the slow corner (SS, 0.63 V, 100 C), with 34 SRAM macros and 66,093 standard cells placed (runs record 011).

What the ports and registers do is specified in the interface note (*Pigfish-VTU interface*). This note is the plan of the implementation: structure, pipeline, memories, clocks, floorplan, power and test, with the sizes and margins derived.

Parameters
----------

``LANES`` is the number of lookup lanes and the only sizing parameter. The plan is 4, and 2 to 4 is accepted. It sets the pages translated per cycle, the width of the translation port and most of the logic in the splitter, the crossbars and the output queue. The first synthesis counted the cells at ``LANES = 4`` (see the runs record), so the block is built with 4 lanes.

We first planned about 80,000 placed cells, the estimate given in the scope of *Pigfish-VTU requirements*. The block is smaller than that. ``LANES`` is already at its maximum of 4, so no setting makes it larger, and we neither add logic to reach a cell count nor leave out any function. The measured size therefore stands. The figures below are those of runs record 011, whose layout is the signed-off A stepping.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - stage
     - standard cells
     - taps
   * - synthesis
     - 54,950
     - none
   * - placement
     - 63,927
     - 7,178
   * - final layout, spares included
     - 66,093
     - 7,178

The final layout holds 3,204 spare cells and 9,936 um2 of standard cells without taps. With the SRAMs that is 61.3% of the L, or 61.8% with the taps, against the 62% for which the outline was sized. Fillers are left out of every count.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - unit
     - module
     - contents
   * - page splitter
     - ``vtu_splitter``
     - request register, decode, page groups of up to ``LANES`` pages a cycle, two parked op contexts, the acceptance rule, the context and invalidation links, sweep and reset sequencing
   * - lane crossbars
     - ``vtu_lane_xbar``, ``vtu_return_xbar``
     - lane-to-bank request crossbar; bank-to-lane result crossbar with the permission check
   * - TLB bank (4)
     - ``vtu_tlb_bank``
     - 4 tag and 4 data macros, 4-way compare and way select, pseudo-LRU state in flops, fill probe and write, sweep, its clock gate
   * - output queue
     - ``vtu_xlat_out``
     - group queue, fill-return queue, port registers, remaining-page counters, credit register
   * - pending-vector table
     - ``vtu_pvt``
     - 16 op entries with missed-page masks and per-slot waits, walk allocation, fill-return beats
   * - walk sequencer
     - ``vtu_walker``
     - 8 walk slots, L2 read port, fault decode, splintering, TLB and cache fill requests
   * - partial-walk cache
     - ``vtu_pwc``
     - 2 macros of 64 words, 4 ways of 64 sets, pseudo-LRU
   * - registers
     - ``vtu_apb_regs``
     - APB4 slave in the ``pclk`` domain, control shadow and counter snapshot crossings, counters
   * - wrappers
     - ``vtu_sram_128x64``, ``vtu_sram_64x256``, ``vtu_clock_gate``, ``vtu_sync``
     - the only places where macros, clock gate cells and synchronizers are instantiated

Hit pipeline
------------

Cycle 0 is the cycle of acceptance.

.. list-table::
   :header-rows: 1
   :widths: 8 8 84

   * - cycle
     - stage
     - work
   * - 0
     - ACC
     - request register, pending-vector table entry taken from the entry offered this cycle
   * - 1
     - DEC
     - malformed check, page count ``P``, direction, stride multiples, the first group's pages; the entry is written and its remaining-page counter set to ``P``
   * - 2
     - GEN
     - group cut at the first repeated bank, lane-to-bank crossbar, macro address and enables of every addressed bank
   * - 3
     - CMP
     - macro read, compare of 4 ways, way select, bank result register, pseudo-LRU update
   * - 4
     - MRG
     - bank-to-lane crossbar, permission check, hits to the output queue, misses marked in the entry
   * - 5
     - OUT
     - translation beat on the port

The read, the 61-bit compare and the way select end in a register in the bank channel, so the longest lookup path is macro clock-to-data (218 ps, 240 ps with the 10% derate of the typical-only view) plus about 200 ps of compare and select. The permission check and the lane mux follow in MRG.

``P`` is found in DEC without address adders. For ``|stride|`` below 4096 it is ``((off + (count-1)|stride|) >> 12) + 1``, an 18-bit product and a 19-bit add. For larger strides it is the element count. The bank is page bit [1:0], so ``LANES`` consecutive pages fall in different banks and contiguous ops never conflict. For large strides GEN forms the group from precomputed stride multiples, cuts it at the first repeated bank and advances the op by the number of pages issued.

Acceptance and GEN order
~~~~~~~~~~~~~~~~~~~~~~~~

GEN has one slot a cycle, given in this order: the first group of the op in DEC, fill read and write slots, an idle slot asked for by the output queue, sweep slots, then parked groups, oldest first. An op whose first group leaves GEN with pages left parks in one of two contexts. Because a newly decoded op always takes GEN at acceptance+2, its first translation is on the port 5 cycles after acceptance, or 6 when a fill-return beat holds the port for one cycle.

``req_ready`` comes from a register, so it is computed a cycle ahead and cannot see whether an op is accepted in the cycle in which it is computed. It is raised for cycle ``t+1`` only when all of these hold at ``t``:

* no reset, clearing sweep, pending invalidation or context change, and the control shadow is loaded;
* the pending-vector table can offer an entry in ``t+1`` even if the one offered at ``t`` is taken;
* no fill gap or idle slot is pending, and the group queue holds at most one beat;
* simulating GEN slots ``t+1`` (the op in DEC), ``t+2`` (an op that may be accepted at ``t``, taken to have unlimited groups) and ``t+3`` (the new op), at most one other op still holds a parked context when the new op's first group leaves GEN. The op in DEC counts ``ceil(P / LANES)`` groups when its pages cannot share a bank (a stride below 4096 or an odd number of whole pages) and ``P`` groups otherwise, an upper bound that bank conflicts cannot exceed.

The last rule keeps GEN busy in every cycle for streams of ops of any length, where the simpler rule of the first plan (no parked groups left) lost a cycle in five on 8-page ops. A simulation of the rule over streams of 1 to 16 groups an op showed GEN in use every cycle, first groups always at acceptance+2 and no third parked op.

A stall on ``xlat_ready`` leaves beats in the group queue. While the queue holds more than one beat, ``req_ready`` is low and parked groups wait, so GEN idles and the queue drains before another op is accepted. An op accepted afterwards therefore meets an empty queue and keeps the 6-cycle bound.

Fill-return beats wait behind group beats. When one has waited 8 cycles, the output queue asks for one idle GEN slot, which drops ``req_ready`` for a cycle and opens a hole at the port three cycles later. A walk fault, which writes nothing and makes no fill gap, is therefore never starved by a stream of hits.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 20 8 26 46

   * - macro
     - count
     - use
     - word
   * - ``fakeram7_128x64``
     - 16
     - tag, bank b way w, set = page [8:2]
     - valid, global, guest mapping size (2 bits), VMID 16, ASID 16, guest page tag [35:9] 27 bits
   * - ``fakeram7_128x64``
     - 16
     - data, beside its tag macro
     - host page 36, guest read, write and user, host read and write, attributes 4
   * - ``fakeram7_64x256``
     - 2
     - partial-walk cache, set = guest-physical page [5:0]
     - two ways, each valid, VMID 16, guest-physical page tag [35:6] 30 bits, host page 36

The compare reads 61 stored bits: valid, global, the 27-bit tag, VMID and ASID, with ASID ignored for a global entry. Macros have no write mask, so a fill writes whole words, and a cache fill rewrites the other way of its word as it read it. The kit ships only empty stubs for both macros, so the project has its own behavioural models. The Liberty views are typical-only, so every macro instance carries a 10% derate, and figures that rest on them are estimates.

Miss, fill and invalidation
---------------------------

* MRG marks a missed page in its entry's missed-page mask. The table picks one marked page a cycle, recomputes its page number from the entry's address, stride and page index, and offers it to the walker, which joins it to an open slot walking the same page, gives it a free slot, or refuses it (the page stays marked). Misses never stop GEN.
* A slot reads the partial-walk cache for each guest table page, walks the host tables on a miss, and fills the cache. It has at most one read outstanding, and ``l2_rsp_ready`` is high from two cycles after the core reset ends until a reset next takes effect. A response for a slot with nothing outstanding is dropped.
* The walker decides walk faults only and keeps the merged permissions. Each waiter's own load, store and privilege check is made when its fill-return beat is built, as in MRG, so a load and a store that share a walk each get their own result.
* A finished walk keeps its result in its slot until every waiter has its beat and the fill step has ended: written, not written for a walk fault or ``FILL_DIS``, or (B stepping) suppressed.
* A fill drops ``req_ready`` for two cycles and uses the two GEN slots that this frees to read the set and write the way that holds the same page, else an invalid way, else the pseudo-LRU victim. A page is never held twice.
* A pending invalidation drops ``req_ready`` before ``inv_ready`` rises, so no op is accepted at or after its transfer until the sweep ends. From the cycle in which ``inv_ready`` is high until the sweep ends, no walk starts, no cache lookup is made and no fill is written, and at the transfer every busy slot closes to joining. The sweep starts once the first groups of the ops accepted before it have left GEN and covers the 128 sets of all four banks together, a read and a write cycle for each set (256 cycles), and the cache for the kinds all and VMID.
* A context change waits for all work to finish, as specified in the interface note.

The A stepping writes fills of walks begun before an invalidation after its sweep. This is the erratum of the interface note. The B stepping adds one flag, set when an invalidation transfers while any slot is busy or a cache fill waits, and cleared in the first cycle with neither. While it is set, TLB and cache fill writes are blocked and no walk is allocated, so the flag waits only for the walks begun before the invalidation. It holds allocation and not the walker's hold input, because that input also stops cache lookups, and the walks in flight would then never end.

The miss and invalidation protocol was model-checked before the table and walker RTL was written (*Pigfish-VTU protocol model*).

Clocks and resets
-----------------

* ``clk`` drives everything but the APB registers. ``pclk`` drives the APB side of ``vtu_apb_regs`` only. The two are asynchronous.
* ``CTRL`` crosses to a core shadow by a four-phase handshake whose data is the ``CTRL`` register itself, held because a write waits while a transfer runs. The counters cross back as snapshots by a second four-phase handshake, copied into ``pclk`` registers when the synchronized acknowledge rises. Both are qualified by two-flop synchronizers. Their paths are bounded by ``set_max_delay`` of one core period.
* Every flop has a synchronous reset or none, because ASAP7 has no scan flop with an asynchronous reset. Each reset pin feeds a two-flop synchronizer in its own domain, and nothing else. The synchronized core reset also opens every clock gate, so registers behind a gate see their reset.
* ``rst_n`` must be low for 8 ``clk`` cycles: 2 for the synchronizer, 1 for the gate enable, 1 for the reset edge, and margin for the L2 and dispatch partners reset by the same pin. ``presetn`` must be low for 4 ``pclk`` cycles: 2 for the synchronizer and 2 for the request flop to fall before ``CTRL`` is cleared, so that ``CTRL`` never changes while the core may sample it.
* Each TLB bank, its registers and its 8 macros sit behind one clock gate, enabled while the bank is addressed in GEN and while its CMP and MRG stages are busy, during fills, sweeps and the synchronized reset. The gate's test enable is ``scan_en``. Macro enables are forced off while ``scan_en`` is high, so shift never writes a macro.
* In ``shift`` mode ``clk`` and ``pclk`` both carry the 10 ns tester clock, in phase. Chains that change domain get a lockup latch.

Floorplan
---------

The outline is an L in a bounding box of 264.384 by 190.08 um (1.39:1), with the top-right corner from (144.288, 105.84) notched out for the core's load-store queue. The notch is 120.096 by 84.24 um, 20.1% of the box. The die is the bounding box. The notch has no rows, a hard placement blockage and routing blockages on every layer, and the grid stops at its edges.

.. list-table:: Area at the start
   :header-rows: 1
   :widths: 60 40

   * - item
     - um2
   * - bounding box 264.384 x 190.08
     - 50,254
   * - notch 120.096 x 84.24
     - 10,117
   * - L outline
     - 40,137
   * - 32 macros of 16.72 x 21.6
     - 11,557
   * - 2 macros of 33.25 x 46.8
     - 3,112
   * - standard cells at 62% utilization (0.62 x 40,137 - 14,669)
     - 10,216

* A bank block is a column of its 4 tag macros, flipped so that their pins face right, a 16 um channel, and a column of its 4 data macros facing left: 49.44 by 86.688 um. The compare, way select, result register and pseudo-LRU state sit in the channel, within 8 um of every macro pin.
* Banks 0 and 1 hang from the top edge of the left part (x 15.12 and 79.49, y 103.68 to 190.08). Banks 2 and 3 sit in the bottom-right corner (x 150.55 and 214.944, y 0 to 86.688), bank 3 flush with the right edge. Their channels lie 80 to 160 um from the inner corner, which sets the GEN and MRG wire budgets below.
* Macro origins sit on multiples of 0.048 um in y, the M4 pitch, so every macro pin lies on an M4 track. Macros use only N and FN orientation. Macros sit flush with an edge or at least 14 um from it and from each other, because narrower rows get no taps. The one exception is the stack of four macros in a bank column, which keeps a gap of 0.096 um (two M4 pitches) under a placement blockage, because the lowest read pin of a macro abutting the one below broke the wide-metal M4 spacing (runs record 006). A bank block is then 86.688 um high.
* The two cache macros face each other across a 16 um channel in the bottom-left corner (x 0 to 82.5, y 0 to 46.8). The walk pins take x 85 to 146 of the bottom edge. The plan put the walker above them, but the placer, which has no fence, put the walker's slots above the cache (x 13 to 56 um) and the pending-vector table above the walk pins (x 82.5 to 150 um), and timing closed so (runs record 008). The B-stepping spares sit beside the walker where it is placed.
* The splitter, crossbars, table, output queue and credit register sit around the notch's inner corner, where the request and translation pins are. The request register and DEC fill the 15.36 um gap between bank 1 and the request pins, and the output registers the 19.152 um strip between banks 2 and 3 and the translation pins. The APB, context and invalidation registers sit along the left edge above the cache, whose pins take y 47 to 190 of that edge.
* The top arm must be at least 141 um wide (two bank blocks and three 14 um gaps) and the bottom-right arm at least 106 um high (a bank block and the output strip). At 62%, 1.4:1 and a fifth notched this holds with about 9,000 um2 of standard cells or more. The outline is recomputed from the placed cell area of the frozen RTL and then frozen.

Power grid
----------

The grid is a mesh from the M1 and M2 rails up to M8 and M9, and the M8 and M9 straps are the block's supply pins. Signals use M1 to M7, so M8 and M9 carry nothing else.

.. list-table:: Straps, each a VDD and a VSS strap per pitch
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - area
   * - M1, M2
     - across
     - 0.018
     - every row
     - rows
   * - M5
     - up
     - 0.12
     - 10.8
     - core
   * - M5
     - up
     - 0.12
     - 2.7
     - over each SRAM
   * - M6
     - across
     - 0.288
     - 10.8
     - core
   * - M7
     - up
     - 0.544
     - 10.8
     - core
   * - M8
     - across
     - 1.6
     - 10.8
     - core
   * - M9
     - up
     - 1.6
     - 10.8
     - core, supply pins

The static drop limit is 3% per rail with 3 mW for each ``128x64`` and 5 mW for each ``64x256`` macro, fed from the block's supply pins as chip integration feeds them. At the 0.7 V of sign-off's typical corner that is 21 mV. Sign-off puts the block at 192 mW, of which the SRAMs take 168 mW, so the drop is set by the path from M9 down to the macros' M4 bars and not by the rails.

* Every M9 strap is a pin, so the M9 pitch sets how finely chip integration feeds the block. At 10.8 um each net has 24 or 25 pins spread over the whole L, and every 16.72 um macro lies under at least one M9 strap of each net.
* M6 and M8 both run across, so M6 reaches M8 only through M7. With M7 straps of each net every 10.8 um, no point of an M6 strap is more than 5.4 um from one. They take about 12% of the M7 tracks.
* The SRAMs' supply pins are M4 bars 0.096 um wide across the macro, which carry little current sideways. The macro grid's M5 straps every 2.7 um give each bar 6 vias per net on a ``128x64`` and 12 on a ``64x256``, and no bar carries current more than 1.35 um. With their wide-metal spacing they take about a fifth of the M5 tracks over the SRAMs.
* The translation pins on M5 lie along the notch's lower edge, and the grid stops the M5 straps short of them (at y 105.05 um for VDD and 105.32 um for VSS). The two rails below the edge, at 105.57 and 105.84 um, therefore have no vias between x 144.3 and 264.4 um and are fed only along their 0.018 um width from the top arm. The two rows that use these rails hold only their 10 taps, under placement blockages (runs record 009).
* We leave these rows empty. Two rows of 0.27 um under the notch's width of 120.096 um are 2 x 0.27 x 120.096 = 64.9 um2, which is 0.16% of the L's 40,137 um2 and 0.65% of the 9,936 um2 of standard cells. The L keeps 61.3% utilization with them empty, so the cost stands.

Timing budgets
--------------

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - path, SS with derates
     - estimate
   * - GEN: register, group cut, crossbar, 150 um to a bank, 8 macro inputs, setup 50
     - about 450 ps
   * - CMP: macro clock to data 240, compare 120, way select 40, setup
     - about 480 ps
   * - MRG: 160 um from a bank, lane mux, permission check
     - about 300 ps
   * - ``xlat_ready`` after its 405 ps budget: output register load enables and freed-entry count
     - 468 ps
   * - ``l2_req_ready`` after its 495 ps budget: walker request register enable
     - 378 ps
   * - ``disp_credit`` from the corner register to the left-edge pin after its 450 ps budget
     - 423 ps
   * - cycle after 27 ps of setup uncertainty
     - 873 ps

Test and spares
---------------

* Full scan, 16 chains balanced within 10 flops, stitched by location after the first global placement, with ``scan_in``, ``scan_out`` and ``scan_en`` declared in the RTL. No chain ends on a synchronizer's first stage. ``scan_en`` gets its own buffer tree.
* Spare groups on a grid whose pitch keeps every row site within 25 um of a group, together at least 3% of standard-cell area. A group holds NAND2, NOR2, inverters, AOI22, OAI22, AO22 (with an inverter it serves as a mux, because the library has no MUX2), XOR2 and a buffer, with tied inputs. Spare scan flops of both domains sit on clock leaves of their domain and on the chains, with D tied. The core spares for the B stepping sit on ungated ``clk`` leaves beside the walker and the control shadow, and the ``pclk`` spares in the APB region.

B stepping
----------

Both changes are made with spares and metal only. Their RTL is a patch in ``eco/`` that make applies to a copy of the A RTL, and the layout change is a stage that rewires spares on the routed A database (``flow/respin.tcl``), driven by a hand-written rewiring file (``eco/rewire_b.tcl``) that names each spare, the pins it joins and the pins of the A netlist that move. The base layers of the two GDS files must be equal.

Synthesis kept only register names, so the terms of the patch were found in the A netlist as nets. Where a term had no net of its own, it was built from nets that do exist, and where the A logic reads a register in one place only, the register's output was gated there:

* ``any_slot_busy`` has no net. The A netlist holds the free flags of slots 1, 2, 3 and 6, of slots 4, 5 and 7, and of slot 0 (AND gates of the step registers' outputs), and the inverted cache-fill pending flag, so two NAND2 and a NOR2 give ``walk_idle``.
* The flag's next state, ``any_slot_busy && (inv_accept || fill_block_q)``, is one AOI22 from ``walk_idle`` and the inverted outputs of ``inv_accept`` and of the flag itself. The flag is a spare ``clk`` scan flop, which has only QN, so one inverter gives the flag's true value.
* The allocation grant, the refusal that puts a page back in its mask and the start of a slot all take ``alloc_valid && !walk_hold`` from one NOR2 of the A netlist. Its hold input becomes ``walk_hold || fill_block_q`` through one NAND2.
* ``fill_write_q`` is read once outside its own hold path, in the TLB fill enable, which also ends the fill step. That one input takes ``fill_write_q && !fill_block_q`` (one NOR2), so a suppressed fill ends its step without a write.
* The cache's fill acceptance (valid and ready) is one AND4 net. Its complement goes to the cache (one NAND2 and one inverter gate it), and the pending flag's hold term takes ``!accepted && !fill_block_q`` (one NOR2), so a suppressed cache fill ends its step at once. The cache's lookup grant, which waits on the fill's valid, takes ``!(pending && !fill_block_q)`` from an AOI22 used as a NAND2.
* ``PWC_MISS`` gates the hit register's output: every functional load of its QN moves to ``!hit || miss`` (an AO22 with paired inputs and one inverter).
* CTRL bit 7 is a spare ``pclk`` flop. Its load enable and the inverted APB reset are nets of the A netlist, so one NAND2, an inverter on ``apb_pwdata[7]`` and one OAI22 form its next state. Reading it back takes two NOR2, a NAND2 and an OAI22 in front of ``read_data_q[7]``.
* The shadow bit is a spare ``clk`` flop. The A netlist's shadow load enable and its complement (without ``rst``) feed one OAI22 mux, and an inverter and a NOR2 add ``rst``.

In all, 35 spare gates and three spare flops are used (runs record 012 lists each with its place). The nearest groups held the gates, and no group ran short: each group holds two of each gate, four inverters and two buffers.

.. list-table:: Spares of the B stepping
   :header-rows: 1

   * - Change
     - Gates and flops
     - Spare groups (place)
     - Farthest cell joined
   * - Fill suppression, grant, TLB and cache fill
     - 4 NAND2, 2 AOI22 (one as a NAND2), 3 NOR2, 2 INV, 1 flop
     - 57, 58, 59 and 76 (x 35 to 79 um, y 63 to 78 um), walker flop 0
     - 51 um
   * - Forced cache miss
     - 1 INV, 1 AO22
     - 41 (x 35.3 um, y 50.0 um)
     - 39 um
   * - CTRL bit 7, read-back and shadow
     - 2 NAND2, 3 NOR2, 3 OAI22, 8 INV, 2 XOR2 as buffers, 4 BUFx2, 2 flops
     - 71 and 72 (x 6.5 to 21.5 um, y 78.6 to 79.4 um), APB flop 0, shadow flop 0
     - 30 um (52 um to the flops' scan neighbours)

In shift mode ``clk`` and ``pclk`` are one tester clock, and the ``pclk`` tree is the shorter at FF, so the new path from CTRL bit 7 to its shadow needs hold delay that no new cell may give. On A, the same path from ``FILL_DIS`` reads +43.9 ps at FF in shift with seven hold buffers, and about -49 ps without them. The B path takes an XOR2 with one input on its tie, three spare buffers and two inverter pairs, with the wire between groups 71 and 72, and reads +23.6 ps. The path from ``apb_pwdata[7]``, which has no input register, takes a spare buffer first, as every port has one, then an XOR2 with one input on its tie and an inverter pair, and reads +25.9 ps.

Fast grade
----------

The fast grade (``pigfish_vtu_fast``) is the unit for the core's faster speed grade. It has the B stepping's function, laid out anew for an 800 ps ``clk`` (1.25 GHz) at SS. It is a new base-layer build and not a respin, so cells may be placed and sized freely. The A and B steppings stay as released at 900 ps. The fast grade has its own RTL copy (``build/fast/rtl``, the frozen RTL with the B patch), design file, constraints and build folder, so B's synthesis, bench and equivalence never read them, and its bench runs B's list at 0.8 ns. The outline, pins, layers, SLVT cap, scan and spare rules are A's, so the chip can take either part.

The layout keeps A's floorplan, macro and pin placement, clock tree settings, and scan and spare scripts. It differs from A in its constraints, synthesis at 800 ps, a hold repair margin of 15 ps and a stronger grid over the SRAM columns.

Budgets at 800 ps
~~~~~~~~~~~~~~~~~

Setup and hold uncertainty (27 and 8 ps), on-chip variation and the 10% derate of the SRAM views are A's. ``pclk`` and scan shift stay at 10 ns. Each port budget keeps its share of the period, which is 45% for the request and translation links, 40% for context, invalidation and scan, 50% for the dispatch credit and 55% for the L2 walk port. Every ``set_max_delay`` bound, on resets and crossings in both modes, is one core period.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - path or budget, SS with derates
     - 900 ps
     - 800 ps
   * - cycle after 27 ps of setup uncertainty
     - 873 ps
     - 773 ps
   * - request and translation links
     - 405 ps
     - 360 ps
   * - context, invalidation and scan
     - 360 ps
     - 320 ps
   * - dispatch credit
     - 450 ps
     - 400 ps
   * - L2 walk port
     - 495 ps
     - 440 ps
   * - APB, of ``pclk``
     - 4 ns
     - 4 ns
   * - resets and crossings, ``set_max_delay``
     - 900 ps
     - 800 ps
   * - CMP, about 480 ps: left for wire and skew
     - 393 ps
     - 293 ps
   * - ``xlat_ready`` after its budget
     - 468 ps
     - 413 ps
   * - ``l2_req_ready`` after its budget
     - 378 ps
     - 333 ps
   * - ``disp_credit`` from the corner register after its budget
     - 423 ps
     - 373 ps

``l2_req_ready`` keeps +70.8 ps on the first fast layout and +74.2 ps on A's layout timed at 800 ps (runs record 016). Its register sees the clock about 40 ps before the reference pin from which the budget counts.

Fill and sweep write
~~~~~~~~~~~~~~~~~~~~

The fill and sweep write runs in one cycle from a tag macro's read data through the compare and the way choice (same page, invalid way, pseudo-LRU victim) to ``we_in`` of the bank's eight macros. It was the worst setup path of run 008's layout (bank 1, way 1 to way 3), which the review of this plan reckoned at about 813 ps, so at 800 ps it was expected to miss by about 40 ps, of which about 318 ps is macro delay, setup and clock spread that sizing cannot move. Two cures were held ready, to be chosen before placement: the compare, the pseudo-LRU state and one write-enable driver per macro column placed at the tag pins, or a registered way choice as an RTL patch on the fast copy, at the cost of one more GEN slot per fill.

Neither was needed, and the fast grade's RTL is B's without a timing patch. On A's layout timed at 800 ps the path misses by 3.1 ps at one of 32 endpoints. Synthesis at 800 ps shortens it by 54 ps (13 stages instead of 16), and with the flow's repair it met at +33.7 ps by the flow's reports in the first fast run (runs record 016). It was the worst path of run 017 at +35.7 ps and is not among the ten worst endpoints of run 018. The output queue's flags and page counters, which missed by up to 36.8 ps on A's layout at 800 ps, closed the same way. These slacks rest on the typical-only SRAM views and are estimates.

Thresholds and clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis at 800 ps gives 7.5% SLVT cells, against 4.8% for A at 900 ps. Repair at placement raises the share to 11 to 14%, and repair after the tree brings it back down. The final layouts of runs 016 to 018 hold 4.09%, 4.00% and 3.95% (A 3.05%). The flow stops any step that leaves more than 25%.

The clock tree is built with A's settings. The fast grade's tree is 22 to 28 ps longer than A's at SS (runs record 016), and setup closed with it.

Hold margin
~~~~~~~~~~~

The fast limits ask for at least +6 ps of hold at FF in both modes, because the top's flat run reads the block's hold up to 6 ps worse and more SLVT shortens the fast corner's paths. The flow repairs hold on global-route parasitics, and the final extraction took 3.3 to 6.8 ps off the repaired figure in runs 016 to 018. With A's margin of 10 ps the first fast layout ended at +6.7 ps, and on A sign-off read 0.2 ps below the flow. We therefore repair the fast grade's hold to 15 ps. It ended at +10.7 ps in run 017 and +8.2 ps in run 018, at a cost of about 1,400 hold buffers and 100 um2 of cells.

Power grid
~~~~~~~~~~

.. list-table:: Straps, each a VDD and a VSS strap per pitch
   :header-rows: 1

   * - layer
     - direction
     - A and B (um)
     - fast grade (um)
   * - M1, M2
     - across
     - 0.018, every row
     - as A
   * - M5, core
     - up
     - 0.12 every 10.8
     - as A
   * - M5, over each SRAM
     - up
     - 0.12 every 2.7
     - 0.12 every 1.35
   * - M6
     - across
     - 0.288, 0.096 apart, every 10.8
     - 0.544, 0.288 apart, every 10.8
   * - M7
     - up
     - 0.544, 0.288 apart, every 10.8
     - as A
   * - M8, M9
     - across, up
     - 1.6 every 10.8
     - as A

The fast limits scale macro power with the clock to 3.4 mW for each ``128x64`` and 5.7 mW for each ``64x256`` macro. The static drop grows with the current, so the released grid's 1.65% becomes about 1.65% x 900/800 = 1.86%. The chip's grid keeps 1.35% of the 3% budget on VDD with A, and the block stays at 1.65% per rail so that the chip keeps the same 1.35% with either part. On the first fast layout sign-off read 1.84% on VDD (12.9 mV at the way 3 tag macro of bank 1) and 1.18% on VSS (runs record 018).

A macro's current comes down the M7 straps, runs along a core M6 strap for up to 5.4 um to the macro grid's M5 straps, and then along the 0.096 um M4 bars inside the macro. Both parts were strengthened:

* Macro straps every 1.35 um give each bar twice the vias, and no bar carries current for more than about 0.68 um. Alone they bring the drop to 1.59%.
* Core M6 straps of 0.544 um, the widest entry of the M6 width table in the technology LEF, take the width and spacing of the M7 straps. M6 straps of 0.576 um alone gave 1.52%, but that width lies off the table.
* Together they give 1.49% on the first fast layout (ranked with the M6 straps 0.096 um apart) and 1.48% on run 018's own layout, an estimate with the first layout's instance power.

Wider macro straps (0.216 um, 1.64%) did less. M7 straps of 0.8 um gave 1.49% but lie off the M7 width table. M6 straps added to the macro grid replace the core's M6 straps over the macros and raised the drop to 3.11%. The new straps take 6.5% of the M5 and 6.1% of the M6 routing resources, and global routing of run 018 ended without overflow.

Compact derivative
------------------

The compact derivative (``pigfish_vtu_compact``) is the unit for the next core, which has a smaller slot for it. The load-store queue keeps its size, so the notch stays 120.096 by 84.24 um, and the chip takes back 10% of the block's area. The derivative is a new base-layer build of the B function at 1.11 GHz in a smaller L, and the area comes back through the floorplan alone. The A and B steppings and the fast grade do not change, and their view manifests keep checking that.

Function and timing are B's. The derivative reads B's patched RTL copy as make builds it and never writes it. It has its own design file with B's bench list at 0.9 ns, and A's mode SDCs are used unchanged. A path that placement, sizing, threshold choice and floorplan could not meet would get an RTL patch on a compact copy of its own, reviewed like any change of architecture. None was needed. The first layout met setup with +52.6 ps by the flow's reports (runs record 022), and the current layout, with the grid changes described under Power grid below, meets it with +49.5 ps (run 024).

.. image:: layout_compact.png
   :width: 480
   :alt: routed layout of the compact derivative

The picture shows the routed first compact layout of runs record 022 (``make layout-picture-compact``).

Outline
~~~~~~~

The compact limits cap the box at 45,228 um2, which is 90% of the released 50,254.1 um2 rounded down. The aspect ratio must lie between 1.3 and 1.5, with the notch at the top-right corner. As in the released floorplan, the height is a multiple of 2.16 um and the width a multiple of 0.432 um. The notch's inner corner must also lie on a row boundary and on the M4 pitch, so that the request pins keep their tracks relative to it.

The box is 251.856 by 179.28 um (1.40:1, 45,152.7 um2). The height is 83 steps of 2.16 um, which puts the notch's lower edge at y 95.04 um, the top of 352 rows of 0.27 um, and leaves 8.352 um above the bottom bank blocks of 86.688 um. The width is 583 steps of 0.432 um, the widest within the goal at this height, because 584 steps give 45,230.2 um2. The inner corner is at (131.76, 95.04), on the M4 pitch, and the L is 35,035.9 um2.

* Banks 0 and 1 hang from the top edge back to back (x 15.12 to 114.0 um). The top arm is 131.76 um wide, less than the 141 um that two bank blocks and three 14 um gaps need. Abutted, they leave a request strip of 17.76 um up to the request pins, above the 14 um that taps need.
* Banks 2 and 3 keep their gap of 14.952 um, with bank 3 flush with the right edge (x 138.024 and 202.416 um). Between them and the translation pins lie 8.352 um, which is 25 rows (6.75 um) after the 1 um halo and the two tap-only rows under the notch's lower edge.
* The cache stays in the bottom-left corner (x 0 to 82.5, y 0 to 46.8).

.. list-table:: Released and compact floorplans
   :header-rows: 1
   :widths: 40 20 20 20

   * - item
     - A (run 011)
     - compact, first layout (run 022)
     - compact, current layout (run 024)
   * - bounding box
     - 264.384 x 190.08 um, 50,254.1 um2
     - 251.856 x 179.28 um, 45,152.7 um2
     - as run 022
   * - notch's inner corner
     - (144.288, 105.84)
     - (131.76, 95.04)
     - as run 022
   * - L
     - 40,137 um2
     - 35,035.9 um2
     - as run 022
   * - macros, 14,669 um2, share of the L
     - 36.5%
     - 41.9%
     - as run 022
   * - utilization of the L with 10,000 um2 of cells and taps
     - 61.5%
     - 70.4%
     - as run 022
   * - placed utilization of the L (floorplan check)
     - 61.2%
     - 70.1%
     - 70.2%
   * - final utilization of the L
     - 61.8%
     - 71.1%
     - 71.2%
   * - standard-cell area without taps, placed and final
     - 9,700.4 and 9,935.9 um2
     - 9,702.5 and 10,050.8 um2
     - 9,736.8 and 10,103.1 um2
   * - taps
     - 7,178
     - 6,248
     - 6,248
   * - rows left by macros, halos and stack gaps
     - 23,690 um2
     - 18,773 um2
     - 18,773 um2
   * - final cells and taps over those rows
     - 42.8%
     - 54.5%
     - 54.8%
   * - top arm
     - 144.288 um, banks 14.928 um apart
     - 131.76 um, banks abutted
     - as run 022
   * - request strip
     - 15.36 um
     - 17.76 um
     - as run 022
   * - rows between banks 2 and 3 and the translation pins
     - 65
     - 25 (6.75 um)
     - as run 022
   * - left edge above the cache
     - 143.3 um
     - 132.5 um
     - as run 022
   * - 120 walk pins between the cache and bank 2
     - 57.6 um at 0.48 um in 68.1 um
     - 51.8 um at 0.432 um in 55.5 um
     - as run 022
   * - bank channels from the inner corner, along x and y to their centres
     - 81 to 158 um
     - 83 to 147 um
     - as run 022

The row areas are those of the floorplan logs, 1,624,829 and 1,287,616 sites of 0.054 by 0.27 um after the rows were cut at the macros. The floorplan check holds a fixed outline's starting utilization (cells without taps and spares, with the macros) to at most 72% of the L. The compact started at 68.6% in run 022 and at 68.7% in run 024.

Pins
~~~~

Every port keeps its edge, its order and its layer. The request and translation pins keep their offsets from the notch's inner corner, and the floorplan check compares them with the released abstract, so the load-store queue meets the same pins. Two groups are spaced anew, and their exact places are in the integration notes (*Pigfish-VTU integration notes*, Compact derivative).

* The walk port's 120 pins take 57.6 um at the released pitch of 0.48 um, more than the 55.5 um between the cache (x 82.5) and bank 2 (x 138.024). At 0.432 um they take 51.8 um, centred from x 84.54 um.
* The left edge holds 308 pins, which take about 116 um at the released pitches, in the 132.5 um above the cache. The APB pins close up to 0.288 um, so that scan and reset still end below the clock at the middle of the edge (y 89.6 um). The credit pins stay between the clock and the context pins, nearer to bank 0 than on A.

Macro spacing
~~~~~~~~~~~~~

The released rule puts macros 0 or at least 14 um from each other and from the edges, because row pieces narrower than 14 um get no taps. Neither the output strip nor the abutted top banks can follow it within the area goal, so the rule is restated by direction:

* Across the rows (along x), a gap between two objects that cut a common row, macro to macro or macro to an edge, is 0 or at least 14 um.
* Along y, a gap needs only one whole row beyond the 1 um halos, because its rows run on past the macros.
* Two abutted columns whose stack gaps line up form one blocked gap. Bank 0's data column and bank 1's tag column abut in this way, and their macros form 6 diagonal pairs 0.096 um apart.

The floorplan check changed with the rule, and its verdicts on the released layouts stay.

Output queue and congestion
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The output registers lose most of their strip, so the output queue moves toward the inner corner and into the gap between banks 2 and 3. The return side and the output flags were the released part's worst setup paths, and the translation links keep their 405 ps budgets. The placement was left to the timing-driven placer, with no fence or region. In run 022 the output queue's registers fill the 25-row strip above banks 2 and 3, the gap between them, the upper part of both banks' channels and the corner region left of bank 2 (x about 107 to 138 um, y about 60 to 95 um). The return side to the page counters (``u_return_xbar.mrg_stage`` to ``u_xlat_out.remaining``) is the worst placed path of run 022, at +38.1 ps. After the clock tree and repair it is no longer among the ten worst endpoints, and the final worst path of run 022 lies in the pending-vector table (``u_pvt.offset_vaddr_q[0]`` to ``u_pvt.alloc_vpn_q[35]``, +52.6 ps).

The current layout's place report (run 024) gives no cell locations, so the queue's placement above is run 022's and was not checked on it. Its timing story holds only in part. The three worst placed paths still end at the page counters, but the worst two start at the output queue's own group count (``u_xlat_out.group_count[2]`` to ``u_xlat_out.remaining[1][6]``, +50.7 ps), and the return side comes third, at +53.7 ps. After the clock tree and repair, the return side (``u_return_xbar.mrg_stage[41]`` to ``u_xlat_out.remaining[13][6]``) is the final worst path of run 024, at +49.5 ps.

The central channels carry the crossbars at the density of the free rows given in the floorplan table above, and over the macros only M5 to M7 are free for signals. Congestion was therefore judged at global route, before timing. No layer overflowed, and detailed routing ended without violations, in both runs.

.. list-table:: Global route usage by layer
   :header-rows: 1
   :widths: 16 28 28 28

   * - layer
     - A (run 011)
     - compact, first layout (run 022)
     - compact, current layout (run 024)
   * - M2
     - 9.6%
     - 12.9%
     - 13.3%
   * - M3
     - 18.6%
     - 23.4%
     - 24.6%
   * - M4
     - 21.3%
     - 25.3%
     - 26.1%
   * - M5
     - 12.0%
     - 14.8%
     - 15.3%
   * - M6
     - 17.5%
     - 21.1%
     - 21.5%
   * - M7
     - 11.1%
     - 13.4%
     - 14.2%
   * - all
     - 15.0%
     - 18.5%
     - 19.2%

The router puts 1.8% of the die above what detailed routing can fill in run 022 and 1.7% in run 024, against 0.4% on A. The tightest area of run 024, at 120% of what detailed routing can fill, lies at (216.6, 65.0) to (218.9, 67.3) um, over bank 3's tag column.

Power grid
~~~~~~~~~~

Macros cover 41.9% of the L instead of 36.5%, so the fast grade's grid over the SRAM columns is the starting point for the block's 1.65% of drop. Its macro straps come every 1.35 um and its core M6 straps are 0.544 um wide at 0.288 um spacing (Fast grade, Power grid). The macro power is the released 3 and 5 mW.

At a width of 251.856 um the released offset of 2.7 um would put the last M7 and M9 straps past the right edge, where they are dropped, and bank 3's data column (x 235.136 to 251.856 um) would be fed from one side. The upright straps (M5 in the core, M7 and M9) therefore start at x 4.728 um. Their 23 pairs every 10.8 um end with the VSS strap at x 242.328 um and the VDD strap at 245.528 um, and every strap lies inside the die. The straps across (M6 and M8) keep their offset of 2.7 um.

The request strip held a single core M5 pair (x 123.5 um) between bank 1's data column and the request pins. The gap between banks 0 and 1 held the fast grade's worst node (runs record 018), so the solver's figures are read in this strip.

The first compact layout dropped 14.9 mV (2.12%) on VDD and 12.1 mV (1.73%) on VSS (runs record 023). Two causes, and their fixes:

* The walk pins stand on M5 every 0.432 um, closer than the 0.48 um at which a core M5 strap pair fits between two pins with the M5 spacing to both. Every core strap above the walk port then stops short of the two lowest rails, which get no via between the cache and bank 2. The two rows that draw from them are kept free of cells, as under the translation pins. On A the walk pins stand 0.48 um apart and the rule changes nothing.
* The logic of the first layout is denser than on the released part (54% of the free rows against 43%), and a rail carried a row's current up to 5.4 um to the next core M5 strap. The compact core M5 straps come every 5.4 um instead of 10.8 um, which quarters that part of the drop and takes another 2.9% of the M5 tracks outside the macros.

With both, the solver put the compact at 9.1 mV (1.30%) on VDD and 5.1 mV (0.73%) on VSS with the first layout's instance power, 3.8 mV in the request strip and 7.5 mV at bank 3's data column. Sign-off of the current layout (run 024), with its own instance power, reads 9.1 mV (1.30%) on VDD at bank 0's way 3 data macro and 6 mV (0.86%) on VSS at a leaf clock buffer in the gap between banks 2 and 3.

Limits, test and CI
~~~~~~~~~~~~~~~~~~~

* Hold at FF keeps at least +6 ps, with a hold repair margin of 15 ps as for the fast grade. Run 022 ended at +12.6 ps and run 024 at +11.9 ps by the flow's reports.
* The block keeps 1.65% of static drop per rail with the released macro power, so that the chip's share of 1.35% holds for every part.
* The SLVT cap, the routing layers, the scan chains and the spare rules are the released ones. Run 022 holds 6.01% SLVT cells, 16 chains of 760 or 761 flops with 8 lockup latches, and 180 spare groups with 3.73% of the cell area. Run 024 holds 2.72% SLVT cells, 16 chains of 760 or 761 flops with 5 lockup latches, and 180 spare groups whose free cells make 3.44% of the final cell area by the spares check.
* CI runs the compact flow through detailed routing with its equivalence check, early sign-off and floorplan check. ``make signoff`` adds the compact level, and its views go to ``views/compact`` with a manifest that a rebuild must match.

Low-power derivative
--------------------

The low-power derivative (``pigfish_vtu_lp``) gives the chip power back with the B function, in the compact outline and at 1.11 GHz. In the released parts a bank's eight macros sit behind the bank gate, which stays open for GEN, CMP and MRG, so a hit stream clocks all 32 TLB macros in every cycle although only the hit way's data word is used, and the cache's two macros run on the free clock. The macro Liberty charges 1.345 pJ for every clock edge, whatever ``ce_in`` is, so a macro costs about 3 mW in every cycle in which its clock runs. In the derivative each data macro is read only after the tag compare has chosen it, and each macro's clock runs only when the macro is used.

The derivative is a new base-layer build. Its RTL is B's patched copy with one more patch (``eco/lowpower.patch``) in a copy of its own, ``build/lowpower/rtl``, with its own design file, sign-off configuration, settings and build folder. The patch changes the TLB bank and the cache only. ``rtl/``, B's copy and the released design files are never written.

Gates
~~~~~

Every macro clock pin is behind exactly one gate, fed from the clock tree and never chained behind another gate.

.. list-table::
   :header-rows: 1
   :widths: 26 20 54

   * - gate
     - clocks
     - enable, for the next edge
   * - ``u_bank.u_tag_gate`` (one a bank)
     - the 4 tag macros
     - any command of the bank in GEN (lookup, fill read and write, sweep read and write, clear)
   * - ``u_bank.g_way[w].u_data_gate`` (4 a bank)
     - data macro ``w``
     - way ``w`` hits in CMP, or a fill write is in GEN
   * - ``u_pwc.u_clock_gate``
     - both cache macros
     - the cache's own macro read or write enable
   * - ``u_bank.u_clock_gate`` (one a bank)
     - the bank's registers, no macro
     - as in the released parts, including the synchronized reset

The test enable of every gate is ``scan_en``, and the macro wrappers still force the macro enables off while it is high, so shift never reads or writes a macro.

Hit pipeline
~~~~~~~~~~~~

The pipeline keeps its five cycles. CMP reads and compares the four tag macros as before and registers the hit mask, the hit flag and the result valid. The hit way's data gate opens in CMP, so the data macro is read on the MRG edge, and its word goes through a way mux selected by the registered hit mask, the bank-to-lane crossbar and the permission check into the output queue. A miss reads no data macro. The counts, the last-page flags and the miss marks come from the registered hit mask and flag, so the released worst path (bank result register, return crossbar, group count adder, ``port_last``) does not take the macro read in.

A fill keeps its two GEN slots. Its way is chosen from the tags that the fill read put on the macro outputs, in the cycle of the write, so a gate enable from that choice would add the gate's setup to the fill write path (about 813 ps in run 008). The fill write therefore opens all four data gates of its bank from the fill's command, which is known a cycle ahead, and writes one of them.

The table gives each macro access of a bank around a fill gap: a lookup L1 that hits way ``w``, the fill gap that follows it, and a lookup L2 of the same set after the gap. An edge is listed in the cycle that ends with it.

.. list-table::
   :header-rows: 1
   :widths: 8 14 22 22 34

   * - cycle
     - GEN
     - tag macros (edge)
     - data macros (edge)
     - other stages
   * - n
     - L1
     - read, set of L1
     - none
     -
   * - n+1
     - fill read
     - read, set of the fill
     - way ``w`` read, set of L1
     - L1 in CMP: compare, hit way ``w``
   * - n+2
     - fill write
     - write of the chosen way, and of any way that holds the same page
     - all four clocked, the chosen way written
     - L1 in MRG: way ``w``'s word to the output queue; the fill read in CMP chooses the way
   * - n+3
     - L2
     - read, set of L2
     - none
     -
   * - n+4
     - sweep read, set 0
     - read, set 0, in every bank
     - the hit way read, set of L2
     - L2 in CMP
   * - n+5
     - sweep write, set 0
     - write of the ways that the invalidation matches, in every bank
     - none
     - L2 in MRG; the sweep read in CMP matches

L1 reads its data at the end of n+1, before the fill writes at the end of n+2, so it pairs the old tags with the old data. L2 reads the tags written by the fill and then the new data. The fill read always lies between a lookup's data read and the fill's write, so no data macro reads and writes on one edge, and a single-port macro never sees both. The rows from n+4 show an invalidation accepted while L2 was in DEC, whose sweep takes GEN in the cycle after L2's group has left it. A sweep starts only after a fill gap that has begun, and its 128 read and write cycle pairs clock only the tag macros, so L2's data read in the sweep's first cycle uses a data macro that the sweep does not touch, and no data gate opens until the sweep ends.

The interface specification's timing is unchanged. The first translation still comes 5 cycles after acceptance, and every run of the locked bench takes the same number of cycles on the low-power RTL as on B's.

Floorplan and clock tree
~~~~~~~~~~~~~~~~~~~~~~~~

The derivative takes the compact derivative's outline, notch, pins, macro places and grid unchanged (``flow/settings_compact.tcl``), with its own settings read after them (``flow/settings_lp.tcl``). The floorplan check holds it to the compact limits, and the abstract is compared with the compact derivative's in ``make views STEPPING=lp``.

* Before global placement, every gate whose clock net reaches only macro clock pins is placed at the middle of those pins, half a cell width and 0.5 um into the bank channel, and held there through both global placements. A data gate stands beside its macro's clock pin, a tag gate at the middle of its column's four pins and the cache gate in the middle of the cache channel. Their enable logic gathers beside them. The floorplan check holds each such gate within 5 um of the middle of its pins.
* The clock tree stage takes each macro gate off the tree while the tree is built, as it does with the released parts' macros, and hangs it back on the register tree beside the nearest leaf. A data gate or the cache gate takes the leaf driver's own input, so the gate stands in for a leaf buffer, and it is sized to ``ICGx4`` because a macro clock pin loads 25 fF. A tag gate drives a ``BUFx8`` at each of its four clock pins, 65 um apart along the column, and takes its clock one level higher in the tree to make up for that stage.
* The bank's register gate and its registers stay on the tree as in the released parts.
* The placer puts the new hit-mask registers (``res_way``, 4 a bank) by their fan-out, with no region of their own. On the layout of runs record 028 the twelve of banks 0 to 2 stand in their bank channels, and three of bank 3's stand 2 to 4 um left of its tag column, in the gap towards bank 2 and the output queue. They were left there, because the MRG path from the data macros through the way mux holds +75.6 ps.

Budgets
~~~~~~~

The paths that the derivative changes, on the layout of runs record 028 at SS with the extracted wires of the flow's final stage (``make layout-script`` with ``report_checks``; macro figures rest on the typical-only views and are estimates):

.. list-table::
   :header-rows: 1
   :widths: 40 22 18 20

   * - path
     - plan's estimate
     - data path and setup
     - slack
   * - CMP: tag macro clock to data, compare, hit way to a data gate's enable, gate setup; the gate's clock 69 ps ahead of the tag macro's
     - about 570 ps
     - 695 ps
     - +135.7 ps
   * - MRG: data macro clock to data, way mux, bank-to-lane crossbar, permission check, beat mux, port register setup; the macro's clock 78 ps after the register's
     - about 580 ps
     - 730 ps
     - +75.6 ps
   * - fill write: tag macro, compare, way choice, a data macro's enable and setup
     - run 008: about 813 ps
     - 827 ps
     - +55.3 ps
   * - return side to ``port_last`` from ``xlat_ready``
     - 468 ps after the port budget
     - 770 ps from the clock
     - +71.9 ps
   * - cache gate enable
     -
     - 638 ps
     - +131.2 ps

The worst setup path of the layout is ``u_splitter.req_ready`` at +46.3 ps, in the acceptance logic, and the fill write follows at +55.3 ps. Hold at FF is +12.6 ps by the flow, with the 15 ps repair margin of the compact derivative.

Power
~~~~~

Sign-off's power check runs the workload of the locked testbench at 0.9 ns on the final netlist with its parasitics, and adds the limits' fixed macro power (3 mW for each 128x64 and 5 mW for each 64x256 macro, 106 mW in all). Leakage is at the check's typical corner. The compact derivative's split is in runs record 027. The macros' internal power is all on their clock pins (1.345 pJ on each edge, rising and falling), so it follows the edges that ``make macro_activity`` counts on the workload run.

.. list-table:: Macro clock edges on the workload run (9,352 cycles in the project's simulator)
   :header-rows: 1
   :widths: 40 20 20 20

   * - activity
     - released parts
     - low-power derivative
     - edges saved
   * - lookups (tag and data macros)
     - 141,312
     - 88,064
     - 53,248
   * - TLB fills
     - 4,096
     - 3,072
     - 1,024
   * - gate held for CMP, MRG, pseudo-LRU or reset only
     - 7,472
     - 0
     - 7,472
   * - clearing sweep
     - 4,224
     - 2,176
     - 2,048
   * - cache, walks and idle
     - 18,576
     - 2,186
     - 16,390
   * - all, edges a cycle
     - 18.79
     - 10.21
     - 8.57
   * - macro clock pins, at 2.69 pJ an edge
     - 56.2 mW
     - 30.5 mW
     - 25.6 mW

Sign-off measured 165.0 mW for the derivative on the workload (runs record 029), against 190.8 mW for the compact derivative and the goal of at most 175 mW. The macros' internal power fell from 56.1 to 30.5 mW, as the edge count foretold, and the clock tree, the registers and the other cells moved by less than 0.2 mW each. The estimate before the RTL was about 31 mW on the macro clock pins (*Pigfish-VTU design review*, Low-power derivative). Of the 30.5 mW that is left, 23.8 mW is the tag macros, whose four ways every lookup still reads.

Limits, test and CI
~~~~~~~~~~~~~~~~~~~

* The limits are the compact derivative's with one more goal, at most 175 mW on the workload, 8% below the released parts' 190.8 mW. Outline, notch, pins, grid, drop (1.65% per rail), hold (at least +6 ps at FF), the SLVT cap, the scan chains, the spares and the layers are the compact derivative's.
* The locked testbench runs with B's run list on the derivative's RTL, netlists and coverage and mutants, as for every level. A gate enable that only costs power changes nothing at the ports, so sign-off's mutant check sets such a mutant aside (in the first draw, one that keeps the cache reading in every cycle). An own check (*Pigfish-VTU own checks*, Macro clock edges) counts every macro's clock edges for a lookup, a miss, a fill, the clearing sweep, each invalidation kind and idle cycles, and fails with one data gate held open.
* The floorplan check holds each macro gate within 5 um of the middle of its clock pins, and fails on a data gate moved 20 um away.
* CI runs the derivative's function checks with the macro clock check and its fault run, and its flow through detailed routing with the equivalence check, early sign-off, the floorplan check and the gate fault. ``make signoff`` adds the level, its views go to ``views/lp`` with a manifest that a rebuild must match, and ``make checks-lp`` runs the five own checks and the macro clock check.
