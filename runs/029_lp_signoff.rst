Run 029: the low-power derivative's whole sign-off
==================================================

Layout d of runs record 028 was built by ``make final-lp`` at commit 8817589, with its views at eb22d54, and signed off with ``signoff run signoff/pigfish_vtu_lp.toml -j 7 --record``, which ran for 8,515 s, with CI's clean-clone run (runs record 030) beside it for its middle 51 minutes::

   PASS  slack        36 of 36 items passed, 6684 s
   PASS  power        4 of 4 items passed, 7670 s
   PASS  ir           2 of 2 items passed, 7906 s
   PASS  mutants      2 of 2 items passed, 8496 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       25 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pigfish_vtu_lp: 29 passed; not applicable: frozen, antenna, levels, faults, record

The goals held::

   hold_slack_ns pass 0.0101 (at least 0.006)
   power_mw pass 165.04 (at most 175)
   die_area_um2 pass 45153 (at most 45228)

The figures went into ``runs/signoff.csv`` under ``pigfish_vtu_lp``. Frozen, antenna, levels and faults had nothing to judge, as for the compact derivative. The run's processes together held at most 16.8 GB, and the machine's memory in use peaked at 35.0 GB with CI beside it.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - low-power (this run)
     - compact (run 024)
   * - setup slack, SS
     - +56.6 ps, ``xlat_ready`` to ``u_xlat_out.fill_count[1]``
     - +53.1 ps
   * - hold slack, FF
     - +10.1 ps
     - +13.3 ps
   * - power at the workload
     - 165.0 mW
     - 190.8 mW
   * - static drop, VDD and VSS
     - 1.34% and 0.70%
     - 1.30% and 0.86%
   * - mean ``clk`` arrival at the port registers, SS, TT and FF
     - 275.7, 204.5 and 164.0 ps
     - 233, 174 and 141 ps
   * - port skew, ``clk`` at SS
     - 15.7 ps
     - 7.1 ps
   * - clock pin slew at TT, worst
     - 30.0 ps
     -
   * - mutants caught, all and control
     - 30 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - line and branch coverage
     - 99.8% and 99.5%
     - 99.8% and 99.5%
   * - fill figures of the bench: walk start, fill resume, after a sweep, drain, walk reads on a cache miss and hit
     - 9, 435, 175 and 8 cycles, 24 and 8 reads
     - the same, as B's
   * - synthesized and placed cells
     - 55,590 and 69,098
     - 55,912 and 69,130
   * - DRC deck, router, LVS trace
     - clean on 94 of 468 windows, 0 violations, clean
     - clean, 0, clean

Power
-----

The workload power is 25.8 mW below the compact derivative's, 13.5%, and 10 mW under the goal of 175 mW. The split is read from the check's per-instance report as in runs record 027. The macros' internal power fell from 56.09 mW to 30.46 mW, against 30.52 mW that the macro clock edges of ``make macro_activity`` give, and everything else stayed within 0.2 mW.

.. list-table:: Power on the workload (mW)
   :header-rows: 1
   :widths: 46 18 18 18

   * - group
     - compact (run 027)
     - low-power
     - change
   * - fixed macro power of the limits
     - 106.00
     - 106.00
     - 0
   * - 16 tag macros, clock pins
     - 25.05
     - 23.83
     - -1.22
   * - 16 data macros, clock pins
     - 25.05
     - 5.88
     - -19.17
   * - 2 cache macros, clock pins
     - 5.98
     - 0.75
     - -5.23
   * - macro leakage
     - 4.38
     - 4.38
     - 0
   * - clock tree: buffers and gates
     - 6.63
     - 6.56
     - -0.07
   * - registers
     - 15.59
     - 15.43
     - -0.16
   * - other cells
     - 2.11
     - 2.19
     - +0.08
   * - all
     - 190.81
     - 165.04
     - -25.77

The tag macros lose only their 3,736 edges in which a bank's gate was held open for CMP, MRG or the pseudo-LRU update alone. Every lookup still reads all four tags of its bank, and each bank looks up in about 47% of the workload's cycles. The data macros take one edge for each hit page and fill write, and the cache one for each access.

Static drop
-----------

The current fell, and its spread changed. On VSS the drop fell from 0.86% to 0.70%, and the worst node stays in bank 3's way 0 data macro at (243.5, 75.5). On VDD it rose from 1.30% to 1.34%, and the worst node moved from bank 0's way 3 data macro at (56.2, 168.5) to a branch buffer of the clock tree in the core at (69.8, 91.5)::

   drop/VDD pass 1.3411 % (at most 1.65), 9.39 mV at clkbuf_2_0_0_clk (69.768, 91.53)
   drop/VSS pass 0.70314 % (at most 1.65), 4.92 mV at g_bank[3].u_bank.g_way[0].u_data.u_ram (243.496, 75.504)

The data columns draw less, and the worst VDD node is now a clock branch buffer in the logic just below bank 0's columns. The drop there comes from the cells around it, which the derivative did not change, so the grid was left as it is. Both rails stay inside the limit of 1.65%, and the chip keeps 1.66% on VDD and 2.30% on VSS of the 3%.

Not checked here: the DRC deck ran on a draw of 94 of the die's 468 windows, and other draws were not run.
