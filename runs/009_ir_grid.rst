009 Power grid for the static drop
==================================

The first whole sign-off run (run 010) failed the ir check on the layout of commit 1fe6afd::

   fail drop/VDD: 14.884 % (at most 3), 104 mV at g_bank[3].u_bank.g_way[3].u_data.u_ram (256.024, 10.8)
   fail drop/VSS: 13.52 % (at most 3), 94.6 mV at g_bank[3].u_bank.g_way[2].u_data.u_ram (256.024, 32.112)
   note: static, with ideal supplies: VDD over its 12 pin shapes on M9; VSS over its 12 pin shapes on M9

The grid was redesigned, and the same sign-off checks now pass at 1.65% and 1.33%.

Cause
-----

Sign-off feeds each net over the whole length of its M9 pin shapes, so the M9 straps themselves hold no drop. The drop builds up on the way down to the SRAMs, which take 168 of the 192 mW:

* M6 and M8 both run across, and they met only through the M7 straps under the M9 straps, one per net every 21.6 um and 0.288 um wide. Current for a point between two of them ran up to 10.8 um along a 0.288 um M6 strap, about 1.3 ohm per um.
* The last VDD strap on M7 and M9 stood at x 245.4 to 247.0 um. The data column of bank 3 (x 247.7 to 264.4) lay wholly right of it and was fed only through M6 from its left edge. Its way 3 macro is the worst node.
* The core's M5 straps every 10.8 um gave each 16.72 um macro one or two straps per net, and the current then ran sideways along the 0.096 um M4 supply bars inside the macro.

A second fault showed once the first was mended. The translation pins on M5 lie along the notch's lower edge, and the grid generator stops the M5 straps short of them (at y 105.05 um for VDD and 105.32 um for VSS). The two rails below the notch, at 105.57 and 105.84 um, therefore have no vias between x 144.3 um and the right edge. They are fed only along the 0.018 um rails from the top arm. Already in run 008 the VSS rail gave 93 mV at ``spare_122`` (249.6, 105.84).

To rank the cures quickly, the sign-off solver was run on run 008's layout with its instance power and a rebuilt grid, one change at a time. VDD dropped 7.8% with M7 straps every 10.8 um, 10.0% with M8 and M9 straps every 10.8 um and 12.1% with M6 straps of 0.576 um. M7 was the narrow part.

Fix
---

* M7, M8 and M9 straps are a VDD and VSS pair every 10.8 um. Every M9 strap is a pin, so each net has 24 or 25 pins spread over the L. The last VDD strap now stands at x 253.5 to 255.1 um, over bank 3's data column, and the last VSS strap at 261.1 to 262.7 um.
* The M7 straps are 0.544 um wide. They take about 12% of the M7 tracks.
* Over each SRAM the macro grid adds a VDD and a VSS M5 strap every 2.7 um, which drop onto every M4 bar and rise to the core's M6 straps.
* The two rows under the rails that the grid cannot reach (x 144.3 to 264.4 um, y 105.3 to 105.84 um) hold only their taps and end caps, under placement blockages.

The grid was committed in two steps. The first (b98ed1b, M7 straps of 0.288 um) mended the bank columns but left the notch-edge rails, so sign-off still failed::

   fail drop/VDD: 6.229 % (at most 3), 43.6 mV at output8491 (189.216, 105.57)
   fail drop/VSS: 9.399 % (at most 3), 65.8 mV at spare_130_ao22x1_12 (260.901, 105.84)

The second (e3868d5) widened M7 and emptied the two rows::

   PASS  grid         7 of 7 items passed, 100 s
   PASS  power        4 of 4 items passed, 556 s
   Worstcase IR drop: 1.16e-02 V    Percentage drop  : 1.65 %    (VDD)
   Worstcase IR drop: 9.33e-03 V    Percentage drop  : 1.33 %    (VSS)
   PASS  slack        36 of 36 items passed, 348 s
   PASS  routing      5 of 5 items passed, 366 s
   PASS  drc          3 of 3 items passed, 932 s
         note: the deck ran on 108 of the die's 540 windows; --seed draws others

Drop maps
---------

