Run 021: release 1.1, the release runs of A, B and the fast grade at one commit
===============================================================================

Release 1.1 is commit b0e7bf6. At that commit ``signoff run --release`` passed for the A stepping, the B stepping and the fast grade ``pigfish_vtu_fast``, and their own checks and the base-layer XOR passed on the same layouts. The release bars leave nothing open: ``signoff/pending`` is empty at b0e7bf6, and no check failed.

How the runs were made
----------------------

The runs were made on the working checkout at b0e7bf6 on 24 and 25 December 2026, one whole sign-off run at a time. During them, the checkout differed from that commit only by the draft of this record and its row in ``runs/README.rst``, which no check reads.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - command
     - time
     - verdict
   * - ``signoff run signoff/pigfish_vtu_b.toml -j 12 --release``
     - 21:49 to 23:01, 4,340 s
     - SIGNOFF PASS, 31 passed; not applicable: antenna, levels, faults
   * - ``signoff run signoff/pigfish_vtu_fast.toml -j 12 --release``
     - 23:02 to 00:13, 4,254 s
     - SIGNOFF PASS, 30 passed; not applicable: frozen, antenna, levels, faults
   * - ``signoff run signoff/pigfish_vtu.toml -j 12 --release``
     - 00:19 to 01:31, 4,312 s
     - SIGNOFF PASS, 30 passed; not applicable: frozen, antenna, levels, faults

``make checks``, ``make checks-b``, ``make checks-fast`` and ``make xor``, the steps that ``make signoff`` runs after the three sign-off runs, ran one after another beside B's run, from 22:20 to 22:27.

The layouts were those in the build folder, not rebuilt for these runs. Their inputs were checked before the first run: every file that A's release run of record 020 and the fast grade's sign-off of record 019 read (37 files each, layouts, netlists, views, constraints, RTL and bench) had the sha256 that those runs' reports give, and B's views manifest equalled ``views/b/MANIFEST.txt``. In each release run the ``rebuilt`` check compared the committed views and manifests with the built ones and passed (A 6 of 6, B 7 of 7, fast grade 6 of 6), so the GDS, DEF, netlist and SPEF that were judged are those of the committed manifests. ``make signoff`` was not run in one go from a clean checkout for this release. The last such run was that of release 1.0 (record 015), which had no fast grade.

Figures
-------

