# Rewiring of the B stepping onto spare cells of the A layout. Each line joins
# pins of a placed spare to nets, or moves a pin of the A netlist to another
# net. A register is named by its instance and stands for the net on its QN
# pin, which holds the complement of the register. Nets named eco_* are new.
# A used spare flop keeps its name, and 'holds' names the RTL register it takes.
# A net of the A netlist that is named here is checked against the cell that
# drives it, so a rebuilt A database with other names stops the respin.

# FILL SUPPRESSION: fill_block_q <= any_slot_busy && (inv_accept || fill_block_q)
# The four inputs are the A netlist's free flags of slots 1, 2, 3 and 6, of
# slots 4, 5 and 7, of slot 0, and the inverted cache fill pending flag.
driver _027955_ AND4x1_ASAP7_75t_L
driver _027954_ AND3x1_ASAP7_75t_L
driver _019613_ AND3x2_ASAP7_75t_L
register fill_pending_n {u_walker.pwc_fill_pending_q$_SDFFE_PP0P_}
register inv_accept_n {u_splitter.inv_accept$_SDFF_PP0_}
register fill_block_n spare_walker_flop_0
holds spare_walker_flop_0 {u_walker.fill_block_q$_DFF_P_}
spare spare_58_nand2x1_1 {A _027955_ B _027954_ Y eco_slots_busy_a}
spare spare_57_nand2x1_1 {A _019613_ B fill_pending_n Y eco_slots_busy_b}
spare spare_58_nor2x1_2 {A eco_slots_busy_a B eco_slots_busy_b Y eco_walk_idle}
spare spare_58_aoi22x1_8 {A1 eco_walk_idle A2 eco_walk_idle B1 inv_accept_n B2 fill_block_n Y eco_fill_block_d}
spare spare_walker_flop_0 {D eco_fill_block_d}
spare spare_58_invx1_4 {A fill_block_n Y eco_fill_block}

# ALLOCATION GRANT: alloc_grant && !fill_block_q
# The grant, the refusal and the slot's start all take alloc_valid && !walk_hold
# from one NOR gate, whose hold input becomes walk_hold || fill_block_q.
driver _023371_ AND3x2_ASAP7_75t_L
spare spare_59_nand2x1_1 {A _023371_ B fill_block_n Y eco_hold_or_block}
move _071138_/B eco_hold_or_block

# TLB FILL: tlb_fill_write_enable = fill_pending_q && fill_write_q && !fill_block_q
# fill_write_q has one use outside its own hold path, in the fill enable.
register fill_write_n {u_walker.fill_write_q$_DFFE_PP_}
spare spare_76_nor2x1_2 {A fill_write_n B eco_fill_block Y eco_fill_write}
move _075353_/B eco_fill_write

# CACHE FILL: pwc_fill_write_enable = pwc_fill_pending_q && !fill_block_q
# The net below is the cache's fill acceptance (valid and ready). The cache
# takes it and its complement; the pending flag takes the complement in its
# hold term, which must also end the fill step while fills are suppressed.
driver _031849_ AND4x1_ASAP7_75t_L
driver _031850_ INVx2_ASAP7_75t_L
spare spare_57_nand2x1_0 {A _031849_ B fill_block_n Y eco_cache_fill_taken_n}
move_loads _031850_ eco_cache_fill_taken_n
spare spare_57_invx1_5 {A eco_cache_fill_taken_n Y eco_cache_fill_taken}
move _081775_/B eco_cache_fill_taken
spare spare_57_nor2x1_2 {A _031849_ B eco_fill_block Y eco_cache_fill_stays}
move _084646_/A2 eco_cache_fill_stays

# The cache's lookup grant waits on pwc_fill_valid, which the net below (the
# pending flag) stands for. An AOI22 with B1 and B2 left on its tie is a NAND2.
driver _020282_ INVx1_ASAP7_75t_L
driver _031846_ AND4x1_ASAP7_75t_L
spare spare_57_aoi22x1_8 {A1 _020282_ A2 fill_block_n Y eco_cache_fill_offered_n}
move _075016_/C eco_cache_fill_offered_n

# FORCED CACHE MISS: pwc_hit = pwc_rsp_hit && !ctrl_pwc_miss
# Every functional load of the hit register moves to its gated complement.
register pwc_hit_n {u_pwc.pwc_rsp_hit$_SDFF_PP0_}
register shadow_pwc_miss_n spare_shadow_flop_0
holds spare_shadow_flop_0 {u_regs.shadow_pwc_miss_q$_SDFFE_PP0P_}
spare spare_41_invx1_7 {A shadow_pwc_miss_n Y eco_pwc_miss}
spare spare_41_ao22x1_13 {A1 pwc_hit_n A2 pwc_hit_n B1 eco_pwc_miss B2 eco_pwc_miss Y eco_pwc_hit_n}
move_loads pwc_hit_n eco_pwc_hit_n

