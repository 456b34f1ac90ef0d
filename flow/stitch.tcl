# Scan chains stitched by location after the first global placement

source flow/setup.tcl

set block [ord::get_db_block]

proc port_net {name} {
    set port [$::block findBTerm $name]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $port connect $net
    }
    return $net
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Scan flops, west to east in as many strips as there are chains, then in rows of about 5 um that
# alternate in direction, so that each link is short.
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [center $inst] x y
        lappend flops [list $inst $x $y]
    }
}
set flops [lsort -integer -index 1 $flops]
set band [ord::microns_to_dbu 5.0]
set scan_chains [llength $scan_ports]
set per_chain [expr {([llength $flops] + $scan_chains - 1) / $scan_chains}]

set chain 0
foreach port_index $scan_ports {
    set strip [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set keyed [lmap flop $strip {
        lassign $flop inst x y
        set row [expr {$y / $band}]
        list $row [expr {$row % 2 ? -$x : $x}] $inst
    }]
    set order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]

    # Start at the end nearer the chain's scan_in pin
    set scan_in [port_net "scan_in\[$port_index\]"]
    set pin_box [[$block findBTerm "scan_in\[$port_index\]"] getBBox]
    set pin_x [$pin_box xMin]
    set pin_y [$pin_box yMin]
    lassign [center [lindex $order 0]] x0 y0
    lassign [center [lindex $order end]] x1 y1
    if {abs($x1 - $pin_x) + abs($y1 - $pin_y) < abs($x0 - $pin_x) + abs($y0 - $pin_y)} {
        set order [lreverse $order]
    }

    # The last flop must not drive another port already, so such a flop moves one place up.
    set last [lindex $order end]
    if {[llength [[[$last findITerm QN] getNet] getBTerms]]} {
        set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
    }

    set previous $scan_in
    foreach inst $order {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    # scan_out takes the last flop's QN in place of its tie cell
    set port [$block findBTerm "scan_out\[$port_index\]"]
    set old [$port getNet]
    if {$old ne "NULL"} {
        $port disconnect
        foreach iterm [$old getITerms] {
            set inst [$iterm getInst]
            if {[string match TIE* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
        }
        if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} { odb::dbNet_destroy $old }
    }
    $port connect $previous
    puts "scan chain $port_index: [llength $order] flops"
    incr chain
}

save_stage
