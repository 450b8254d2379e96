Pigfish-VTU integration notes
=============================

Pigfish-VTU is delivered as a hard block, one per core, placed against the core's load-store queue, which fills the notch in its top-right corner. These notes give what the core and chip teams need to place, connect, time and bring up the block. Port and register behaviour is in the interface note (*Pigfish-VTU interface*).

Views
-----

Each stepping is delivered as GDS, LEF, Liberty timing views at the slow and fast corners, the netlist, extracted parasitics (SPEF) and the mode constraints (SDC). The B stepping shares every base layer with the A stepping, and the base-layer XOR of the two GDS files is empty. How each view is read at the top is described in `Hand-off views`_.

The B stepping is a metal-only respin of the routed A database. Placement, clock tree, pins, pin order and outline are those of A, and sign-off holds them unchanged. Only the signal wiring on M1 to M7 changes, where spare cells are connected. A top built on the A views therefore takes the B views without a change of floorplan.

The timing views of each stepping are written from its own routed database, one corner per session, with the functional SDC from which ``set_driving_cell`` is removed. With both corners loaded in one session, the fast view would take the slow clock-to-output and hide hold at the top. With the driving cell in the SDC, the timing model counts the driver's delay into every input arc, and the top would read hold better than it is.

The A stepping holds 3,204 spare cells in 168 groups, among them 5 spare flops on ``clk`` and 4 on ``pclk``. The B respin uses 35 spare gates and three spare flops (runs record 012), so B leaves 2,989 spare gates in the 168 groups, with their tie cells, and 3 spare flops on ``clk`` beside the walker and 3 on ``pclk`` beside the APB registers. The groups near the walker (57, 58, 59, 76 and 41) and the APB registers (71 and 72) are partly used; ``runs/012/spares.csv`` lists what each change took.

Placement and pins
------------------

* The block is an L in a bounding box of 264.384 by 190.08 um (50,254 um2). The notch above (144.288, 105.84) is 120.096 by 84.24 um and belongs to the load-store queue.
* Signals use M1 to M7 inside the block. M8 and M9 carry only the power grid.
* Every pin is 0.288 um long, lies inside the L against its edge and sits on a routing track. Pins are the same in both steppings.

.. list-table:: Pins
   :header-rows: 1
   :widths: 36 30 10 24

   * - ports
     - edge
     - layer
     - span (um)
   * - ``pclk``, ``presetn``, ``apb_*``
     - left
     - M4
     - y 47.5 to 81.7
   * - ``scan_en``, ``scan_in``, ``scan_out``, ``rst_n``
     - left
     - M4
     - y 83.1 to 92.6
   * - ``clk``
     - left
     - M4
     - y 95.1
   * - ``disp_credit_*``
     - left
     - M4
     - y 99.1 to 101.4
   * - ``ctx_*``, ``inv_*``
     - left
     - M4
     - y 104.8 to 173.2
   * - ``req_*``
     - notch, upright edge (x 144.288)
     - M4
     - y 106.9 to 154.9
   * - ``xlat_*``
     - notch, lower edge (y 105.84)
     - M5
     - x 145.3 to 246.0
   * - ``l2_*``
     - bottom
     - M5
     - x 86.4 to 143.5

Notch
~~~~~

The block has no cell, wire or grid in the notch. Its abstract blocks every layer over the L, with obstructions that reach 0.023 um past the notch's edges. The M1 and M2 rail along the lower edge is centred on that edge, so half of its 0.018 um width lies in the notch. Inside the block, routing was kept out of a 0.144 um strip along the notch's edges on the layers of these rails and pins. The load-store queue should keep the same strip clear: M1 and M2 along both edges, M4 along the upright edge and M5 along the lower edge. The request and translation pins are reached from the notch side through that strip.

Supply
~~~~~~

The chip connects to the block's supply at the straps of the M8 and M9 mesh, 1.6 um wide, a VDD and a VSS strap every 10.8 um. The supply pins of the abstract also carry the grid's shapes on lower layers, which are not meant for connection.

.. list-table:: Supply straps
   :header-rows: 1
   :widths: 10 10 40 40

   * - layer
     - net
     - centres (um)
     - extent
   * - M9
     - VDD
     - x = 5.9 + 10.8 k, 24 straps
     - the 13 in the left part run the full height. The 11 under the notch end at y 104.84
   * - M9
     - VSS
     - x = 2.7 + 10.8 k, 25 straps
     - the 13 in the left part run the full height. The 12 from x 143.1 on end at y 104.84
   * - M8
     - VDD
     - y = 5.9 + 10.8 k, 17 straps
     - full width below the notch, ending near x 143.3 in the top arm
   * - M8
     - VSS
     - y = 2.7 + 10.8 k, 18 straps
     - full width below the notch, ending near x 143.4 in the top arm

The chip grid must connect to every M9 strap along its length. Sign-off found a static drop of 1.65% on VDD and 1.33% on VSS at 192 mW (168 mW of it in the SRAMs, an estimate), with each M9 strap held at the supply over its whole length. Because drops of the levels add, the chip's grid down to these straps must stay within the rest of the 3% budget: 1.35% on VDD and 1.67% on VSS.

Clocks and resets
-----------------

* ``clk`` is the core clock (900 ps). ``pclk`` is the APB clock (10 ns), asynchronous to ``clk``. In scan shift both carry the 10 ns tester clock, in phase, and the paths between them are timed.
* ``rst_n`` must be driven together with the resets of vector dispatch, the load-store queue and the L2 port, and held low for at least 8 ``clk`` cycles. ``presetn`` must be held low for at least 4 ``pclk`` cycles. Both are asynchronous at the pin and synchronized inside.

The clock latencies below were measured on the extracted layout of run 011 by the clock-tree check (*Pigfish-VTU own checks*). Macro arrivals rest on the typical-only SRAM views and are estimates.

.. list-table:: Clock insertion delay, A stepping (ps)
   :header-rows: 1
   :widths: 14 30 28 28

   * - clock
     - sinks
     - slow corner
     - fast corner
   * - ``clk``
     - 805 port registers
     - 242 to 259
     - 145 to 155
   * - ``clk``
     - 34 SRAM macros
     - 257 to 285
     - 154 to 171
   * - ``pclk``
     - 51 port registers
     - 114 to 116
     - 66 to 68

Sign-off puts the mean arrival of ``clk`` at the port registers at 239 ps at SS, 179 ps at TT and 146 ps at FF, with 9.3 ps of port skew at SS, and that of ``pclk`` at 107, 78 and 62 ps. The top should clock its own registers on the block's links at these mean arrivals. The B stepping keeps the clock tree of A, and its latencies will be measured by the run of the B respin.

Timing budgets
--------------

The block's port budgets are those of the specification's locked limits. Each is the delay allowed outside the block, counted from the mean clock arrival at its port registers, with a minimum of 0 for hold.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - ports
     - budget outside the block
     - note
   * - ``req_*``, ``xlat_*``, both ways
     - 405 ps
     - ``xlat_ready`` reaches the output register enables and the credit count in the same cycle
   * - ``ctx_*``, ``inv_*``, both ways
     - 360 ps
     -
   * - ``disp_credit_*`` out
     - 450 ps
     -
   * - ``l2_*``, both ways
     - 495 ps
     - ``l2_req_ready`` reaches the walker's request register in the same cycle
   * - ``apb_*``
     - 4 ns of ``pclk``
     -
   * - ``scan_in``, ``scan_out``
     - 360 ps in the functional mode, 4 ns in shift
     - ``scan_en`` is held by case analysis in both modes, so it is not timed and the timing models carry no arc for it
   * - ``rst_n``, ``presetn``
     - at most 900 ps to the first synchronizer stage
     - asynchronous, no hold requirement

Run 011 leaves +73.1 ps of setup slack at SS and +7.6 ps of hold slack at FF inside the A stepping. The worst hold path runs from the walker's report register to a data input of a bank 2 SRAM. A flat timing run of the top reads hold inside a block 4 to 6 ps worse than the block's own run does. The block therefore keeps at least +6 ps of hold slack at FF, in the A stepping and through the B respin, so that the top's flat run still finds no hold violation inside it.

Bring-up
--------

* After ``rst_n`` the block clears its TLB and partial-walk cache, loads the control shadow and returns 16 credits, within 400 ``clk`` cycles. Dispatch counts credits from zero. ``pclk`` must run for the core to leave reset, because ``req_ready`` waits for the control register to reach the core. At other times ``pclk`` may stop, and the core keeps the last ``CTRL`` value that it received.
* Load the context before the first op, and invalidate after every table change that must take effect.
* A-stepping erratum: a walk that began before an invalidation can still install its translation after it. Software that must not see an old translation after changing a table waits until all ops issued before the change have completed, then invalidates. The B stepping needs no such wait.
* The B stepping suppresses the fills of the walks in flight when an invalidation transfers. Their results still reach the ops that wait on them, and no new walk starts until they have ended. Misses after an invalidation can therefore wait longer in B than in A.
* The B stepping adds ``CTRL`` bit 7 (``PWC_MISS``), which makes every partial-walk cache lookup miss, so that every walk reads the host tables. In the A stepping the bit reads 0 and a write to it has no effect.
* Software tells the steppings apart by writing ``CTRL`` bit 7 with 1 and reading it back: B reads 1 and A reads 0. The write should be made while nothing depends on the partial-walk cache, or the bit cleared again afterwards.

Hand-off views
--------------

The views of a stepping are cut from its routed layout by ``make views STEPPING=a`` (from ``build/flow``) or ``make views STEPPING=b`` (from ``build/flow_b``), into ``build/views/a`` or ``build/views/b``. The target reads the layout as it stands and never rebuilds it, so a missing layout file stops it. Only ``make signoff`` builds the layout first, because the sign-off compares A's views with the committed ones. For A the target takes about 20 s. The layout tool runs at 4 threads, and runs at 2 and 4 threads gave identical files. ``make views-update STEPPING=a`` then copies the small views and the manifest into ``views/a`` for commit.

