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

Not run or not judged in full
-----------------------------

* The DRC deck of the sign-off command runs on a draw of 108 of the die's 540 windows. The release run's draw of B holds 12 of the 27 tiles of 10 um that hold rerouted wires. Further draws on the same B layout (``signoff run signoff/pigfish_vtu_b.toml --only drc --seed N``, each 3 of 3 items passed, about 9 minutes each) were kept when they held a tile that no kept draw held: seeds 6, 7, 8, 16 and 18. Seeds 9 to 15 and 17 held no new tile and were stopped once their windows were drawn; their deck results were not read. With the five kept draws, 24 of the 27 tiles were checked by the deck (``015/drc_tiles.csv``, written by ``scripts/drc_windows.py``, where ``pigfish_vtu_b`` names the release run's draw and ``drc_seedN`` the further draws). The three left are the tiles at x 0 to 10 um with y 50 to 60 um and y 70 to 80 um, and the tile at x 10 to 20 um with y 40 to 50 um. They hold rerouted wires of 1, 28 and 1 nets. They lie at the die's left edge, and no draw held them. They rest on the kit's KLayout deck, which ran on all 27 tiles of A and B and found no marker in B that A lacks (``012/drc_tiles_kit_deck.csv``).
* Every figure that touches an SRAM rests on its typical-only timing view and is an estimate. LVS traced metal to cell pins, since ASAP7 has no LVS deck. Power uses the limits' SRAM figure.
* ``equiv`` and ``rtl`` compared with ``scan_en`` at 0; ``rtl`` rests on 20,000 random cycles for 124 of 39,682 compare points of A (notes of the report).
* The mutant survivors (12 in all mutants, 103 and 107 in control) are answered by written equivalence arguments in the own checks note (*Pigfish-VTU own checks*, section "Mutants"), not by a proof.
