# exec_cluster, functional mode (ps, fF)

# Clock
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Mode
# scan_en is low in functional mode: every scan flop takes D.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Issue link from the warp scheduler
set_input_delay {*}$outside -max 330 [get_ports {issue_valid issue_data*}]
set_input_delay {*}$outside -min 0 [get_ports {issue_valid issue_data*}]
set_output_delay {*}$outside -max 330 [get_ports {issue_ready issue_warp_busy*}]
set_output_delay {*}$outside -min 0 [get_ports {issue_ready issue_warp_busy*}]

# L1 port
set l1_inputs [get_ports {l1_req_ready l1_rsp_valid l1_rsp_tag* l1_rsp_data*}]
set_input_delay {*}$outside -max 375 $l1_inputs
set_input_delay {*}$outside -min 0 $l1_inputs
set l1_outputs [get_ports {l1_req_valid l1_req_write l1_req_mask* l1_req_tag* l1_req_addr* l1_req_data* l1_rsp_ready}]
set_output_delay {*}$outside -max 375 $l1_outputs
set_output_delay {*}$outside -min 0 $l1_outputs

# Reset and scan
set_input_delay {*}$outside -max 330 [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_in*}]
set_output_delay {*}$outside -max 330 [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out*}]

# scan_in and scan_out carry data only while scan_en is high, which the shift mode times. With scan_en
# low every scan flop ignores SI and nothing outside reads scan_out, so their setup paths are false here.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]
