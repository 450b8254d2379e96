Run 018: a stronger grid over the SRAM columns
==============================================

The third full flow run of the fast grade was made at commit 4147a60. It keeps run 017's settings and adds the fast grade's own grid: the macro grid's M5 straps come every 1.35 um instead of every 2.7 um, and the core's M6 straps are 0.544 um wide at 0.288 um spacing instead of 0.288 um at 0.096 um. The run reached GDS at +30.4 ps setup at SS and +8.2 ps hold at FF by the flow's reports. The sign-off solver puts its static drop at 1.48% on VDD, an estimate made with old instance power.

Cause
-----

The fast grade's limits scale macro power with the clock, to 3.4 mW for each ``128x64`` and 5.7 mW for each ``64x256`` macro (3 and 5 mW on A), and keep the block to 1.65% per rail. The released grid gave A 1.65% at 192 mW, so about 1.85% was expected at 13% more current. Sign-off's ir check on run 016's layout, ``signoff run signoff/pigfish_vtu_fast.toml --only ir --out build/signoff/fast_ir1``, failed on VDD::

   fail drop/VDD: 1.8436 % (at most 1.65), 12.9 mV at g_bank[1].u_bank.g_way[3].u_tag.u_ram (87.848, 179.28)
   note: static, with ideal supplies: VDD over its 24 pin shapes on M9; VSS over its 25 pin shapes on M9

VSS passed at 1.18% (8.25 mV at ``g_bank[2].u_bank.g_way[1].u_data.u_ram``). The solver counted 215 mW. Its VDD map, printed by ``scripts/drop_map.py``, shows the drop on the SRAM columns of all four banks::

      y \ x    0   22   44   66   88  110  132  154  176  198  220  242  264
        171    4   12   13   13    7   13    4    .    .    .    .    .    .
        152    2   10   10   10    5   10    2    .    .    .    .    .    .
        133    4   10   10   11    4   11    6    .    .    .    .    .    .
        114    4   10   10   11    5   11    6    .    .    .    .    .    .
         95    4    4    5    9    5    5    6    5    6    6    5    3    1
         76    4    5    6    5    4    5    6    7    6    7    8    4    3
         57    4    5    4    3    4    5    6   10   10    9   11   11    .
         38    6    5    5    6    4    5    7   10   10    7   11   11    .
         19    6    4    6    6    4    4    6   10   10    3   11   11    .
          0    .    3    2    2    4    2    3   10   10    1   11   12    .

The SRAM columns read 10 to 13 mV and the logic mostly 2 to 7 mV. A macro's current comes down the M7 straps, runs along a core M6 strap for up to 5.4 um to the macro grid's M5 straps, and then along the 0.096 um M4 bars inside the macro. With macro straps every 2.7 um a bar carries current for up to 1.35 um.

Grid variants
-------------

The cures were ranked with the sign-off command's own solver script on a copy of run 016's layout, with the same instance power and the grid rebuilt by the grid generator after the old one was removed. The released grid rebuilt this way gives sign-off's figure and worst node, so the method stands in for the ir check. Only VDD was solved.

.. list-table:: Static drop on VDD, run 016's layout and instance power
   :header-rows: 1

   * - grid
     - drop
     - worst node
   * - released grid
     - 1.84%, 12.9 mV
     - bank 1, way 3 tag
   * - macro M5 straps 0.216 um wide, every 2.7 um
     - 1.64%, 11.5 mV
     - bank 1, way 3 tag
   * - macro M5 straps every 1.35 um
     - 1.59%, 11.1 mV
     - ``u_pvt.stride_q[12][31]`` (75.9, 145.0)
   * - core M6 straps 0.576 um wide
     - 1.52%, 10.6 mV
     - bank 1, way 3 tag
   * - macro straps every 1.35 um, core M6 straps 0.576 um
     - 1.48%, 10.4 mV
     - ``u_pvt.stride_q[12][31]``
   * - macro straps every 1.35 um, core M6 straps 0.544 um (0.096 um apart)
     - 1.49%, 10.4 mV
     - ``u_pvt.stride_q[12][31]``
   * - macro straps every 1.35 um, core M7 straps 0.8 um
     - 1.49%, 10.5 mV
     - ``u_pvt.stride_q[12][31]``
   * - M6 straps added to the macro grid, every 10.8 um
     - 3.11%, 21.7 mV
     - bank 1, way 3 tag
   * - the same, with macro straps every 1.35 um
     - 2.57%, 18.0 mV
     - bank 1, way 3 data
   * - macro M5 straps 0.24 um wide
     - refused by the grid generator
     - 0.24 um is not a legal M5 width
   * - macro straps every 1.35 um, core M6 straps 0.384 um
     - refused by the grid generator
     - 0.384 um is not a legal M6 width

