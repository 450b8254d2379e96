008 Spare flops beside their registers
======================================

The B stepping needs three flops: the fill-suppression flag in the walker, ``CTRL`` bit 7 on ``pclk`` and its core shadow on ``clk``. Their spares were placed at the centre of large flop sets: every walker flop, every ``pclk`` flop and every ``clk`` flop behind the ``CTRL`` crossing. Four of each were made.

Diagnosis
---------

In these layouts the walker does not stand where the plan draws it (x 82.5 to 150 um). Most of its registers and the gates around them lie above the cache, at x 13 to 56 um (half of those gates between x 27 and 43 um), and only the L2 response registers sit by the walk pins. The pending-vector table fills the area above the walk pins. The walker spares of run 007, at (39.4, 64.3), were therefore inside the walker, but only because its slot state outweighs the rest. A centre of a whole unit says nothing about where the patched logic will be.

Fix
---

Each spare set is now placed at the registers that its change joins, found by query:

* walker, 4 flops on ``clk``: the slot steps (``step_q``) and the fill enables (``fill_pending_q``, ``fill_write_q``, ``pwc_fill_pending_q``), 27 registers;
* ``CTRL``, 4 flops on ``pclk``: every ``pclk`` flop that feeds a ``clk`` flop within three gates (the ``CTRL`` bits and the two request flops);
* shadow, 1 flop on ``clk``: the ``clk`` flops that those feed (the shadow bits and the two request synchronizers).

None of these registers is behind a clock gate. The spares report of placement now lists the three target points.

Results
-------

.. list-table::
   :header-rows: 1

   * - spare set
     - run 007
     - run 008
   * - walker
     - 4 at (39.4, 64.3)
     - 4 at (45.4, 64.2), 0.5 to 1.2 um from a target register
   * - ``CTRL`` on ``pclk``
     - 4 at (7.2, 81.0)
     - 4 at (4.0, 74.8), 4.6 to 5.4 um from a target register
   * - shadow on ``clk``
     - 4 at (5.9, 77.0)
     - 1 at (6.0, 77.0), 3.8 um from a target register

The targets are taken after the first global placement, and the ``CTRL`` register moved about 7 um after that, so the ``pclk`` spares ended no nearer to it than before. In the routed design every spare flop shares its leaf with functional flops of its own unit: the walker spares two ``clk`` leaves with 25 and 23 walker flops, the ``pclk`` spares a leaf with 22 register flops, and the shadow spare a ``clk`` leaf with 25. The own spare check passed::

   CHECK spares PASS 3.28% of cell area (limit 3%), farthest site 15.1 um (limit 25), flops 5 on clk and 4 on pclk (final)

The new placement moved many cells, so timing moved too. Sign-off passed the same four groups::

   PASS  electrical   13 of 13 items passed, 182 s
   PASS  slack        36 of 36 items passed, 183 s
   PASS  routing      5 of 5 items passed, 359 s
   PASS  clocks       16 of 16 items passed, 768 s
   figures: wire_length_um=5.4008e+05 period_ns=0.9 setup_slack_ns=0.059771 hold_slack_ns=0.00814

.. list-table::
   :header-rows: 1

   * - figure
     - run 007
     - run 008
   * - setup WNS, func SS, flow (sign-off)
     - +97.3 ps (+104.6 ps)
     - +52.8 ps (+59.8 ps)
   * - hold WNS, func FF, flow (sign-off)
     - +7.8 ps (+8.4 ps)
     - +8.3 ps (+8.1 ps)
   * - standard cells, SLVT share
     - 65,302, 6.8%
     - 66,077, 2.6%
   * - standard-cell area, utilization of the L
     - 9,840 um2, 61.6%
     - 9,898 um2, 61.7%
   * - router violations, overflow
     - 0, 0
     - 0, 0
   * - clock latency at SS, skew, port skew, slew at TT
     - 219 ps, 19.2 ps, 7.4 ps, 36.0 ps
     - 232 ps, 19.3 ps, 6.2 ps, 31.6 ps

The worst setup path now runs between two tag macros of bank 1 (way 1 to way 3), and the worst hold path at FF inside the output queue. Global routing was 32,678 tracks short on 4,258 edges at first and clear at the end, its tightest area 116% full above the data macros of bank 2. The floorplan check and the equivalence check passed on this layout, and the hand-off views were written from it, and a clean clone of the repository rebuilt it with the same slacks.

Not run: the other sign-off checks. The walker's place against the plan is left as it is.
