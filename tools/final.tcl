# Hooks of the final stage for laypnr: flow/final.tcl sources this file through FINAL_HOOKS

# Routing layers that a net keeps to when it is routed again
proc keep_net_layers {net layers} {
    set_net_routing -layers $layers $net
}

# Detailed routing of what is unrouted, the named nets first, so that they find their room before the
# rest and give way last
proc route_nets_first {names} {
    if {[llength $names]} {
        detailed_route -verbose 0 -first_nets $names
    } else {
        detailed_route -verbose 0
    }
}

# A trial of repairs that the caller keeps or takes back, wiring and all
proc trial_open {} {
    begin_trial
}
proc trial_close {keep} {
    end_trial [expr {$keep ? "-keep" : "-undo"}]
}

# Setup repair on routed wires with the given moves only (unbuffer, size, vt_swap): no threshold voltage
# change unless vt_swap is among them, no clock tree change and no placing again of the cells around
proc repair_setup_routed {margin moves} {
    set vt [expr {"vt_swap" in $moves ? {} : {-skip_vt_swap}}]
    repair_timing -setup -setup_margin $margin -sequence $moves -skip_last_gasp {*}$vt -skip_placing_again
}
