002 First route to GDS
======================

The first pass through every stage: clock trees, repair at both corners and both modes, global route clear of the notch, detailed route, fillers, extraction and the GDS. It was the first layout that sign-off timed (``--only slack,electrical,clocks``).

What failed
-----------

::

   FAIL  electrical   12 of 13 items passed, 219 s
           fail port_buffers: 170 ports meet logic with no buffer or pad between:
           ctx_asid[0], ctx_asid[10], ctx_asid[11], ctx_asid[12], ctx_asid[13] and 165 more
   PASS  slack        36 of 36 items passed, 220 s
   PASS  clocks       16 of 16 items passed, 811 s
   figures: period_ns=0.9 setup_slack_ns=0.074828 hold_slack_ns=0.006932

The router left 24 violations, all ``Metal Spacing`` on M4 (run 006).

Diagnosis
---------

The flow had never buffered its ports. Repair had put buffers on about half of them for load or slew, and the rest met logic straight from the pin.

Fix
---

Placement runs ``buffer_ports`` on every input and output before its first repair (run 003).

.. list-table::
   :header-rows: 1

   * - figure
     - flow
     - sign-off
   * - setup WNS, func SS
     - +63.9 ps
     - +74.8 ps
   * - hold WNS, func FF
     - +7.4 ps
     - +6.9 ps
   * - clock latency at SS, skew, port skew
     -
     - 227 ps, 25.7 ps, 11.0 ps
   * - clock slew at TT
     -
     - 33.7 ps

Not run: every other sign-off check.
