# Power grid: rails, straps, macro connections and supply pins

source flow/setup.tcl

# Straps are {layer width spacing pitch offset}, connections {bottom top} with an optional cut pitch.
proc add_straps {grid straps args} {
    foreach strap $straps {
        lassign $strap layer width spacing pitch offset
        add_pdn_stripe -grid $grid -layer $layer -width $width -spacing $spacing -pitch $pitch \
            -offset $offset {*}$args
    }
}

proc add_connections {grid connections} {
    foreach connection $connections {
        lassign $connection bottom top cut_pitch
        if {$cut_pitch eq ""} {
            add_pdn_connect -grid $grid -layers [list $bottom $top]
        } else {
            add_pdn_connect -grid $grid -layers [list $bottom $top] -cut_pitch $cut_pitch
        }
    }
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layers -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_straps core $grid_straps -extend_to_boundary
add_connections core $grid_connects

# Macro grids
foreach {master straps connections} $macro_grids {
    define_pdn_grid -name $master -macro -cells $master -voltage_domains CORE -starts_with POWER
    add_straps $master $straps
    add_connections $master $connections
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage
