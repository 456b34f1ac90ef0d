# Libraries, design and constraints of one level

set level $::env(LEVEL)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$level.func.sdc"}]
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/$level.tcl

# Libraries of one corner, the slow one unless CORNER names another
# Standard cells come first, since the first library sets the units (ps and fF) and the SRAM view is
# in ns and pF.
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $corner]
    }
}
foreach view $macro_liberty { read_liberty $view }
suppress_message STA 1212

# Design
# The first stage starts from the netlist, the others from the database of the stage before.
if {[file extension $::env(STAGE_IN)] eq ".v"} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
    foreach view $macro_lef { read_lef $view }
    read_verilog $::env(STAGE_IN)
    link_design $level
} else {
    read_db $::env(STAGE_IN)
}

read_sdc $sdc

# Wire models
# Clock nets are estimated on M5 rather than by the platform's average, which is nearly three times as
# resistive.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
if {$signal_wire_layer ne ""} { set_wire_rc -signal -layer $signal_wire_layer }

# Cells kept out of repair
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* SDFL* DHL* DLL*}

set stage_out $::env(STAGE_OUT)

proc save_stage {} {
    set name $::env(STAGE)
    write_db $::stage_out/$name.odb
    write_def $::stage_out/$name.def
}
