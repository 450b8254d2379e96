003 Port buffers
================

Placement now puts a buffer on every input and output (359 and 340).

What failed
-----------

After routing, four ports still met logic with no buffer::

   inv_vpn[0]    INVx2_ASAP7_75t_L
   inv_vpn[1]    INVx2_ASAP7_75t_L
   inv_vpn[4]    INVx2_ASAP7_75t_L
   l2_req_ready  INVx4_ASAP7_75t_L

Diagnosis
---------

Setup repair after the tree folded these buffers into the inverters behind them when it rebuilt their cones.

Fix
---

The port buffers are dont_touch from the moment they are placed. Repair may still buffer the nets behind them.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - ports without a buffer
     - 170
     - 0
   * - sign-off electrical
     - 12 of 13
     - 13 of 13
   * - setup WNS, func SS (flow)
     - +63.9 ps
     - +28.0 ps
   * - hold WNS, func FF (flow)
     - +7.4 ps
     - +7.3 ps

Setup slack fell by 36 ps, but run 005 came back to +59.6 ps with the same held buffers, so most of the fall is the placement moving, not the buffers. On this layout sign-off passed all three groups::

   PASS  electrical   13 of 13 items passed, 209 s
   PASS  slack        36 of 36 items passed, 210 s
   PASS  clocks       16 of 16 items passed, 952 s
   figures: period_ns=0.9 setup_slack_ns=0.03105 hold_slack_ns=0.007021

with a clock latency of 237 ps at SS, 27.8 ps of skew, 6.5 ps of port skew and 31.1 ps of clock slew at TT.
