Pigfish-VTU own checks
======================

Pigfish-VTU is one flat block, ``pigfish_vtu``, with two asynchronous clocks (``clk`` at 900 ps and ``pclk`` at 10 ns), 16 scan chains, spare cells for a metal-only respin and 34 SRAM macros. The sign-off command judges most of its targets. We hold it to the rest with five short checks of our own, listed below. None of them repeats a check of the sign-off command.

Each check prints one line, ``CHECK name PASS|FAIL figure``, names the stage it ran on in parentheses, and fails its make target on FAIL. A check that cannot run (a missing file, a crash, no result line) fails too. ``make checks`` runs all five, ``make NAME`` runs one, and logs go to ``build/checks/``. The commands that run the simulator and the layout tool are described in ``tools/``.

.. list-table::
   :header-rows: 1
   :widths: 14 44 18 24

   * - check
     - measures
     - limit
     - input
   * - ``xprop``
     - four-state simulation after both resets: no control output is X or Z, and no data output while its valid is high
     - none unknown
     - RTL and the synthesized netlist
   * - ``slvt_share``
     - SLVT cells (master ending in ``_SL``) over all standard cells, also by area, fill, tap and decap cells left out
     - 25% of cells
     - synthesized netlist and the latest layout
   * - ``spares``
     - spare share of standard-cell area, distance from every row site to a spare group, spare flops of both clocks on ungated leaves and on chains
     - 3%, 25 um
     - latest layout
   * - ``scan_shift``
     - a pattern shifted through every chain of the stitched netlist, chain lengths and balance
     - no wrong bit, 10 flops
     - latest layout
   * - ``clock_tree``
     - insertion delay and skew at port registers and macro clock pins, per clock, at the slow and fast corners
     - tree present, every sink clocked
     - first layout with a clock tree

``make checks-fast`` runs all five on the fast grade (``pigfish_vtu_fast``). They read its RTL copy, its synthesized netlist and its latest layouts in ``build/flow_fast/``, and the clock tree is loaded with the fast grade's constraints. Logs go to ``build/checks_fast/``. Every stage name in the result lines ends in ``_fast`` (``rtl_fast``, ``synth_fast``, ``final_fast``), so that no line can be taken for one of A's, and the last line counts the checks that failed.

``make checks-compact`` runs all five on the compact derivative (``pigfish_vtu_compact``). They read B's patched RTL copy, the compact synthesized netlist and its latest layouts in ``build/flow_compact/``, with A's constraints. Logs go to ``build/checks_compact/``, and every stage name in the result lines ends in ``_compact``.

``make checks-lp`` runs all five on the low-power derivative (``pigfish_vtu_lp``), on its own RTL copy (``build/lowpower/rtl``), its synthesized netlist and its latest layouts in ``build/flow_lp/``, with A's constraints, and then the macro clock check below. Logs go to ``build/checks_lp/``, and every stage name in the result lines ends in ``_lp``.

Four-state run after reset
--------------------------

The testbench (``scripts/xprop_tb.sv``) holds ``rst_n`` low for 8 ``clk`` cycles and ``presetn`` low for 4 ``pclk`` cycles, with every other input at an idle value: no valid asserted, ``xlat_ready`` and ``l2_req_ready`` high, data and context at 0 and ``scan_en`` low. Checking starts when ``req_ready`` first rises, which marks the end of the clearing sweep and the credit return. It must rise within 400 ``clk`` cycles of ``rst_n`` rising. From then on, every ``clk`` cycle checks ``req_ready``, ``ctx_ready``, ``inv_ready``, ``l2_rsp_ready``, ``xlat_valid``, ``xlat_lane_valid``, ``xlat_last``, ``disp_credit_valid``, ``disp_credit_count``, ``l2_req_valid`` and ``l2_req_id``, and every ``pclk`` cycle checks ``apb_pready`` and ``apb_pslverr``.

After 200 idle cycles the testbench reads the ``ID`` register, sends a malformed op (count 0), which is answered without a lookup, and a one-page op, which misses and starts a walk. This puts each data output on the port once while its valid is high: ``apb_prdata`` with ``apb_pready``, the fields of every valid lane with ``xlat_valid``, and ``l2_req_addr`` with ``l2_req_valid``. The L2 never answers, so the walk stays open until the run ends.

