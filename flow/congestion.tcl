# Global route of a placed level, for its congestion before the clock tree

source flow/setup.tcl

set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment M2-$max_layer 0.25
global_route -allow_congestion -verbose -congestion_report_file $::stage_out/congestion.rpt
