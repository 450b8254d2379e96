Run 016: starting point of the fast grade at 800 ps
===================================================

The fast grade (``pigfish_vtu_fast``) is the B function laid out again for an 800 ps ``clk``. Its constraints (``constraints/func_fast.sdc``, ``constraints/shift_fast.sdc``) give the request and translation links 360 ps, context, invalidation and scan 320 ps, the dispatch credit 400 ps and the L2 walk port 440 ps, and bound resets and crossings at 800 ps. This record gives two starting points: the released A layout timed at 800 ps, and the fast grade's first full flow run, made on the work tree on 98d646c (fast grade SDCs, design file and make include not yet committed). That run synthesized at 800 ps, kept A's floorplan and scripts, and reached GDS. By the flow's reports it closed at +33.7 ps setup at SS and +6.7 ps hold at FF. Global routing ended without overflow (1 track on 1 edge before its extra iterations), and the router left 0 violations.

.. list-table:: Flow figures of the first run (ps)
   :header-rows: 1

   * - stage
     - setup WNS, SS
     - hold WNS, FF
     - SLVT share
   * - placement (ideal clocks)
     - +50.1
     - -1.9
     - 10.95%
   * - clock tree
     - +30.6
     - +10.0
     - 4.11%
   * - global route
     - +25.1
     - -3.8
     - not reported
   * - detailed route
     - +25.1
     - +10.0
     - 4.09%
   * - final
     - +33.7
     - +6.7
     - 4.09%

The final layout holds 66,236 standard cells of 9,928.9 um2 at 61.8% of the L (A: 66,093 cells of 9,935.9 um2). Synthesis gave 55,555 cells of 8,009 um2 with 7.5% SLVT, against 54,950 cells of 7,950 um2 with 4.8% SLVT for A at 900 ps.

Method
------

The groups below come from ``openroad`` sessions of our own (scratch scripts and outputs in ``build/signoff/paths_a800``). Each reads the platform LEFs, the flow's slow Liberty set (LVT and SLVT cells at SS and the two SRAM views), a DEF with its SPEF and ``constraints/func_fast.sdc``, and times with propagated clocks and on-chip variation. A's layout is ``build/flow/final.def`` with ``build/flow/final.spef``, the release files. The fast run's final stage is its own ``final.def`` and ``final.spef``. Its placement is ``place.def`` with placement parasitics, ideal clocks and ``scan_en`` left switching, as the flow times it there. The same session on A at 900 ps with ``constraints/func.sdc`` gives +63.2 ps on the path where the flow's final report gives +62.4 ps, and on the fast run's placement it gives the flow's +50.1 ps exactly.

Each endpoint is counted once, under its worst path, and grouped by what starts and ends it (SRAM, register or port). The output queue's counts and last flags (``u_xlat_out.*count*``, ``u_xlat_out.port_last*``) and its page counters (``u_xlat_out.remaining``) are grouped by endpoint, whatever the start. Crossings and resets are held to their 800 ps bound.

Groups before and after
-----------------------

Worst slack in ps. Figures in brackets are the flow's own reports, where the group appears in them.

.. list-table::
   :header-rows: 1
   :widths: 30 16 12 21 21

   * - group
     - A at 800 ps, missed of endpoints
     - A at 800 ps
     - fast grade, placement
     - fast grade, final
   * - tag read to the bank's write enables (fill and sweep write)
     - 1 of 32
     - -3.1
     - +59.0 (+52.7)
     - +44.0 (+33.7)
   * - macro to register
     - 0 of 419
     - +15.4
     - +84.1
     - +55.6
   * - register to macro
     - 0 of 2,332
     - +11.5
     - +62.3
     - +46.6
   * - register to register inside banks
     - 0 of 3,509
     - +60.5
     - +122.8
     - +169.6
   * - output queue counts and last flags
     - 2 of 32
     - -36.8
     - +65.3
     - +53.5
   * - output queue page counters
     - 48 of 224
     - -26.6
     - +65.8
     - +38.8
   * - splitter
     - 15 of 1,809
     - -17.1
     - +50.1 (+50.1)
     - +37.0 (+35.3)
   * - other register to register
     - 0 of 17,842
     - +3.6
     - +57.5 (+56.4)
     - +36.9 (+36.5)
   * - port paths
     - 0 of 807
     - +51.9
     - +72.5
     - +50.9
   * - crossings
     - 0 of 147
     - +185.5
     - +414.4
     - +167.0 (+166.6)
   * - resets
     - 0 of 2
     - +754.0
     - +741.7
     - +754.3 (+754.2)
   * - all
     - 66 of 27,155, TNS -459.1
     - -36.8
     - +50.1 (+50.1)
     - +36.9 (+33.7)

At placement the ``scan_en`` paths are left out of the port and crossing rows.

The worst path of each group that missed on A's layout, and the matching path in the fast run's final stage:

.. list-table:: Worst paths at SS (ps)
   :header-rows: 1
   :widths: 22 26 20 20 12

   * - group
     - path
     - data path
     - launch / capture clock, reconvergence
     - slack
   * - last flag, A
     - ``u_return_xbar.mrg_stage[45]`` to ``u_xlat_out.port_last[2]``
     - 763.7 in 22 stages, 6.1 wire
     - 252.8 / 212.7, 16.5
     - -36.8
   * - last flag, fast
     - ``u_return_xbar.mrg_stage[42]`` to ``u_xlat_out.port_last[2]``
     - 669.5 in 23 stages, 5.0 wire
     - 274.1 / 238.7, 14.0
     - +59.0 (the group's worst is ``xlat_ready`` to ``u_xlat_out.group_count[3]``, +53.5)
   * - page counters, A
     - ``u_return_xbar.mrg_stage[45]`` to ``u_xlat_out.remaining[5][6]``
     - 760.7 in 20 stages, 7.5 wire
     - 252.8 / 212.6, 16.5
     - -26.6
   * - page counters, fast
     - ``u_xlat_out.group_head[1]`` to ``u_xlat_out.remaining[9][6]``
     - 697.7 in 19 stages, 9.6 wire
     - 273.5 / 238.4, 14.0
     - +38.8
   * - splitter, A
     - ``u_splitter.op_q[15]`` to ``u_splitter.req_ready``
     - 766.2 in 23 stages, 6.2 wire
     - 254.6 / 221.4, 23.5
     - -17.1
   * - splitter, fast
     - ``u_splitter.g_run[8]`` to ``u_splitter.g_run[185]``
     - 700.1 in 16 stages, 6.0 wire
     - 277.1 / 232.1, 24.4
     - +37.0
   * - fill write, A
     - bank 0, way 0 tag ``rd_out[50]`` to way 3 tag ``we_in``
     - 722.5 in 16 stages (SRAM read 239.8), 8.7 wire
     - 270.1 / 241.3, 25.2
     - -3.1
   * - fill write, fast
     - bank 3, way 0 tag ``rd_out[11]`` to way 3 tag ``we_in``
     - 668.5 in 13 stages (SRAM read 239.8), 5.7 wire
     - 309.3 / 261.8, 37.0
     - +44.0 (+33.7)

Fill and sweep write
--------------------

The path runs from a tag macro's read data through the tag compare and the way choice (the same-page, invalid and victim picks) to ``we_in`` of the bank's tag and data macros. On A's layout at 800 ps its worst is -3.1 ps in bank 0, and the other banks' worst ``we_in`` endpoints are +9.7 ps (bank 3), +18.8 ps (bank 1, from a compare register) and +20.5 ps (bank 2). It is the only path group from an SRAM that misses. In the fast run it is +59.0 ps at placement and +44.0 ps at the final stage by ``openroad``. The flow's reports give +52.7 ps and +33.7 ps, and at the final stage it is the flow's worst path.

The flow's timer and ``openroad`` differ by 10 to 11 ps on this path, on the same layout and SPEF. Stage by stage the whole difference lies in gates that have one net on two or three inputs: ``_063140_`` (AO33x2, A1 and B1) takes 53.7 ps in the flow's report and 48.2 ps in ``openroad`` (47.6 ps through A1), and ``_085543_`` (OA33x2, A2 and A3) 55.6 against 51.0 ps. At placement the same two kinds of gate make the 11.3 ps there: ``_081232_`` (OA33x2, A1 to A3 on one net) takes 55.9 against 49.9 ps, and ``_085543_`` 59.3 against 54.0 ps. Which arcs the flow's timer takes there was not traced. Sign-off times with ``openroad``.

Diagnosis
---------

* On A's layout the misses are logic depth, not wire. The four missing groups carry 723 to 766 ps of data in 16 to 23 stages with 6 to 9 ps of wire, and their launch clocks come 29 to 40 ps after their capture clocks, of which reconvergence returns 16 to 25 ps. All 66 missing endpoints lie in the output queue (50), the splitter (15) and bank 0's write enables (1).
* After synthesis at 800 ps the worst paths of these groups are 54 to 94 ps shorter: 94 ps on the last flag, 63 ps on the page counters, 66 ps in the splitter and 54 ps on the fill write (13 stages instead of 16). It took 605 more cells and 59 um2 more area, with SLVT at 7.5% of cells.
* The flow's repair at placement raised SLVT to 10.95% of cells and left +50.1 ps under ideal clocks, with the splitter worst. After the tree, repair resized about 9,500 cells, took out about 1,100 buffers and brought SLVT back to 4.11%, at +30.6 ps. The final stage ends at 4.09% SLVT, against 3.05% in A.
* From placement to the final stage most groups lose 12 to 29 ps, mostly to the clock, while the paths inside the banks gain 47 ps. The fast run's tree is 22 to 28 ps longer than A's (latency 229 to 313 ps at SS against 207 to 285 ps), and on the groups' worst paths the launch clock comes 26 to 48 ps after the capture clock.
* Against A, the clock costs the fill write and the splitter more. On the fill write, launch and capture share bank 3's gated tree down to ``clkbuf_2_4__f__014718_``, and from there each SRAM has a buffer of its own: way 0's is a BUFx6f (48.3 ps), way 3's a BUFx12f (29.7 ps). The capture comes 47.5 ps before the launch and reconvergence returns the 37.0 ps of the shared part, so 10.5 ps is lost against 3.7 ps on A's layout. The splitter loses 20.6 ps against 9.7 ps in A. The output queue's paths lose 21 to 24 ps in both.
* Port paths count from the mean clock arrival. The reference pin sees its clock at 273.8 ps in the fast run (253.1 ps in A), and the capture flops of the worst port paths 37 to 44 ps before it.

The input ``l2_req_ready`` has +74.2 ps on A's layout at 800 ps (to ``u_walker.l2_req_addr_q[5]``), not the 94 ps expected. The port to the register takes 198.6 ps through the load enable's buffer tree, setup 22.8 ps, and the register's clock comes 37.4 ps before the reference pin, which the 440 ps budget counts from. With the capture at the reference it would be +111.6 ps. At 900 ps the same path is +119.2 ps in our session and +121.9 ps in sign-off's slack run of runs record 015 (section "Worst paths"). In the fast run it is +70.8 ps (to ``u_walker.read_pointer_q[2]``, clock 41.4 ps before the reference).

Lines from the reports (ps)::

    A at 800 ps, openroad, build/signoff/paths_a800/a800_func_ss.rpt
                     40.10    1.66  252.81 ^ u_return_xbar.mrg_stage[45]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
         1    1.52   60.28   65.97  894.47 v _097380_/SN (FAx1_ASAP7_75t_L)
                     15.61    0.03 1016.52 ^ u_xlat_out.port_last[2]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)
                     36.32    1.58 1012.71 ^ u_xlat_out.port_last[2]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
                             16.54 1002.25   clock reconvergence pessimism
                                    -36.84   slack (VIOLATED)

                     38.37    4.52  270.13 ^ g_bank[0].u_bank.g_way[0].u_tag.u_ram/clk (fakeram7_128x64)
         1    1.25    7.35  239.80  509.93 v g_bank[0].u_bank.g_way[0].u_tag.u_ram/rd_out[50] (fakeram7_128x64)
                     10.22    0.45  992.65 v g_bank[0].u_bank.g_way[3].u_tag.u_ram/we_in (fakeram7_128x64)
                     57.34   15.59 1041.26 ^ g_bank[0].u_bank.g_way[3].u_tag.u_ram/clk (fakeram7_128x64)
                                     -3.14   slack (VIOLATED)

    fast grade, final stage, flow report final_setup_paths.txt
                     45.27    0.00  309.26 ^ g_bank[3].u_bank.g_way[0].u_tag.u_ram/clk (fakeram7_128x64)
         1    0.54   19.07   53.71  632.11 v _063140_/Y (AO33x2_ASAP7_75t_L)
         2    4.93   35.60   55.63  894.38 v _085543_/Y (OA33x2_ASAP7_75t_SL)
                     29.83    0.48  988.07 ^ g_bank[3].u_bank.g_way[3].u_tag.u_ram/we_in (fakeram7_128x64)
                            261.76 1061.76   clock network delay (propagated)
                             37.00 1071.76   clock reconvergence pessimism
                                     33.69   slack (MET)

Not checked
-----------

* This record holds no sign-off run of the fast layout. Its figures are the flow's and ours, from the flow's extraction and the LVT and SLVT views. On A at 900 ps sign-off's own extraction and its full Liberty set gave +73.1 ps where the flow gave +62.4 ps.
* Only setup in the functional mode at SS was grouped. Hold and the shift mode rest on the flow's reports (worst hold +6.7 ps at FF on ``ctx_hroot[28]`` to ``u_splitter.ctx_hroot_q[28]``, shift at SS +754.3 ps), and A's layout was not timed for hold at 800 ps.
* No equivalence check, DRC deck or floorplan check of the fast layout is recorded here.
* Every figure that touches an SRAM rests on its typical-only view and is an estimate.
* The 94 ps expected for ``l2_req_ready`` was not traced further than the clock gap above, which accounts for the measured +74.2 ps.
