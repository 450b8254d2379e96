Run 017: hold repair margin of 15 ps in the fast grade
======================================================

The second full flow run of the fast grade was made at commit 5ba7131, with the layout at 4 threads. It differs from run 016 in one setting: ``flow/settings_fast.tcl`` raises the hold repair margin from 10 to 15 ps, at both hold repairs (after the clock tree and on global routes). A keeps 10 ps. The run reached GDS at +35.7 ps setup at SS and +10.7 ps hold at FF by the flow's reports.

Cause
-----

The fast grade's limits set a hold goal of +6 ps at FF (``hold_slack_ns`` at least 0.006), because a flat timing run of the top reads hold inside the block up to 6 ps worse than the block alone. Run 016 repaired hold to 10 ps, read +10.0 ps after detailed routing and +6.7 ps at the final stage, 0.7 ps above the goal. The repair works on global-route parasitics, and the final extraction took 3.3 ps off the worst slack. On A, sign-off read hold 0.2 ps below the flow's final report (the flow +7.8 ps in run 009, sign-off +7.6 ps in run 011, both of commit e3868d5), so the first fast layout would have kept about half a picosecond.

The worst hold paths are port inputs into splitter registers (``ctx_hroot[28]`` to ``u_splitter.ctx_hroot_q[28]`` in run 016). Their input delay is 0 ps at the mean clock arrival, and the capture flop sees its clock about 20 ps later.

Fix
---

The fast grade's settings file sets the margin to 15 ps:

.. code-block:: tcl

   set ::repair_hold_margin 15

The placement stage, which does not read the margin, gave run 016's figures exactly.

Results
-------

.. list-table:: Flow figures, setup WNS at SS and hold WNS at FF (ps)
   :header-rows: 1

   * - stage
     - run 016, setup
     - run 016, hold
     - run 017, setup
     - run 017, hold
   * - placement (ideal clocks)
     - +50.1
     - -1.9
     - +50.1
     - -1.9
   * - clock tree
     - +30.6
     - +10.0
     - +30.6
     - +15.0
   * - global route, before repair
     - +25.1
     - -3.8
     - +20.1
     - -1.1
   * - detailed route
     - +25.1
     - +10.0
     - +20.1
     - +15.0
   * - final
     - +33.7
     - +6.7
     - +35.7
     - +10.7

.. list-table::
   :header-rows: 1

   * - figure
     - run 016
     - run 017
   * - hold repair after the tree: endpoints, buffers inserted
     - 738, 1,343
     - 2,114, 2,778
   * - hold repair on global routes: endpoints, buffers inserted
     - 78, 356
     - 224, 318
   * - standard cells, cell area, utilization of the L
     - 66,236, 9,929 um2, 61.8%
     - 67,652, 10,031 um2, 62.1%
   * - SLVT share, final
     - 4.09%
     - 4.00%
   * - router violations, overflow of the last global route
     - 0, 0
     - 0, 0
   * - worst setup path, final
     - fill write, bank 3 way 0 tag to way 3 tag ``we_in``
     - fill write, bank 3 way 0 tag to way 3 data ``we_in``

The larger margin cost 1,416 cells and 102 um2, almost all of them hold buffers placed after the tree. Setup at the final stage did not suffer. The worst hold path is again a port input into the splitter. From detailed routing to the final stage the worst hold slack fell by 4.3 ps, against 3.3 ps in run 016.

Lines from ``final_hold_paths.txt`` of run 017 (func, FF)::

   Startpoint: inv_vmid[15] (input port clocked by clk)
   Endpoint: u_splitter.inv_q[67]$_DFFE_PP_
        1    9.34   18.23   11.92  153.25 v input8525/Y (BUFx3_ASAP7_75t_SL)
        1    0.81    7.14   20.35  173.60 v remap10939/Y (AO22x1_ASAP7_75t_L)
        1    0.62    6.26   14.15  187.75 v hold12968/Y (BUFx4_ASAP7_75t_L)
                           162.31  162.31   clock network delay (propagated)
                             8.00  170.31   clock uncertainty
                                    10.73   slack (MET)

From ``final_summary.txt``::

   standard_cells	67652
   slvt_share_pct	4.00
   utilization_pct	62.06
   setup_wns_ps	35.7
   hold_wns_ps	10.7

Not checked
-----------

* Sign-off has not judged this layout. Its hold figure is the flow's, from the flow's extraction and the LVT and SLVT views. The shift mode reads the same worst hold path (+10.7 ps at FF).
* The static drop was not computed on this layout. This run keeps the released grid, which fails the fast grade's limit on the first fast layout (run 018).
* No equivalence check, DRC deck or floorplan check of this layout is recorded here.
* Every figure that touches an SRAM rests on its typical-only view and is an estimate.