RTL runs use ``tests/models/icg_asap7.sv`` for the clock gate cell, a latch that passes ``ENA | SE`` while ``CLK`` is low, with ``GCLK = CLK & latch``. Netlists run on the kit's cell models with their timing blocks off. The kit has Verilog models for its RVT cells only, while the netlists use LVT and SLVT cells. ``scripts/cell_models.py`` therefore writes, for each LVT or SLVT cell that a netlist uses, a wrapper module that instantiates the RVT model of the same cell, after matching its pins against the cell's Liberty. Tap, fill and decap cells get empty modules. The wrappers are generated under ``build/`` for each run, and no file of the kit is copied.

Spares
------

Spare cells are the instances whose names begin with ``spare_``, as the placement script names them. The word after the prefix names the group (``spare_12_nand2x1_0``, ``spare_apb_flop_1``). Only groups that hold logic gates count for reach, and a group's place is the mean of its cells' centres. Every site of every row is measured from its centre, except sites under a macro or a placement blockage, so the notch is left out.

A spare flop must reach ``clk`` or ``pclk`` through buffers and inverters only, with no clock gate on the way, and share its clock net with functional flops. Both clocks must have spare flops, and each spare flop must lie on a traced scan chain.

Only free spares count towards these bars. A spare is in use once a data input leaves its tie cell, or once its output drives more than a scan input (through buffers, a lockup latch or a scan-out port). On A no spare may be in use. On B, ``make checks-b`` gives the rewiring file (``eco/rewire_b.tcl``), and the spares in use must be exactly those that its ``spare`` lines name: a spare in use that the file does not name, or one that it names but that is still on its ties, fails the check.

``make checks-b`` runs again on B's layout what a metal-only respin can change: the spares (as above), the scan shift through B's chains, and the four-state run of B's netlist. All three result lines name the stage ``final_b``. The SLVT share and the clock tree stay A's, since B keeps every cell and the tree.

Scan shift
----------

The chains are traced from the layout's DEF (``scripts/scan_chains.py``): from ``scan_in[c]`` over scan inputs, buffers, inverters and lockup latches to ``scan_out[c]``. The trace gives each chain's length and whether it inverts, since every scan flop's ``QN`` feeds the next scan input. It fails on a chain that forks, stops or loops, and on a scan flop that lies on no chain. The netlist written from the same DEF is then simulated with ``scan_en`` high and ``clk`` and ``pclk`` driven by one 10 ns clock. Each chain gets its own LFSR sequence, and ``scan_out`` is compared bit by bit after the chain's length, for 128 bits or more.

Clock tree
----------

``scripts/clock_tree.tcl`` loads the layout with propagated clocks. A routed layout is extracted with the kit's RC rules, and a layout before routing is estimated from placement. Port registers are the registers reached from a data input or reaching an output. The clock and scan ports are left out, because scan ports reach every flop. For each clock and each kind of sink the report gives the count, the earliest and latest arrival, and the spread of the late arrivals (the skew). The check fails when a sink has no clock, or when no sink of a clock hangs on a buffer or inverter, which means that the tree is missing. The port budgets and the skew limit at port registers are judged by the sign-off command, so this report has no skew limit of its own.

Results
-------

The figures come from ``make checks`` on the synthesized netlist and on A's final layout (``build/flow/final.def``), and from ``make checks-b`` on B's final layout (``build/flow_b/final.def`` and its netlist), both built from commit 991dccf with the checks of the commit that adds ``checks-b``.

.. list-table::
   :header-rows: 1
   :widths: 14 12 56 18

   * - check
     - stage
     - figure
     - result
   * - ``xprop``
     - RTL
     - no unknown control output in 273 ``clk`` cycles after ``req_ready`` rises, data known in 3 valid cycles
     - PASS
   * - ``xprop``
     - synth
     - as for the RTL
     - PASS
   * - ``xprop``
     - B final netlist
     - as for the RTL
     - PASS
   * - ``slvt_share``
     - synth
     - 4.76% of cells, 3.11% of area
     - PASS
   * - ``slvt_share``
     - A final
     - 3.05% of cells, 2.22% of area (B has the same cells)
     - PASS
   * - ``spares``
     - A final
     - 3.26% of cell area free, none in use, farthest site 15.1 um, spare flops 5 on ``clk`` and 4 on ``pclk``, all on chains
     - PASS
   * - ``spares``
     - B final
     - 3.22% of cell area free, 38 in use (35 gates and 3 flops, exactly those of the rewiring file), farthest site 15.1 um, spare flops 3 on ``clk`` and 3 on ``pclk`` left
     - PASS
   * - ``scan_shift``
     - A final
     - 16 chains of 760 flops (spread 0), 888 bits shifted through each, none wrong
     - PASS
   * - ``scan_shift``
     - B final
     - as for A
     - PASS
   * - ``clock_tree``
     - A final
     - see the table below (B keeps A's tree, which the sign-off command's frozen check holds)
     - PASS

