Run 012: the B stepping as a metal-only respin
=============================================

The B layout was made from A's routed database (``make final``, layout of run 011) by the respin stage (``make final-b``, ``flow/respin.tcl``) with the rewiring file ``eco/rewire_b.tcl`` of commit a728b1c. The stage joins 35 spare gates and three spare flops to the nets that the patch ``eco/stepping_b.patch`` needs, moves 23 pins of the A netlist (six by name, and the loads of two nets), and routes the 74 touched nets again. The run took 41 s on 8 threads, and the GDS merge another minute.

What the respin changed
-----------------------

The sign-off command's frozen check (``--only frozen,crossings``, start = A's final DEF, keep = placement, base layers, clock tree, pins, pin order and outline, with V7, M8, V8 and M9 held) passed 10 of 10 items:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
   * - nets rerouted
     - 75
   * - spare gates used
     - 35 of 3,024, in groups 41, 57, 58, 59, 71, 72 and 76
   * - spare flops used
     - 3 of 9 (walker flop 0 on ``clk``, APB flop 0 on ``pclk``, shadow flop 0 on ``clk``)
   * - spares left
     - 2,989 gates in 168 groups, 3 walker flops and 3 APB flops
   * - base-layer XOR against A (``make xor``)
     - 36 layers compared, 0 shapes differ (``base_xor.csv``)

The spares and their places are in ``012/spares.csv`` (written by ``scripts/spare_use.py``).

Equivalence
-----------

``make equivalence-b`` proved the B netlist equal to the patched RTL (EQUIVALENT, mode replace, ``scan_en`` held at 0, in about five minutes). A first try ended NOT-EQUIVALENT: the mapping had missed that the cache reads ``pwc_fill_valid`` in its lookup grant as well as in the fill, and the grant was rewired too. The next try gave no answer, because the checker cannot pair the spare flops with their RTL registers by behaviour, so its copy of the netlist now takes the RTL names that the rewiring file states. The sign-off command's equiv and rtl checks passed without that (``--only equiv,rtl,frozen,structure,crossings``: equiv 6 of 6 and rtl 7 of 7, 125 of 39,690 points resting on random cycles).

Slack of the rewired nets
-------------------------

``012/rewired_nets.csv`` (written by ``flow/respin_report.tcl``) gives each rewired net's routed length and the worst setup and hold slack through it in both modes at SS and FF. The worst of them:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - worst setup
     - worst hold
   * - func, SS
     - +100.2 ps (``eco_fill_block``, 57.9 um)
     - +43.4 ps
   * - func, FF
     - +463.5 ps
     - +17.0 ps (``_009789_``, the cache hit register)
   * - shift, SS
     - +5,814.0 ps
     - +43.4 ps
   * - shift, FF
     - +5,891.1 ps
     - +17.0 ps (``_009789_``); the CTRL bit 7 to shadow chain +23.6 ps

The first respin had two hold misses at FF: the path from ``apb_pwdata[7]``, which has no input register, read -7.2 ps, and the new CTRL-to-shadow path in shift read +6.2 ps. Delay went into both from spares, and a first whole run of B then failed the electrical check, because the port met an XOR gate with no buffer (``port_buffers``). In the final rewiring the port takes a spare buffer first, then an XOR2 with one input on its tie and an inverter pair (+25.9 ps at FF), and the shadow chain takes an XOR2, three buffers and two inverter pairs, with the wire between groups 71 and 72 (+23.6 ps at FF in shift). The whole layout's hold at FF is then +7.8 ps in the flow's report, as A's, and setup at SS is unchanged (+62.4 ps in the flow's report).

DRC of the rerouted wires
-------------------------

The sign-off command's DRC checks a draw of 108 of the die's 540 windows. On the final B layout, the draw of the whole run (run 013) holds the centres of 12 of the 27 tiles of 10 um that hold rerouted wires (``012/drc_tiles.csv``, written by ``scripts/drc_windows.py``, which takes a window as the box that its via layers share). Four more draws (``--seed`` 2 to 5, ``--only drc``, each 3 of 3 items passed) were made on the first B layout, whose wiring differed only in the spares of group 71; with the default draw they held 21 of the 27 tiles. The tile at x 0 to 10 um and y 70 to 80 um, which holds 28 of the rewired nets, was in none of the draws.

To cover every tile, the kit's KLayout deck ran on each of the 27 tiles of both layouts (``make respin-drc``, ``scripts/respin_drc.py``). The deck marks 14 rules on any routed tile of this kit, A's too, which is why the sign-off command does not judge them. On the final B layout, B has no marker of a rule that A's tiles lack; in 18 tiles B has one to five more markers than A in three of those 14 rules (``V5.M6.AUX.2``, ``M4.S.4``, ``M4.S.5``), listed in ``012/drc_tiles_kit_deck.csv``. The check failed as it should on a copy of B with two M3 pieces drawn at a third of their spacing (``make respin-drc-fault``: M3.A.1, M3.S.2, M3.S.4-5 and M3.S.6 marked).

Not checked here
----------------

The whole sign-off of B is run 013. The 15 tiles outside the final layout's draw rest on the kit deck's differential run, not on the sign-off command's deck.
