007 Stacked SRAMs two pitches apart
===================================

The cure that run 006 tried on a copy is now the flow's own. Stacked macros in a bank column stand 0.096 um apart (two M4 pitches), each gap under a hard placement blockage, so a bank block is 86.688 um high. Macro origins lie on the 0.048 um M4 pitch in y. The top banks still hang from the top edge and the bottom banks stand on the bottom edge, so the notch keeps its lower edge at 105.84 um and the output strip under it shrinks from 19.44 to 19.152 um. The outline, the bank x positions, the cache and the pins are unchanged.

The floorplan check now takes a gap under 14 um between two macros only when both lie in one column, exactly 0.096 um apart, over a hard blockage with no row inside. Its self-test gained two faults, a tag macro moved up one pitch and one gap without its blockage, and fails both on the macros item::

   FAIL macros: orientation, grid and keep-outs: 1 misses
        g_bank[0].u_bank.g_way[0].u_tag.u_ram and g_bank[0].u_bank.g_way[1].u_tag.u_ram are 0.048 um apart
   FAIL macros: orientation, grid and keep-outs: 1 misses
        stack gap between g_bank[0].u_bank.g_way[0].u_tag.u_ram and g_bank[0].u_bank.g_way[1].u_tag.u_ram has no hard placement blockage

What else failed
----------------

The first GDS of the new layout stopped at the merge::

   gds: metal in the notch: V4: 1 shapes, first at (144.288,105.84;144.312,105.864)

The M4 strip that the notch leaves open along the request pins and the M5 strip along the translation pins overlap in a 0.144 um square at the inner corner. A repair net (``net4090``) ran M4 along y 105.852 into that square and dropped a V4 to M5 there. M5 is now obstructed in the corner square too. The nearest translation pin is 1 um away, and the next layout had no metal in the notch.

Results
-------

The RTL changed between the two layouts (the pending-vector table and walker as committed, and the splitter's group count), so only the router's figures compare directly.

.. list-table::
   :header-rows: 1

   * - figure
     - run 005
     - run 007
   * - router violations
     - 24 (Metal Spacing, M4)
     - 0
   * - overflow after global route
     - 0
     - 0
   * - setup WNS, func SS, flow (sign-off)
     - +59.6 ps (+66.3 ps)
     - +97.3 ps (+104.6 ps)
   * - hold WNS, func FF, flow (sign-off)
     - +9.7 ps (+9.6 ps)
     - +7.8 ps (+8.4 ps)
   * - standard cells, SLVT share
     - 66,876, 2.1%
     - 65,302, 6.8%
   * - standard-cell area, utilization of the L
     - 9,981 um2, 61.9%
     - 9,840 um2, 61.6%
   * - clock latency at SS, skew, port skew
     - 244 ps, 21.0 ps, 7.3 ps
     - 219 ps, 19.2 ps, 7.4 ps

Sign-off passed the four groups that it ran (``--only slack,electrical,clocks,routing``)::

   PASS  electrical   13 of 13 items passed, 194 s
   PASS  slack        36 of 36 items passed, 195 s
   PASS  routing      5 of 5 items passed, 381 s
   PASS  clocks       16 of 16 items passed, 826 s
   figures: wire_length_um=5.2615e+05 period_ns=0.9 setup_slack_ns=0.10461 hold_slack_ns=0.0084

The worst setup path runs from ``xlat_ready`` to ``u_xlat_out.group_count[3]`` and the worst hold path at FF from ``req_vaddr[45]`` to ``u_splitter.op_q[88]``. Global routing was 32,346 tracks short on 4,529 gcell edges at first and clear after two rounds. Its tightest area, 117% full at (93.5, 118.6) above the tag macros of bank 1, left no violation. The floorplan check, the equivalence check of the routed netlist and the flow's three routing faults all passed.

Not run: the other sign-off checks, among them placement, the power grid, IR drop, DRC and LVS.
