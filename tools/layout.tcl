# Hooks of the layout flow for laypnr: flow/setup.tcl sources this file through LAYOUT_HOOKS

# laypnr warns of every mode that a constraint leaves out and of every mode read after the first
suppress_message STA 1556
suppress_message STA 3373

# Clock tree options beyond OpenROAD's
proc clock_tree_options {} {
    return [list -max_skew $::clock_max_skew]
}

# Scene names of the timer
proc scene_names {} {
    lmap scene [sta::scenes] { $scene name }
}

# Clock arrival at every sink, by scene, from the sign-off helper's procedure for this tool
proc clock_sink_arrivals {clock} {
    ::clock_arrival::sinks $clock
}

# Extraction that the timer reads at once
proc extract_for_timing {extraction} {
    extract_parasitics {*}$extraction -for_timing
}

# Repair on the extracted wires of a routed design, in rounds that route and extract again
proc repair_routed {hold_margin extraction} {
    repair_routed_timing -setup_margin 0 -hold_margin $hold_margin -all_gains -rounds 6 \
        -extract_args $extraction -route_args [list -verbose 0]
}

# Opens and unrouted nets, into a report; returns their number
proc report_wiring {file} {
    with_output_to_variable text { set faults [check_wiring -verbose] }
    set report [open $file w]
    puts $report "faults $faults"
    puts $report $text
    close $report
    return $faults
}

# Design rule check of the routed wires
proc report_route_drc {file} {
    detailed_route -check_only -output_drc $file
}
