# lane_slice, functional mode (ps, fF)

# Clock
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Mode
# scan_en is low in functional mode: every scan flop takes D, and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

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

# Control from the centre
set_input_delay {*}$outside -max 550 [get_ports {ctl_*}]
set_input_delay {*}$outside -min 0 [get_ports {ctl_*}]

# Crossbar interface
set_output_delay {*}$outside -max 550 [get_ports {xb_row_*}]
set_output_delay {*}$outside -min 0 [get_ports {xb_row_*}]
set_input_delay {*}$outside -max 550 [get_ports {xb_opd_*}]
set_input_delay {*}$outside -min 0 [get_ports {xb_opd_*}]

# L1 interface
# These pins join the top's L1 ports through one buffer in the top's port band, 20 ps at SS with its
# wire, so they get the top's L1 budget plus 20 ps. The slices at the ends of the strip are clocked up
# to 30 ps after the top's registers at FF, since their clock wire crosses the next slice, against the
# buffer's 10 ps, so the returning data may arrive 20 ps before the slice's mean clock.
set_input_delay {*}$outside -max 395 [get_ports {l1_rsp_*}]
set_input_delay {*}$outside -min -20 [get_ports {l1_rsp_*}]
set_output_delay {*}$outside -max 395 [get_ports {l1_req_*}]
set_output_delay {*}$outside -min 0 [get_ports {l1_req_*}]

# Scan
set_input_delay {*}$outside -max 550 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 550 [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out*}]

# scan_in and scan_out carry data only while scan_en is high, which the shift mode times. With scan_en
# low every scan flop ignores SI and nothing outside reads scan_out, so their setup paths are false here.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]
