Run 030: CI with the low-power derivative
=========================================

CI ran ``.ci/run`` twice on a clean clone, with an empty HOME, an empty build folder and ``CI=true``, and passed 27 of 27 steps each time:

* at commit c658b66, in 3,037 s (3,041 s for the whole script), with the whole sign-off of the low-power layout (runs record 029) beside it for all of that time;
* at commit e71cb2a, alone on the machine, in 2,502 s (2,504 s). The commits between the two changed documents, one make macro for the patched RTL copies and one procedure of the clock tree stage, which left the copies and the tree-stage DEFs as they were.

The CI process tree had its OOM score raised to the maximum, so that a shortage of memory would have ended CI first.

The low-power derivative adds two chains: its function checks (bench, coverage and mutants as three sign-off runs side by side, then the macro clock check and its fault run) and its flow through detailed routing with the equivalence check, early sign-off, floorplan check and the macro gate fault. Its RTL copy is built once before the chains, as B's is.

.. list-table:: Wall time of the CI steps (s)
   :header-rows: 1

   * - chain
     - steps
     - run 025 (3b92db5)
     - c658b66, beside sign-off
     - e71cb2a, alone
   * - A's function checks
     - function
     - 2,308
     - 3,019
     - 2,486
   * - B's function checks
     - function-b
     - 2,282
     - 3,012
     - 2,501
   * - low-power function checks
     - function-lp, macro_clocks, macro_clocks-selftest
     - none
     - 3,035
     - 2,495
   * - A and B flow
     - flow-ci, equivalence, early, check-floorplan, final, equivalence-b, xor
     - 1,800
     - 2,516
     - 2,091
   * - fast grade flow
     - flow-ci-fast, equivalence-fast, early-fast, check-floorplan-fast
     - 1,117
     - 1,712
     - 1,321
   * - compact flow
     - flow-ci-compact, equivalence-compact, early-compact, check-floorplan-compact
     - 1,112
     - 1,717
     - 1,299
   * - low-power flow
     - flow-ci-lp, equivalence-lp, early-lp, check-floorplan-lp, check-floorplan-gate-fault-lp
     - none
     - 1,841
     - 1,409
   * - all
     -
     - 2,310
     - 3,037
     - 2,502

The locked testbench is built once for each of the nine function runs, and each build compiles its 13.5 MB C++ file in one compiler process. Memory was sampled every 10 s in both runs (machine memory in use, and the resident memory of each kind of process).

* Alone: the nine compiler processes ran side by side from the 2nd to the 32nd minute and held 6.3 to 12.0 GB together, up to 1.3 GB each at the end. The four layout flows held at most 15.0 GB, at 8 minutes, and the machine's memory in use peaked at 26.3 GB of 47 GB. The load average reached 31 on 15 cores in the first minutes, while the four flows (8, 4, 4 and 4 threads) ran beside the builds.
* Beside sign-off: the samples count every compiler process on the machine, the sign-off run's netlist builds among them. Eleven held 10.1 GB together at 36 minutes, about 0.92 GB each, and in no sample did the average exceed 1.3 GB. The four layout flows held at most 15.1 GB, at 10 minutes, and the machine's memory in use peaked at 35.0 GB, at 15 minutes. The load average reached 38.

The floor is still the build of the locked bench. Nine builds now run at once beside the flows, and the function steps end together at about 2,490 s alone and 3,020 s beside a sign-off run, against 2,300 s in run 025 with six builds. CI stays within the 60 minutes asked for, by 1,098 s alone and 563 s beside sign-off, and misses the older aim of 30 minutes.

The clean clone's layouts were compared with the working builds. A's final DEF, GDS and netlist equal the sums in ``views/a/MANIFEST.txt``, and the routed DEFs of the fast grade, the compact derivative and the low-power derivative equal those of the working build folders, so the flow changes for the macro gates leave the released layouts as they were.

Not measured: the memory of each compiler process over its whole life (the samples read the process list every 10 s).
