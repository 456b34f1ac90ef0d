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

# Supply shapes cleared from strap_free_boxes, {x1 y1 x2 y2} each: every M5 strap inside that comes
# within strap_pin_clearance of a signal pin on the die's south edge, with its vias and pads, and every
# supply pin inside
if {[info exists strap_free_boxes]} {
    set block [ord::get_db_block]
    set boxes [lmap box $strap_free_boxes { lmap value $box { ord::microns_to_dbu $value } }]
    set clearance [ord::microns_to_dbu $strap_pin_clearance]
    set south {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            if {[$box yMin] == [[$block getDieArea] yMin]} {
                lappend south [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
            }
        }
    }
    proc near_south_pin {shape pins} {
        foreach pin $pins {
            if {[$shape xMin] < [lindex $pin 1] && [$shape xMax] > [lindex $pin 0]} { return 1 }
        }
        return 0
    }
    proc inside_box {shape boxes} {
        foreach box $boxes {
            lassign $box x1 y1 x2 y2
            if {[$shape xMin] >= $x1 && [$shape xMax] <= $x2 && [$shape yMin] >= $y1 && [$shape yMax] <= $y2} { return 1 }
        }
        return 0
    }

    # A strap near a pin goes with every via and pad over it.
    set columns {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M5" && [inside_box $shape $boxes] &&
                    [near_south_pin $shape $south]} {
                    lappend columns [list [$shape xMin] [$shape xMax]]
                }
            }
        }
    }
    set removed 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {![inside_box $shape $boxes]} continue
                set centre [expr {([$shape xMin] + [$shape xMax]) / 2}]
                foreach column $columns {
                    if {$centre >= [lindex $column 0] && $centre <= [lindex $column 1]} {
                        odb::dbSBox_destroy $shape
                        incr removed
                        break
                    }
                }
            }
        }
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            set doomed {}
            foreach shape [$bpin getBoxes] {
                foreach box $boxes {
                    lassign $box x1 y1 x2 y2
                    if {[$shape xMin] >= $x1 && [$shape xMax] <= $x2 && [$shape yMin] >= $y1 && [$shape yMax] <= $y2} {
                        lappend doomed $shape
                        break
                    }
                }
            }
            foreach shape $doomed {
                odb::dbBox_destroy $shape
                incr removed
            }
        }
    }
    puts "supply shapes cleared: $removed"
}

check_power_grid -net VDD
check_power_grid -net VSS

# Pins clear of the straps
# The pins were spread before the grid existed. A pin that lies on a strap of its own layer, or within
# one pitch of it, has no access for the router, so it moves along its edge to the nearest free track.
set block [ord::get_db_block]
set die [$block getDieArea]
set straps {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} continue
            dict lappend straps [[$shape getTechLayer] getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
}

proc overlaps {a b} {
    expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
          [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

# A pin's box grown by one pitch along its edge, and by 1 um into the die, where a strap may end short
# of the edge and still shut the pin in.
proc grow {box along_y pitch} {
    lassign $box x1 y1 x2 y2
    set reach [ord::microns_to_dbu 1.0]
    if {$along_y} {
        list [expr {$x1 - $reach}] [expr {$y1 - $pitch}] [expr {$x2 + $reach}] [expr {$y2 + $pitch}]
    } else {
        list [expr {$x1 - $pitch}] [expr {$y1 - $reach}] [expr {$x2 + $pitch}] [expr {$y2 + $reach}]
    }
}

set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {![dict exists $straps $layer]} continue
            dict lappend pins $layer [list [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
dict for {layer entries} $pins {
    set pitch [[[ord::get_db_tech] findLayer $layer] getPitch]
    set taken [lmap entry $entries { lrange $entry 1 4 }]
    set moved 0
    foreach entry $entries {
        lassign $entry name x1 y1 x2 y2
        set along_y [expr {$x1 <= [$die xMin] || $x2 >= [$die xMax]}]
        set free 1
        set grown [grow [list $x1 $y1 $x2 $y2] $along_y $pitch]
        foreach strap [dict get $straps $layer] { if {[overlaps $grown $strap]} { set free 0; break } }
        if {$free} continue
        for {set step 1} {$step < 400} {incr step} {
            set shift [expr {($step % 2 ? 1 : -1) * (($step + 1) / 2) * $pitch}]
            set dx [expr {$along_y ? 0 : $shift}]
            set dy [expr {$along_y ? $shift : 0}]
            set box [list [expr {$x1 + $dx}] [expr {$y1 + $dy}] [expr {$x2 + $dx}] [expr {$y2 + $dy}]]
            if {[lindex $box 0] < [$die xMin] || [lindex $box 2] > [$die xMax] ||
                [lindex $box 1] < [$die yMin] || [lindex $box 3] > [$die yMax]} continue
            set grown [grow $box $along_y $pitch]
            set clear 1
            foreach strap [dict get $straps $layer] { if {[overlaps $grown $strap]} { set clear 0; break } }
            if {!$clear} continue
            set narrow [list [expr {[lindex $box 0] - $pitch / 2}] [expr {[lindex $box 1] - $pitch / 2}] \
                             [expr {[lindex $box 2] + $pitch / 2}] [expr {[lindex $box 3] + $pitch / 2}]]
            foreach other $taken { if {[overlaps $narrow $other]} { set clear 0; break } }
            if {!$clear} continue
            set center [list [ord::dbu_to_microns [expr {([lindex $box 0] + [lindex $box 2]) / 2}]] \
                             [ord::dbu_to_microns [expr {([lindex $box 1] + [lindex $box 3]) / 2}]]]
            place_pin -pin_name $name -layer $layer -location $center -force_to_die_boundary
            lappend taken $box
            incr moved
            break
        }
        if {$step == 400} { error "pin $name finds no free track on $layer" }
    }
    puts "$layer: $moved pins moved off the straps"
}

save_stage
