# Detailed placement and the timing after placement

source flow/setup.tcl

set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
detailed_placement
optimize_mirroring
check_placement

estimate_parasitics -placement
report_worst_slack -max -digits 1 > $stage_out/wns.rpt
report_tns -digits 1 > $stage_out/tns.rpt
report_worst_slack -min -digits 1 > $stage_out/hold.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 > $stage_out/setup_paths.rpt
report_design_area > $stage_out/area.rpt

save_stage
