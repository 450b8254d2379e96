001 First clock tree
====================

The first clock tree stage built both trees with the SRAM clock pins taken off, then gave each SRAM a buffer of its own placed at its clock pin and driven from the net above its nearest leaf. Only the functional mode was loaded.

What failed
-----------

The SRAMs were clocked late, and shift-mode hold across ``clk`` and ``pclk`` was not repaired.

::

   clk rise, ss:  215.87 network latency g_bank[3].u_bank.plru[87][1]$_DFFE_PP_/CLK
                  316.58 network latency g_bank[0].u_bank.g_way[3].u_tag.u_ram/clk
   shift_ff   min worst    -31.4 ps  tns     -114.9 ps
   u_regs.snap_request_q (pclk) -> u_regs.u_sync_snap_request.first_stage/D (clk)  -31.38 (VIOLATED)

Diagnosis
---------

* The SRAM buffer stood at the SRAM's pin, up to 20 um from the other leaf drivers, so the parent net's wire to it and its slow input edge added about 40 ps. The latest SRAM was clocked about 60 ps after the latest register.
* In shift mode both clocks come from one tester clock, and the ``pclk`` tree is about 150 ps shorter than the ``clk`` tree at the fast corner. The functional mode false-paths hold between the clocks, so repair never saw these paths.

Fix
---

* Each SRAM buffer now stands beside the leaf driver it copies, so it sees the same parent wire. The SRAM arrivals fell to 272 to 349 ps (late, slow corner) against 260 to 276 ps at the registers.
* Both modes are loaded in every stage, with scenes ``shift_ss`` and ``shift_ff`` beside ``ss`` and ``ff``, so hold repair covers the shift crossings. The trees are still not balanced against each other, and the crossings take hold buffers instead.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - shift hold at FF
     - -31.4 ps
     - +10.0 ps
   * - setup WNS at SS after the tree
     - +21.9 ps
     - +12.4 ps
   * - hold buffers
     - 2,385
     - 1,836

Not checked: the SRAM arrivals were read on placement estimates only.
