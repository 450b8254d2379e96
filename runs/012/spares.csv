# written by scripts/spare_use.py from the rewiring file and the respin DEF
function,spare,cell,x_um,y_um,farthest_um,farthest_cell
fill suppression,spare_58_nand2x1_1,NAND2x1_ASAP7_75t_L,49.788,64.260,36.6,_078822_
fill suppression,spare_57_nand2x1_1,NAND2x1_ASAP7_75t_L,35.478,63.450,50.8,_073994_
fill suppression,spare_58_nor2x1_2,NOR2x1_ASAP7_75t_L,49.572,64.530,0.0,
fill suppression,spare_58_aoi22x1_8,AOI22x1_ASAP7_75t_L,50.814,65.070,28.2,u_pvt.offset_index_q[4]$_DFF_P_
fill suppression,spare_walker_flop_0,SDFHx1_ASAP7_75t_L,50.004,63.450,17.0,u_walker.pwc_fill_hpa_q[7]$_DFFE_PP_
fill suppression,spare_58_invx1_4,INVx1_ASAP7_75t_L,50.112,63.720,0.0,
allocation grant,spare_59_nand2x1_1,NAND2x1_ASAP7_75t_L,64.314,64.530,29.4,_080750_
tlb fill,spare_76_nor2x1_2,NOR2x1_ASAP7_75t_L,78.462,78.300,11.2,u_walker.fill_write_q$_DFFE_PP_
cache fill,spare_57_nand2x1_0,NAND2x1_ASAP7_75t_L,35.370,63.720,11.0,_081772_
cache fill,spare_57_invx1_5,INVx1_ASAP7_75t_L,35.208,64.260,11.1,_081772_
cache fill,spare_57_nor2x1_2,NOR2x1_ASAP7_75t_L,35.694,63.720,1.1,_075020_
cache fill,spare_57_aoi22x1_8,AOI22x1_ASAP7_75t_L,36.180,63.720,3.5,remap10325
forced cache miss,spare_41_invx1_7,INVx1_ASAP7_75t_L,35.316,50.220,39.1,hold12020
forced cache miss,spare_41_ao22x1_13,AO22x1_ASAP7_75t_L,35.910,49.950,15.9,_075348_
ctrl bit 7,spare_71_nand2x1_0,NAND2x1_ASAP7_75t_L,6.966,79.110,9.2,_078458_
ctrl bit 7,spare_71_bufx2_16,BUFx2_ASAP7_75t_L,6.696,79.110,0.0,
ctrl bit 7,spare_71_xor2x1_14,XOR2x1_ASAP7_75t_L,7.614,79.110,0.0,
ctrl bit 7,spare_71_invx1_5,INVx1_ASAP7_75t_L,6.696,78.570,0.0,
ctrl bit 7,spare_71_invx1_6,INVx1_ASAP7_75t_L,6.858,78.570,0.0,
ctrl bit 7,spare_71_invx1_4,INVx1_ASAP7_75t_L,6.480,78.840,0.0,
ctrl bit 7,spare_71_oai22x1_10,OAI22x1_ASAP7_75t_L,7.290,78.840,5.2,_074585_
ctrl bit 7,spare_apb_flop_0,SDFHx1_ASAP7_75t_L,3.240,78.030,52.3,u_walker.fault_q[0][1]$_DFFE_PP_
ctrl read,spare_71_nor2x1_2,NOR2x1_ASAP7_75t_L,6.642,78.840,7.0,u_regs.address_q[11]$_DFF_P_
ctrl read,spare_71_nor2x1_3,NOR2x1_ASAP7_75t_L,6.966,78.840,4.5,_073953_
ctrl read,spare_71_nand2x1_1,NAND2x1_ASAP7_75t_L,7.290,79.110,0.0,
ctrl read,spare_71_oai22x1_11,OAI22x1_ASAP7_75t_L,7.830,78.840,5.0,u_regs.read_data_q[7]$_DFF_P_
ctrl shadow,spare_71_xor2x1_15,XOR2x1_ASAP7_75t_L,8.370,78.840,0.0,
ctrl shadow,spare_71_bufx2_17,BUFx2_ASAP7_75t_L,7.560,79.380,0.0,
ctrl shadow,spare_71_invx1_7,INVx1_ASAP7_75t_L,7.020,78.570,0.0,
ctrl shadow,spare_72_invx1_7,INVx1_ASAP7_75t_L,21.060,78.840,0.0,
ctrl shadow,spare_72_bufx2_16,BUFx2_ASAP7_75t_L,21.222,78.840,0.0,
ctrl shadow,spare_72_bufx2_17,BUFx2_ASAP7_75t_L,20.952,78.570,0.0,
ctrl shadow,spare_72_invx1_4,INVx1_ASAP7_75t_L,21.114,79.380,0.0,
ctrl shadow,spare_72_invx1_5,INVx1_ASAP7_75t_L,20.790,79.110,0.0,
ctrl shadow,spare_72_oai22x1_11,OAI22x1_ASAP7_75t_L,21.492,78.840,12.9,_066403_
ctrl shadow,spare_72_invx1_6,INVx1_ASAP7_75t_L,20.898,78.840,0.0,
ctrl shadow,spare_72_nor2x1_3,NOR2x1_ASAP7_75t_L,21.222,78.570,30.0,_087651_
ctrl shadow,spare_shadow_flop_0,SDFHx1_ASAP7_75t_L,5.886,78.300,44.5,rebuffer3317
