Run 015: release 1.0, both steppings with the release bars
==========================================================

Release 1.0 is commit 74db89f. Its runs were made on a clean clone of the project, with an empty build folder, in two parts:

1. ``make signoff SIGNOFF_FLAGS=--release`` on commit db106e1. The target rebuilt A's layout and the B respin from committed files, wrote the hand-off views of both steppings, and ran ``signoff run signoff/pigfish_vtu.toml --release``: SIGNOFF PASS, 30 passed, with frozen, antenna, levels and faults not applicable, in 80 minutes on 8 cores (the machine was shared with a CI run for most of it). The B run that followed stopped at once: 15 named files of the patched RTL and B's synthesis netlist did not exist, because the target built neither (``design``, ``size``, ``bench``, ``coverage`` and ``mutants`` failed or could not run). The run was ended.
2. Commit 74db89f makes the target build the patched RTL and its synthesis (``synth-b``). It changes only the ``Makefile``, which no check of the sign-off command reads. On the same clone, pulled to 74db89f: ``make synth-b``, then ``signoff run signoff/pigfish_vtu_b.toml --release``: SIGNOFF PASS, 31 passed, with antenna, levels and faults not applicable, in 81 minutes on 8 cores (shared with the same CI run for its first 33 minutes), then ``make checks``, ``make checks-b`` and ``make xor``, the steps that the target runs after the two sign-off runs.

A first A release run was made before these, on the working checkout at commit 991dccf, with the same result (SIGNOFF PASS, 30 passed).

Rebuilt files
-------------

The clean clone rebuilt every layout file that the working checkout had built: both views manifests (``views/a/MANIFEST.txt``, ``views/b/MANIFEST.txt``) came out equal to the committed ones, so the GDS, DEF, netlist and both SPEF files of each stepping match the committed checksums byte for byte, and the ``rebuilt`` check passed on both steppings (6 of 6 items for A, 7 of 7 for B, the manifests included). Commit 991dccf made this possible: the GDS was written with the date in its headers until then, and is now written without it.

Figures
-------

From the two release runs' reports (``build/signoff/pigfish_vtu/report.json`` and ``build/signoff/pigfish_vtu_b/report.json`` of the clone).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - A
     - B
   * - verdict with the release bars
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 31 passed
   * - setup slack, SS, func
     - +73.1 ps
     - +73.1 ps
   * - hold slack, FF, func / shift
     - +7.6 ps / +7.6 ps
     - +7.5 ps / +7.5 ps
   * - static drop, VDD / VSS
     - 1.64% / 1.33%
     - 1.64% / 1.33%
   * - power at the workload, TT
     - 190.8 mW
     - 190.8 mW
   * - mutants, all / control
     - 29 of 30 / 18 of 20
     - 29 of 30 / 18 of 20
   * - line / branch coverage
     - 99.8% / 99.5%
     - 99.8% / 99.5% (patched RTL)
   * - bench figures and record
     - 16 of 16 bench items; 27 of 27 record items within 2% of ``runs/signoff.csv``
     - 16 of 16 bench items; 27 of 27 record items
   * - goals (die area 50,254 um2, at most 50,260; lanes; pages per lane)
     - 6 of 6
     - 6 of 6
   * - router violations, DRC deck
     - 0, clean on its draw of 108 of 540 windows (68,552 stock markers not judged)
     - 0, clean on its draw (68,567 stock markers not judged)
   * - frozen (start: A's routed database)
     - not applicable
     - 10 of 10 items: cells added, removed, resized and moved 0, 0, 0, 0; 75 nets rerouted; placement, base layers, clock tree, pins, pin order, outline and V7, M8, V8, M9 unchanged
   * - synthesized cells
     - 54,950
     - 55,912 (patched RTL)

Own checks and XOR
------------------

On the clone at 74db89f, after B's run: ``make checks`` (A: ``xprop`` on RTL and synthesis, ``slvt_share`` 4.76% of cells after synthesis and 3.05% in the final layout, ``spares`` 3.26% of cell area free with none in use, ``scan_shift`` 16 chains of 760 flops with 888 bits shifted through each, ``clock_tree`` at both corners): 0 of 5 failed. ``make checks-b`` (B: ``spares`` 3.22% free with the 38 spares of the rewiring file in use and 3 spare flops left on each clock, ``scan_shift`` as for A, ``xprop`` on B's netlist): 0 of 3 failed. ``make xor``: 36 base layers equal, 0 shapes differ (``views/b/base_xor.csv``, which the ``rebuilt`` check compared with the rebuilt file).

