Run 019: whole sign-off of the fast grade
=========================================

The whole sign-off command ran on the fast grade's layout of run 018 (``build/flow_fast``, flow of 4147a60, views of 807ef4c), both modes and every check, with ``--record``: ``signoff run signoff/pigfish_vtu_fast.toml -j 10 --record``. It took 5,281 s on 10 cores, and a clean-clone CI run shared the machine for its first 55 minutes. The verdict was SIGNOFF PASS, 29 checks passed, with frozen, antenna, levels, faults and record not applicable. Its 25 figures are in ``runs/signoff.csv`` under ``pigfish_vtu_fast``. ``signoff/pending`` is empty.

A first start of this run, at 17:01 on the same layout, was ended after about 35 minutes by mistake, together with a CI run started in the same shell job. Its folder was emptied by the run that followed, and none of its results are used.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - fast grade (run 019)
     - B stepping (run 015)
   * - clock
     - 800 ps
     - 900 ps
   * - setup slack, SS, func
     - +37.4 ps
     - +73.1 ps
   * - hold slack, FF, func and shift
     - +9.0 ps (goal at least +6)
     - +7.5 ps
   * - static drop, VDD / VSS
     - 1.49% / 1.08% (at most 1.65%)
     - 1.64% / 1.33% (at most 3%)
   * - power at the workload, TT
     - 214.6 mW, 187.5 mW of it in the SRAMs
     - 190.8 mW
   * - mutants, all / control
     - 29 of 30 / 18 of 20
     - 29 of 30 / 18 of 20
   * - line / branch coverage
     - 99.8% / 99.5%
     - 99.8% / 99.5%
   * - synthesized cells, placed cells
     - 55,555, 67,851
     - 55,912, 66,093
   * - mean ``clk`` arrival at the port registers, SS / TT / FF
     - 236 / 176 / 142 ps, port skew 11.0 ps at SS
     - 239 / 179 / 146 ps

Lines from the report::

    PASS  rebuilt      6 of 6 items passed, 3 s
    PASS  slack        36 of 36 items passed, 3405 s
    PASS  ir           2 of 2 items passed, 4336 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS pigfish_vtu_fast: 29 passed; not applicable: frozen, antenna, levels, faults, record

    setup/func/SS  0.037424 ns (at least 0), u_splitter.op_q[14]$_DFF_P_/QN to u_splitter.req_ready$_SDFF_PP0_/D
    hold/func/FF   0.008963 ns (at least 0), inv_vpn[0] to u_splitter.inv_q[0]$_DFFE_PP_/D
    drop/VDD: 1.4949 % (at most 1.65), 10.5 mV at u_pvt.vaddr_q[5][2]$_DFFE_PP_ (76.923, 139.05)
    drop/VSS: 1.0813 % (at most 1.65), 7.57 mV at _078838_ (202.203, 84.78)
    goals hold_slack_ns 0.008963 (at least 0.006)

The worst setup path is no longer the output queue's last flag nor the fill and sweep write, but the acceptance rule in the splitter, from the request register to ``req_ready``. The worst hold path is an invalidation input to its register, a port path that the hold repair's 15 ps margin left at +9.0 ps. The drop of 1.49% on VDD matches the 1.48% that the solver estimated on this layout in run 018, and its worst node is the same.

The own checks (``make checks-fast``) passed 5 of 5 on this layout: SLVT 7.46% of cells after synthesis and 3.95% in the layout, spares 3.33% of cell area with the farthest site 10.6 um and 5 spare flops on ``clk`` and 4 on ``pclk``, 16 chains of 760 to 761 flops shifted through, no control output unknown after reset on the RTL and the netlist, and the clock tree at both corners.

Not run or not judged in full: the DRC deck ran on 108 of the die's 540 windows, and 80,150 markers of 14 rules that stock blocks break too were not judged. LVS traced metal to cell pins. Every figure that touches an SRAM, the drop and the power among them, rests on typical-only views and the limits' macro power, and is an estimate. The ``rtl`` check rests on random cycles for 121 of 39,691 compare points. The release bars (``--release``) were not applied to this layout in this run.