.. list-table::
   :header-rows: 1
   :widths: 24 22 36 18

   * - view
     - file
     - contents
     - in git
   * - abstract
     - ``pigfish_vtu.lef``
     - size, pins and an obstruction on every layer in use, with the notch left open
     - yes
   * - timing models
     - ``pigfish_vtu_ss.lib``, ``pigfish_vtu_ff.lib``
     - interface timing at SS and FF, in ps and fF
     - yes
   * - mode constraints
     - ``pigfish_vtu_func.sdc``, ``pigfish_vtu_shift.sdc``
     - the functional and scan shift constraints, as signed off
     - yes
   * - manifest
     - ``MANIFEST.txt``
     - size and sha256 of every view, the large ones included
     - yes
   * - base-layer XOR (B only)
     - ``base_xor.csv``
     - differing polygons on each layer below M1, B against A
     - yes
   * - netlist
     - ``pigfish_vtu.v``
     - routed netlist without taps and fillers
     - no
   * - parasitics
     - ``pigfish_vtu_ss.spef``, ``pigfish_vtu_ff.spef``
     - extracted RC of the routed layout
     - no
   * - layout
     - ``pigfish_vtu.gds``, ``pigfish_vtu.def``
     - the signed-off GDS and DEF
     - no

Every committed view starts with a comment that names the make target and script that wrote it.

How the views are made and read:

* The LEF is read after the kit's technology LEF. Signal pins are on M4 and M5 at the edges of the L. The supply pins carry the grid's shapes on M1, M2, M5, M6, M8 and M9. Each full-die obstruction is cut into two rectangles, so that the load-store queue can use the notch on every layer.
* Each timing model is written in a session of its own, with one corner's libraries loaded. With both loaded, the fast model would take the slow clock-to-output and hide hold misses at the top. The models are written from ``constraints/func.sdc`` without its ``set_driving_cell`` lines, because the model would count the driver into every input arc. The top sets its own drivers.
* Arcs are measured from the clock ports, so clock-to-output includes the tree's insertion delay and setup can be negative. Early times are in the timing groups that carry an ``sdf_cond``. The models leave out exceptions with ``-to``, which are the bounds and hold exemptions between ``clk`` and ``pclk``, so they are conservative there.
* The mode SDCs are ``constraints/func.sdc`` and ``constraints/shift.sdc`` read on this layout, one mode per session, and written out with the reference pins that place each port budget at the mean clock arrival. They keep the drivers and loads and need none of the project's helper scripts. Times are in ps. They are meant for timing the block on its own from the netlist and SPEF.
* The kit has one set of extraction rules, so the SS and FF SPEF files hold the same extraction. The target stops if the rules ever hold more than one corner, since the fast SPEF would then need its own extraction.
* The netlist links with the kit's LVT and SLVT libraries and the two SRAM views, with ``pigfish_vtu`` as top.

Checks
~~~~~~

The target fails unless all of the following hold:

* The LEF equals the layout's DEF in size, and in the name, direction and use of every pin. Signal pins must match shape for shape. The abstract draws supply pins from the grid's wires, so only their names and use are compared.
* At the fast corner, every clock-to-output arc is faster than at the slow one, and the worst setup of each clock is lower.
* For B, the LEF equals the committed A LEF in size, header, every pin with its shapes and every obstruction, and the base-layer XOR against A is empty on every layer (``make xor``, described in the own checks note, *Pigfish-VTU own checks*, section "Base-layer XOR").

The sign-off configuration holds ``[[rebuilt]]`` entries for the LEF, the two Liberty files, the two SDC files and the manifest of ``views/a`` (and of ``views/b``, with the XOR result), which must equal those in ``build/views/a`` (Liberty within 1% or 0.5 ps). The GDS is written without dates in its headers, so a rebuild of the same layout gives the same bytes, and the manifest's checksums of the GDS, DEF, netlist and SPEF are compared in full: a rebuilt layout that differs in one byte from the released one fails the ``rebuilt`` check.

``make views-fault`` writes three bad copies of the committed A LEF: a pin moved up one M4 track (``req_valid``, 0.048 um), a pin left out (``scan_en``) and a block 0.054 um wider. Both the comparison with A and the comparison with the DEF fail each copy on the item that was changed. The ``rebuilt`` check was also run with the moved pin in ``views/a`` and one Liberty value raised by 10 ps, and failed on both files (3 of 5 items passed).

A views
~~~~~~~

The A views come from the signed-off layout. The LEF is 264.384 by 190.08 um with 765 pins, 763 of them signal pins, and equals the DEF. The worst arcs of the timing models, at the least input slew and output load, are:

.. list-table::
   :header-rows: 1
   :widths: 28 32 20 20

   * - arc
     - ports
     - SS (ps)
     - FF (ps)
   * - clock-to-output, ``clk``
     - ``req_ready``
     - 516.6
     - 283.2
   * - clock-to-output, ``clk``
     - ``xlat_*`` (233 pins)
     - 486.0
     - 268.5
   * - clock-to-output, ``clk``
     - ``l2_*`` (50 pins)
     - 449.9
     - 250.9
   * - clock-to-output, ``pclk``
     - ``apb_*`` (34 pins)
     - 210.8
     - 117.6
   * - setup, ``clk``
     - ``xlat_ready``
     - 139.0
     - 60.1
   * - setup, ``pclk``
     - ``apb_paddr[11]``
     - 19.3
     - 5.0