The B bench figures are those of run 013: a miss waits at most 9 cycles for its walk to start, fills are written again 435 cycles after an invalidation with all eight slots busy (175 after the sweep), the report register empties within 8 cycles, and a nested walk reads 24 table entries under ``PWC_MISS`` against 8 with cache hits.

Lines from the reports::

    signoff 1.6d: pigfish_vtu (block, asap7)
    PASS  rebuilt      6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       27 of 27 items passed
    SIGNOFF PASS pigfish_vtu: 30 passed; not applicable: frozen, antenna, levels, faults

    signoff 1.6d: pigfish_vtu_b (block, asap7)
    PASS  rebuilt      7 of 7 items passed
    PASS  frozen       10 of 10 items passed
    PASS  slack        36 of 36 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       27 of 27 items passed
    SIGNOFF PASS pigfish_vtu_b: 31 passed; not applicable: antenna, levels, faults

Worst paths
-----------

The figures above give the slack of both steppings but not where it lies. To find the paths, the slack check was run again on the layouts rebuilt in the working checkout at 98d646c, whose views manifests equal the committed ones (``views/a/MANIFEST.txt`` and ``views/b/MANIFEST.txt``, so GDS, DEF, netlist and SPEF match the release byte for byte). The two runs were made one after the other:

* ``signoff run signoff/pigfish_vtu.toml --only slack --out build/signoff/paths_a -j 4``: slack 36 of 36 items passed, setup +73.131 ps at SS, hold +7.562 ps at FF in both modes.
* ``signoff run signoff/pigfish_vtu_b.toml --only slack --out build/signoff/paths_b -j 4``: slack 36 of 36 items passed, setup +73.131 ps at SS, hold +7.482 ps (func) and +7.492 ps (shift) at FF.

Both equal the release figures. The paths below are from their reports in ``timing/MODE/CORNER`` (``setup.rpt``, ``hold.rpt`` and the endpoint list in ``sta.tsv``). Those reports fold each net into the delay of the stage it feeds, so the wire figures and the grouping were read with ``report_checks -fields input_pin`` in ``openroad``, on the database, SPEF, Liberty and SDC that sign-off used and with its ``sta.tcl`` as the model. That session gives the same slack on every path named here, and the same ten worst endpoints as ``sta.tsv``.

