# Global placement

source flow/setup.tcl

set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
global_placement -timing_driven -routability_driven -density $place_density

save_stage
