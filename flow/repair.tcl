# Port buffers, repair of slew, capacitance and fanout, and a first setup repair with ideal clocks

source flow/setup.tcl

set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
estimate_parasitics -placement

# Ports wired straight to a macro pin keep their short wire without buffers.
foreach pattern $unbuffered_ports {
    set_dont_touch [get_nets -of_objects [get_ports $pattern]]
}

buffer_ports
repair_design
repair_timing -setup
global_connect

save_stage
