Run 014: whole sign-off of the A stepping on the shared bench
=============================================================

The whole sign-off command ran again on the A layout of run 011 (unchanged, ``make final`` from e3868d5 and RTL 7279079), with the configuration of 4bca32b: the locked limits with the outline goal, the committed A views under ``[[rebuilt]]``, and the bench that both steppings share (79f94ca, with the B and protocol-model tests). It used ``--record`` and took 79 minutes on 8 cores, sharing the machine with a CI run and mutant runs. The verdict was SIGNOFF PASS: 29 checks passed, and frozen, antenna, levels, faults and record had nothing to judge.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - run 011
     - run 014
   * - setup slack, SS
     - +73.1 ps
     - +73.1 ps
   * - hold slack, FF
     - +7.6 ps
     - +7.6 ps (shift +7.6 ps)
   * - static drop, worst rail
     - 1.65%
     - 1.64%
   * - mutants, all / control
     - 28 of 30 / 18 of 20
     - 27 of 30 / 18 of 20
   * - line / branch coverage
     - 99.8% / 99.6%
     - 99.8% / 99.5%
   * - bench cycles
     - 9,139
     - 9,386
   * - power at the workload
     - 192.4 mW
     - 190.8 mW
   * - outline goal, die area
     - not in the limits
     - 50,254 um2, at most 50,260

The mutant figure fell by one on the changed bench; the cause was not traced. The two replacement tests of 23e38b6, which came after this run, catch two more survivors, and ``doc/checks.rst`` gives 29 of 30 and 18 of 20 for both steppings with them, with an answer for each survivor; that commit's bench passed on both steppings (``--only bench``), but no whole run was made on it.

Lines from the report::

    PASS  rebuilt      5 of 5 items passed
    PASS  slack        36 of 36 items passed
    PASS  coverage     3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        6 of 6 items passed
    SIGNOFF PASS pigfish_vtu: 29 passed; not applicable: frozen, antenna, levels, faults, record

Not run: ``signoff run --release``. Estimates and unchecked items are those of run 011.
