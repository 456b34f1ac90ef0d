# Libraries, design and constraints of one level

set level $::env(LEVEL)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$level.func.sdc"}]
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/$level.tcl

# Libraries of one corner, the slow one unless CORNER names another, or of each corner in CORNERS
# Standard cells come first, since the first library sets the units (ps and fF) and the SRAM view is
# in ns and pF. A macro view may hold %s for the corner.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $corner}]
set lib_dir $platform/lib/NLDM
proc corner_libraries {name} {
    set files {}
    foreach vt {LVT RVT SLVT} {
        foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                       SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
            lappend files $::lib_dir/asap7sc7p5t_[format $group $vt $name]
        }
    }
    foreach view $::macro_liberty { lappend files [format $view $name] }
    return $files
}
if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach name $corners {
        foreach file [corner_libraries $name] { read_liberty -corner $name $file }
    }
} else {
    foreach file [corner_libraries $corners] { read_liberty $file }
}
suppress_message STA 1212
suppress_message STA 1140

# Hooks of the router in use
source $::env(LAYOUT_HOOKS)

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

# Constraints
# Stages behind the clock tree set clock_tree_built first, so that the port delays count from the
# registers' mean clock arrival. Stages that repair hold also time scan shift (MODES), so that the
# chains get their hold buffers. A stage that sets defer_constraints reads them itself, once its
# parasitics are in, because the reference pin of the port delays is chosen when they are read and
# a second reading adds to the first rather than replacing it.
set modes [expr {[info exists ::env(MODES)] ? $::env(MODES) : "func"}]
proc read_constraints {} {
    read_sdc -mode func $::sdc
    if {"shift" in $::modes} { read_sdc -mode shift constraints/$::level.shift.sdc }
    set_mode func
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        foreach mode $::modes {
            set_mode $mode
            set_propagated_clock [all_clocks]
        }
        set_mode func
    }
    if {"shift" in $::modes && [info commands ::shift_scenes_made] eq ""} {
        foreach name $::corners { define_scene shift_$name -mode shift -liberty [corner_libraries $name] }
        proc ::shift_scenes_made {} {}
        set_mode func
    }
}
if {![info exists defer_constraints] || !$defer_constraints} { read_constraints }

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