Each figure is the worst drop in mV within a 22 by 19 um tile of the L, from sign-off's ``ir/VDD.voltage.csv``, printed by ``scripts/drop_map.py``. Tiles in the notch are empty.

VDD on the layout of 1fe6afd::

      y \ x    0   22   44   66   88  110  132  154  176  198  220  242  264
        171   28   54   66   62   41   64   32    .    .    .    .    .    .
        152   29   56   67   63   43   65   34    .    .    .    .    .    .
        133   28   55   66   62   40   65   37    .    .    .    .    .    .
        114   28   49   59   55   39   58   36    .    .    .    .    .    .
         95   29   32   39   38   36   38   32   26   28   32   36   42   42
         76   17   19   21   20   21   21   30   32   37   41   45   63   63
         57   16   16   16   16   17   21   26   42   48   45   53   81    .
         38   23   22   21   21   18   22   26   43   49   41   54   90    .
         19   32   21   30   19   19   20   24   47   55   49   60   98    .
          0    .   23   22   18   18   23   27   51   60   54   69  104    .

VDD on the layout of e3868d5::

      y \ x    0   22   44   66   88  110  132  154  176  198  220  242  264
        171    4   11   11   12    6   11    3    .    .    .    .    .    .
        152    3    9    9    9    5    9    2    .    .    .    .    .    .
        133    2    9    9   10    3    9    6    .    .    .    .    .    .
        114    2    9    9   10    4    9    6    .    .    .    .    .    .
         95    4    4    6    9    5    4    4    5    5    5    6    3    1
         76    3    4    4    4    4    4    6   11    7    8    6    3    2
         57    4    4    4    2    4    4    6    9    9    7    9   10    .
         38    5    5    4    4    4    4    5    9    9    5    9   10    .
         19    5    3    5    6    5    5    5    9    9    4    9   10    .
          0    .    3    2    3    2    2    1    9    9    3   10   10    .

The worst VDD nodes are now the top tag and data macros of banks 0 and 1 (11.6 mV at ``g_bank[1].u_bank.g_way[3].u_tag.u_ram``), and the worst VSS node a clock leaf buffer just above bank 2 (9.3 mV at ``clkbuf_leaf_1_clk``).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 1fe6afd (run 008)
     - b98ed1b
     - e3868d5
   * - static drop VDD, sign-off
     - 14.884%, 104 mV
     - 6.229%, 43.6 mV
     - 1.65%, 11.6 mV
   * - static drop VSS, sign-off
     - 13.52%, 94.6 mV
     - 9.399%, 65.8 mV
     - 1.33%, 9.3 mV
   * - supply pins on M9 per net
     - 12
     - 24 VDD, 25 VSS
     - 24 VDD, 25 VSS
   * - power at the workload
     - 192.1 mW
     - 192.1 mW
     - 192.4 mW
   * - setup WNS, func SS, flow (sign-off)
     - +52.8 ps (+59.8 ps)
     - +55.3 ps
     - +62.4 ps (+73.1 ps)
   * - hold WNS, func FF, flow (sign-off)
     - +8.3 ps (+8.1 ps)
     - +9.1 ps
     - +7.8 ps (+7.6 ps)
   * - router violations, overflow
     - 0, 0 (as recorded)
     - 0, 2 tracks
     - 0, 2 tracks
   * - standard cells, cell area, utilization
     - 66,077, 9,898 um2, 61.7%
     - 65,889, 9,906 um2, 61.8%
     - 66,093, 9,936 um2, 61.8%

Global routing started 35,387 tracks short on 4,999 edges, against 32,678 on 4,258 in run 008, and ended 2 tracks short on 2 edges. The routing check of the flow's CI and the floorplan check passed on the new layout.

Not checked
-----------

* The deck ran on a fifth of the die's windows, as in run 010. The other windows, which may hold new via arrays of the macro grid, were not checked.
* The equivalence check and the other sign-off checks were not run on the new layout. The grid does not change the netlist, but placement and repair moved.
* Current density is not judged by sign-off, and ASAP7 gives no limits. The largest segment current fell from 7.8 to 2.5 mA.
* The sign-off configuration names the main build folder. These runs used a copy of it that named the folder of the new layout.
