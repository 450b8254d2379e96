Run 030: CI with the low-power derivative
=========================================

CI ran ``.ci/run`` on a clean clone of commit c658b66, with an empty HOME, an empty build folder and ``CI=true``, and passed 27 of 27 steps in 3,037 s (3,041 s for the whole script). The whole sign-off of the low-power layout (runs record 029) ran beside it for all of that time. The CI process tree had its OOM score raised to the maximum, so that a shortage of memory would have ended CI first.

The low-power derivative adds two chains: its function checks (bench, coverage and mutants as three sign-off runs side by side, then the macro clock check and its fault run) and its flow through detailed routing with the equivalence check, early sign-off, floorplan check and the macro gate fault. Its RTL copy is built once before the chains, as B's is.

.. list-table:: Wall time of the CI steps (s)
   :header-rows: 1

   * - chain
     - steps
     - run 025 (3b92db5)
     - this run
   * - A's function checks
     - function
     - 2,308
     - 3,019
   * - B's function checks
     - function-b
     - 2,282
     - 3,012
   * - low-power function checks
     - function-lp, macro_clocks, macro_clocks-selftest
     - none
     - 3,035
   * - A and B flow
     - flow-ci, equivalence, early, check-floorplan, final, equivalence-b, xor
     - 1,800
     - 2,516
   * - fast grade flow
     - flow-ci-fast, equivalence-fast, early-fast, check-floorplan-fast
     - 1,117
     - 1,712
   * - compact flow
     - flow-ci-compact, equivalence-compact, early-compact, check-floorplan-compact
     - 1,112
     - 1,717
   * - low-power flow
     - flow-ci-lp, equivalence-lp, early-lp, check-floorplan-lp, check-floorplan-gate-fault-lp
     - none
     - 1,841
   * - all
     -
     - 2,310
     - 3,037

Memory was sampled every 10 s (machine memory in use, and the resident memory of each kind of process). The locked testbench is built once for each of the nine function runs, and each build compiles its 13.5 MB C++ file in one compiler process. Those ran side by side for most of the run. The samples count every compiler process on the machine, the sign-off run's netlist builds among them: eleven held 10.1 GB together at 36 minutes, about 0.92 GB each, and in no sample did the average exceed 1.3 GB. The four layout flows together held at most 15.1 GB, at 10 minutes. The machine's memory in use peaked at 35.0 GB of 47 GB, at 15 minutes, with the whole sign-off run beside CI. The load average reached 38 on 15 cores in the first minutes, while the four flows (8, 4, 4 and 4 threads) ran beside the builds.

The floor is still the build of the locked bench. Nine builds now run at once beside the flows and the sign-off run, and the function steps end together at about 3,020 s, against 2,300 s in run 025 with six builds and no other work. CI stays within the 60 minutes asked for, by 563 s, and misses the older aim of 30 minutes.

The clean clone's layouts were compared with the working builds. A's final DEF, GDS and netlist equal the sums in ``views/a/MANIFEST.txt``, and the routed DEFs of the fast grade, the compact derivative and the low-power derivative equal those of the working build folders, so the flow changes for the macro gates leave the released layouts as they were.

Not measured: CI alone on the machine, and the memory of each compiler process over its whole life (the samples read the process list every 10 s).
