# written by flow/respin_report.tcl (make final-b) from the B layout and its parasitics; slack in ps
net,length_um,setup_ff,setup_ss,setup_shift_ff,setup_shift_ss,hold_ff,hold_ss,hold_shift_ff,hold_shift_ss
_007620_,15.0,9725.7,9519.6,9725.7,9519.6,31.8,71.0,31.8,71.0
_009789_,12.2,565.1,299.0,9665.1,9399.0,17.0,43.4,17.0,43.4
_009794_,62.1,486.4,190.3,9586.4,9290.3,43.1,92.0,43.1,92.0
_011844_,10.9,526.1,222.8,9626.1,9322.8,22.2,54.0,22.2,54.0
_012111_,42.8,698.9,530.1,9798.9,9630.1,31.7,70.1,31.7,70.1
_019613_,62.3,516.6,226.4,9616.6,9326.4,80.1,165.5,80.1,165.5
_020282_,6.2,486.4,190.3,9586.4,9290.3,82.1,179.1,82.1,179.1
_023117_,8.9,9727.5,9522.4,9727.5,9522.4,81.2,164.1,81.2,164.1
_023118_,3.9,9804.8,9655.9,9804.8,9655.9,62.7,132.6,62.7,132.6
_023258_,16.3,638.2,420.0,9738.2,9520.0,46.0,107.6,46.0,107.6
_023259_,14.3,638.2,420.0,9738.2,9520.0,62.9,138.6,62.9,138.6
_023371_,71.9,477.8,191.7,9577.8,9291.7,72.3,148.4,72.3,148.4
_023372_,0.0,none,none,none,none,none,none,none,none
_024690_,1.4,790.1,711.5,9890.1,9811.5,38.7,86.7,38.7,86.7
_027954_,43.7,667.5,469.9,9767.5,9569.9,88.6,176.4,88.6,176.4
_027955_,43.9,661.9,460.0,9761.9,9560.0,88.9,180.2,88.9,180.2
_030746_,7.1,9650.2,9373.7,9650.2,9373.7,58.5,125.6,58.5,125.6
_031414_,8.1,9740.1,9532.1,9740.1,9532.1,55.4,114.6,55.4,114.6
_031849_,1.5,477.8,191.7,9577.8,9291.7,76.1,155.6,76.1,155.6
_031850_,0.0,none,none,none,none,none,none,none,none
_043329_,2.9,9678.0,9418.6,9678.0,9418.6,35.0,79.8,35.0,79.8
_043330_,0.0,none,none,none,none,none,none,none,none
apb_pwdata[7],13.9,5891.1,5814.0,5891.1,5814.0,25.9,62.0,25.9,62.0
eco_cache_fill_offered_n,1.1,486.4,190.3,9586.4,9290.3,77.7,164.7,77.7,164.7
eco_cache_fill_stays,0.7,686.1,524.1,9786.1,9624.1,76.1,155.6,76.1,155.6
eco_cache_fill_taken,2.2,477.8,191.7,9577.8,9291.7,82.1,212.0,105.0,212.0
eco_cache_fill_taken_n,17.9,477.8,191.7,9577.8,9291.7,50.9,161.1,50.9,161.1
eco_ctrl_keep,0.4,9753.1,9558.9,9753.1,9558.9,59.1,119.9,59.1,119.9
eco_ctrl_pwc_miss_5,0.5,725.3,554.8,9861.2,9724.3,none,none,23.6,79.1
eco_ctrl_pwc_miss_a,14.2,725.3,554.8,9861.2,9724.3,none,none,23.6,79.1
eco_ctrl_pwc_miss_d,5.1,5891.1,5814.0,5891.1,5814.0,25.9,62.0,25.9,62.0
eco_ctrl_pwc_miss_n_1,1.7,725.3,554.8,9861.2,9724.3,none,none,23.6,79.1
eco_ctrl_pwc_miss_n_2,1.5,725.3,554.8,9861.2,9724.3,none,none,23.6,79.1
eco_ctrl_pwc_miss_n_3,0.6,725.3,554.8,9861.2,9724.3,none,none,23.6,79.1
eco_ctrl_pwc_miss_n_4,0.9,725.3,554.8,9861.2,9724.3,none,none,23.6,79.1
eco_ctrl_pwc_miss_n_6,1.0,725.3,554.8,9861.2,9724.3,none,none,23.6,79.1
eco_ctrl_pwc_miss_n_b,0.1,725.3,554.8,9861.2,9724.3,none,none,23.6,79.1
eco_fill_block,57.9,463.5,100.2,9563.5,9200.2,76.1,174.7,76.1,174.7
eco_fill_block_d,2.5,696.7,536.9,9796.7,9636.9,37.4,91.4,37.4,91.4
eco_fill_write,7.3,463.5,100.2,9563.5,9200.2,57.1,136.5,57.1,136.5
eco_hold_or_block,3.7,515.0,243.7,9615.0,9343.7,109.5,224.8,109.5,224.8
eco_index_low,0.5,9842.3,9723.4,9842.3,9723.4,64.1,132.4,64.1,132.4
eco_pwc_hit_n,31.0,530.2,235.5,9630.2,9335.5,106.3,204.5,106.3,204.5
eco_pwc_miss,0.9,530.2,235.5,9630.2,9335.5,129.3,251.4,129.3,251.4
eco_pwdata7_2,0.6,5891.1,5814.0,5891.1,5814.0,25.9,62.0,25.9,62.0
eco_pwdata7_a,0.7,5891.1,5814.0,5891.1,5814.0,25.9,62.0,25.9,62.0
eco_pwdata7_b,1.9,5891.1,5814.0,5891.1,5814.0,25.9,62.0,25.9,62.0
eco_pwdata7_n,0.8,5891.1,5814.0,5891.1,5814.0,25.9,62.0,25.9,62.0
eco_pwdata7_n_1,0.1,5891.1,5814.0,5891.1,5814.0,25.9,62.0,25.9,62.0
eco_read_ctrl_n,0.7,9780.9,9611.0,9780.9,9611.0,62.7,132.4,62.7,132.4
eco_read_data7,6.9,9678.0,9418.6,9678.0,9418.6,35.0,79.8,35.0,79.8
eco_read_low,0.4,9780.9,9611.0,9780.9,9611.0,62.7,132.6,62.7,132.6
eco_shadow_next,1.1,725.3,554.8,9830.3,9686.9,46.0,107.6,23.6,79.1
eco_shadow_next_n,0.5,725.3,554.8,9830.3,9686.9,46.0,107.6,23.6,79.1
eco_shadow_pwc_miss_d,15.8,725.3,554.8,9830.3,9686.9,46.0,107.6,23.6,79.1
eco_slots_busy_a,0.6,696.7,536.9,9796.7,9636.9,88.6,176.4,88.6,176.4
eco_slots_busy_b,15.6,706.3,556.0,9806.3,9656.0,69.7,152.1,69.7,152.1
eco_walk_idle,1.8,696.7,536.9,9796.7,9636.9,69.7,152.1,69.7,152.1
net1085,52.8,9650.2,9373.7,9650.2,9373.7,76.7,156.2,76.7,156.2
net2067,39.2,532.4,250.2,9632.4,9350.2,81.6,174.6,81.6,174.6
net9273,92.3,521.7,224.7,9621.7,9324.7,60.4,114.8,60.4,114.8
scan_5_5_72030,34.9,463.5,100.2,9563.5,9200.2,35.7,78.4,35.7,78.4
scan_7_7_72035,6.2,725.3,554.8,9861.2,9724.3,26.2,59.7,23.6,79.1
scan_7_7_72040,59.4,530.2,235.5,9630.2,9335.5,46.6,99.0,46.6,99.0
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