From the three reports (``build/signoff/NAME/report.json``).

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - figure
     - A
     - B
     - fast grade
   * - clock
     - 900 ps
     - 900 ps
     - 800 ps
   * - verdict with the release bars
     - SIGNOFF PASS, 30 passed; not applicable: frozen, antenna, levels, faults
     - SIGNOFF PASS, 31 passed
     - SIGNOFF PASS, 30 passed; not applicable: frozen, antenna, levels, faults
   * - setup slack, SS, func
     - +73.1 ps
     - +73.1 ps
     - +37.4 ps
   * - hold slack, FF, func / shift (goal at least +6 ps)
     - +7.6 ps / +7.6 ps
     - +7.5 ps / +7.5 ps
     - +9.0 ps / +9.0 ps
   * - static drop, VDD / VSS
     - 1.64% / 1.33% (at most 3%)
     - 1.64% / 1.33% (at most 3%)
     - 1.49% / 1.08% (at most 1.65%)
   * - power at the workload, TT
     - 190.8 mW
     - 190.8 mW
     - 214.6 mW, 187.5 mW of it in the SRAMs
   * - mutants, all / control
     - 29 of 30 / 18 of 20
     - 29 of 30 / 18 of 20
     - 29 of 30 / 18 of 20
   * - line / branch coverage
     - 99.8% / 99.5%
     - 99.8% / 99.5%
     - 99.8% / 99.5% (patched RTL)
   * - goals
     - 7 of 7
     - 7 of 7
     - 7 of 7
   * - record against ``runs/signoff.csv``
     - 27 of 27 figures within 2%
     - 27 of 27 figures within 2%
     - 27 of 27 figures within 2% (the figures of run 019)
   * - frozen (start: A's routed database)
     - not applicable
     - 10 of 10 items, 0 cells added, removed, resized or moved
     - not applicable
   * - router violations, DRC deck
     - 0, clean on its draw (68,552 stock markers not judged)
     - 0, clean on its draw (68,567 stock markers not judged)
     - 0, clean on its draw (80,150 stock markers not judged)
   * - synthesized cells
     - 54,950
     - 55,912 (patched RTL)
     - 55,555 (patched RTL)

Every figure of A and B equals that of their release runs in release 1.0 (record 015) and, for A, release 1.0.1 (record 020). Every figure of the fast grade equals that of its sign-off with ``--record`` (record 019), and its release run judged the record as well, which that run could not.

Own checks and XOR
------------------

* ``make checks`` (A): 0 of 5 failed. ``xprop`` on the RTL and the synthesis netlist, ``slvt_share`` 4.76% of cells after synthesis and 3.05% in the final layout, ``spares`` 3.26% of cell area free with none in use, ``scan_shift`` 16 chains of 760 flops with 888 bits shifted through each, ``clock_tree`` at both corners (``clk`` macros 257 to 285 ps at SS).
* ``make checks-b`` (B): 0 of 3 failed. ``spares`` 3.22% free, 38 in use, farthest site 15.1 um, 3 spare flops left on each clock; ``scan_shift`` 16 chains of 760 flops (final_b); ``xprop`` on B's netlist.
* ``make checks-fast`` (fast grade): 0 of 5 failed. ``xprop`` on its RTL and netlist, ``slvt_share`` 7.46% after synthesis and 3.95% in the layout, ``spares`` 3.33% free, farthest site 10.6 um, 5 spare flops on ``clk`` and 4 on ``pclk``, ``scan_shift`` 16 chains of 760 to 761 flops, ``clock_tree`` at both corners (``clk`` macros 254 to 277 ps at SS).
* ``make xor``: 36 base layers of B equal A's, 0 shapes differ, in 163 s.

Lines from the reports::

    signoff 1.6d: pigfish_vtu_b (block, asap7)
    PASS  rebuilt      7 of 7 items passed, 2 s
    PASS  frozen       10 of 10 items passed, 328 s
    PASS  slack        36 of 36 items passed, 433 s
    PASS  mutants      2 of 2 items passed, 4146 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS pigfish_vtu_b: 31 passed; not applicable: antenna, levels, faults

    signoff 1.6d: pigfish_vtu_fast (block, asap7)
    PASS  rebuilt      6 of 6 items passed, 2 s
    PASS  slack        36 of 36 items passed, 737 s
    PASS  ir           2 of 2 items passed, 3259 s
    PASS  mutants      2 of 2 items passed, 3971 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS pigfish_vtu_fast: 30 passed; not applicable: frozen, antenna, levels, faults

    setup/func/SS  0.037424 ns (at least 0), u_splitter.op_q[14]$_DFF_P_/QN to u_splitter.req_ready$_SDFF_PP0_/D
    hold/func/FF   0.008963 ns (at least 0), inv_vpn[0] to u_splitter.inv_q[0]$_DFFE_PP_/D
    drop/VDD       1.4949 % (at most 1.65), 10.5 mV at u_pvt.vaddr_q[5][2]$_DFFE_PP_ (76.923, 139.05)
    drop/VSS       1.0813 % (at most 1.65), 7.57 mV at _078838_ (202.203, 84.78)
    goals          hold_slack_ns 0.008963 (at least 0.006)

    signoff 1.6d: pigfish_vtu (block, asap7)
    PASS  rebuilt      6 of 6 items passed, 3 s
    PASS  slack        36 of 36 items passed, 1850 s
    PASS  mutants      2 of 2 items passed, 4288 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS pigfish_vtu: 30 passed; not applicable: frozen, antenna, levels, faults

CI time
-------

CI runs ``make test`` on a clean checkout with an empty ``HOME``. Before the chains (6fcba28) CI took 4,947 s. The clean clone of 807ef4c, with 4 cores for each function run and beside the fast grade's whole sign-off, took 5,230 s (record 020). The CI run of b0e7bf6, with each function run at 7 cores (``CI_SIGNOFF_JOBS``), passed in 3,361 s, as the CI service reported it, without step times.

A clean clone of 03fb8a1 (this record's commit, whose files that CI reads equal b0e7bf6's), with an empty build folder and an empty ``HOME``, ran ``.ci/run`` alone on the machine from 01:38 to 02:35 on 25 December 2026: 14 of 14 steps passed in 3,379 s.

.. list-table:: Steps of the clean-clone CI of 03fb8a1
   :header-rows: 1

   * - chain
     - steps and wall time
   * - A's function checks
     - ``function`` 3,377 s
   * - B's function checks
     - ``function-b`` 3,378 s
   * - A and B flow
     - ``flow-ci`` 364 s, ``equivalence`` 21 s, ``early`` 253 s, ``check-floorplan`` 5 s, ``final`` 89 s, ``equivalence-b`` 570 s, ``xor`` 134 s (1,436 s)
   * - fast grade flow
     - ``flow-ci-fast`` 486 s, ``equivalence-fast`` 24 s, ``early-fast`` 359 s, ``check-floorplan-fast`` 6 s (875 s)

The aim of 30 minutes is still not reached. The time is that of the function runs, and within them of the sign-off command's mutant check (A: bench 1,587 s, coverage 1,645 s, mutants 3,374 s). Its logs in ``build/signoff/function`` show two builds of the locked bench one after the other:

* Verilator writes the bench's top module as one C++ file of 13.5 MB (``Vbench_pigfish_vtu_tb__0.cpp``), and that file alone takes each build's time. The bench build's make file was written at 01:39:12 and that object at 02:04:31. In A's release run of record 020 every other object of the same build was written within 41 s of its start, and that one 27 minutes later. The sign-off command compiles with ``make -j N`` at ``-O1``, so more cores do not shorten it. The file is 13.5 MB in the netlist benches too, so it is the bench's own code, and the bench is locked.
* The mutant check's step that writes the mutated netlist was issued at 01:39:20 and its log ended at 02:04:33, two seconds after the bench build, although the step's own tool time was 1.3 s. The mutant check then built the bench again with the mutants (02:05:34 to 02:29:34) and ran them.

So each function run takes two bench builds in a row, about 50 minutes, before the mutant runs, and CI cannot end before that. Running the mutant check in a sign-off run of its own was not tried, and whether it would still wait for a bench build of its own is not known.

Not run or not judged in full
-----------------------------

* ``make signoff`` was not run in one go from a clean checkout at the release commit. Its seven steps ran one by one on the working checkout's build folder, whose layouts equal the committed manifests.
* The CI run of b0e7bf6 has no step times. The clean clone that was timed is 03fb8a1, which adds only documents.
* The mutant check was not tried in a sign-off run of its own in CI.
* In the clean clone the sign-off command's ``lock`` check was not applicable in both function runs ("nothing was compared"), because the locked copy that it compares with is not beside a clone. It passed in the three release runs on the working checkout (A 3 of 3, B 2 of 2, fast grade 3 of 3 items).