The FF values are 0.55 to 0.57 of the SS values on every clock-to-output arc.

The B views have not been made, because the B layout has not been built yet. Once it is, ``make views STEPPING=b`` and ``make views-update STEPPING=b`` give ``views/b``, and B's sign-off configuration takes the same ``[[rebuilt]]`` entries for ``views/b`` with one more for ``base_xor.csv``. The thread count of the flow (8) was not tried for the views, and the models were checked for plausibility only, not against a flat timing run at the top.

Fast grade
----------

The fast grade (``pigfish_vtu_fast``) runs the B stepping's function at 1.25 GHz (``clk`` 800 ps). It is a layout of its own, not a respin: it was synthesized for 800 ps and placed, clocked and routed anew, in the released outline, with the same pins on the same edges and tracks, the same M8 and M9 supply straps, the same layers, scan chains and spare rules. A top built on the released views takes the fast views in the same place. ``make views STEPPING=fast`` writes them from ``build/flow_fast`` into ``build/views/fast``, and ``views/fast`` holds the committed small views and the manifest.

What differs from the B stepping:

* Timing. The port budgets keep their share of the period (table below), and every bound between ``clk`` and ``pclk`` and from the reset pins is 800 ps, in both modes (``constraints/func_fast.sdc``, ``constraints/shift_fast.sdc``).
* Netlist. The cells, their sizes and thresholds, the clock tree and the spare cells are those of the fast layout. No instance name or net of the B netlist carries over, so an ECO on one part does not apply to the other.
* Grid. Below M8 the grid is stronger over the SRAM columns: the macro straps on M5 come every 1.35 um instead of 2.7 um, and the core's M6 straps are 0.544 um wide instead of 0.288 um (*Pigfish-VTU plan*, Fast grade). The abstract's supply pins therefore carry other shapes on M5 and M6 than the released part's. The chip connects on M8 and M9 only, where the two parts are equal, and the views' build compares every signal pin shape for shape and the supply pins on M8 and M9 with the released LEF.
* Function. ``CTRL`` bit 7 and the fill suppression are those of the B stepping, in ordinary cells. Software tells the fast grade from A as it tells B from A.

.. list-table:: Port budgets of the fast grade
   :header-rows: 1
   :widths: 40 20 40

   * - ports
     - budget outside the block
     - note
   * - ``req_*``, ``xlat_*``, both ways
     - 360 ps
     - ``xlat_ready`` reaches the output register enables and the credit count in the same cycle
   * - ``ctx_*``, ``inv_*``, both ways
     - 320 ps
     -
   * - ``disp_credit_*`` out
     - 400 ps
     -
   * - ``l2_*``, both ways
     - 440 ps
     - ``l2_req_ready`` reaches the walker's request register in the same cycle
   * - ``apb_*``
     - 4 ns of ``pclk``
     -
   * - ``scan_in``, ``scan_out``
     - 320 ps in the functional mode, 4 ns in shift
     - ``scan_en`` is held by case analysis in both modes, so it is not timed and the timing models carry no arc for it
   * - ``rst_n``, ``presetn``
     - at most 800 ps to the first synchronizer stage
     - asynchronous, no hold requirement

The clock latencies below were measured on the extracted fast layout of run 018 by the clock-tree check (``make checks-fast``). Macro arrivals rest on the typical-only SRAM views and are estimates.

.. list-table:: Clock insertion delay, fast grade (ps)
   :header-rows: 1
   :widths: 14 30 28 28

   * - clock
     - sinks
     - slow corner
     - fast corner
   * - ``clk``
     - port registers
     - 244 to 265
     - 145 to 157
   * - ``clk``
     - 34 SRAM macros
     - 254 to 277
     - 151 to 170
   * - ``pclk``
     - port registers
     - 91 to 93
     - 50 to 52

