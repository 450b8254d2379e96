Run 026: release 1.2, all four levels in one make signoff from a clean checkout
================================================================================

Release 1.2 is commit 9988447. On a clean clone of that commit, with an empty build folder, ``make signoff SIGNOFF_FLAGS=--release`` ran in one go on 25 December 2026 from 10:44 to 15:41 (17,797 s as the target printed it). It rebuilt the four layouts from committed files, wrote the hand-off views of each, ran the whole sign-off of the A stepping, the B stepping, the fast grade and the compact derivative with the release bars, two at a time, then the own checks of the four layouts and the base-layer XOR: 0 of 9 steps failed. The release bars leave nothing open: ``signoff/pending`` is empty at 9988447.

How the run was made
--------------------

The clone stood beside the working checkout, so that the sign-off command found its locked copy and the ``lock`` check compared it (3 of 3 items passed in each run). The machine ran nothing else that was heavy while it ran. ``/usr/bin/time -v`` timed the whole target, and a sampler wrote every 10 s the machine's used memory (total less available), the summed resident memory of the target's processes and of each sign-off run's processes, and the load average (the run's log and the samples were kept outside the repository and are not committed).

Commit 9988447 changed ``make signoff`` to run A beside B, then the fast grade beside the compact derivative, each run at 7 checks at a time (``WHOLE_JOBS``), because a whole run alone had peaked at 22.1 GB of summed resident memory and used about 5 of the 15 cores (runs record 024).