# CTRL BIT 7: loads apb_pwdata[7] under the CTRL write, cleared by presetn
# like bits 1:0. The A netlist's hold term of CTRL (the complement of its load
# enable) and the inverted APB reset are shared.
driver _031414_ INVx1_ASAP7_75t_L
driver net1085 INVx5_ASAP7_75t_L
register ctrl_pwc_miss_n spare_apb_flop_0
holds spare_apb_flop_0 {u_regs.ctrl_pwc_miss_q$_DFFE_PP_}
spare spare_71_nand2x1_0 {A _031414_ B net1085 Y eco_ctrl_keep}
# The port reaches the flop without an input register. A buffer takes it
# first, as at every port, and an XOR gate with B on its tie and an inverter
# pair give it the hold delay of the others.
spare spare_71_bufx2_16 {A apb_pwdata[7] Y eco_pwdata7_a}
spare spare_71_xor2x1_14 {A eco_pwdata7_a Y eco_pwdata7_b}
spare spare_71_invx1_5 {A eco_pwdata7_b Y eco_pwdata7_n_1}
spare spare_71_invx1_6 {A eco_pwdata7_n_1 Y eco_pwdata7_2}
spare spare_71_invx1_4 {A eco_pwdata7_2 Y eco_pwdata7_n}
spare spare_71_oai22x1_10 {A1 _031414_ A2 ctrl_pwc_miss_n B1 eco_ctrl_keep B2 eco_pwdata7_n Y eco_ctrl_pwc_miss_d}
spare spare_apb_flop_0 {D eco_ctrl_pwc_miss_d}

# CTRL READ: read_data[7] = CTRL bit 7 when CTRL is read
# The A netlist's read data bit 7 is the complement of the OA331 output.
register address2_n {u_regs.address_q[2]$_DFF_P_}
driver _023117_ INVx1_ASAP7_75t_L
driver _023118_ INVx1_ASAP7_75t_L
driver _030746_ INVx1_ASAP7_75t_L
driver _043329_ OA331x1_ASAP7_75t_L
spare spare_71_nor2x1_2 {A address2_n B _023117_ Y eco_index_low}
spare spare_71_nor2x1_3 {A _030746_ B _023118_ Y eco_read_low}
spare spare_71_nand2x1_1 {A eco_index_low B eco_read_low Y eco_read_ctrl_n}
spare spare_71_oai22x1_11 {A1 _043329_ A2 _043329_ B1 eco_read_ctrl_n B2 ctrl_pwc_miss_n Y eco_read_data7}
move {u_regs.read_data_q[7]$_DFF_P_/D} eco_read_data7

# CTRL SHADOW: loads CTRL bit 7 with the other shadow bits, cleared by rst
# The load enable and its complement are the A netlist's, without rst, which
# the last gate adds.
driver _023258_ AND2x2_ASAP7_75t_L
driver _023259_ INVx1_ASAP7_75t_L
driver net9273 BUFx6f_ASAP7_75t_L
# In shift mode clk and pclk are one tester clock, and the pclk tree is the
# shorter one at FF, so the path from CTRL bit 7 needs hold delay. It takes
# three spare buffers, an XOR gate with B on its tie and two inverter pairs,
# with the wire between two groups.
spare spare_71_xor2x1_15 {A ctrl_pwc_miss_n Y eco_ctrl_pwc_miss_n_1}
spare spare_71_bufx2_17 {A eco_ctrl_pwc_miss_n_1 Y eco_ctrl_pwc_miss_n_2}
spare spare_71_invx1_7 {A eco_ctrl_pwc_miss_n_2 Y eco_ctrl_pwc_miss_a}
spare spare_72_invx1_7 {A eco_ctrl_pwc_miss_a Y eco_ctrl_pwc_miss_n_b}
spare spare_72_bufx2_16 {A eco_ctrl_pwc_miss_n_b Y eco_ctrl_pwc_miss_n_3}
spare spare_72_bufx2_17 {A eco_ctrl_pwc_miss_n_3 Y eco_ctrl_pwc_miss_n_4}
spare spare_72_invx1_4 {A eco_ctrl_pwc_miss_n_4 Y eco_ctrl_pwc_miss_5}
spare spare_72_invx1_5 {A eco_ctrl_pwc_miss_5 Y eco_ctrl_pwc_miss_n_6}
spare spare_72_oai22x1_11 {A1 _023259_ A2 eco_ctrl_pwc_miss_n_6 B1 _023258_ B2 shadow_pwc_miss_n Y eco_shadow_next}
spare spare_72_invx1_6 {A eco_shadow_next Y eco_shadow_next_n}
spare spare_72_nor2x1_3 {A net9273 B eco_shadow_next_n Y eco_shadow_pwc_miss_d}
spare spare_shadow_flop_0 {D eco_shadow_pwc_miss_d}
