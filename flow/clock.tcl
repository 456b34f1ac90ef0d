# Clock tree, then setup and hold repair against the built tree

source flow/setup.tcl
source flow/report.tcl

set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
estimate_parasitics -placement

# Tree
# The SRAMs stay sinks of the register tree. The tree builder balances them with the registers, where
# an SRAM hung on the nearest ungated leaf afterwards was clocked up to 70 ps late.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}[clock_tree_options]
report_cts -out_file $stage_out/cts.rpt

# Constraints again, now against the tree's mean arrival
set clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Repair at the slow and fast corners together, both modes
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_timing_figures
report_clock_spread clk
set trees [open $stage_out/trees.rpt w]
puts $trees [report_buffer_tree scan_en]
close $trees

save_stage