The M6 and M7 width tables of the technology LEF end at 0.544 um (0.032, 0.16, 0.288, 0.416 and 0.544 um). The grid generator accepted 0.576 um on M6 and 0.8 um on M7, but both lie off the tables, so neither was taken. M6 straps in the macro grid replace the core's M6 straps over the macros, which cut the path from M7 to the macro straps, and the drop rose.

Fix
---

Macro straps every 1.35 um and core M6 straps 0.544 um wide, at the 0.288 um spacing of the M7 straps. They are the fast grade's settings alone, in ``flow/settings_fast.tcl``:

.. code-block:: tcl

   set ::sram_strap_pitch 1.35
   set ::core_m6_width 0.544
   set ::core_m6_spacing 0.288

With macro straps every 1.35 um no M4 bar carries current for more than about 0.68 um. ``flow/pdn.tcl`` reads the M6 width and spacing from the level's settings, and A keeps 0.288 um at 0.096 um.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 017, released grid
     - run 018, fast grade's grid
   * - static drop VDD
     - 1.84%, 12.9 mV (sign-off, on run 016's layout)
     - 1.48%, 10.3 mV (solver, estimate)
   * - worst VDD node
     - ``g_bank[1].u_bank.g_way[3].u_tag.u_ram`` (87.8, 179.3)
     - ``u_pvt.vaddr_q[5][2]`` (76.9, 139.1)
   * - SRAM columns
     - 10 to 13 mV
     - 7 to 9 mV
   * - setup WNS at SS: placement, clock tree, detailed route, final
     - +50.1, +30.6, +20.1, +35.7 ps
     - +16.9, +31.8, +25.6, +30.4 ps
   * - hold WNS at FF: detailed route, final
     - +15.0, +10.7 ps
     - +15.0, +8.2 ps
   * - standard cells, cell area, utilization of the L
     - 67,652, 10,031 um2, 62.1%
     - 67,851, 10,086 um2, 62.2%
   * - SLVT share: placement, final
     - 10.95%, 4.00%
     - 14.35%, 3.95%
   * - global route: tracks short before the extra iterations, at the end
     - 2, 0
     - 216, 0
   * - M5 and M6 routing resources of the global router
     - 1,336,255 and 1,009,094
     - 1,249,621 and 947,910
   * - M5 and M6 usage, final congestion report
     - 11.8%, 17.4%
     - 12.2%, 17.9%
   * - router violations
     - 0
     - 0

The new straps take a further 6.5% of the M5 and 6.1% of the M6 routing resources, and global routing still ended without overflow. The placement stage ended at +16.9 ps with 14.35% SLVT, where run 017's ended at +50.1 ps. The grid is the only change before placement, and why the placement repair stopped lower was not traced. From the clock tree on, the figures lie within 6 ps of run 017's. The worst setup path is the acceptance rule's (``u_splitter.op_q[14]`` to ``u_splitter.req_ready``, +30.4 ps), and the fill write is not among the ten worst endpoints of the final report (+30.4 to +41.2 ps). The worst hold path runs from ``inv_vpn[0]`` to ``u_splitter.inv_q[0]``. From detailed routing to the final stage the worst hold slack fell by 6.8 ps, which leaves 2.2 ps over the goal of +6 ps.

The solver was run on this layout with run 016's instance power::

   Worstcase IR drop: 1.03e-02 V
   Percentage drop  : 1.48 %

Its VDD map::

      y \ x    0   22   44   66   88  110  132  154  176  198  220  242  264
        171    4    9    9    9    6    9    4    .    .    .    .    .    .
        152    2    7    7    7    4    7    2    .    .    .    .    .    .
        133    4    7    7   10    2    7    6    .    .    .    .    .    .
        114    3    7    7    9    4    7    6    .    .    .    .    .    .
         95    3    4    6    8    5    4    5    4    5    5    5    3    1
         76    4    4    5    4    3    4    6    8    6    8    6    4    3
         57    5    5    4    4    4    5    5    7    7    8    7    8    .
         38    5    5    4    5    4    5    5    7    7    5    7    8    .
         19    4    3    4    7    4    5    4    7    7    2    7    8    .
          0    .    3    2    2    4    2    3    7    7    1    7    8    .

The worst nodes now lie in the logic between banks 0 and 1 (x 65 to 79 um), at 10.3 mV.

Not checked
-----------

* Sign-off has not judged this layout. The fast grade's sign-off (run 019) must give its drop, timing and routing figures.
* The 1.48% is an estimate. The solver took run 016's instance power (213 mW on this layout), so cells added or renamed since get none, and the macro power is the limits' figure on typical-only views.
* The committed grid, with M6 straps 0.288 um apart, was solved on this layout only. The ranked variant with 0.544 um straps had them 0.096 um apart.
* VSS was solved neither for the variants nor on this layout. It passed at 1.18% with the released grid.
* The DRC deck has not seen the new via arrays of the macro grid. The router reports 0 violations.
* Timing figures are the flow's. No equivalence check or floorplan check of this layout is recorded here.