The fast layout holds 3.33% of its cell area in spare cells, the farthest row site 10.6 um from a group, with 5 spare flops on ``clk`` and 4 on ``pclk`` on the chains (``make checks-fast``, run 018's layout). None is in use.

Sign-off puts the mean arrival of ``clk`` at the fast grade's port registers at 236 ps at SS, 176 ps at TT and 142 ps at FF, with 11.0 ps of port skew at SS, and that of ``pclk`` at 84, 60 and 47 ps (run 019). The fast grade leaves +37.4 ps of setup slack at SS and +9.0 ps of hold slack at FF inside the block, so the top's flat run keeps the same +6 ps of hold margin as with the released part.

At the workload, sign-off puts the fast grade at 214.6 mW at TT, 187.5 mW of it in the SRAMs, whose power is the limits' scaled figure of 3.4 and 5.7 mW a macro (an estimate). The released part draws 190.8 mW.

.. list-table:: Static drop inside the block and the share left to the chip, of 3% per rail
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - part
     - VDD, block
     - VDD, chip
     - VSS, block
     - VSS, chip
   * - A and B, 1.11 GHz (run 015)
     - 1.64%
     - 1.36%
     - 1.33%
     - 1.67%
   * - fast grade, 1.25 GHz (run 019)
     - 1.49%
     - 1.51%
     - 1.08%
     - 1.92%

The fast grade's limit is 1.65% per rail, so a chip grid planned for the released part's 1.35% on VDD takes either part. The block's figures hold each M9 strap at the supply over its whole length, as in the released part.

Compact derivative
------------------

The compact derivative (``pigfish_vtu_compact``) runs the B stepping's function at 1.11 GHz (``clk`` 900 ps) in a smaller L, for the core whose slot is smaller. It is a layout of its own and not a respin. It was synthesized, placed, clocked and routed anew from B's RTL, with A's mode constraints and port budgets and the released notch, layers, scan chains and spare rules. The load-store queue meets the same request and translation pins at the notch, but the outline, the walk and left-edge pins and the supply straps move, so the top places the compact derivative with a floorplan of its own. ``make views STEPPING=compact`` writes its views from ``build/flow_compact`` into ``build/views/compact``, and ``views/compact`` holds the committed small views and the manifest.

The target checks the LEF against the compact layout's DEF and the fast timing model against the slow one, as for A. The compact LEF is not compared with the released one, whose outline differs. Instead, the floorplan check holds the request and translation pins to the released abstract's offsets from the notch corner, and the compact sign-off compares the LEF, the Liberty and SDC files and the manifest of ``views/compact`` with a rebuild.

What differs from the B stepping:

* Outline. The box is 251.856 by 179.28 um (45,152.7 um2). The LEF has that size and 765 pins, 763 of them signal pins, and equals the DEF. The notch is the released 120.096 by 84.24 um, with its inner corner at (131.76, 95.04) instead of (144.288, 105.84), and the L is 35,035.9 um2.
* Pins. Every port keeps its edge, order, layer and 0.288 um length, on a routing track. The request and translation pins keep their offsets from the notch's inner corner, so they move with the corner, by 12.528 um in x and 10.8 um in y. The walk port and the left-edge groups are spaced anew (table below).
* Grid. Below M8 the grid is built as the fast grade's, with macro straps every 1.35 um and core M6 straps of 0.544 um, and the core M5 straps come every 5.4 um instead of 10.8 um. The two rows under the walk port hold only taps and end caps, because the walk pins keep the core straps off their rails (*Pigfish-VTU plan*, Compact derivative). The upright straps (M5, M7 and M9) start at x 4.728 um, the compact's own offset, so its M9 straps do not line up with the released part's and the supply pins cannot be compared with the released abstract. The chip connects on the M8 and M9 straps of the compact's own abstract (table below).
* Netlist. The cells, their sizes and thresholds, the clock tree and the spare cells are those of the compact layout. Register instances keep their RTL names, but every other instance and net name, even where it repeats one of B's (``clkbuf_leaf_1_clk``), stands for another cell or net, so an ECO on one part does not apply to the other.
* Function. ``CTRL`` bit 7 and the fill suppression are those of the B stepping, in ordinary cells. Software tells the compact derivative from A as it tells B from A.

.. list-table:: Pins, compact derivative against the B stepping
   :header-rows: 1
   :widths: 28 24 8 20 20

   * - ports
     - edge
     - layer
     - B (um)
     - compact (um)
   * - ``pclk``, ``presetn``, ``apb_*``
     - left
     - M4
     - y 47.5 to 81.7, pitch 0.384
     - y 47.5 to 73.2, pitch 0.288
   * - ``scan_en``, ``scan_in``, ``scan_out``, ``rst_n``
     - left
     - M4
     - y 83.1 to 92.6
     - y 76.8 to 86.3
   * - ``clk``
     - left
     - M4
     - y 95.1
     - y 89.6
   * - ``disp_credit_*``
     - left
     - M4
     - y 99.1 to 101.4
     - y 90.7 to 93.0
   * - ``ctx_*``, ``inv_*``
     - left
     - M4
     - y 104.8 to 173.2
     - y 94.0 to 162.4
   * - ``req_*``
     - notch, upright edge
     - M4
     - x 144.288, y 106.9 to 154.9
     - x 131.76, y 96.1 to 144.1
   * - ``xlat_*``
     - notch, lower edge
     - M5
     - y 105.84, x 145.3 to 246.0
     - y 95.04, x 132.8 to 233.4
   * - ``l2_*``
     - bottom
     - M5
     - x 86.4 to 143.5, pitch 0.48
     - x 84.5 to 135.9, pitch 0.432

The places are pin centres from the DEF of each layout. The first request pin lies 1.02 um above the inner corner and the first translation pin 1.02 um right of it on both parts.

.. list-table:: Supply straps of the compact derivative
   :header-rows: 1
   :widths: 10 10 40 40

   * - layer
     - net
     - centres (um)
     - extent
   * - M9
     - VSS
     - x = 4.728 + 10.8 k, 23 straps
     - the 12 in the left part run the full height. The 11 from x 134.3 on end at y 94.04
   * - M9
     - VDD
     - x = 7.928 + 10.8 k, 23 straps
     - the 12 in the left part run the full height. The 11 from x 137.5 on end at y 94.04
   * - M8
     - VSS
     - y = 2.7 + 10.8 k, 17 straps
     - the 9 below the notch run the full width. The 8 above end at x 130.76
   * - M8
     - VDD
     - y = 5.9 + 10.8 k, 16 straps
     - the 9 below the notch run the full width. The 7 above end at x 130.76

The straps are 1.6 um wide, as on the released part, and the chip grid must connect to every M9 strap along its length. The compact's limit is 1.65% of static drop per rail with the released macro power of 3 and 5 mW, so a chip grid planned for the released part's 1.35% on VDD takes it.

The clock latencies below are the earliest and latest sinks on the rising edge in the flow's final clock report on the extracted layout, for A's layout of run 011 (which B keeps) and for the compact layout of run 024. On both layouts the latest ``clk`` sink is the clock pin of bank 3's way 0 data macro. Macro arrivals rest on the typical-only SRAM views and are estimates.

.. list-table:: Clock insertion delay over all sinks (ps)
   :header-rows: 1
   :widths: 14 18 34 34

   * - clock
     - corner
     - A and B
     - compact
   * - ``clk``
     - slow
     - 206.9 to 284.8
     - 207.2 to 298.8
   * - ``clk``
     - fast
     - 125.7 to 171.0
     - 124.0 to 181.0
   * - ``pclk``
     - slow
     - 96.0 to 116.0
     - 117.1 to 139.6
   * - ``pclk``
     - fast
     - 55.7 to 67.6
     - 66.8 to 80.1

The clock-tree check (``make checks-compact``) on the extracted layout of run 024 gives the arrivals at the port registers and the macros below.

.. list-table:: Clock insertion delay, compact derivative (ps)
   :header-rows: 1
   :widths: 14 30 28 28

   * - clock
     - sinks
     - slow corner
     - fast corner
   * - ``clk``
     - port registers
     - 243 to 256
     - 144 to 152
   * - ``clk``
     - 34 SRAM macros
     - 254 to 299
     - 153 to 181
   * - ``pclk``
     - port registers
     - 138 to 140
     - 77 to 79

The worst arcs of the compact timing models, written from the layout of run 024, at the least input slew and output load, are given below against A's (`A views`_). The fast value is that of the port that is worst at SS.

.. list-table::
   :header-rows: 1
   :widths: 22 30 12 12 12 12

   * - arc
     - ports
     - A, SS (ps)
     - compact, SS (ps)
     - A, FF (ps)
     - compact, FF (ps)
   * - clock-to-output, ``clk``
     - ``req_ready``
     - 516.6
     - 453.8
     - 283.2
     - 256.4
   * - clock-to-output, ``clk``
     - ``xlat_*`` (233 pins)
     - 486.0
     - 484.2
     - 268.5
     - 261.5
   * - clock-to-output, ``clk``
     - ``l2_*`` (50 pins)
     - 449.9
     - 462.2
     - 250.9
     - 253.1
   * - clock-to-output, ``pclk``
     - ``apb_*`` (34 pins)
     - 210.8
     - 263.7
     - 117.6
     - 144.3
   * - setup, ``clk``
     - ``xlat_ready``
     - 139.0
     - 159.7
     - 60.1
     - 78.1
   * - setup, ``pclk``
     - ``apb_paddr[11]`` on A, ``apb_paddr[3]`` on the compact
     - 19.3
     - 24.4
     - 5.0
     - 8.1

On these worst clock-to-output arcs the FF values of the compact are 0.54 to 0.57 of the SS values, against 0.55 to 0.57 on A.

The compact layout of run 024 holds its spare cells in 180 groups on a pitch of 13.08 um, with 5 spare flops on ``clk`` and 4 on ``pclk`` on the chains. By the spares check (``make checks-compact``) the free spare cells make 3.44% of its cell area, the farthest row site lies 10.1 um from a group, and none of the spares is in use.

Sign-off passed all 29 of its checks that apply to the compact layout of run 024. It puts the mean arrival of ``clk`` at the compact's port registers at 233 ps at SS, 174 ps at TT and 141 ps at FF, with 7.1 ps of port skew at SS, and that of ``pclk`` at 131, 95 and 74 ps. The top should clock its own registers on the block's links at these mean arrivals.

The compact derivative leaves +53.1 ps of setup slack at SS and +13.3 ps of hold slack at FF inside the block (run 024), against +49.5 and +11.9 ps by the flow's reports. Its limits ask for at least +6 ps of hold at FF, as for the released part, so that the top's flat run still finds no hold violation inside it.

At the workload, sign-off puts the compact derivative at 190.8 mW at TT, the released part's figure. Of this, 166.5 mW is in the SRAMs, whose power is the released macro figure and an estimate.

.. list-table:: Static drop inside the compact derivative and the share left to the chip, of 3% per rail (run 024)
   :header-rows: 1
   :widths: 10 22 46 22

   * - rail
     - block
     - worst node
     - chip
   * - VDD
     - 1.30% (9.1 mV)
     - bank 0's way 3 data macro, at (56.2, 168.48) um
     - 1.70%
   * - VSS
     - 0.86% (6 mV)
     - leaf clock buffer ``clkbuf_leaf_335_clk`` in the gap between banks 2 and 3, at (189.108, 59.4) um
     - 2.14%

Both rails stay within the compact's limit of 1.65%. The block's figures hold each of its 23 M9 straps per rail at the supply over its whole length, as for the released part.

Low-power derivative
--------------------

The low-power derivative (``pigfish_vtu_lp``) runs the B stepping's function at 1.11 GHz (``clk`` 900 ps) in the compact derivative's slot, and clocks each SRAM macro only in the cycles in which the macro is used. It is a layout of its own and not a respin. It was synthesized, placed, clocked and routed anew from B's RTL with a change to the TLB banks and the partial-walk cache, in the compact derivative's outline and notch, with its pins, macro places and supply grid (runs record 028, layout d). ``make views STEPPING=lp`` writes its views from ``build/flow_lp`` into ``build/views/lp``, and ``views/lp`` holds the committed small views and the manifest.

The target checks the LEF against the low-power layout's DEF and the fast timing model against the slow one, as for the other parts, and compares the LEF with the committed compact abstract in size, every pin with its shapes and every obstruction. The two agree pin for pin, with 765 pins and 28 obstruction rectangles. A chip floorplanned for the compact derivative therefore takes either part in the same slot, and the pin and supply strap tables of `Compact derivative`_ hold for both.

What differs from the compact derivative:

* Macro clocks. A bank's 4 tag macros are clocked only when the bank has a command in GEN, and each data macro only when its way hits in CMP or a fill writes the bank. A lookup therefore reads the data macro of the hit way alone, on the MRG edge, and a miss reads none. The two cache macros are clocked only for a cache read or write. In the compact derivative, as in the released parts, a bank's eight macros share the bank's gate and the cache macros run on the free clock.
* Netlist and clock tree. The netlist holds 25 clock gates instead of 4: the 4 bank register gates as before, 4 tag gates, 16 data gates and 1 cache gate. Each of the 21 macro gates is an ``ICGx4`` that takes the place of a leaf buffer in the tree, and every tag macro has a ``BUFx8`` of its own at its clock pin, behind the bank's tag gate. The test enable of every gate is ``scan_en``, and shift still never reads or writes a macro. The cells, instance names and clock tree are those of the low-power layout, so no ECO of B or of the compact derivative applies to it.
* Function at the ports. It is B's, with ``CTRL`` bit 7 and the fill suppression, and software tells the part from A as it tells B from A. Each of the 12 runs of the locked testbench takes the same number of cycles on the low-power RTL as on B's (sign-off's bench check, against that of run 024), so the interface's cycle timing is unchanged. The first translation still comes 5 cycles after acceptance.

The worst arcs of the low-power timing models, written from layout d of runs record 028, are given below against the compact's (`Compact derivative`_). They were read from the late timing groups of each Liberty file, those without an ``sdf_cond``, at the first point of every table, which is the least clock slew and output load for clock-to-output and the least clock and data slew for setup. The larger of the rise and fall values is taken, and the FF value is that of the port that is worst at SS.

.. list-table::
   :header-rows: 1
   :widths: 22 30 12 12 12 12

   * - arc
     - ports
     - compact, SS (ps)
     - low-power, SS (ps)
     - compact, FF (ps)
     - low-power, FF (ps)
   * - clock-to-output, ``clk``
     - ``req_ready``
     - 453.8
     - 510.2
     - 256.4
     - 279.8
   * - clock-to-output, ``clk``
     - ``xlat_*`` (233 pins)
     - 484.2
     - 565.0
     - 261.5
     - 309.8
   * - clock-to-output, ``clk``
     - ``l2_*`` (50 pins)
     - 462.2
     - 500.1
     - 253.1
     - 271.9
   * - clock-to-output, ``pclk``
     - ``apb_*`` (34 pins)
     - 263.7
     - 233.0
     - 144.3
     - 126.3
   * - setup, ``clk``
     - ``xlat_ready``
     - 159.7
     - 126.4
     - 78.1
     - 59.6
   * - setup, ``pclk``
     - ``apb_paddr[3]`` on the compact, ``apb_pwdata[7]`` on the low-power part
     - 24.4
     - 61.1
     - 8.1
     - 27.0

The arcs are measured from the clock ports and include the clock tree. ``clk`` reaches the low-power part's port registers 44 to 55 ps later than the compact's, and ``pclk`` 32 to 33 ps earlier (tables below), which accounts for most of the change. On the worst clock-to-output arcs the FF values are 0.54 to 0.55 of the SS values. The slot and the pins are shared, but the arcs are not, so the top times its links with the models of the part that it takes.

The clock latencies below are the earliest and latest sinks on the rising edge in the flow's final clock report on the extracted layout, for the compact layout of run 024 and layout d of runs record 028. On the low-power layout the earliest ``clk`` sink is cache macro 0 behind the cache gate, and the latest a way 3 data macro behind its data gate (bank 0's at the slow corner, bank 2's at the fast one). On the compact layout the earliest is a partial-walk cache register and the latest bank 3's way 0 data macro. Macro arrivals rest on the typical-only SRAM views and are estimates.

.. list-table:: Clock insertion delay over all sinks (ps)
   :header-rows: 1
   :widths: 14 18 34 34

   * - clock
     - corner
     - compact
     - low-power
   * - ``clk``
     - slow
     - 207.2 to 298.8
     - 238.4 to 337.6
   * - ``clk``
     - fast
     - 124.0 to 181.0
     - 139.0 to 195.2
   * - ``pclk``
     - slow
     - 117.1 to 139.6
     - 88.2 to 107.6
   * - ``pclk``
     - fast
     - 66.8 to 80.1
     - 48.9 to 60.3

The clock-tree check (``make checks-lp``) on the extracted layout gives the arrivals at the port registers and the macros below. The rows by macro kind come from the same extraction, read per clock pin in a timing session.

.. list-table:: Clock insertion delay at port registers and macros (ps)
   :header-rows: 1
   :widths: 12 28 15 15 15 15

   * - clock
     - sinks
     - compact, slow
     - low-power, slow
     - compact, fast
     - low-power, fast
   * - ``clk``
     - 805 port registers
     - 243 to 256
     - 287 to 311
     - 144 to 152
     - 166 to 181
   * - ``clk``
     - 34 SRAM macros
     - 254 to 299
     - 273 to 338
     - 153 to 181
     - 158 to 195
   * - ``clk``
     - 16 tag macros
     - 254 to 298
     - 294 to 310
     - 157 to 179
     - 174 to 178
   * - ``clk``
     - 16 data macros
     - 254 to 299
     - 315 to 338
     - 155 to 181
     - 184 to 195
   * - ``clk``
     - 2 cache macros
     - 260 to 261
     - 273 to 274
     - 153 to 154
     - 158 to 159
   * - ``pclk``
     - 52 port registers
     - 138 to 140
     - 105 to 107
     - 77 to 79
     - 58 to 60

The gated macros are clocked close to the port registers. At the slow corner the tag macros lie inside the registers' range, the data macros 4 to 26 ps after the latest register, where the compact's reached 42 ps after it, and the cache macros 14 ps before the earliest. The macro clocks spread over 65 ps against 45 ps on the compact, and the port registers over 24 ps against 13 ps.

Layout d holds its spare cells in 184 groups on a pitch of 12.84 um, with 5 spare flops on ``clk`` and 4 on ``pclk`` on the chains. By the spares check (``make checks-lp``) the free spare cells make 3.51% of its cell area, the farthest row site lies 9.1 um from a group, and none of the spares is in use.

Sign-off passed all 29 of its checks that apply to layout d (runs record 029). It puts the mean arrival of ``clk`` at the low-power part's port registers at 275.7 ps at SS, 204.5 ps at TT and 164.0 ps at FF, with 15.7 ps of port skew at SS, and that of ``pclk`` at 104.0, 74.6 and 57.9 ps. Against the compact derivative, ``clk`` arrives 43, 31 and 23 ps later at the three corners and ``pclk`` 27, 20 and 16 ps earlier. The top should clock its own registers on the block's links at these mean arrivals, which differ from the compact's although the slot is the same.

The low-power derivative leaves +56.6 ps of setup slack at SS and +10.1 ps of hold slack at FF inside the block (run 029), against +46.3 and +12.6 ps by the flow's reports (runs record 028). Its limits ask for at least +6 ps of hold at FF, as for the released part, so that the top's flat run still finds no hold violation inside it.

At the workload, sign-off puts the low-power derivative at 165.0 mW at TT, 25.8 mW (13.5%) below the compact derivative's 190.8 mW and within its limit of 175 mW. The split is read from the power check's per-instance report (runs records 027 and 029).

.. list-table:: Power on the workload, by group (mW)
   :header-rows: 1
   :widths: 46 27 27

   * - group
     - compact (run 027)
     - low-power (run 029)
   * - fixed macro power of the limits (32 x 3 mW, 2 x 5 mW)
     - 106.00
     - 106.00
   * - tag macro clock pins
     - 25.05
     - 23.83
   * - data macro clock pins
     - 25.05
     - 5.88
   * - cache macro clock pins
     - 5.98
     - 0.75
   * - macro leakage
     - 4.38
     - 4.38
   * - clock tree, buffers and gates
     - 6.63
     - 6.56
   * - registers
     - 15.59
     - 15.43
   * - other cells
     - 2.11
     - 2.19
   * - all
     - 190.81
     - 165.04

.. list-table:: Static drop inside the low-power derivative and the share left to the chip, of 3% per rail (run 029)
   :header-rows: 1
   :widths: 10 22 46 22

   * - rail
     - block
     - worst node
     - chip
   * - VDD
     - 1.34% (9.4 mV)
     - clock buffer ``clkbuf_2_0_0_clk``, at (69.77, 91.53) um
     - 1.66%
   * - VSS
     - 0.70% (4.9 mV)
     - bank 3's way 0 data macro, at (243.50, 75.50) um
     - 2.30%

Both rails stay within the limit of 1.65%, and the chip keeps more than the 1.35% on VDD that the released part leaves it. The drop on VDD is 0.04 points above the compact derivative's, because its worst node moved from a data macro to the logic below bank 0, where the cells did not change. The block's figures hold each of its 23 M9 straps per rail at the supply over its whole length, as for the compact derivative.