.. list-table:: Clock tree of A's final layout, extracted (ps)
   :header-rows: 1
   :widths: 12 24 10 18 18 18

   * - clock
     - sinks
     - corner
     - insertion min
     - insertion max
     - skew
   * - ``clk``
     - port registers
     - slow
     - 242
     - 259
     - 17
   * - ``clk``
     - 34 macros
     - slow
     - 257
     - 285
     - 28
   * - ``pclk``
     - port registers
     - slow
     - 114
     - 116
     - 2
   * - ``clk``
     - port registers
     - fast
     - 145
     - 155
     - 10
   * - ``clk``
     - 34 macros
     - fast
     - 154
     - 171
     - 17
   * - ``pclk``
     - port registers
     - fast
     - 66
     - 68
     - 2

An earlier version of this table came from the routed layout before the final stage and from RTL in which ``l2_req_id`` had no reset, so ``xprop`` failed on it. Commit 97905d7 gave the register its reset value, before the RTL freeze; the figures above replace those of that run.

Self-tests
----------

``make checks-selftest`` (or ``make NAME-selftest``) writes each bad input under ``build/checks/selftest/`` as a small edit of the current netlist or layout (``scripts/selftest_edit.py``) and passes only when the check fails and names the fault.

.. list-table::
   :header-rows: 1
   :widths: 14 44 42

   * - check
     - bad input
     - failure seen
   * - ``xprop``
     - synthesized netlist with ``1'bx`` on the D pin of the ``ctx_ready`` register
     - ``ctx_ready`` unknown from the end of the sweep
   * - ``slvt_share``
     - synthesized netlist with every inverter and AO32 made SLVT
     - 37.74% of cells
   * - ``spares``
     - layout without the ``pclk`` spare flops and the 60 lowest spare groups
     - 2.12% of cell area free, farthest site 78.2 um, no spare flop on ``pclk``
   * - ``spares`` (B)
     - A's final layout, in which no spare is in use, against the rewiring file (``make checks-b-selftest``)
     - each of the 38 spares that the rewiring names is "named by the rewiring but still on its ties"
   * - ``scan_shift``
     - layout with the scan input of the 101st flop of chain 7 opened
     - the trace stops: 0 scan loads after the flop before it
   * - ``scan_shift``
     - layout with the scan enable of the 101st flop of chain 3 opened, which still traces
     - 128 wrong bits on chain 3 in the shift simulation
   * - ``clock_tree``
     - layout with the clock pin of the ``disp_credit_valid`` register opened
     - 1 port register without a clock

Base-layer XOR
--------------

The B stepping is a metal-only respin of A, so every layer below M1 of its GDS must equal A's. ``make xor`` runs ``scripts/gds_xor.py`` on ``build/flow/final.gds`` (A) and ``build/flow_b/final.gds`` (B) and writes the count of differing polygons on each base layer to ``build/xor/base_xor.csv``. Both layouts are flattened one layer at a time and XORed in 30 um tiles on 4 threads. Pieces of a difference that cross a tile edge are merged before they are counted. The script exits with 0 when every count is zero, 1 on any difference and 2 when it cannot judge its inputs.

Which layers lie below M1 is read at run time from the kit's KLayout technology file (``asap7.lyt``) and the layer properties file that it names. M1 and every via and metal that the technology's connectivity joins above it are metal layers, with all their datatypes. Every other layer of the properties file is a base layer, which gives 36 layer and datatype pairs (well, fin, gate, GCut, active, the selects, LIG, LISD, V0, SDT, the threshold layers, the cell boundary and the die area among them). The check stops with status 2 when:

* a layer of either GDS, or of the kit's cell layouts, is not in the layer map, or the technology file maps no M1;
* a file is missing or cannot be read, or holds no ``pigfish_vtu`` cell;
* a base layer that every cell of the kit's LVT and SLVT libraries draws (well, fin, gate, GCut, N and P select, LIG and the cell boundary) is empty in either layout. This catches a GDS streamed without the cell layouts, whose base layers would XOR clean.

The check was run on bad inputs with ``make xor-fault``, which took 3 min 10 s in all. The moved cell is written by ``tests/cases/moved_cell.py``, which moves the lowest, then leftmost, logic cell of A by one placement site, and the other inputs by ``tests/cases/broken_gds.py``.

.. list-table::
   :header-rows: 1
   :widths: 14 36 8 42

   * - case
     - input held against A
     - status
     - result
   * - ``moved_cell``
     - A with the ``INVx2_ASAP7_75t_L`` at (41.364, 0) um moved by 0.054 um in x
     - 1
     - 13 of 36 layers differ, in 79 s: fin 10, V0 9, LISD 8, active 4, SDT 4, GCut 3, LIG 3, and well, gate, N select, P select, LVT and boundary 1 each
   * - ``self``
     - A itself
     - 0
     - 36 layers equal, in 73 s
   * - ``no_well``
     - A with layer 1/0 emptied
     - 2
     - well drawing (1/0), which every cell draws, is empty
   * - ``unmapped``
     - A with one box on layer 250/0
     - 2
     - layer 250/0 is not in the layer map
   * - ``unreadable``
     - a text file
     - 2
     - stream has unknown format
   * - ``no_top``
     - the kit's LVT cell library
     - 2
     - no top cell ``pigfish_vtu``

The first lines of the moved-cell log and its verdict::

    gds_xor: 1/0 well drawing: 545394 and 545394 shapes, 1 differ (2.0 s)
    gds_xor: 1/251 well pin: 538212 and 538212 shapes, 0 differ (1.0 s)
    gds_xor: 2/0 fin drawing: 5457720 and 5457720 shapes, 10 differ (8.1 s)
    gds_xor: FAIL 13 of 36 base layers differ (well drawing 1, fin drawing 10, Gate drawing 1, ...), 79 s

On A's GDS (121 MB, 66,000 cells) one run takes about 75 s on 4 threads, of which about 20 s go to counting the flat shapes of each layer for the table. The XOR of B against A has not been run, because the B layout has not been built yet.

Mutants
-------

