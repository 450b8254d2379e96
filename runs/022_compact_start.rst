Run 022: first layout of the compact derivative
===============================================

The compact derivative (``pigfish_vtu_compact``) is the B function at 900 ps in a box of 251.856 by 179.28 um (45,152.7 um2, 1.40:1) with the released notch of 120.096 by 84.24 um. Its first full flow run was made at commit 0c94a91 with 4 threads, from B's patched RTL copy and A's constraints, with the floorplan of *Pigfish-VTU plan*, Compact derivative, the fast grade's grid over the SRAM columns and the upright straps centred across the width. It reached GDS at +52.6 ps setup at SS and +12.6 ps hold at FF by the flow's reports. Global routing ended without overflow and the router left no violation.

Synthesis gave 55,912 cells of 7,992 um2 with 3.9% SLVT, the same count as B's synthesis. The floorplan log reads::

   floorplan: outline for 7992 um2 of cells; cells 7992 um2, macros 14669 um2, box 251.856 x 179.280 um, L 35036 um2, notch 22.4%, utilization 64.7%
   floorplan: request strip 17.760 um, output strip 8.352 um
   floorplan: 24 stack gaps blocked

.. list-table:: Flow figures against A's signed-off layout (run 011)
   :header-rows: 1

   * - stage
     - setup WNS, SS (ps)
     - hold WNS, FF (ps)
     - SLVT share
     - utilization of the L
     - A: setup, utilization
   * - placement (ideal clocks)
     - +38.1
     - -2.4
     - 7.25%
     - 70.1%
     - +53.7, 61.2%
   * - clock tree
     - +34.4
     - +15.0
     - 6.62%
     - 71.0%
     -
   * - global route, before repair
     - +21.8
     - +3.5
     - not reported
     - 71.0%
     -
   * - global route, after repair
     - +42.9
     - +15.0
     - 6.01%
     - 71.1%
     -
   * - final, extracted
     - +52.6
     - +12.6
     - 6.01%
     - 71.1%
     - +62.4, 61.8%

The final layout holds 68,675 standard cells of 10,050.8 um2 and 6,248 taps (A: 66,093 cells of 9,935.9 um2 and 7,178 taps).

Placement
---------

The output queue lost most of its strip: 25 rows (6.75 um) lie between banks 2 and 3 and the translation pins, against 65 on A. No fence or region was set. The timing-driven placer put the queue's registers in the 25-row strip, in the 14.952 um gap between banks 2 and 3, in the upper half of both banks' channels and in the corner left of bank 2 (x about 107 to 138 um, y about 60 to 95 um), where the return crossbar meets them. The worst placed path is that return side::

   Startpoint: u_return_xbar.mrg_stage[40]$_DFF_P_
   Endpoint: u_xlat_out.remaining[4][6]$_DFFE_PP_
                                    38.09   slack (MET)

It is the released part's worst path family, 15.6 ps worse than on A at placement. After the tree and repair it is no longer among the ten worst endpoints. The final worst path is in the pending-vector table (``u_pvt.offset_vaddr_q[0]`` to ``u_pvt.alloc_vpn_q[35]``, +52.6 ps).

Congestion
----------

Congestion was read at global route, before timing was judged, from the router's report and the congestion map (``make route-compact`` draws ``build/flow_compact/reports/route_congestion.png``). No layer overflowed.

.. list-table:: Global route usage by layer
   :header-rows: 1

   * - layer
     - compact
     - A (run 011)
   * - M2
     - 12.9%
     - 9.6%
   * - M3
     - 23.4%
     - 18.6%
   * - M4
     - 25.3%
     - 21.3%
   * - M5
     - 14.8%
     - 12.0%
   * - M6
     - 21.1%
     - 17.5%
   * - M7
     - 13.4%
     - 11.1%
   * - all
     - 18.5%
     - 15.0%

The router puts 1.8% of the die above what detailed routing can fill, with the tightest spot at (182.4, 80.9) um, the top of bank 2's data column under the output strip. The map's hottest cells lie in the cache channel and the walker's corner at the bottom left (up to 126% of one layer) and in the output strip, none of them with overflow. Detailed routing ended with 0 violations and 542,645 um of wire.

Sign-off, first reading
-----------------------

``signoff run signoff/pigfish_vtu_compact.toml -j 8 --only slack,electrical,clocks,ir --out build/signoff/compact_try1`` passed slack (36 of 36 items) and electrical (13 of 13). The whole sign-off of this layout is runs record 023.

Not checked here: the drop (runs record 023), and a rebuild of the layout from a clean checkout (runs record 023).
