Run 010: first whole sign-off run
=================================

The whole sign-off command ran once on the routed layout of run 008 (layout of commit 1fe6afd, RTL and configuration of commit 91ff33a), both modes, every check, in 22 minutes on 8 cores. The verdict was SIGNOFF FAIL: 24 checks passed, coverage, structure, ir and record failed, and mutants was open on its listed row.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - check
     - result
     - lines from the report
   * - slack
     - PASS
     - setup +59.8 ps at SS, hold +8.1 ps at FF, both modes
   * - clocks, electrical, sdc, constrained, exceptions, corners, parasitics
     - PASS
     - no failing item
   * - routing, drc, lvs, macros, grid, placement
     - PASS
     - 0 router markers; DRC ran on 108 of 540 windows; no LVS deck for asap7, so metal was traced to cell pins
   * - equiv, rtl, gatesim, crossings, bench, design, size
     - PASS
     - 122 of 39,682 compare points of the rtl check rest on random cycles (``u_pvt.offset_q``)
   * - power
     - PASS
     - 192.1 mW at the workload (an estimate: the SRAM power is the limits' figure)
   * - goals
     - PASS
     - 984 hit pages per lane per 1,000 cycles, first page 5 cycles, credit loop 1 cycle
   * - ir
     - FAIL
     - ``drop/VDD: 14.884 % (at most 3), 104 mV at g_bank[3].u_bank.g_way[3].u_data.u_ram (256.024, 10.8)``; VSS 13.52%
   * - structure
     - FAIL
     - ``56 unread inputs not listed``: APB address bits 1:0, ``pprot``, write data and strobes above the CTRL byte, ignored table-entry bits
   * - coverage
     - ERROR
     - the coverage build of the bench did not compile (a fork inside a task)
   * - mutants
     - OPEN
     - 22 of 30 caught over all modules (bar 26); the control draw passed
   * - record
     - ERROR
     - ``runs/signoff.csv`` has no row yet

Diagnosis and what followed:

* The drop gathers at the bottom-right corner, the farthest point from the 12 supply pin shapes on M9. The grid is fed only through those pins, so the bank columns at the right edge see the full strap resistance. The grid is being redesigned from the drop map (run 009).
* The unread inputs are all fields that the interface specification ignores. They are now listed under ``[[allow]]`` with that reason.
* The coverage build and the surviving mutants are answered in the bench: replacement-order tests, single missed high pages and global hits across an ASID change were added.
* The record row is written by the next whole run with ``--record``.