The sign-off command's mutant check draws 30 mutants over all modules and 20 more in control logic, and the bench must catch 26 and 14 of them. Every bench run is repeated with each mutant on, and a mutant is caught when any run fails or hangs. The draw comes from the text of each expression, so A and B draw the same 50 mutants, and none of them lies in the lines of the B patch. The B patch is judged instead by three copies of the B RTL with one part of the change taken out, which the ``fill_window`` run catches (*Pigfish-VTU protocol model*, section Bench tests of the model cases).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - run
     - all modules
     - control
     - survivors
   * - A, bench before the tests below
     - 27 of 30
     - 18 of 20
     - 12, 16, 22, 103, 107
   * - A, with the tests below (sign-off's mutant netlist rebuilt with the bench)
     - 29 of 30
     - 18 of 20
     - 12, 103, 107
   * - B, with the tests below
     - 29 of 30
     - 18 of 20
     - 12, 103, 107

Mutant 101 was set aside by the sign-off command's own rule, because it only changes the idle pins of a RAM. Each survivor has a test or an argument:

.. list-table::
   :header-rows: 1
   :widths: 8 38 54

   * - mutant
     - change
     - answer
   * - 16
     - Bit 0 of ``same_page - 1`` inverted in ``lowest_same_page`` of TLB bank 2. A fill of a page that only way 0 holds writes no way.
     - Caught by ``global_fill_same_way`` in the ``replacement`` run. One address space of a VM fills a private entry into way 0 of a set in each bank, and the other address space fills the same page as a global one, which must take that way. Its next lookup misses under the mutant.
   * - 22
     - Bit 32 of ``marked_q[5]`` left out of ``has_marks[5]``. The page is still picked, because the term that starts a pick reads the mask itself, but only when the round-robin pointer reaches entry 5, up to 15 cycles late.
     - Caught by ``marked_page_every_entry`` in the ``replacement`` run. Entries 0 to t+1 hold walks, entry t frees and takes a 33-page op whose only miss is page 32, so the pointer has passed it. The walk must make its first read as many cycles after acceptance as in entry 0 (23 cycles). The mutant gives 37 in entry 5.
   * - 12
     - The clock gate enable of TLB bank 0 stuck at 1, so the bank is clocked in every cycle.
     - Equivalent in every field that carries meaning. While the gate would be closed, no command is in GEN and the CMP, result and pseudo-LRU pending stages are idle. The extra edges load only registers without a valid bit (the CMP operands, the pending set and way, the result data), and the macros see no enable. Each operand is loaded again by the command that uses it, and the pending way is applied only with its pending bit, which stays 0. The result data changes from the last hit to 0 and can reach only the fields of lanes whose valid bit is low, which carry no meaning (*Pigfish-VTU interface*, Translations).
   * - 103
     - The synchronized reset taken as released in the write enable of ``size_q[3]``, the guest leaf size of walk slot 3.
     - Equivalent. The enable also needs a guest leaf answer taken for slot 3, which during reset can only be one registered before it, in its first cycle. ``size_q[3]`` is read when the slot's result enters the report register, and a slot gets there only after its own guest leaf answer, which writes ``size_q[3]`` again, or after a fault, whose result is never filled. A value written in reset is therefore overwritten before any use.
   * - 107
     - ``report_load`` stuck at 1 as the load enable of ``fill_write_q``. The report register follows ``FILL_DIS`` in every cycle instead of taking it when the result is loaded.
     - Left standing. It differs only when ``FILL_DIS`` rises in the core shadow while a fill waits for its gap: the fill is then dropped instead of written. The interface leaves free which fills in flight at a ``CTRL`` edge see the new value (*Pigfish-VTU interface*, Conflicts and order), so a test that catches it would fix an order that the specification leaves open. A fill whose enable falls ends its fill step, so the slot still frees.

What is not checked
-------------------

* The four-state run covers the idle state after reset and one transfer of each data output. It does not start from a random state, and resets in mid-traffic are left to the testbench.
* ``scan_out`` is not checked in the four-state run, because the chains only exist in the layout and their flops hold no reset value.
* The shift simulation has no delays. Hold margins of the chains and the lockup latches rest on the sign-off timing of the shift mode.
* The clock tree is extracted with one RC rules file for both corners. The SRAM Liberty is typical-only, so macro clock arrivals at the fast corner are estimates.

Macro clock edges
-----------------

The macro Liberty charges 1.345 pJ on every edge at a macro's clock pin, whether the macro is enabled or not. The low-power derivative (``pigfish_vtu_lp``) therefore puts every macro clock pin behind one gate (one for a bank's four tag macros, one for each data macro and one for the two cache macros), so that a macro is clocked only when it is read or written. ``make macro_clocks`` holds the low-power RTL copy (``build/lowpower/rtl``, written by ``make rtl-lp``) to the exact number of edges that each pin may take. It is not one of the five checks of ``make checks``. ``make checks-lp`` runs it after the five, and CI runs it with its fault run beside the low-power function checks. The log goes to ``build/checks/macro_clocks/``.

The testbench (``scripts/macro_clocks_tb.sv``) drives the unit through its ports, with its own APB, context, request, translation and L2 drivers. Its L2 model answers from nested guest and host tables of 4 KiB pages, built with the reference package (``tb/vtu_ref_pkg.sv``). It counts the rising edges at the clock pin of every macro and runs one scenario at a time, each from an idle unit and closed by 30 idle cycles. The expected counts come from the scenario alone, by the rules below, and are never read from the gate enables. The bank is page bits 1:0, the set page bits 8:2, and the way is the one that the replacement rule gives (*Pigfish-VTU interface*, Replacement), which the testbench follows in a reference copy of the TLB sets. Every macro must take exactly the sum of the counts of its scenario's events, and any other edge fails.

.. list-table:: Edges per macro
   :header-rows: 1
   :widths: 40 20 20 20

   * - event
     - each tag macro
     - each data macro
     - each cache macro
   * - lookup in GEN of bank b
     - 1 in bank b
     - 1 on the hit way of bank b, none on a miss
     - 0
   * - TLB fill in bank b (FILL_READ and FILL_WRITE)
     - 2 in bank b
     - 1 in bank b
     - 0
   * - clearing sweep after ``rst_n``
     - 128
     - 0
     - 64
   * - invalidation sweep of kind 0 (all)
     - 256
     - 0
     - 64
   * - invalidation sweep of kind 1 (VMID)
     - 256
     - 0
     - 128
   * - invalidation sweep of kind 2, 3 or 4
     - 256
     - 0
     - 0
   * - cache lookup
     - 0
     - 0
     - 1
   * - cache fill (accept read, second read, write)
     - 0
     - 0
     - 3
   * - idle cycle
     - 0
     - 0
     - 0

