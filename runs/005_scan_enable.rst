005 Scan enable timed after the tree
====================================

After run 004 moved the placement a little, setup repair behind the tree could not close.

What failed
-----------

::

      Iter | Removed | Resized | Inserted | ... |    WNS   |    TNS     |  Viol  |  Worst
         0 |       0 |       0 |        0 | ... |  -93.096 |   -13421.3 |    185 | u_regs.u_sync_snap_ack.first_stage$_DFF_P_/SE
     final |     434 |    7429 |      176 | ... |  -85.259 |   -12185.6 |    185 | u_regs.u_sync_snap_ack.first_stage$_DFF_P_/SE

Diagnosis
---------

The flow read the functional mode with ``scan_en`` free, so that placement builds its buffer tree and sees the chains. Behind the tree that left ``scan_en`` timed as a 360 ps input, counted from the mean arrival of ``clk``, into 12,000 scan enables through a buffer tree of about 300 ps. Sign-off never times these paths, since both modes hold ``scan_en`` by case analysis, but repair spent its moves on them and missed real paths.

Fix
---

From the clock tree on, the flow reads both modes exactly as sign-off does: ``scan_en`` at 0 in ``func`` and at 1 in ``shift``, where the chains are timed. Placement still leaves it free.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup WNS, func SS, after the tree
     - -85.5 ps
     - +17.2 ps
   * - setup WNS, func SS, final (extracted)
     - -3.2 ps
     - +59.6 ps
   * - hold WNS, func FF, final
     - +9.0 ps
     - +9.7 ps
   * - SLVT share, final
     - 11.3%
     - 2.1%

Congestion was judged at global route, before detailed routing. The first routes were 32,245 tracks short on 4,392 gcell edges, and two rounds of rerouting cleared them all. The layers are 6 to 14% used on average (14.8% in all), and the router's tightest area, at (79.8, 117.4) in the 15 um gap between banks 0 and 1, is 119% full, and 1.0% of the die is over 100%. The map from the guides (``route_congestion.txt`` and ``.png`` in the reports) puts the fullest gcells in the 16 um channel between the two cache macros (135% on M3 and M4 at x 33.6, y 21 to 28) and at the mouths of the bank channels, none of which left a violation after detailed routing. The notch is empty.

Sign-off passed all three groups on this layout::

   PASS  electrical   13 of 13 items passed, 227 s
   PASS  slack        36 of 36 items passed, 228 s
   PASS  clocks       16 of 16 items passed, 872 s
   figures: period_ns=0.9 setup_slack_ns=0.066302 hold_slack_ns=0.009615

The clock latency is 244 ps at SS and 148 ps at FF, with 21.0 ps of skew, 7.3 ps of port skew and 32.6 ps of clock slew at TT. The worst setup path runs from the splitter's decode register ``u_splitter.op_q[42]`` through the acceptance rule's adders to ``u_splitter.req_ready``: 26 stages of logic and no long wire. After the tree the worst was the fill write enable of a bank 0 tag macro (+17.2 ps), from ``g_bank[0].u_bank.cmp_set[1]``.
