# lane_slice, scan shift mode (ps, fF)

# Clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Mode
# scan_en is high in shift mode: every scan flop takes SI, and the clock gates are held open.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The bank SRAM has only a typical view, so its delays carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Control, crossbar and scan ports
set_input_delay {*}$outside -max 2000 [get_ports {ctl_* xb_opd_* scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {ctl_* xb_opd_* scan_en scan_in*}]
set_output_delay {*}$outside -max 2000 [get_ports {xb_row_* scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {xb_row_* scan_out*}]

# L1 interface
# As in functional mode: the top's budget plus the port band's 20 ps, and returning data up to 20 ps
# before the slice's mean clock at FF.
set_input_delay {*}$outside -max 2020 [get_ports {l1_rsp_*}]
set_input_delay {*}$outside -min -20 [get_ports {l1_rsp_*}]
set_output_delay {*}$outside -max 2020 [get_ports {l1_req_*}]
set_output_delay {*}$outside -min 0 [get_ports {l1_req_*}]
