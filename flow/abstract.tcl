# Abstract of a routed partition for the top: the LEF, or the timing view of one corner

set clock_tree_built 1
source flow/setup.tcl

if {$::env(VIEW) eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $::stage_out/$level.lef
} else {
    extract_for_timing [list -ext_model_file $platform/rcx_patterns.rules]
    write_timing_model -library_name ${level}_$corner $::stage_out/$level.$corner.lib
}
