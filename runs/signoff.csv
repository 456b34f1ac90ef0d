name,figure,value
exec_cluster,bench_accumulate_cycles_per_fma,2
exec_cluster,bench_bank_read_wait_max,24
exec_cluster,bench_cycles,1741
exec_cluster,bench_early_responses,2
exec_cluster,bench_fma_issue_stalls,0
exec_cluster,bench_l1_rsp_ready_rise_max,5
exec_cluster,bench_masked_fma_stalls_0000,0
exec_cluster,bench_masked_fma_stalls_0fff,0
exec_cluster,bench_masked_fma_stalls_7fff,44
exec_cluster,bench_masked_fma_stalls_ffff,0
exec_cluster,bench_masked_fma_stalls_random,44
exec_cluster,bench_mma_cycles,270
exec_cluster,bench_one_tile_mma_cycles,93
exec_cluster,bench_stale_responses,1
exec_cluster,cell_area_um2,3535.49
exec_cluster,core_area_um2,142462
exec_cluster,die_area_um2,145004
exec_cluster,excepted_endpoints,40
exec_cluster,exceptions,4
exec_cluster,hold_slack_ns,0.014512
exec_cluster,period_ns,0.833
exec_cluster,power_mw,221.537
exec_cluster,setup_slack_ns,0.018609
exec_cluster,synth_cells,15137
exec_cluster,timed_endpoints,22270
exec_cluster,wire_length_um,556385
lane_slice,bench_accumulate_cycles_per_fma,2
lane_slice,bench_bank_read_wait_max,24
lane_slice,bench_cycles,1741
lane_slice,bench_fma_issue_stalls,0
lane_slice,bench_l1_rsp_ready_rise_max,5
lane_slice,bench_masked_fma_stalls_0000,0
lane_slice,bench_masked_fma_stalls_0fff,0
lane_slice,bench_masked_fma_stalls_7fff,44
lane_slice,bench_masked_fma_stalls_ffff,0
lane_slice,bench_masked_fma_stalls_random,44
lane_slice,bench_mma_cycles,270
lane_slice,bench_one_tile_mma_cycles,93
lane_slice,bench_stale_responses,1
lane_slice,cell_area_um2,12904.1
lane_slice,core_area_um2,29906.1
lane_slice,die_area_um2,31395.8
lane_slice,excepted_endpoints,8
lane_slice,exceptions,4
lane_slice,hold_slack_ns,0.005895
lane_slice,period_ns,0.833
lane_slice,power_mw,49.2608
lane_slice,setup_slack_ns,0.000131
lane_slice,synth_cells,68158
lane_slice,timed_endpoints,59394
lane_slice,wire_length_um,793481
operand_xbar,cell_area_um2,2095.25
operand_xbar,core_area_um2,3380.23
operand_xbar,die_area_um2,3633.47
operand_xbar,excepted_endpoints,4
operand_xbar,exceptions,4
operand_xbar,hold_slack_ns,0.014139
operand_xbar,period_ns,0.833
operand_xbar,power_mw,15.4047
operand_xbar,setup_slack_ns,0.056292
operand_xbar,synth_cells,9899
operand_xbar,timed_endpoints,14704
operand_xbar,wire_length_um,122572
