# Port buffers, repair of slew, capacitance and fanout, and a first setup repair with ideal clocks

source flow/setup.tcl

set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
estimate_parasitics -placement

# Ports wired straight to a macro pin keep their short wire without buffers.
foreach pattern $unbuffered_ports {
    set_dont_touch [get_nets -of_objects [get_ports $pattern]]
}

buffer_ports

# Port band
# Each port in the band gets its buffer at its own x, or up to four sites beside it, in the first of
# the band's rows where it fits, fixed, as a member of the band's region. The buffers and their two nets are kept as they are, so
# that repair adds no cell that could only stand outside the band.
proc escaped {name} { string map {[ \\[ ] \\]} $name }

if {[info exists port_band_ports]} {
    set block [ord::get_db_block]
    set group [$block findGroup port_band]
    set core_left [[$block getCoreArea] xMin]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set band_heights [lmap y $port_band_rows { ord::microns_to_dbu $y }]
    set band_rows {}
    foreach row [$block getRows] {
        set y [lindex [$row getOrigin] 1]
        if {$y in $band_heights} { dict set band_rows $y [$row getOrient] }
    }
    if {[dict size $band_rows] != [llength $port_band_rows]} { error "port band: [dict size $band_rows] rows found" }
    set taken [dict create]
    foreach inst [$block getInsts] {
        set y [lindex [$inst getLocation] 1]
        if {[dict exists $band_rows $y] && [$inst isFixed]} {
            dict lappend taken $y [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
        }
    }

    set ports {}
    foreach pattern $port_band_ports {
        foreach port [get_ports $pattern] {
            set bterm [$block findBTerm [get_name $port]]
            set box [[lindex [$bterm getBPins] 0] getBBox]
            lappend ports [list [expr {([$box xMin] + [$box xMax]) / 2}] $bterm]
        }
    }
    foreach entry [lsort -integer -index 0 $ports] {
        lassign $entry x bterm
        set buffer ""
        foreach iterm [[$bterm getNet] getITerms] {
            if {![[[$iterm getInst] getMaster] isBlock]} { set buffer [$iterm getInst] }
        }
        if {$buffer eq ""} { error "port [$bterm getName] has no buffer" }
        replace_cell [get_cells [escaped [$buffer getName]]] \
            [dict get $port_band_cells [string tolower [$bterm getIoType]]]
        set width [[$buffer getMaster] getWidth]
        set left [expr {$core_left + ($x - $width / 2 - $core_left) / $site_width * $site_width}]

        set spot ""
        foreach shift {0 -1 1 -2 2 -3 3 -4 4} {
            set start [expr {$left + $shift * $site_width}]
            foreach y [lsort -integer [dict keys $band_rows]] {
                set free 1
                set spans [expr {[dict exists $taken $y] ? [dict get $taken $y] : ""}]
                foreach span $spans {
                    if {$start < [lindex $span 1] && $start + $width > [lindex $span 0]} {
                        set free 0
                        break
                    }
                }
                if {$free} {
                    set spot $y
                    set left $start
                    break
                }
            }
            if {$spot ne ""} break
        }
        if {$spot eq ""} { error "no room in the port band for [$bterm getName]" }
        dict lappend taken $spot [list $left [expr {$left + $width}]]
        $buffer setOrient [dict get $band_rows $spot]
        $buffer setLocation $left $spot
        $buffer setPlacementStatus FIRM
        $group addInst $buffer
        set_dont_touch [get_cells [escaped [$buffer getName]]]
        foreach iterm [$buffer getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { set_dont_touch [get_nets [escaped [$net getName]]] }
        }
    }
    puts "port band: [llength $ports] buffers placed"

    # Band wiring
    # Below the slices M2, the band's own layer, is open only over each buffer within its own row, so
    # that no other net runs along the band on it. M4 and M6 stay open there as part of the tracks that
    # cross the slices: closing M4 as well cost 65 ps of setup on the paths from slice 0 to the crossbar,
    # and closing M6 too left 200 nets over the slew limit.
    proc close_except {layer y1 y2 spans} {
        set block [ord::get_db_block]
        set die [$block getDieArea]
        set start [$die xMin]
        set pieces 0
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span left right
            if {$left > $start} {
                odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $start $y1 $left $y2
                incr pieces
            }
            set start [expr {max($start, $right)}]
        }
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $start $y1 [$die xMax] $y2
        return [incr pieces]
    }
    set die [$block getDieArea]
    set top [ord::microns_to_dbu $port_band_wiring_top]
    set reach [ord::microns_to_dbu $port_band_window]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set over_rows [dict create]
    foreach inst [$group getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        dict lappend over_rows [$box yMin] [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}]]
    }
    set pieces 0
    set floor [$die yMin]
    foreach y [lsort -integer [dict keys $band_rows]] {
        if {$y > $floor} { incr pieces [close_except M2 $floor $y {}] }
        incr pieces [close_except M2 $y [expr {$y + $row_height}] [expr {[dict exists $over_rows $y] ? [dict get $over_rows $y] : ""}]]
        set floor [expr {$y + $row_height}]
    }
    if {$top > $floor} { incr pieces [close_except M2 $floor $top {}] }
    puts "port band: $pieces stretches of M2 closed below [ord::dbu_to_microns $top] um"
}

# Sign-off times slews through the scan enable's buffer tree although case analysis holds the enable
# constant, where this timer gives a constant net's driver no slew. The tree is repaired with the
# enable free.
foreach mode $modes {
    set_mode $mode
    unset_case_analysis [get_ports scan_en]
}
repair_design
foreach mode $modes {
    set_mode $mode
    set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
}
set_mode func

repair_timing -setup
global_connect

save_stage
