name,figure,value
operand_xbar,bench_accumulate_cycles_per_fma,2
operand_xbar,bench_bank_read_wait_max,24
operand_xbar,bench_cycles,1741
operand_xbar,bench_fma_issue_stalls,0
operand_xbar,bench_l1_rsp_ready_rise_max,5
operand_xbar,bench_masked_fma_stalls_0000,0
operand_xbar,bench_masked_fma_stalls_0fff,0
operand_xbar,bench_masked_fma_stalls_7fff,44
operand_xbar,bench_masked_fma_stalls_ffff,0
operand_xbar,bench_masked_fma_stalls_random,44
operand_xbar,bench_mma_cycles,270
operand_xbar,bench_one_tile_mma_cycles,93
operand_xbar,bench_stale_responses,1
operand_xbar,cell_area_um2,2095.25
operand_xbar,core_area_um2,3380.23
operand_xbar,die_area_um2,3633.47
operand_xbar,excepted_endpoints,4
operand_xbar,exceptions,4
operand_xbar,hold_slack_ns,0.014139
operand_xbar,period_ns,0.833
operand_xbar,power_mw,5.62003
operand_xbar,setup_slack_ns,0.056292
operand_xbar,synth_cells,9899
operand_xbar,timed_endpoints,14704
operand_xbar,wire_length_um,122572
