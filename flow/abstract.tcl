# Abstract of a placed partition for the top: the LEF, or the timing view of one corner

source flow/setup.tcl

if {$::env(VIEW) eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $::stage_out/$level.lef
} else {
    estimate_parasitics -placement
    write_timing_model -library_name ${level}_$corner $::stage_out/$level.$corner.lib
}
