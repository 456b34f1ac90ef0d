# Floorplan: die, rows, macros, keep-outs, taps and pins

source flow/setup.tcl
suppress_message PPL 70

initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Macros
# Each master's instances are placed in name order at the places listed for it.
foreach {master places} $macro_places {
    set instances {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend instances [$inst getName] }
    }
    set instances [lsort -dictionary $instances]
    if {[llength $instances] != [llength $places]} {
        error "[llength $instances] instances of $master for [llength $places] places"
    }
    foreach name $instances place $places {
        lassign $place x y orientation
        place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    }
}

# Keep-outs
foreach box $soft_blockages {
    create_blockage -region $box -soft
}
foreach {layers box} $routing_blockages {
    lassign [lmap value $box { ord::microns_to_dbu $value }] x1 y1 x2 y2
    foreach layer $layers {
        odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2
    }
}

# Taps
# Rows are cut around the macros by the halo, which is a hard keep-out.
lassign $macro_halo halo_x halo_y
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo_x -halo_width_y $halo_y

# Port band
# The band's rows, which the halo cut under the macros, are made whole again across the core, with a
# tap every 25 um where the cut had left none. The band and the rows beside it up to port_band_top
# form an exclusive region, which only the port buffers and the taps join.
if {[info exists port_band_rows]} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_R]
    set tap_width [$tap_master getWidth]
    foreach y [lmap value $port_band_rows { ord::microns_to_dbu $value }] {
        set pieces {}
        foreach row [$block getRows] {
            if {[lindex [$row getOrigin] 1] != $y} continue
            set site [$row getSite]
            set orient [$row getOrient]
            lappend pieces [list [[$row getBBox] xMin] [[$row getBBox] xMax]]
            odb::dbRow_destroy $row
        }
        if {![llength $pieces]} { error "no row at y [ord::dbu_to_microns $y] for the port band" }
        set site_width [$site getWidth]
        odb::dbRow_create $block BAND_$y $site [$core xMin] $y $orient HORIZONTAL \
            [expr {([$core xMax] - [$core xMin]) / $site_width}] $site_width

        set step [expr {[ord::microns_to_dbu 25] / $site_width * $site_width}]
        set start [$core xMin]
        foreach piece [concat [lsort -integer -index 0 $pieces] [list [list [$core xMax] [$core xMax]]]] {
            lassign $piece piece_start piece_end
            set last [expr {$piece_start - $tap_width}]
            for {set x [expr {$start + $step / 2 / $site_width * $site_width}]} {$x < $last - $tap_width} {incr x $step} {
                set tap [odb::dbInst_create $block $tap_master TAP_BAND_${y}_$x]
                $tap setOrient $orient
                $tap setLocation $x $y
                $tap setPlacementStatus FIRM
            }
            set start $piece_end
        }
    }

    set region [odb::dbRegion_create $block port_band]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [$core xMin] [$core yMin] [$core xMax] [ord::microns_to_dbu $port_band_top]
    set group [odb::dbGroup_create $region port_band]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "TAPCELL_ASAP7_75t_R" &&
            [lindex [$inst getLocation] 1] < [ord::microns_to_dbu $port_band_top]} {
            $group addInst $inst
        }
    }
}

# Pins
# Each group is spread evenly over its stretch of an edge, in the order listed. A group that follows
# a macro puts each pin straight across from the macro pin on the same net.
proc macro_pin_position {port edge} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        if {![[[$iterm getInst] getMaster] isBlock]} continue
        set box [$iterm getBBox]
        if {$edge in {top bottom}} {
            return [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        }
        return [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    error "port $port reaches no macro pin"
}

set die [[ord::get_db_block] getDieArea]
set die_box [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
                  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
set placed {}
foreach group $pin_groups {
    lassign $group edge layer begin end patterns
    set names {}
    foreach pattern $patterns {
        set found [lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]]
        if {![llength $found]} { error "pin group on $edge: no port matches $pattern" }
        lappend names {*}$found
    }
    if {$begin ne "follow"} {
        set step [expr {double($end - $begin) / [llength $names]}]
    }
    set index 0
    foreach name $names {
        if {$begin eq "follow"} {
            set along [macro_pin_position $name $edge]
        } else {
            set along [expr {$begin + ($index + 0.5) * $step}]
        }
        switch $edge {
            left   { set location [list [lindex $die_box 0] $along] }
            right  { set location [list [lindex $die_box 2] $along] }
            bottom { set location [list $along [lindex $die_box 1]] }
            top    { set location [list $along [lindex $die_box 3]] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        lappend placed $name
        incr index
    }
}
foreach port [get_ports *] {
    if {[get_name $port] ni $placed} { error "port [get_name $port] is in no pin group" }
}

save_stage
