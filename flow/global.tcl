# Global route, its congestion, and repair on the routed wires

set clock_tree_built 1
source flow/setup.tcl
source flow/report.tcl

set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
foreach {layers adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}

global_route -allow_congestion -verbose -congestion_report_file $stage_out/congestion.rpt

# Repair on the routes
# Only the nets that repair touches are routed again, since a full route moves other nets onto
# detours that the repair never saw. Two rounds, as new routes change the wires that the first saw.
for {set round 1} {$round <= 2} {incr round} {
    estimate_parasitics -global_routing
    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    global_route -end_incremental -congestion_report_file $stage_out/congestion.rpt
}
check_placement
global_connect

estimate_parasitics -global_routing
report_timing_figures
report_clock_spread clk

save_stage