.. list-table:: Worst path of each check
   :header-rows: 1
   :widths: 16 42 42

   * - check
     - A
     - B
   * - setup, SS, func
     - ``g_bank[1].u_bank.res_valid`` to ``u_xlat_out.port_last[2]``, +73.1 ps
     - the same path, +73.1 ps
   * - setup, SS, shift
     - ``presetn`` to ``u_regs.u_sync_presetn.first_stage``, +854.6 ps against the 900 ps bound (clocked paths at 10 ns keep more than 4.8 ns)
     - the same path, +854.6 ps
   * - hold, FF, func and shift
     - ``u_walker.report_result_q[29]`` to ``wd_in[24]`` of ``g_bank[2].u_bank.g_way[0].u_data.u_ram``, +7.6 ps in both modes
     - ``ctx_valid`` to ``u_splitter.ctx_valid_q``, +7.5 ps in both modes (A's hold path is +7.6 ps here too)

.. list-table:: Where the time goes (ps)
   :header-rows: 1
   :widths: 28 18 18 22 14

   * - path
     - launch clock
     - capture clock
     - data path
     - slack
   * - ``res_valid`` to ``port_last[2]``, SS
     - 259.3, behind bank 1's clock gate
     - 218.1, ungated leaf, 10.7 back as reconvergence
     - 746.8 in 22 stages, 4.9 of it wire
     - +73.1
   * - ``report_result_q[29]`` to ``wd_in[24]``, FF
     - 134.9, ungated leaf
     - 167.7 at the SRAM, behind bank 2's clock gate and the macro's own buffer
     - 92.3 in 3 stages, 22.6 of it wire, against a 50.0 hold time
     - +7.6
   * - ``ctx_valid`` to ``ctx_valid_q``, FF
     - 134.8 at the reference pin, which stands for the mean arrival that the port budget counts from
     - 156.0
     - 43.6 in 4 stages with one hold buffer, 5.4 of it wire
     - +7.5 (A +7.7)

The setup path runs from bank 1's result valid through the return crossbar's merge, the output queue's choice of the next beat, the count of lanes that belong to one op (a full adder, 65 ps) and its compare with that op's remaining page count. No stage takes more than 86 ps and the wire is under 5 ps, so placement will not move it. It loses 41.2 ps between a launch behind the bank's gated tree and a capture on an ungated leaf, of which reconvergence returns 10.7 ps. A later clock at the output queue's leaves, or a shallower gated tree in the banks, moves it about one for one, and so does taking logic out of the last-flag compare.

The ten worst setup endpoints at SS in func are the same on both steppings (B's differ by at most 0.1 ps):

.. list-table::
   :header-rows: 1
   :widths: 34 34 20 12

   * - endpoint
     - start
     - group
     - slack (ps)
   * - ``u_xlat_out.port_last[2]``
     - ``g_bank[1].u_bank.res_valid``
     - last flag
     - +73.1
   * - ``u_xlat_out.remaining[5][6]``
     - ``g_bank[1].u_bank.res_valid``
     - page counter
     - +77.8
   * - ``u_xlat_out.remaining[5][5]``
     - ``g_bank[1].u_bank.res_valid``
     - page counter
     - +81.8
   * - ``u_xlat_out.port_last[3]``
     - ``xlat_ready``
     - last flag, from a port
     - +82.1
   * - ``u_splitter.req_ready``
     - ``u_splitter.op_q[15]``
     - splitter
     - +88.5
   * - ``u_xlat_out.remaining[6][6]``
     - ``u_return_xbar.mrg_stage[45]``
     - page counter
     - +88.7
   * - ``u_xlat_out.remaining[0][4]``
     - ``g_bank[1].u_bank.res_valid``
     - page counter
     - +91.0
   * - ``u_splitter.g_run[233]``
     - ``u_splitter.g_run[144]``
     - splitter
     - +91.1
   * - ``u_xlat_out.remaining[7][6]``
     - ``u_return_xbar.mrg_stage[45]``
     - page counter
     - +92.9
   * - ``u_xlat_out.remaining[15][6]``
     - ``g_bank[1].u_bank.res_valid``
     - page counter
     - +93.1

By group, with each endpoint counted once under its worst path and the output queue's endpoints taken by name whatever their start, A's worst slacks are: output queue last flags and counts +73.1 ps, its page counters +77.8 ps, splitter +88.5 ps, tag read to the bank's write enables (macro to macro) +99.8 ps, other port paths +108.9 ps, other register to register +109.9 ps, register to macro +115.8 ps, macro to register +118.3 ps, register to register inside banks +167.4 ps, crossings +240.8 ps against their 900 ps bound and resets +854.6 ps. B's are within 1.2 ps of these.

Both hold figures are bound by short data paths into a capture clock that comes late:

* A's +7.6 ps is the walker's report result into the write data of bank 2's way 0 data macro. In this check the macro's clock comes 32.8 ps after the walker's, through the bank's clock gate and the macro's own buffer, and its Liberty asks 50 ps of hold. One more hold buffer on the three-stage path or a longer route moves it. An earlier macro clock would too, and the register-to-macro setup paths have 115 ps to give.
* B's +7.5 ps is ``ctx_valid``, whose zero minimum input delay counts from the mean clock arrival, held by a reference pin. In this check the capture flop's clock comes 21.2 ps after the reference pin's. The respin moved the mean arrival by under 0.01 ps, enough for another register to become the reference pin (``u_xlat_out.port_beat[196]`` in B, ``u_regs.misses_q[1]`` in A). Its early arrival at FF is 0.2 ps below that of A's reference, which is the whole difference from A's +7.7 ps on this path. A second hold buffer on the input moves it.

Lines from the reports (ns)::

    A, timing/func/SS/setup.rpt
     1    2.3240    0.0151    0.0402    0.1624 ^ g_bank[1].u_bank.u_clock_gate.u_icg/GCLK (ICGx4_ASAP7_75t_SL)
                    0.0328    0.0036    0.2593 ^ g_bank[1].u_bank.res_valid$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
     1    1.4842    0.0589    0.0652    0.8853 v _097380_/SN (FAx1_ASAP7_75t_L)
                    0.0154    0.0000    1.0061 ^ u_xlat_out.port_last[2]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)
                    0.0350    0.0016    1.1181 ^ u_xlat_out.port_last[2]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
                              0.0107    1.1018   clock reconvergence pessimism
                                        0.0731   slack (MET)

    A, timing/func/FF/hold.rpt
                    0.0159    0.0014    0.1349 ^ u_walker.report_result_q[29]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                    0.0481    0.0144    0.2272 ^ g_bank[2].u_bank.g_way[0].u_data.u_ram/wd_in[24] (fakeram7_128x64)
                    0.0282    0.0090    0.1677 ^ g_bank[2].u_bank.g_way[0].u_data.u_ram/clk (fakeram7_128x64)
                              0.0500    0.2196   library hold time
                                        0.0076   slack (MET)

    B, timing/func/FF/hold.rpt
                    0.0198    0.0012    0.1348 ^ u_xlat_out.port_beat[196]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
     1    0.6168    0.0046    0.0115    0.1784 v hold12120/Y (BUFx2_ASAP7_75t_L)
                    0.0223    0.0015    0.1560 ^ u_splitter.ctx_valid_q$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
                                        0.0075   slack (MET)

Every path that touches an SRAM here rests on its typical-only view, as the release figures do.

Not run or not judged in full
-----------------------------

* The DRC deck of the sign-off command runs on a draw of 108 of the die's 540 windows. The release run's draw of B holds 12 of the 27 tiles of 10 um that hold rerouted wires. Further draws on the same B layout (``signoff run signoff/pigfish_vtu_b.toml --only drc --seed N``, each 3 of 3 items passed, about 9 minutes each) were kept when they held a tile that no kept draw held: seeds 6, 7, 8, 16 and 18. Seeds 9 to 15 and 17 held no new tile and were stopped once their windows were drawn; their deck results were not read. With the five kept draws, 24 of the 27 tiles were checked by the deck (``015/drc_tiles.csv``, written by ``scripts/drc_windows.py``, where ``pigfish_vtu_b`` names the release run's draw and ``drc_seedN`` the further draws). The three left are the tiles at x 0 to 10 um with y 50 to 60 um and y 70 to 80 um, and the tile at x 10 to 20 um with y 40 to 50 um. They hold rerouted wires of 1, 28 and 1 nets. They lie at the die's left edge, and no draw held them. They rest on the kit's KLayout deck, which ran on all 27 tiles of A and B and found no marker in B that A lacks (``012/drc_tiles_kit_deck.csv``).
* Every figure that touches an SRAM rests on its typical-only timing view and is an estimate. LVS traced metal to cell pins, since ASAP7 has no LVS deck. Power uses the limits' SRAM figure.
* ``equiv`` and ``rtl`` compared with ``scan_en`` at 0; ``rtl`` rests on 20,000 random cycles for 124 of 39,682 compare points of A (notes of the report).
* The mutant survivors (12 in all mutants, 103 and 107 in control) are answered by written equivalence arguments in the own checks note (*Pigfish-VTU own checks*, section "Mutants"), not by a proof.
