Run 024: the compact derivative's whole sign-off
================================================

The compact layout with the walk rows kept free and core M5 straps every 5.4 um (runs record 023) was built by ``make final-compact`` at commit 1627bf8, with its views at 1f49fc4, and signed off with ``signoff run signoff/pigfish_vtu_compact.toml -j 10 --record``::

   PASS  slack        36 of 36 items passed, 662 s
   PASS  ir           2 of 2 items passed, 5026 s
   PASS  mutants      2 of 2 items passed, 5288 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       25 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pigfish_vtu_compact: 29 passed; not applicable: frozen, antenna, levels, faults, record

The figures went into ``runs/signoff.csv`` under ``pigfish_vtu_compact``. Frozen, antenna, levels and faults had nothing to judge, as for the fast grade.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - compact (run 024)
     - B stepping (release 1.1)
   * - setup slack, SS
     - +53.1 ps
     - +73.1 ps
   * - hold slack, FF
     - +13.3 ps
     - +7.5 ps
   * - static drop, VDD and VSS
     - 1.30% and 0.86%
     - 1.64% and 1.33%
   * - power at the workload
     - 190.8 mW
     - 190.8 mW
   * - die area
     - 45,152.7 um2
     - 50,254.1 um2
   * - cell area
     - 10,103.1 um2
     - 9,935.9 um2
   * - hit pages per lane per 1,000 cycles, first page, credit loop
     - 984, 5 cycles, 1 cycle
     - 984, 5 cycles, 1 cycle
   * - mutants caught
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20

The drop's worst VDD node is bank 0's way 3 data macro (9.1 mV at 56.2, 168.5 um) and the worst VSS node a leaf clock buffer in the gap between banks 2 and 3 (6.0 mV, ``clkbuf_leaf_335_clk`` at 189.1, 59.4 um). In the request strip the solver reads 4.6 mV on VDD and 3.3 mV on VSS, at bank 3's data column 7.5 mV and 5.1 mV, and under the walk port 1.0 mV and 0.4 mV. The solver's figures rest on the limits' macro power and are estimates. The three surviving mutants are B's (12, 103 and 107).

The own checks of the same layout (``make checks-compact``) passed 5 of 5: SLVT 3.91% after synthesis and 2.72% of the final cells, 3.44% of the cell area in free spares with the farthest row site 10.1 um from a group, 16 chains of 760 to 761 flops shifted through, no unknown control output after reset, and the clock tree's port registers within 13 ps at SS. The floorplan check passed 10 of 10 on its placed DEF and failed each of its seven faults on its own item.

Rebuilds
--------

After the flow's shared scripts changed for the compact derivative (floorplan, grid and setup), ``make final``, ``final-b``, ``final-fast`` and ``final-compact`` ran at commit f3fca8c in a separate checkout with an empty build folder, followed by ``make views`` for each part. The views of all four parts, the manifests of their GDS, DEF, netlist and SPEF included, equal the committed ones byte for byte. So A, B and the fast grade are unchanged, and the compact layout rebuilds from committed files.

Memory and cores
----------------

The run took 88 minutes of wall time, from 06:28 to 07:56, and 25,819 s of user time, about 4.9 cores on average (``/usr/bin/time``). From 07:15 the clean-clone CI run of runs record 025 ran beside it. The largest single process held 9.4 GB. The sum of the resident memory of the run's processes, sampled every 10 s, peaked at 21.4 GB. Two whole runs side by side would need about 43 GB of the machine's 47 GB, which leaves too little for the tools' own peaks, so ``make signoff`` keeps one whole run at a time by default. A whole run of A at ``-j 12`` without ``--record`` (``--out build/signoff/a_measure``), alone on the machine from 08:38, passed every check that it had finished after 87 minutes, ir, drc, mutants, power and slack among them, and its summed resident memory peaked at 22.1 GB. It was stopped before its verdict, so it is no sign-off. B and the fast grade were not measured. Their designs have the same cell count within 2%.
