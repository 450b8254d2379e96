004 Wires in the notch
======================

The floorplan's routing obstructions started 0.144 um inside the notch on every layer, so that the rails and pins along its edges keep their spacing. The global routes kept out of the notch, but the detailed router used the open strip.

What failed
-----------

A scan of the GDS, with the rails' and pins' margins allowed, found signal metal inside the notch, most of it along the upright edge where the request pins are::

   gds: metal in the notch: M2: 11 wires along the notch's lower edge;
   M3: 114 shapes, first at (144.288,105.84;261.945,115.619); M4: 80 shapes, ...;
   M5: 2 shapes; M6: 11 shapes; M7: 2 shapes; V2: 35 shapes; V3: 36; V4: 18; V5: 5; V6: 1

Diagnosis
---------

The strip is 0.144 um wide: room for an upright M3 or M5 wire along the request pins' edge, and for a flat M2, M4 or M6 wire along the translation pins' edge. The router took those tracks to reach the pins from the side.

Fix
---

* The obstructions now start at the notch's edges. Only M1 and M2, which carry the rails, keep the 0.144 um margin at both edges, and so do the pins' own layers: M4 at the request pins' edge and M5 at the translation pins' edge. None of these can run a wire along its strip, but M2 along the lower edge.
* The GDS merge fails when any metal or cut lies in the notch beyond those margins, or when an M2 shape longer than 1 um lies in the lower strip.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - metal shapes and cuts in the notch beyond the margins
     - 220 and 95
     - 0
   * - router violations
     - 24
     - 24

The changed placement that followed also brought out the fault of run 005.
