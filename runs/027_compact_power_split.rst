Run 027: where the compact derivative's power goes
==================================================

Before any RTL of the low-power derivative was written, the power of the compact derivative's final layout (runs record 024, layout commit 1627bf8, the release 1.2 layout) was split by instance. ``signoff run signoff/pigfish_vtu_compact.toml --only power --out build/signoff/compact_power`` ran the power check on that layout again on its own, with the workload run of the locked testbench at 0.9 ns, and gave 190.81 mW, as the whole sign-off of run 024 did. The split below is read from that run's per-instance report (``power/instances.tsv``), whose groups equal those of run 024's report to the microwatt, and grouped by cell: the 34 macros by kind, the ICG cells, the clock tree's buffers (``clkbuf_*`` and the macros' own ``*_clock`` buffers), the registers and the rest. The limits add a fixed 3 mW for each 128x64 and 5 mW for each 64x256 macro, 106 mW in all, on top of the macros' Liberty power. Leakage is at the check's typical corner. Every macro figure rests on the typical-only SRAM views and is an estimate.

.. list-table:: Power of the compact derivative on the workload (mW)
   :header-rows: 1
   :widths: 40 12 12 12 12

   * - group
     - internal
     - switching
     - leakage
     - total
   * - fixed macro power of the limits (32 x 3 mW, 2 x 5 mW)
     -
     -
     -
     - 106.00
   * - 16 tag macros
     - 25.05
     - 0.00
     - 2.06
     - 27.11
   * - 16 data macros
     - 25.05
     - 0.02
     - 2.06
     - 27.13
   * - 2 cache macros
     - 5.98
     - 0.00
     - 0.26
     - 6.24
   * - clock tree: 588 buffers and 4 bank gates
     - 1.90
     - 4.73
     - 0.00
     - 6.63
   * - 12,168 registers
     - 15.42
     - 0.14
     - 0.03
     - 15.59
   * - 56,370 other cells
     - 0.57
     - 1.45
     - 0.08
     - 2.11
   * - all
     - 73.98
     - 6.33
     - 4.50
     - 190.81

The macros' internal power is all on their clock pins: the Liberty gives 1.345 pJ on each clock edge, rising and falling, whatever ``ce_in`` is, and nothing on the other pins. Counted edges give the same figure. ``make macro_activity`` counts the rising edges on the 34 macro clock pins over the workload run (9,352 cycles) and sorts them by what each bank or the cache was doing. With 2.69 pJ for each rising edge and its falling one, the 175,680 edges of the released gating come to 56.15 mW, against 56.09 mW of internal power in the report.

.. list-table:: Macro clock edges on the workload run, released gating (B's RTL)
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - bank or cache activity
     - tag
     - data
     - cache
     - edges a cycle
     - mW
   * - lookups that hit
     - 69,632
     - 69,632
     - 0
     - 14.89
     - 44.51
   * - lookups that missed
     - 1,024
     - 1,024
     - 0
     - 0.22
     - 0.65
   * - TLB fills (read and write)
     - 2,048
     - 2,048
     - 0
     - 0.44
     - 1.31
   * - gate held for CMP, MRG, pseudo-LRU or reset only
     - 3,736
     - 3,736
     - 0
     - 0.80
     - 2.39
   * - clearing sweep
     - 2,048
     - 2,048
     - 128
     - 0.45
     - 1.35
   * - walks (cache lookups and fills)
     - 0
     - 0
     - 2,186
     - 0.23
     - 0.70
   * - cache with no access
     - 0
     - 0
     - 16,390
     - 1.75
     - 5.24
   * - all
     - 78,488
     - 78,488
     - 18,704
     - 18.79
     - 56.15

The hit stream is 80% of the macro clock power. Each lookup in GEN opens its bank's gate for the eight macros, for GEN and again for CMP and MRG if the next group does not address the bank, so every data macro takes the tag macros' edges. Of the 78,488 data-macro edges, 17,408 read a word that was used (the hit way's, one for each page that hit). The cache runs on the free clock and takes an edge in every cycle, of which 12% are accesses.

We compared these figures with the plan's estimates. The plan gave about 56 mW for the macro clock pins and about 4 mW of macro leakage in the 60 mW above the fixed figure, which the split confirms (56.09 and 4.38 mW), so the plan needed no correction. The edge counts come from the project's simulator, in which the workload run takes 9,352 cycles. Sign-off's Verilator build of the same bench takes 9,386 (``runs/signoff.csv``), and the power check's activity comes from that build. The cause of the difference was not looked into. The two power figures agree within 0.1%.

What was not measured: leakage at the slow corner, where it is about 7 times the typical figure, and the macro power of any run other than the workload. The clock tree's share is that of the whole tree, gates included, and is not split by branch.
