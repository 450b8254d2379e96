Run 025: CI with the compact chain and the function checks split
================================================================

CI ran ``.ci/run`` on a clean clone of commit 3b92db5, with an empty HOME and an empty build folder, and passed 18 of 18 steps in 2,310 s. The whole sign-off of runs record 024 was still running beside it for its first 41 minutes, on about 5 cores.

Each function step now runs its bench, coverage and mutant checks as three sign-off runs side by side, with their own output folders. Before, one run built the locked bench for the bench check, then again for coverage and for the mutants, about 25 minutes each on one core. On A's configuration beside other work the three runs took 2,330 s, against 3,037 s for bench and coverage in one run beside mutants in another.

.. list-table:: Wall time of the CI steps (s)
   :header-rows: 1

   * - chain
     - steps
     - run 021 (03fb8a1)
     - this run
   * - A's function checks
     - function
     - 3,377
     - 2,308
   * - B's function checks
     - function-b
     - 3,378
     - 2,282
   * - A and B flow
     - flow-ci, equivalence, early, check-floorplan, final, equivalence-b, xor
     - 1,436
     - 1,800
   * - fast grade flow
     - flow-ci-fast, equivalence-fast, early-fast, check-floorplan-fast
     - 875
     - 1,117
   * - compact flow
     - flow-ci-compact, equivalence-compact, early-compact, check-floorplan-compact
     - none
     - 1,112
   * - all
     -
     - 3,379
     - 2,310

Inside the function steps the bench run took 1,992 s, coverage 2,117 s and mutants 2,304 s on A's configuration. The floor is still the build of the locked bench, now about 33 minutes for the three builds of a step running at once beside each other and the flows. The 30-minute aim is not reached, by 510 s. The flow chains end well within the function steps.

In a clean clone the lock check is not applicable (no locked copy beside it), as in runs record 021.
