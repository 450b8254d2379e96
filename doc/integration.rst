Pigfish-VTU integration notes
=============================

Pigfish-VTU is delivered as a hard block, one per core, placed against the core's load-store queue, which fills the notch in its top-right corner. These notes give what the core and chip teams need to place, connect, time and bring up the block. Port and register behaviour is in the interface note (*Pigfish-VTU interface*).

Views
-----

Each stepping is delivered as GDS, LEF, Liberty timing views at the slow and fast corners, the netlist, extracted parasitics (SPEF) and the mode constraints (SDC). The B stepping shares every base layer with the A stepping, and the base-layer XOR of the two GDS files is empty.

Placement and pins
------------------

* The block is an L in a bounding box of 264.384 by 190.08 um. The notch above (144.288, 105.84) is empty on every layer and belongs to the load-store queue.
* Request pins (``req_*``) lie on the notch's vertical inner edge and translation pins (``xlat_*``) on its horizontal inner edge, facing the load-store queue. The L2 walk port (``l2_*``) is on the bottom edge between x 85 and 146 um. Context, invalidation, credit, APB, clock, reset and scan pins are on the left edge.
* Signals use M1 to M7 inside the block. Supply pins are on the M8 and M9 mesh.

Clocks and resets
-----------------

* ``clk`` is the core clock (900 ps). ``pclk`` is the APB clock (10 ns), asynchronous to ``clk``. In scan shift both carry the 10 ns tester clock, in phase.
* ``rst_n`` must be driven together with the resets of vector dispatch, the load-store queue and the L2 port, and held low for at least 8 ``clk`` cycles. ``presetn`` must be held low for at least 4 ``pclk`` cycles. Both are asynchronous at the pin and synchronized inside.
* ``pclk`` must run for the core to leave reset, because ``req_ready`` waits for the control register to reach the core.

Timing budgets
--------------

The block's port budgets, counted from the mean clock arrival at its port registers, are those of the specification:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - ports
     - budget outside the block
     - note
   * - ``req_*`` in, ``xlat_*`` out
     - 405 ps
     - ``xlat_ready`` reaches the output register enables and the credit count in the same cycle
   * - ``ctx_*``, ``inv_*`` in
     - 360 ps
     -
   * - ``disp_credit_*`` out
     - 450 ps
     -
   * - ``l2_*`` both ways
     - 495 ps
     - ``l2_req_ready`` reaches the walker's request register in the same cycle
   * - ``apb_*``
     - 4 ns of ``pclk``
     -
   * - ``rst_n``, ``scan_*``
     - 40% of the period
     -

Bring-up
--------

* After ``rst_n`` the block clears its TLB and partial-walk cache, loads the control shadow and returns 16 credits, within 400 ``clk`` cycles. Dispatch counts credits from zero.
* Load the context before the first op, and invalidate after every table change that must take effect.
* A-stepping erratum: a walk that began before an invalidation can still install its translation after it. Software that must not see an old translation after changing a table waits until all ops issued before the change have completed, then invalidates. The B stepping needs no such wait.