.. list-table:: Steps of make signoff
   :header-rows: 1
   :widths: 44 24 32

   * - step
     - time
     - result
   * - layouts of A, B (with B's patched RTL and its synthesis), fast grade and compact derivative, and the views of each
     - 10:44 to 11:16, about 32 minutes
     - every views manifest (GDS, DEF, netlist, both SPEF, views) equal to the committed one
   * - ``signoff run signoff/pigfish_vtu.toml -j 7 --release``
     - 11:16 to 13:27, 7,855 s
     - SIGNOFF PASS, 30 passed; not applicable: frozen, antenna, levels, faults
   * - ``signoff run signoff/pigfish_vtu_b.toml -j 7 --release``, beside A
     - 11:16 to 13:30, 8,021 s
     - SIGNOFF PASS, 31 passed; not applicable: antenna, levels, faults
   * - ``signoff run signoff/pigfish_vtu_fast.toml -j 7 --release``
     - 13:30 to 15:33, 7,413 s
     - SIGNOFF PASS, 30 passed; not applicable: frozen, antenna, levels, faults
   * - ``signoff run signoff/pigfish_vtu_compact.toml -j 7 --release``, beside the fast grade
     - 13:30 to 15:27, 7,030 s
     - SIGNOFF PASS, 30 passed; not applicable: frozen, antenna, levels, faults
   * - ``make checks``, ``make checks-b``, ``make checks-fast``, ``make checks-compact``, ``make xor``
     - 15:33 to 15:41, 63, 49, 87, 79 and 137 s
     - 0 of 5, 0 of 3, 0 of 5 and 0 of 5 own checks failed; 36 base layers of B equal to A's

Figures
-------

From the four reports (``build/signoff/NAME/report.json`` of the clone).

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - figure
     - A
     - B
     - fast grade
     - compact derivative
   * - clock
     - 900 ps
     - 900 ps
     - 800 ps
     - 900 ps
   * - verdict with the release bars
     - SIGNOFF PASS, 30 passed; not applicable: frozen, antenna, levels, faults
     - SIGNOFF PASS, 31 passed; not applicable: antenna, levels, faults
     - SIGNOFF PASS, 30 passed; not applicable: frozen, antenna, levels, faults
     - SIGNOFF PASS, 30 passed; not applicable: frozen, antenna, levels, faults
   * - setup slack, SS, func
     - +73.1 ps
     - +73.1 ps
     - +37.4 ps
     - +53.1 ps
   * - hold slack, FF, func / shift (goal at least +6 ps)
     - +7.6 ps / +7.6 ps
     - +7.5 ps / +7.5 ps
     - +9.0 ps / +9.0 ps
     - +13.3 ps / +13.3 ps
   * - static drop, VDD / VSS
     - 1.64% / 1.33% (at most 3%)
     - 1.64% / 1.33% (at most 3%)
     - 1.49% / 1.08% (at most 1.65%)
     - 1.30% / 0.86% (at most 1.65%)
   * - power at the workload, TT
     - 190.8 mW
     - 190.8 mW
     - 214.6 mW
     - 190.8 mW
   * - mutants, all / control
     - 29 of 30 / 18 of 20
     - 29 of 30 / 18 of 20
     - 29 of 30 / 18 of 20
     - 29 of 30 / 18 of 20
   * - line / branch coverage
     - 99.8% / 99.5%
     - 99.8% / 99.5%
     - 99.8% / 99.5%
     - 99.8% / 99.5%
   * - goals
     - 7 of 7
     - 7 of 7
     - 7 of 7
     - 7 of 7
   * - record against ``runs/signoff.csv``
     - 27 of 27 figures within 2%
     - 27 of 27 figures within 2%
     - 27 of 27 figures within 2%
     - 27 of 27 figures within 2%
   * - rebuilt (committed views and manifest against the built ones)
     - 6 of 6
     - 7 of 7
     - 6 of 6
     - 6 of 6
   * - frozen (start: A's routed database)
     - not applicable
     - 10 of 10 items
     - not applicable
     - not applicable
   * - router violations, DRC deck
     - 0, clean on its draw (68,552 stock markers not judged)
     - 0, clean on its draw (68,567 stock markers not judged)
     - 0, clean on its draw (80,150 stock markers not judged)
     - 0, clean on its draw (81,613 stock markers not judged)
   * - die area
     - 50,254.1 um2
     - 50,254.1 um2
     - 50,254.1 um2
     - 45,152.7 um2
   * - synthesized cells
     - 54,950
     - 55,912
     - 55,555
     - 55,912
   * - longest check (the run's wall time is a few seconds more)
     - 7,835 s
     - 7,998 s
     - 7,394 s
     - 7,009 s

Every figure of A, B and the fast grade equals that of release 1.1 (runs record 021), and their record checks measured the 27 figures of ``runs/signoff.csv`` within 2%. Every figure of the compact derivative equals that of its sign-off with ``--record`` (runs record 024), and its release run judged the record as well (27 of 27 items), which that run, which wrote the figures, could not. The longest check of each run was the mutant check; the run's own wall time is in the steps table above.

Own checks and XOR
------------------

* ``make checks`` (A): 0 of 5 failed. ``xprop`` on the RTL and the synthesis netlist, ``slvt_share`` 4.76% of cells after synthesis and 3.05% in the final layout, ``spares`` 3.26% of cell area free with none in use, farthest site 15.1 um, 5 spare flops on ``clk`` and 4 on ``pclk``, ``scan_shift`` 16 chains of 760 flops with 888 bits shifted through each, ``clock_tree`` at both corners (``clk`` macros 257 to 285 ps at SS).
* ``make checks-b`` (B): 0 of 3 failed. ``spares`` 3.22% free, 38 in use, farthest site 15.1 um, 3 spare flops left on each clock; ``scan_shift`` 16 chains of 760 flops; ``xprop`` on B's netlist.
* ``make checks-fast`` (fast grade): 0 of 5 failed. ``slvt_share`` 7.46% after synthesis and 3.95% in the layout, ``spares`` 3.33% free, farthest site 10.6 um, 5 spare flops on ``clk`` and 4 on ``pclk``, ``scan_shift`` 16 chains of 760 to 761 flops, ``clock_tree`` at both corners (``clk`` macros 254 to 277 ps at SS).
* ``make checks-compact`` (compact derivative): 0 of 5 failed. ``slvt_share`` 3.91% after synthesis and 2.72% in the layout, ``spares`` 3.44% free, farthest site 10.1 um, 5 spare flops on ``clk`` and 4 on ``pclk``, ``scan_shift`` 16 chains of 760 to 761 flops, ``clock_tree`` at both corners (``clk`` macros 254 to 299 ps at SS, port registers 243 to 256 ps).
* ``make xor``: 36 base layers of B equal A's, 0 shapes differ, in 137 s.

Each figure equals that of release 1.1 (runs record 021) or, for the compact derivative, of runs record 024.

Memory and cores
----------------

From the samples. The summed resident memory counts pages that processes share once for each process, so it is an upper bound; the machine's used memory is the measure that counts.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - phase
     - machine's used memory, peak
     - summed resident memory of each run, peak
     - mean load average (15 cores)
   * - layouts and views (10:44 to 11:16)
     - 4.5 GB
     - 3.9 GB for the target
     - not taken
   * - A beside B (11:16 to 13:30)
     - 36.8 GB at 11:22
     - A 21.3 GB (11:50), B 27.6 GB (11:22)
     - 8.3
   * - fast grade beside compact derivative (13:30 to 15:33)
     - 31.0 GB at 14:32
     - fast grade 18.4 GB (14:01), compact 15.1 GB (13:46)
     - 8.2

``/usr/bin/time`` gave 129,510 s of user time over 17,797 s, 7.4 cores on average, and 13.6 GB for the largest single process. The peak of 36.8 GB came in the first six minutes of the first pair, when both runs start their checks at once, and left 10 GB of the 47 GB free; every check of the four runs ran to its end. B's run alone held 27.6 GB of summed resident memory then, more than the 22.1 GB that A's run reached alone at 12 checks at a time (runs record 024), so a third run beside a pair would not fit. A run in a pair took 7,030 to 8,021 s, against 5,309 s for the compact derivative alone at 10 checks (runs record 024): the two pairs took 4.3 hours where four runs one at a time would have taken about 5.9.

Lines from the reports::

    signoff 1.6d: pigfish_vtu (block, asap7)
    PASS  rebuilt      6 of 6 items passed, 4 s
    PASS  slack        36 of 36 items passed, 2331 s
    PASS  ir           2 of 2 items passed, 6554 s
    PASS  mutants      2 of 2 items passed, 7835 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS pigfish_vtu: 30 passed; not applicable: frozen, antenna, levels, faults

    signoff 1.6d: pigfish_vtu_b (block, asap7)
    PASS  rebuilt      7 of 7 items passed, 4 s
    PASS  frozen       10 of 10 items passed, 341 s
    PASS  slack        36 of 36 items passed, 393 s
    PASS  ir           2 of 2 items passed, 5330 s
    PASS  mutants      2 of 2 items passed, 7998 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS pigfish_vtu_b: 31 passed; not applicable: antenna, levels, faults

    signoff 1.6d: pigfish_vtu_fast (block, asap7)
    PASS  rebuilt      6 of 6 items passed, 3 s
    PASS  slack        36 of 36 items passed, 3951 s
    PASS  ir           2 of 2 items passed, 6981 s
    PASS  mutants      2 of 2 items passed, 7394 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS pigfish_vtu_fast: 30 passed; not applicable: frozen, antenna, levels, faults

    signoff 1.6d: pigfish_vtu_compact (block, asap7)
    PASS  rebuilt      6 of 6 items passed, 3 s
    PASS  slack        36 of 36 items passed, 1274 s
    PASS  ir           2 of 2 items passed, 6708 s
    PASS  mutants      2 of 2 items passed, 7009 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS pigfish_vtu_compact: 30 passed; not applicable: frozen, antenna, levels, faults

Not run or not judged in full
-----------------------------

* CI was not run in a clean clone of 9988447 for this record. The commit changes only the ``Makefile``'s ``signoff`` target and the README, and CI does not run that target.
* The peaks above are one run's. Whether a pair fits with other work beside it was not measured; the machine ran nothing else that was heavy during this run.
* The DRC deck ran on its own draw of windows in each run, as in every release before (see the README's open items for B's rerouted tiles).
* The figures that touch the SRAMs remain estimates, as the README says (typical-only SRAM timing, the limits' macro power).
