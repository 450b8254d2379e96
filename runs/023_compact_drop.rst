Run 023: the compact derivative's static drop
=============================================

The first sign-off reading of run 022's layout failed the ir check on both rails, against the compact limit of 1.65% per rail (11.55 mV at the 0.7 V of sign-off's typical corner)::

   FAIL  ir           0 of 2 items passed, 2187 s
           fail drop/VDD: 2.1221 % (at most 1.65), 14.9 mV at input8270 (135.972, 0.27)
           fail drop/VSS: 1.7319 % (at most 1.65), 12.1 mV at input8270 (135.972, 0)

It came from ``signoff run signoff/pigfish_vtu_compact.toml -j 8 --only slack,electrical,clocks,ir --out build/signoff/compact_try1``, which passed slack, electrical and clocks. The solver counted 190.8 mW. A whole run with ``--record`` on the same layout passed lock, rebuilt, size, placement, structure, design, lvs, grid, equiv and crossings, and was stopped after 56 minutes once the cause was known, because its ir check would fail in the same way.

Cause
-----

``input8270`` is the port buffer of the last walk pin, in the lowest row at the bottom edge. The walk pins stand on M5 every 0.432 um. A core M5 strap pair (two straps of 0.12 um, 0.072 um apart) fits between two pins only at 0.48 um, where it keeps the M5 spacing of 0.072 um to both. At 0.432 um every core strap above the walk port stops at y 0.787 um (VDD) or 0.517 um (VSS), and the rails at y 0 and 0.27 um between the cache and bank 2 get no via at all. The two lowest rows there were fed only along their 0.018 um rails. On A, with pins every 0.48 um, three VDD straps reach the rail at 0.27 um.

With that strip put aside, the VDD map of the sign-off's solver shows the logic at 8 to 9 mV in the arms and up to 13.1 mV at the top of the cache channel (``u_walker.report_result_q[45]``, 47.4, 45.1) and 12.0 mV at a leaf clock buffer in the gap between banks 2 and 3 (``clkbuf_leaf_365_clk``, 189.1, 57.5). The logic is denser than on the released part (54% of the free rows against 42%), and a rail carries a row's current up to 5.4 um to the next core M5 strap. Over a 0.018 um rail of M1 and M2 that part of the drop grows with the square of the distance.

Fix
---

* The two rows under the walk port, between the cache and bank 2, are kept free of cells whenever the walk pins stand closer than 0.48 um, as the two rows under the translation pins always were. Taps and end caps stay. The rule is in the grid script and leaves A and the fast grade, whose walk pins stand 0.48 um apart, unchanged.
* The compact core M5 straps come every 5.4 um instead of 10.8 um, which quarters the rail's part of the drop. They take another 2.9% of the M5 tracks outside the macros.

Both were ranked with the sign-off command's own solver script and run 022's instance power, on full flow runs with each change (``build/flow_cx1`` and ``build/flow_cx2``, 4 threads). The instance names of the new layouts carry 99% of that power (189.6 and 188.8 of 190.8 mW), so the figures are estimates.

.. list-table:: Static drop, solver with run 022's instance power
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - layout
     - VDD, worst
     - VSS, worst
     - request strip, VDD
     - bank 3's data column, VDD
   * - run 022 (sign-off)
     - 14.9 mV (2.12%), walk port
     - 12.1 mV (1.73%), walk port
     - 8.5 mV
     - 7.5 mV
   * - walk rows free
     - 10.3 mV (1.47%), clock buffer in bank 0's channel
     - 9.3 mV (1.33%), the same
     - 9.1 mV
     - 7.5 mV
   * - walk rows free, core M5 every 5.4 um
     - 9.1 mV (1.30%), bank 0 way 3 data macro
     - 5.1 mV (0.73%), bank 3 way 1 data macro
     - 3.8 mV
     - 7.5 mV

The request strip's single core M5 pair read 8.5 mV on run 022 and 3.8 mV with the denser straps, where the fast grade's worst node had stood in the like gap between banks 0 and 1. Bank 3's data column, fed now from centred straps on both sides, reads 7.5 mV on VDD and 5.1 mV on VSS (way 3 and way 1 data macros at x 243.5 um) in every variant.

.. list-table:: Flow figures of the two variants
   :header-rows: 1

   * - layout
     - setup WNS, SS
     - hold WNS, FF
     - SLVT share
     - utilization of the L
     - overflow, router violations
   * - run 022
     - +52.6 ps
     - +12.6 ps
     - 6.01%
     - 71.1%
     - 0, 0
   * - walk rows free
     - +64.7 ps
     - +13.6 ps
     - 3.01%
     - 71.3%
     - 0, 0
   * - walk rows free, core M5 every 5.4 um
     - +49.5 ps
     - +11.9 ps
     - 2.72%
     - 71.2%
     - 0, 0

We took both changes, for the wider margin on the drop at a cost in setup slack that the block can spare. Global routing of the chosen layout put 1.7% of the die above what detailed routing can fill (1.8% on run 022) and ended without overflow. The layout built by ``make final-compact`` at commit 1627bf8 equals the variant's byte for byte. Its whole sign-off is runs record 024.

The method rests on the sign-off command's solver script run by hand on our layouts, with another layout's instance power. It was not held to sign-off's own figure on the new layout, which runs record 024 gives.
