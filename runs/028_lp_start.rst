Run 028: first layouts of the low-power derivative
==================================================

The low-power derivative (``pigfish_vtu_lp``) is the B function with each macro clocked only when it is used, in the compact derivative's outline, with its pins, macro places and grid. Its RTL is B's patched copy with the low-power patch. Four layouts were made with 4 threads in ``build/flow_lp``, each from synthesis or from the stage that changed. The first two took the first version of the patch, in which a data macro took its address from a mux of GEN's set (for a fill) and the registered set (for a lookup). Synthesis gave 55,417 cells with it and 55,590 with the second version, against B's 55,912.

.. list-table:: Flow figures of the four layouts (setup at SS, hold at FF, ps)
   :header-rows: 1
   :widths: 8 36 14 14 14 14

   * - layout
     - change
     - clock tree
     - global route, before and after repair
     - final, extracted
     - clock latency at SS after the tree stage, least and most
   * - a
     - first patch; each macro gate hung like a macro, behind a copy of the nearest leaf buffer, as the RTL's ``ICGx1``; a tag gate drives its four pins through one ``BUFx8``
     - +2.2, hold +14.8
     - not routed
     - not routed
     - 247.3 to 446.5
   * - b
     - macro gates sized to ``ICGx4`` and put on the leaf driver's input, in place of a leaf buffer; one ``BUFx12f`` for a tag gate's four pins
     - +8.5, hold +14.9
     - -30.2 and +39.3
     - routed, +39.3 and +15.0 by the router's stage, no violation
     - 247.3 to 387.8
   * - c
     - second patch: a data macro takes the registered set alone
     - +1.6, hold +14.9
     - not routed
     - not routed
     - 263.6 to 413.1
   * - d
     - a tag gate drives a ``BUFx8`` at each of its four pins and takes its clock one tree level higher
     - +13.7, hold +15.0
     - +4.9 and +46.8
     - +46.3, hold +12.6
     - 255.4 to 359.8

Layout a clocked the data macros up to 446.5 ps, 200 ps after the earliest register, because an ``ICGx1`` drove the 25 fF macro clock pin behind a copied leaf buffer. Its worst path ran from a bank's registered set through the pseudo-LRU mux and the fill's way choice to a tag macro's write enable, with five hold buffers on the shared part of the path: the tag macros were clocked 64 ps after their registers, so hold at their inputs (50 ps in the macro view) took more delay than on the released parts. Layout b moved each gate onto the leaf driver's input and sized it, which brought the data macros back beside their registers.

Layout b's global route gave the worst path before repair from the splitter to a data macro's address::

   Startpoint: u_splitter.g_run[251]$_SDFFE_PP0P_
   Endpoint: g_bank[2].u_bank.g_way[0].u_data.u_ram
      4   37.21  155.43   74.73 1121.70 v rebuffer2573/Y (BUFx2_ASAP7_75t_SL)
                 123.06   20.66 1142.36 v g_bank[2].u_bank.g_way[0].u_data.u_ram/addr_in[4] (fakeram7_128x64)
                                 -30.23   slack (VIOLATED)

The address mux put GEN's crossbar, three hold buffers for the registered set's short path and one buffer for four macros in one path. A fill's own read always takes the GEN slot before its write and registers the same set, so in the cycle of the write the registered set equals GEN's set. The second patch addresses every data macro from the registered set alone, which takes GEN off the data macros entirely (the locked testbench passes every run with B's cycle counts).

Layout c then showed the fill path at +1.6 ps, from a tag macro clocked at 390.5 ps with 115.8 ps of slew through compare and way choice to a data macro's ``ce_in``, clocked at 291.8 ps. One ``BUFx12f`` drove the four tag clock pins along 65 um of column. Layout d gives each tag macro its own buffer at its pin and takes the tag gate's clock one level higher in the tree, so that the gate and buffer stand in for a leaf buffer and its parent. The tag macros came back within the register arrivals, the spread of the clock at SS fell from 150 to 104 ps, and the worst path at the clock tree became a pending-vector table register path at +13.7 ps.

Layout d is the level's layout. By the flow's final reports it has 69,098 standard cells (2,261 SLVT, 3.27%), 10,105 um2 of cells, 71.2% of the L with taps and macros, no global-route overflow and no router violation. Its worst setup paths at SS are ``u_splitter.req_ready`` (+46.3 ps), a fill path from a tag macro to a data macro (+55.3 ps) and ``xlat_ready`` to the output queue (+56.5 ps). The compact derivative's final layout (run 024) had +49.5 ps and +11.9 ps by the same reports.

Not judged here: the power, which needs the sign-off's workload run, and the sign-off's own timing, recorded with its whole run.
