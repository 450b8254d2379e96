006 Router violations between stacked SRAMs
===========================================

Every routed layout so far has left the same 24 router violations, one at each joint of the stacked SRAMs in the eight bank columns. This run tried the cure in a copy of the flow; the flow itself is unchanged.

What failed
-----------

::

   violation type: Metal Spacing
       srcs: net:_013944_ inst:g_bank\[0\].u_bank.g_way\[0\].u_tag.u_ram
       bbox = (31.8160, 125.2800) - (31.8400, 125.3280) on Layer M4
   [WARNING DRT-9910] 24 violations are left after 17 rounds; this layout does not close.

Diagnosis
---------

``rd_out[0]`` of ``fakeram7_128x64`` lies on M4 0.048 um above the macro's lower edge, and the macro below, which abuts it, is an M4 obstruction over its whole area. The technology LEF wants 0.072 um between wide M4 and any other M4, so any wire on that pin breaks the rule. The three upper macros of each column have the fault: 3 joints in 8 columns.

A gap of one M4 pitch (0.048 um) cured the pins but left the two obstructions 0.048 um apart, which the same rule forbids (24 violations between the macros themselves). A gap of two pitches (0.096 um) keeps the pins on their tracks and clears both.

.. list-table::
   :header-rows: 1

   * - gap between stacked SRAMs
     - router violations
     - flow-ci
     - check-floorplan
   * - 0 (the plan)
     - 24
     - fails on router rules only
     - passes
   * - 0.048 um
     - 24
     - not run
     - not run
   * - 0.096 um
     - 0
     - passes (setup +48.7 ps, hold +8.4 ps at FF)
     - fails: 48 misses, origins off the 2.16 um grid and gaps under 14 um

Decision
--------

The cure needs a change of the plan: bank columns of 86.688 um instead of 86.4, SRAM origins on the M4 pitch instead of the 2.16 um grid, and a 0.096 um gap allowed inside a column, where no row is left between the macros. The output strip under the notch would shrink from 19.44 to 19.152 um. Until the plan changes, the 24 violations stand as an open item of the routing check.