A fill writes one data macro but clocks all four of its bank, because the way is chosen in the cycle of the write.

.. list-table:: Scenarios
   :header-rows: 1
   :widths: 18 82

   * - scenario
     - what runs, and the window counted
   * - ``clear_sweep``
     - both resets, counted from the first rising edge after the synchronizer has released the core reset until the 16 initial credits are back
   * - ``idle_after_reset``
     - 200 cycles without input, after the context load and a ``CTRL`` write
   * - ``miss_lookup``
     - a one-page op on page 0x24656 (bank 2, set 21), which misses, up to the walk's first L2 read
   * - ``miss_fill``
     - the same op from the first L2 read on, with the walk and the fill into way 0
   * - ``miss_cache``
     - the cache macros over the same op, with 1 edge per lookup and 3 per fill up to the walk's last L2 response and none after it
   * - ``hit``
     - the same page again, which hits in way 0
   * - ``miss_group``
     - a four-page op with a stride of 4096, one page in each bank and each a miss, TLB macros only
   * - ``hit_group``
     - the same op again, which hits in way 0 of banks 0, 1 and 3 and in way 1 of bank 2, whose set already held the first page
   * - ``idle_after_hits``
     - 200 cycles without input
   * - ``inv_addr``, ``inv_asid_addr``, ``inv_asid``, ``inv_vmid``, ``inv_all``
     - one invalidation of each kind, from its transfer until ``req_ready`` is back

The walk of a page looks up the partial-walk cache once for each guest table page, and fills it for each page whose host walk it reads from the L2. After the clear the cache is empty, so the miss makes 4 lookups and 4 fills, 16 edges on each cache macro. The testbench derives both numbers from the reference walk and the reads that the L2 saw. The hit scenarios must make no L2 read, every page must come back with the reference walk's host page, and the ``HITS``, ``MISSES`` and ``WALKS`` counters must rise by what the scenario gives, so that no count rests on a hit that was a miss.

Each scenario prints ``macro_clocks: PASS name``, or ``macro_clocks: FAIL name: macro X expected N got M`` for each macro with a wrong count. The run ends with ``CHECK macro_clocks PASS|FAIL (rtl_lp) passed/scenarios`` and then the usual result line. A watchdog ends the run with a FAIL line after 50 us of simulated time. The simulation takes under a second, and the testbench also builds and passes in Verilator 5 (``--binary --timing``).

``make macro_clocks-selftest`` copies the low-power RTL to ``build/checks/selftest/open_data_gate/`` and holds open the gate of the data macro of way 1 in bank 2. The check must fail and name that macro.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - RTL
     - result
     - failures
   * - low-power copy
     - PASS 14/14
     - none
   * - one data gate held open
     - FAIL 1/14
     - every scenario but ``miss_cache`` names ``g_bank[2].u_bank.g_way[1].u_data``, with 200 edges in 200 idle cycles
   * - B copy, released gating
     - FAIL 0/14
     - data macros take the tag macros' edges, the bank gates stay open for CMP, MRG and the pseudo-LRU update, and the cache macros run on the free clock

``make macro_activity`` counts the same edges over the workload run of the locked testbench and sorts them by what each bank or the cache was doing. ``MACRO_ACTIVITY_RTL`` picks the RTL copy. It reports figures and checks nothing.

What the check does not cover:

* Only the scenarios above are counted. Lookups in the same cycle as a fill or a sweep, parked groups, fill-return beats, suppressed fills, ``PWC_MISS``, resets in mid-traffic and the cache edges of concurrent walks are not.
* It runs on the RTL with the behavioural clock gate model. A gate that synthesis merges or clones, or a clock tree that bypasses a gate, is not seen, and neither are glitches on a gated clock.
* Scan shift, in which every gate is open, is not run.
* The address, enable and data at each edge are not compared. The testbench checks only the translations of its own ops.
