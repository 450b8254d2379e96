Runs
====

Each row is one run of the layout flow of ``pigfish_vtu`` at full size (34 SRAMs, and 55,141 synthesized cells up to run 006, 55,022 from run 007). WNS and TNS are setup at SS in the functional mode and hold WNS is at FF, from the flow's final stage on extracted wires unless the stage reached says otherwise. Figures in brackets are sign-off's (``--only slack,electrical,clocks``, and ``routing`` from run 007) on the same layout. Every figure that touches an SRAM rests on its typical-only view and is an estimate. Overflow is that of the last global route, DRC the router's violations, and utilization that of cells, taps and SRAMs over the L of 40,137 um2 (35,036 um2 for the compact and low-power derivatives), fillers aside.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - utilization
   * - `001 <001_first_tree.rst>`_
     - work tree before 4c885f3
     - clock tree
     - +21.9
     - 0
     - -31.4 (shift)
     - not routed
     - not routed
     - 9,896
     - 61.7%
   * - `002 <002_first_route.rst>`_
     - work tree before 4c885f3
     - GDS
     - +63.9 (+74.8)
     - 0
     - +7.4 (+6.9)
     - 0
     - 24
     - 9,921
     - 61.8%
   * - `003 <003_port_buffers.rst>`_
     - 4c885f3
     - GDS
     - +28.0 (+31.1)
     - 0
     - +7.3 (+7.0)
     - not read
     - 24
     - 9,991
     - 62.0%
   * - `004 <004_notch_strip.rst>`_
     - work tree before cef91a7
     - GDS
     - -3.2
     - -9.6
     - +9.0
     - not read
     - 24
     - 9,989
     - 62.0%
   * - `005 <005_scan_enable.rst>`_
     - cef91a7
     - GDS
     - +59.6 (+66.3)
     - 0
     - +9.7 (+9.6)
     - 0
     - 24
     - 9,981
     - 61.9%
   * - `006 <006_stacked_sram_gap.rst>`_
     - trial on a copy of cef91a7
     - route
     - +48.7
     - 0
     - +8.4
     - 0
     - 0
     - 9,943
     - 61.8%
   * - `007 <007_stack_gap.rst>`_
     - 28eebbf
     - GDS
     - +97.3 (+104.6)
     - 0
     - +7.8 (+8.4)
     - 0
     - 0
     - 9,840
     - 61.6%
   * - `008 <008_spare_flops.rst>`_
     - 65e5da1
     - GDS
     - +52.8 (+59.8)
     - 0
     - +8.3 (+8.1)
     - 0
     - 0
     - 9,898
     - 61.7%
   * - `009 <009_ir_grid.rst>`_
     - e3868d5
     - GDS
     - +62.4 (+73.1)
     - 0
     - +7.8 (+7.6)
     - 2
     - 0
     - 9,936
     - 61.8%
   * - `010 <010_first_signoff.rst>`_
     - 91ff33a, layout of 1fe6afd
     - whole sign-off
     - (+59.8)
     - 0
     - (+8.1)
     - 0
     - 0
     - 9,898
     - 61.7%
   * - `011 <011_signoff_pass.rst>`_
     - e3868d5 rebuilt, RTL 7279079
     - whole sign-off, PASS
     - (+73.1)
     - 0
     - (+7.6)
     - 0
     - 0
     - 9,936
     - 61.3%
   * - `012 <012_b_respin.rst>`_
     - 842a85d, B from the layout of 011
     - B respin, frozen and XOR pass
     - +62.4
     - 0
     - +7.8
     - not reported (incremental)
     - 0
     - 9,936
     - 61.3%
   * - `013 <013_b_signoff.rst>`_
     - a728b1c, B of run 012
     - B whole sign-off, PASS
     - (+73.1)
     - 0
     - (+7.5)
     - not reported (incremental)
     - 0
     - 9,936
     - 61.3%
   * - `014 <014_a_signoff.rst>`_
     - e3868d5 rebuilt, RTL 7279079, bench 79f94ca
     - whole sign-off, PASS
     - (+73.1)
     - 0
     - (+7.6)
     - 0
     - 0
     - 9,936
     - 61.3%
   * - `015 <015_release.rst>`_
     - 74db89f (A at db106e1), clean clone
     - release of A and B, PASS
     - (+73.1)
     - 0
     - (+7.6 A, +7.5 B)
     - 0 (A)
     - 0
     - 9,936
     - 61.3%
   * - `016 <016_fast_start.rst>`_
     - work tree on 98d646c (fast grade SDCs, design file and make include not yet committed)
     - GDS
     - +33.7
     - 0
     - +6.7
     - 0
     - 0
     - 9,929
     - 61.8%
   * - `017 <017_fast_hold.rst>`_
     - 5ba7131
     - GDS
     - +35.7
     - 0
     - +10.7
     - 0
     - 0
     - 10,031
     - 62.1%
   * - `018 <018_fast_grid.rst>`_
     - 4147a60
     - GDS
     - +30.4
     - 0
     - +8.2
     - 0
     - 0
     - 10,086
     - 62.2%
   * - `019 <019_fast_signoff.rst>`_
     - 807ef4c (layout of 018)
     - whole sign-off, PASS
     - +30.4 (+37.4)
     - 0
     - +8.2 (+9.0)
     - 0
     - 0
     - 10,086
     - 62.2%
   * - `020 <020_release_1_0_1.rst>`_
     - 40886d6 (layouts of 011 and 012)
     - A release run, PASS; CI on a clean clone
     - +62.4 (+73.1)
     - 0
     - +7.8 (+7.6)
     - 0
     - 0
     - 9,936
     - 61.8%
   * - `021 <021_release_1_1.rst>`_
     - b0e7bf6 (layouts of 011, 012 and 018)
     - release of A, B and the fast grade, PASS
     - (+73.1 A and B, +37.4 fast grade)
     - 0
     - (+7.6 A, +7.5 B, +9.0 fast grade)
     - 0
     - 0
     - 9,936 (A and B), 10,086 (fast grade)
     - 61.8% (A and B), 62.2% (fast grade)
   * - `022 <022_compact_start.rst>`_
     - 0c94a91, compact derivative
     - GDS
     - +52.6 (slack passed)
     - 0
     - +12.6
     - 0
     - 0
     - 10,051
     - 71.1% of the compact L of 35,036 um2
   * - `023 <023_compact_drop.rst>`_
     - 9e62257 (layout of 022); variants at 1627bf8
     - sign-off ir failed (2.12% VDD); two variants to GDS
     - +49.5 (chosen variant)
     - 0
     - +11.9 (chosen variant)
     - 0
     - 0
     - 10,103
     - 71.2% of the compact L
   * - `024 <024_compact_signoff.rst>`_
     - 1627bf8 (views 1f49fc4)
     - compact whole sign-off, PASS
     - +49.5 (+53.1)
     - 0
     - +11.9 (+13.3)
     - 0
     - 0
     - 10,103
     - 71.2% of the compact L
   * - `025 <025_ci_time.rst>`_
     - 3b92db5, clean clone
     - CI, 18 of 18 steps passed in 2,310 s
     - not a layout run
     -
     -
     -
     -
     -
     -
   * - `026 <026_release_1_2.rst>`_
     - 9988447, clean clone
     - release 1.2: make signoff --release, all four levels PASS, 0 of 9 steps failed, 17,797 s
     - not a layout run; sign-off (+73.1 / +73.1 / +37.4 / +53.1) for A / B / fast / compact
     - (0)
     - (+7.6 / +7.5 / +9.0 / +13.3)
     - 0
     - 0
     - as runs 011, 018 and 024
     - as runs 011, 018 and 024
   * - `027 <027_compact_power_split.rst>`_
     - 03e1e2e (layout 1627bf8)
     - compact power split by instance, power check alone
     - not a layout run
     -
     -
     -
     -
     -
     -
   * - `028 <028_lp_start.rst>`_
     - work tree before 8817589, then 8817589
     - low-power layouts a to d, d to GDS
     - +46.3
     - 0
     - +12.6
     - 0
     - 0
     - 10,105
     - 71.2% of the compact L
   * - `029 <029_lp_signoff.rst>`_
     - 8817589 (views eb22d54)
     - low-power whole sign-off, PASS
     - +46.3 (+56.6)
     - 0
     - +12.6 (+10.1)
     - 0
     - 0
     - 10,105
     - 71.2% of the compact L
   * - `030 <030_ci_time_lp.rst>`_
     - c658b66 and e71cb2a, clean clones
     - CI, 27 of 27 steps passed in 3,037 s beside a sign-off run and 2,502 s alone
     - not a layout run
     -
     -
     -
     -
     -
     -
