name,figure,value
pigfish_vtu,bench_credit_loop_cycles,1
pigfish_vtu,bench_cycles,9386
pigfish_vtu,bench_fill_drain_cycles,8
pigfish_vtu,bench_fill_resume_after_sweep_cycles,148
pigfish_vtu,bench_fill_resume_cycles,408
pigfish_vtu,bench_first_page_cycles,5
pigfish_vtu,bench_hit_pages_per_kcycle,3937
pigfish_vtu,bench_lanes,4
pigfish_vtu,bench_miss_walk_start_cycles,9
pigfish_vtu,bench_pwc_hit_walk_reads,8
pigfish_vtu,bench_pwc_miss_walk_reads,8
pigfish_vtu,cell_area_um2,9935.86
pigfish_vtu,core_area_um2,50254.1
pigfish_vtu,die_area_um2,50254.1
pigfish_vtu,excepted_endpoints,302
pigfish_vtu,exceptions,10
pigfish_vtu,hit_pages_per_lane_kcycle,984.25
pigfish_vtu,hold_slack_ns,0.007562
pigfish_vtu,max_delays_ns,0.9
pigfish_vtu,period_ns,0.9
pigfish_vtu,power_mw,190.841
pigfish_vtu,setup_slack_ns,0.073131
pigfish_vtu,synth_cells,54950
pigfish_vtu,timed_endpoints,53982
pigfish_vtu,wire_length_um,543511
pigfish_vtu_b,bench_credit_loop_cycles,1
pigfish_vtu_b,bench_cycles,9386
pigfish_vtu_b,bench_fill_drain_cycles,8
pigfish_vtu_b,bench_fill_resume_after_sweep_cycles,175
pigfish_vtu_b,bench_fill_resume_cycles,435
pigfish_vtu_b,bench_first_page_cycles,5
pigfish_vtu_b,bench_hit_pages_per_kcycle,3937
pigfish_vtu_b,bench_lanes,4
pigfish_vtu_b,bench_miss_walk_start_cycles,9
pigfish_vtu_b,bench_pwc_hit_walk_reads,8
pigfish_vtu_b,bench_pwc_miss_walk_reads,24
pigfish_vtu_b,cell_area_um2,9935.86
pigfish_vtu_b,core_area_um2,50254.1
pigfish_vtu_b,die_area_um2,50254.1
pigfish_vtu_b,excepted_endpoints,304
pigfish_vtu_b,exceptions,10
pigfish_vtu_b,hit_pages_per_lane_kcycle,984.25
pigfish_vtu_b,hold_slack_ns,0.007482
pigfish_vtu_b,max_delays_ns,0.9
pigfish_vtu_b,period_ns,0.9
pigfish_vtu_b,power_mw,190.842
pigfish_vtu_b,setup_slack_ns,0.073131
pigfish_vtu_b,synth_cells,55912
pigfish_vtu_b,timed_endpoints,53988
pigfish_vtu_b,wire_length_um,543824
pigfish_vtu_compact,bench_credit_loop_cycles,1
pigfish_vtu_compact,bench_cycles,9386
pigfish_vtu_compact,bench_fill_drain_cycles,8
pigfish_vtu_compact,bench_fill_resume_after_sweep_cycles,175
pigfish_vtu_compact,bench_fill_resume_cycles,435
pigfish_vtu_compact,bench_first_page_cycles,5
pigfish_vtu_compact,bench_hit_pages_per_kcycle,3937
pigfish_vtu_compact,bench_lanes,4
pigfish_vtu_compact,bench_miss_walk_start_cycles,9
pigfish_vtu_compact,bench_pwc_hit_walk_reads,8
pigfish_vtu_compact,bench_pwc_miss_walk_reads,24
pigfish_vtu_compact,cell_area_um2,10103.1
pigfish_vtu_compact,core_area_um2,45152.7
pigfish_vtu_compact,die_area_um2,45152.7
pigfish_vtu_compact,excepted_endpoints,300
pigfish_vtu_compact,exceptions,10
pigfish_vtu_compact,hit_pages_per_lane_kcycle,984.25
pigfish_vtu_compact,hold_slack_ns,0.013314
pigfish_vtu_compact,max_delays_ns,0.9
pigfish_vtu_compact,period_ns,0.9
pigfish_vtu_compact,power_mw,190.811
pigfish_vtu_compact,setup_slack_ns,0.053089
pigfish_vtu_compact,synth_cells,55912
pigfish_vtu_compact,timed_endpoints,53992
pigfish_vtu_compact,wire_length_um,556879
pigfish_vtu_fast,bench_credit_loop_cycles,1
pigfish_vtu_fast,bench_cycles,9407
pigfish_vtu_fast,bench_fill_drain_cycles,8
pigfish_vtu_fast,bench_fill_resume_after_sweep_cycles,175
pigfish_vtu_fast,bench_fill_resume_cycles,435
pigfish_vtu_fast,bench_first_page_cycles,5
pigfish_vtu_fast,bench_hit_pages_per_kcycle,3936
pigfish_vtu_fast,bench_lanes,4
pigfish_vtu_fast,bench_miss_walk_start_cycles,9
pigfish_vtu_fast,bench_pwc_hit_walk_reads,8
pigfish_vtu_fast,bench_pwc_miss_walk_reads,24
pigfish_vtu_fast,cell_area_um2,10086.2
pigfish_vtu_fast,core_area_um2,50254.1
pigfish_vtu_fast,die_area_um2,50254.1
pigfish_vtu_fast,excepted_endpoints,300
pigfish_vtu_fast,exceptions,10
pigfish_vtu_fast,hit_pages_per_lane_kcycle,984
pigfish_vtu_fast,hold_slack_ns,0.008963
pigfish_vtu_fast,max_delays_ns,0.8
pigfish_vtu_fast,period_ns,0.8
pigfish_vtu_fast,power_mw,214.565
pigfish_vtu_fast,setup_slack_ns,0.037424
pigfish_vtu_fast,synth_cells,55555
pigfish_vtu_fast,timed_endpoints,53992
pigfish_vtu_fast,wire_length_um,539786
pigfish_vtu_lp,bench_credit_loop_cycles,1
pigfish_vtu_lp,bench_cycles,9386
pigfish_vtu_lp,bench_fill_drain_cycles,8
pigfish_vtu_lp,bench_fill_resume_after_sweep_cycles,175
pigfish_vtu_lp,bench_fill_resume_cycles,435
pigfish_vtu_lp,bench_first_page_cycles,5
pigfish_vtu_lp,bench_hit_pages_per_kcycle,3937
pigfish_vtu_lp,bench_lanes,4
pigfish_vtu_lp,bench_miss_walk_start_cycles,9
pigfish_vtu_lp,bench_pwc_hit_walk_reads,8
pigfish_vtu_lp,bench_pwc_miss_walk_reads,24
pigfish_vtu_lp,cell_area_um2,10105
pigfish_vtu_lp,core_area_um2,45152.7
pigfish_vtu_lp,die_area_um2,45152.7
pigfish_vtu_lp,excepted_endpoints,308
pigfish_vtu_lp,exceptions,10
pigfish_vtu_lp,hit_pages_per_lane_kcycle,984.25
pigfish_vtu_lp,hold_slack_ns,0.0101
pigfish_vtu_lp,max_delays_ns,0.9
pigfish_vtu_lp,period_ns,0.9
pigfish_vtu_lp,power_mw,165.039
pigfish_vtu_lp,setup_slack_ns,0.056578
pigfish_vtu_lp,synth_cells,55590
pigfish_vtu_lp,timed_endpoints,53382
pigfish_vtu_lp,wire_length_um,551008
