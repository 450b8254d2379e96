# written by flow/respin_report.tcl (make final-b) from the B layout and its parasitics; slack in ps
net,length_um,setup_ff,setup_ss,setup_shift_ff,setup_shift_ss,hold_ff,hold_ss,hold_shift_ff,hold_shift_ss
_007620_,14.9,9726.1,9520.2,9726.1,9520.2,31.8,70.9,31.8,70.9
_009789_,12.2,564.1,296.3,9664.1,9396.3,17.0,43.4,17.0,43.4
_009794_,62.1,486.4,190.4,9586.4,9290.4,43.1,92.0,43.1,92.0
_011844_,10.9,526.1,222.8,9626.1,9322.8,22.2,54.0,22.2,54.0
_012111_,42.8,698.9,530.1,9798.9,9630.1,31.7,70.1,31.7,70.1
_019613_,62.3,516.7,226.5,9616.7,9326.5,80.2,165.7,80.2,165.7
_020282_,6.2,486.4,190.4,9586.4,9290.4,82.1,179.0,82.1,179.0
_023117_,9.0,9727.6,9522.6,9727.6,9522.6,81.0,163.8,81.0,163.8
_023118_,3.9,9805.0,9656.1,9805.0,9656.1,62.6,132.5,62.6,132.5
_023258_,16.3,638.2,420.0,9738.2,9520.0,45.1,105.6,45.1,105.6
_023259_,14.3,638.2,420.0,9738.2,9520.0,62.0,138.6,62.0,138.6
_023371_,71.9,477.9,191.8,9577.9,9291.8,72.3,148.4,72.3,148.4
_023372_,0.0,none,none,none,none,none,none,none,none
_024690_,1.4,790.1,711.5,9890.1,9811.5,38.7,86.7,38.7,86.7
_027954_,43.7,667.5,469.9,9767.5,9569.9,88.6,176.4,88.6,176.4
_027955_,43.9,661.9,460.0,9761.9,9560.0,88.9,180.2,88.9,180.2
_030746_,7.1,9650.4,9374.0,9650.4,9374.0,58.5,125.6,58.5,125.6
_031414_,8.3,9740.0,9531.7,9740.0,9531.7,55.9,115.6,55.9,115.6
_031849_,1.5,477.9,191.8,9577.9,9291.8,76.1,155.6,76.1,155.6
_031850_,0.0,none,none,none,none,none,none,none,none
_043329_,2.8,9678.1,9418.8,9678.1,9418.8,35.3,80.2,35.3,80.2
_043330_,0.0,none,none,none,none,none,none,none,none
apb_pwdata[7],15.1,5886.0,5804.7,5886.0,5804.7,30.2,69.9,30.2,69.9
eco_cache_fill_offered_n,1.1,486.4,190.4,9586.4,9290.4,77.7,164.7,77.7,164.7
eco_cache_fill_stays,0.7,686.1,524.0,9786.1,9624.0,76.1,155.6,76.1,155.6
eco_cache_fill_taken,2.2,477.9,191.8,9577.9,9291.8,82.1,211.9,104.9,211.9
eco_cache_fill_taken_n,17.8,477.9,191.8,9577.9,9291.8,50.9,161.0,50.9,161.0
eco_ctrl_keep,0.4,9753.0,9558.4,9753.0,9558.4,59.6,121.0,59.6,121.0
eco_ctrl_pwc_miss_5,0.5,733.5,570.1,9869.4,9739.6,none,none,16.3,64.5
eco_ctrl_pwc_miss_a,14.5,733.5,570.1,9869.4,9739.6,none,none,16.3,64.5
eco_ctrl_pwc_miss_d,5.1,5886.0,5804.7,5886.0,5804.7,30.2,69.9,30.2,69.9
eco_ctrl_pwc_miss_n_1,0.8,733.5,570.1,9869.4,9739.6,none,none,16.3,64.5
eco_ctrl_pwc_miss_n_2,1.5,733.5,570.1,9869.4,9739.6,none,none,16.3,64.5
eco_ctrl_pwc_miss_n_3,0.6,733.5,570.1,9869.4,9739.6,none,none,16.3,64.5
eco_ctrl_pwc_miss_n_4,0.9,733.5,570.1,9869.4,9739.6,none,none,16.3,64.5
eco_ctrl_pwc_miss_n_6,1.0,733.5,570.1,9869.4,9739.6,none,none,16.3,64.5
eco_ctrl_pwc_miss_n_b,0.1,733.5,570.1,9869.4,9739.6,none,none,16.3,64.5
eco_fill_block,57.9,463.5,100.3,9563.5,9200.3,76.1,174.7,76.1,174.7
eco_fill_block_d,2.5,696.7,536.9,9796.7,9636.9,37.4,91.4,37.4,91.4
eco_fill_write,7.3,463.5,100.3,9563.5,9200.3,57.1,136.5,57.1,136.5
eco_hold_or_block,3.7,515.0,243.7,9615.0,9343.7,109.5,224.8,109.5,224.8
eco_index_low,0.5,9842.3,9723.5,9842.3,9723.5,63.9,132.1,63.9,132.1
eco_pwc_hit_n,32.1,527.9,230.7,9627.9,9330.7,107.2,206.4,107.2,206.4
eco_pwc_miss,0.9,527.9,230.7,9627.9,9330.7,131.3,255.2,131.3,255.2
eco_pwdata7_2,0.6,5886.0,5804.7,5886.0,5804.7,30.2,69.9,30.2,69.9
eco_pwdata7_a,0.5,5886.0,5804.7,5886.0,5804.7,30.2,69.9,30.2,69.9
eco_pwdata7_b,2.2,5886.0,5804.7,5886.0,5804.7,30.2,69.9,30.2,69.9
eco_pwdata7_n,0.8,5886.0,5804.7,5886.0,5804.7,30.2,69.9,30.2,69.9
eco_pwdata7_n_1,0.1,5886.0,5804.7,5886.0,5804.7,30.2,69.9,30.2,69.9
eco_read_ctrl_n,0.7,9781.1,9611.4,9781.1,9611.4,62.6,132.1,62.6,132.1
eco_read_data7,6.9,9678.1,9418.8,9678.1,9418.8,33.0,74.5,33.0,74.5
eco_read_low,0.4,9781.1,9611.4,9781.1,9611.4,62.6,132.5,62.6,132.5
eco_shadow_next,1.1,733.5,570.1,9831.3,9689.3,45.1,105.6,16.3,64.5
eco_shadow_next_n,0.5,733.5,570.1,9831.3,9689.3,45.1,105.6,16.3,64.5
eco_shadow_pwc_miss_d,15.8,733.5,570.1,9831.3,9689.3,45.1,105.6,16.3,64.5
eco_slots_busy_a,0.6,696.7,536.9,9796.7,9636.9,88.6,176.4,88.6,176.4
eco_slots_busy_b,16.0,706.1,555.7,9806.1,9655.7,69.8,152.4,69.8,152.4
eco_walk_idle,1.8,696.7,536.9,9796.7,9636.9,69.8,152.4,69.8,152.4
net1085,52.8,9650.4,9374.0,9650.4,9374.0,76.6,156.1,76.6,156.1
net2067,39.2,532.5,250.3,9632.5,9350.3,81.5,174.4,81.5,174.4
net9273,92.7,521.7,224.7,9621.7,9324.7,60.5,114.9,60.5,114.9
scan_5_5_72030,34.9,463.5,100.3,9563.5,9200.3,35.7,78.4,35.7,78.4
scan_7_7_72035,5.9,733.5,570.1,9869.4,9739.6,22.7,53.6,16.3,64.5
scan_7_7_72040,59.3,527.9,230.7,9627.9,9330.7,47.4,100.4,47.4,100.4
spare_41_tie_low,6.7,none,none,none,none,none,none,none,none
spare_57_tie_low,6.4,none,none,none,none,none,none,none,none
spare_58_tie_low,7.1,none,none,none,none,none,none,none,none
spare_59_tie_low,7.6,none,none,none,none,none,none,none,none
spare_71_tie_low,3.7,none,none,none,none,none,none,none,none
spare_72_tie_low,5.3,none,none,none,none,none,none,none,none
spare_76_tie_low,7.2,none,none,none,none,none,none,none,none
spare_apb_tie_low,1.6,none,none,none,none,none,none,none,none
spare_shadow_tie_low,0.0,none,none,none,none,none,none,none,none
spare_walker_tie_low,1.3,none,none,none,none,none,none,none,none
