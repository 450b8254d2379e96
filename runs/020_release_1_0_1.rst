Run 020: release 1.0.1, and the state of release 1.1
====================================================

Release 1.0.1 changes no released layout. It runs CI's steps in chains side by side, names the worst paths of both steppings in runs record 015, makes the README a hand-off README, runs the floorplan check in the place-and-route tool, and names the B stepping in the scan shift line of ``make checks-b``. The locked limits now also hold a goal of at least +6 ps of hold slack, which A and B meet.

The same commits add the fast grade (runs 016 to 019). Its flow changes reach the shared stage scripts (``flow/setup.tcl``, ``flow/cts.tcl``, ``flow/route.tcl``, ``flow/pdn.tcl``) as settings whose values for A are the released ones, so we rebuilt A's and B's layouts and views with them and compared them with the committed manifests.

Rebuilt layouts
---------------

``make final``, ``make final-b`` and ``make views STEPPING=a|b`` on this checkout wrote views whose manifests equal ``views/a/MANIFEST.txt`` and ``views/b/MANIFEST.txt`` byte for byte, GDS, DEF, netlist and SPEF included. A was rebuilt and compared three times: at 98d646c, after the settings were made level-dependent (5ba7131), and after the fast grade's grid settings (4147a60). B was rebuilt and compared at 98d646c and again on the scripts of 40886d6. Each time the manifest was equal. The clean-clone CI of 807ef4c rebuilt A's route, final layout and the B respin as well, and its equivalence checks and XOR passed.

Release runs
------------

A's release run: ``signoff run signoff/pigfish_vtu.toml -j 12 --release`` on the working checkout at 40886d6, alone on the machine, in about 94 minutes (19:07 to 20:41). The verdict was SIGNOFF PASS, 30 passed, with frozen, antenna, levels and faults not applicable, and every figure equal to release 1.0's: setup +73.1 ps at SS, hold +7.6 ps at FF (the new goal of at least +6 ps passed, 7 of 7 goals), drop 1.64% on VDD, power 190.8 mW, mutants 29 of 30 and 18 of 20. The files that A's sign-off reads did not change from 40886d6 to the release commit: only documents, the fast grade's records and its rows of ``runs/signoff.csv`` were added.

::

    PASS  rebuilt      6 of 6 items passed, 3 s
    PASS  slack        36 of 36 items passed, 2146 s
    PASS  mutants      2 of 2 items passed, 4812 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS pigfish_vtu: 30 passed; not applicable: frozen, antenna, levels, faults

B's release run was not made on this commit. A release run took about 94 minutes alone, and there was no time for a second one within this work. B's layout is byte for byte the one that passed its release run in release 1.0 (run 015), its function checks passed in the clean-clone CI below, and ``signoff run signoff/pigfish_vtu_b.toml --only slack`` on it gave +73.1 ps and +7.5 ps again (runs record 015, "Worst paths"). A first A release run, started at 15:19, was ended when a second sign-off run was started into the same folder by mistake. Its results are not used.

CI time
-------

CI runs ``make test`` on a clean checkout. Until commit c4b6220 it ran its nine steps one after another, and the CI run of the last landing before that (6fcba28) took 4,947 s. From c4b6220 on, the steps run in chains side by side (``scripts/ci_steps.sh``): A's function checks, B's function checks, the flow chain of A and B, and, from 35fe8dd, the fast grade's flow chain. The B RTL copy is built once before the chains start.

A clean clone of 807ef4c, with an empty build folder and an empty ``HOME``, ran ``.ci/run`` in 5,230 s, all 14 steps passing. The machine also ran the fast grade's whole sign-off (run 019) for most of that time.

.. list-table:: Steps of the clean-clone CI of 807ef4c
   :header-rows: 1

   * - chain
     - steps and wall time
   * - A's function checks
     - ``function`` 5,229 s
   * - B's function checks
     - ``function-b`` 5,183 s
   * - A and B flow
     - ``flow-ci`` 306 s, ``equivalence`` 24 s, ``early`` 310 s, ``check-floorplan`` 5 s, ``final`` 81 s, ``equivalence-b`` 671 s, ``xor`` 162 s (1,559 s)
   * - fast grade flow
     - ``flow-ci-fast`` 461 s, ``equivalence-fast`` 32 s, ``early-fast`` 398 s, ``check-floorplan-fast`` 5 s (896 s)

The two flow chains ended after 26 and 15 minutes. The time is set by the function runs, and within them by the sign-off command's bench check, which passed after 4,697 s on A and 3,210 s on B. Its logs show why. The bench and its netlist build compile on one core each (26 minutes for A's bench), and so do the coverage and mutant builds. With 4 cores given to each function run, the bench runs queued behind those compiles: four of them were started 26 minutes after the build and ended 27 minutes later, and one more took 25 minutes, where the twelve runs together need about 40 s of simulation (39.3 s in run 019). The machine's load stayed between 6 and 8 of its 15 cores.

So the floor of CI is one function run: the longest single-core compile chain of the bench, coverage and mutant checks, about 30 minutes of compiling before the runs. The aim of 30 minutes is not reached. Commit 40886d6 gives each function run 7 cores, so that the bench runs no longer wait for a free core. That setting was not measured on a clean clone before this record.

Release 1.1
-----------

Release 1.1 is not made. The fast grade passes its whole sign-off with ``--record`` (run 019), its own checks pass, its views are committed under ``views/fast``, and CI runs its flow, equivalence check, early sign-off and floorplan check. Release 1.1 needs ``signoff run --release`` to pass for A, B and the fast grade at one commit, and only A's release run was made in the time of this work.

Not run or not judged in full
-----------------------------

* B's release run was not made on the commit of release 1.0.1, so B rests on its release 1.0 run and the byte-for-byte rebuild.
* The fast grade's release run (``signoff run signoff/pigfish_vtu_fast.toml --release``) was not made.
* The CI setting of 7 cores for each function run was not measured on a clean clone.
* The own checks and the XOR were not run as part of a ``make signoff`` in one go; they ran separately on the same layouts (``make checks-fast`` on run 018's layout, CI's ``xor`` step on a clean clone).
