Run 011: whole sign-off passes
==============================

The whole sign-off command ran on the layout rebuilt by ``make final`` from the frozen RTL (7279079) and the grid of run 009 (e3868d5), with the configuration of commit ab2f565, both modes and every check, in 31 minutes on 8 cores, with ``--record``. The verdict was SIGNOFF PASS: 28 checks passed and frozen, antenna, rebuilt, levels, faults and record had nothing to judge.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - run 010
     - run 011
   * - setup slack, SS
     - +59.8 ps
     - +73.1 ps
   * - hold slack, FF
     - +8.1 ps
     - +7.6 ps
   * - static drop VDD / VSS
     - 14.9% / 13.5%
     - 1.65% / 1.33%
   * - mutants, all / control
     - 22 of 30 / passed
     - 28 of 30 / 18 of 20
   * - line / branch coverage
     - build failed
     - 99.8% / 99.6%
   * - unread inputs
     - 56 unlisted
     - listed with the specification's reason
   * - standard-cell area
     - 9,898 um2
     - 9,936 um2
   * - power at the workload
     - 192.1 mW
     - 192.4 mW

Lines from the report::

    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  coverage     3 of 3 items passed
    PASS  slack        36 of 36 items passed
    SIGNOFF PASS pigfish_vtu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Still estimates or unchecked: every figure that touches an SRAM rests on its typical-only view; the DRC deck ran on a sample of the die's windows; ASAP7 has no LVS deck, so metal was traced to cell pins. The B stepping has not been built.
