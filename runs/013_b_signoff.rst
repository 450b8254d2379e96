Run 013: whole sign-off of the B stepping passes
================================================

The whole sign-off command ran on the B layout of run 012 (rewiring of commit a728b1c, configuration ``signoff/pigfish_vtu_b.toml`` at 4bca32b, bench of 79f94ca), both modes and every check, with ``--record``, in 72 minutes on 8 cores while a CI run shared the machine. The verdict was SIGNOFF PASS: 30 checks passed, and antenna, levels, faults and record had nothing to judge. Its 25 figures are in ``runs/signoff.csv`` under ``pigfish_vtu_b``.

A first whole run of the same layout stopped at the electrical check (``port_buffers``: ``apb_pwdata[7]`` met an XOR gate without a buffer) and was ended; the rewiring now puts a spare buffer first (run 012).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - A, run 011
     - B, run 013
   * - setup slack, SS
     - +73.1 ps
     - +73.1 ps
   * - hold slack, FF (func / shift)
     - +7.6 ps
     - +7.5 ps / +7.5 ps
   * - static drop
     - 1.65% VDD / 1.33% VSS
     - 1.64% (worst rail)
   * - mutants, all / control
     - 28 of 30 / 18 of 20
     - 27 of 30 / 18 of 20 (90% / 90%)
   * - line / branch coverage
     - 99.8% / 99.6%
     - 99.8% / 99.5%
   * - synthesized cells
     - 54,950
     - 55,912 (the patched RTL)
   * - cells added, removed, resized, moved
     - not applicable
     - 0, 0, 0, 0, with 75 nets rerouted
   * - power at the workload
     - 192.4 mW
     - 190.8 mW
   * - router violations, DRC deck
     - 0, clean on its draw
     - 0, clean on its draw (68,567 stock markers not judged)

The B bench figures: a miss waits at most 9 cycles for its walk to start, fills are written again 435 cycles after an invalidation with all eight slots busy under a continuous miss stream (175 cycles after the sweep), the report register empties within 8 cycles of a suppressed fill, and a nested walk reads 24 table entries under ``PWC_MISS`` against 8 with cache hits.

Lines from the report::

    PASS  frozen       10 of 10 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  crossings    7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS pigfish_vtu_b: 30 passed; not applicable: antenna, levels, faults, record

Not run: ``signoff run --release`` of B. Still estimates or unchecked: every figure that touches an SRAM rests on its typical-only view, the DRC deck ran on a draw of the windows (run 012 lists which rerouted tiles it held and covers the rest with the kit deck's differential run), and LVS traced metal to cell pins. The project's own checks (``make checks``) were run on the A layout only.
