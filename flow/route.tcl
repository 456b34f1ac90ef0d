# Detailed route

set clock_tree_built 1
source flow/setup.tcl

set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
foreach {layers adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -allow_congestion -congestion_report_file $stage_out/congestion.rpt
detailed_route -output_drc $stage_out/drc.rpt -verbose 1
check_antennas -report_file $stage_out/antenna.rpt

save_stage
