# Repair on the extracted wires, fill, the final database and netlist, and the closing reports

# The routed clock is faster and less even than its estimate. The constraints are read once the
# wires are extracted, so that the port delays count from the routed tree's mean arrival, as they do
# at sign-off.
set clock_tree_built 1
set defer_constraints 1
source flow/setup.tcl
source flow/report.tcl

set extraction [list -ext_model_file $platform/rcx_patterns.rules]
extract_for_timing $extraction
read_constraints
repair_routed $routed_hold_margin $extraction

# Repair of slow long wires
# Wires from the channels to the crossbar cross a whole slice, where no buffer can stand. The router's
# own extraction reads a straight crossing between two neighbours as a distributed line, while sign-off
# extracts the written DEF and keeps such a run as one resistor with all its coupling at the far end,
# which reads up to 1.8 times the slew. Each round is therefore judged on the DEF as sign-off reads it
# (flow/slew_judge.tcl: the kit's rules, the platform's cut resistances, every corner and mode, scan_en
# free), and every net with a load pin at or over slew_reroute_ps is mended:
# - A driving buffer under slew_driver_drive times the least drive grows to it, since a BUFx10 has a
#   real share of the delay into 50 fF.
# - A driving buffer that an earlier repair put where an earlier route went round (one stood 121 um
#   north of both its input and its load) moves back between them.
# - A net of crossing length keeps to M6 and up and is routed again, which straightens a wire that
#   wound round its neighbours; any other flagged net is routed again as it likes.
# - A net of crossing length that is still flagged after a round that mended it, with a driver that is
#   large enough and in place, gets the spacing rule: twice the least spacing on M6 and M7, so that the
#   next wire on either side stands a track further off, keeps to M6 and up, and is routed ahead of the
#   others. Nine tenths of a crossing's capacitance is coupling to its neighbours on M6, and a crossing
#   of a slice has no room for less resistance: twice the least width is not in M6's width table (the
#   router keeps such a rule at the least width), and its next width, 0.16 um, left routing violations
#   (rect only, right way on grid) in 13 of the 14 rounds that tried it (runs 57 and 58), and no
#   round of run 58 that tried it could be kept. Each spaced net takes
#   three M6 tracks, and the crossings fill four fifths of M6 over the slices' pin rows, so the rule goes
#   to slew_spaced_per_round nets a round and slew_spaced_most in all.
# Rounds mend and space in turn, and every round is a trial that is kept only if the router leaves no
# violation and the judge scores the layout lower, since rerouting tens of crossings in full rows pushes
# others aside: a first version that kept every round (run 56) ended with a worst slew of 469.5 ps,
# against 328.5 ps before.
proc pin_y_span {pins} {
    set ys [lmap iterm $pins { lindex [$iterm getAvgXY] 2 }]
    list [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]
}

# Slews of a DEF as sign-off reads them, into DIR. Returns a dict of each net with a load pin at or
# over slew_reroute_ps: its worst slew, pin, corner and mode.
proc judge_def {def dir} {
    file mkdir $dir
    set common [list LEVEL=$::level JUDGE_OUT=$dir JUDGE_REPORT_PS=$::slew_report_ps]
    exec env {*}$common JUDGE_STEP=extract JUDGE_DEF=$def {*}$::env(SLEW_JUDGE) flow/slew_judge.tcl \
        > $dir/extract.log 2>@1
    set script ""
    foreach corner $::slew_judge_corners {
        foreach mode $::modes {
            append script "env $common JUDGE_STEP=time CORNER=$corner MODE=$mode $::env(SLEW_JUDGE)\
                flow/slew_judge.tcl > $dir/time.$corner.$mode.log 2>&1 & "
        }
    }
    exec sh -c "${script}wait"
    set flagged [dict create]
    foreach corner $::slew_judge_corners {
        foreach mode $::modes {
            set log [open $dir/time.$corner.$mode.log]
            set text [read $log]
            close $log
            if {![regexp {JUDGE \S+ \S+: \d+ load pins} $text]} {
                error "the slew judge of $corner $mode did not finish; see $dir/time.$corner.$mode.log"
            }
            set file [open $dir/slews.$corner.$mode.txt]
            foreach line [split [string trim [read $file]] \n] {
                if {$line eq ""} continue
                lassign $line pin net slew
                if {$slew < $::slew_reroute_ps} continue
                if {![dict exists $flagged $net] || [lindex [dict get $flagged $net] 0] < $slew} {
                    dict set flagged $net [list $slew $pin $corner $mode]
                }
            }
            close $file
        }
    }
    set worst {0 none}
    dict for {net found} $flagged { if {[lindex $found 0] > [lindex $worst 0]} { set worst $found } }
    puts "Slew judge [file tail $dir]: [dict size $flagged] nets at or over $::slew_reroute_ps ps, worst\
        [lindex $worst 0] ps at [lindex $worst 1] ([lrange $worst 2 3])"
    return $flagged
}

proc judge_slews {name} {
    set dir $::stage_out/judge/$name
    file mkdir $dir
    write_def $dir/layout.def
    set flagged [judge_def $dir/layout.def $dir]
    file delete $dir/layout.def $dir/judge.odb $dir/judge.spef
    return $flagged
}

# How bad a judged state is: the slew over the limit (slew_limit_ps) summed over the nets, weighed
# slew_limit_weight times, and the slew over slew_reroute_ps summed over the nets; and its worst slew
proc slew_score {flagged} {
    set worst 0.0
    set score 0.0
    dict for {net found} $flagged {
        set slew [lindex $found 0]
        if {$slew > $worst} { set worst $slew }
        set score [expr {$score + $slew - $::slew_reroute_ps + $::slew_limit_weight * max(0.0, $slew - $::slew_limit_ps)}]
    }
    list $score $worst
}

# Violations that the router leaves in the whole layout
proc route_violations {label} {
    set file $::stage_out/judge/$label/route_drc.rpt
    report_route_drc $file
    set count 0
    set report [open $file]
    foreach line [split [read $report] \n] { if {[regexp {^\s*violation type:} $line]} { incr count } }
    close $report
    return $count
}

# Mends of one round on the flagged nets, worst first, under the name LABEL. A round of KIND mend takes
# at most LIMIT nets: drivers grow or move, and nets are routed again, crossings on M6 and up. A round
# of KIND space gives the spacing rule to at most slew_spaced_per_round crossings that an earlier round
# mended, whose drivers are large enough, and routes them first; nothing else moves. Returns the nets
# that got the spacing rule.
proc mend_slews {label kind flagged limit} {
    set block [ord::get_db_block]
    set slack_of_span [ord::microns_to_dbu 10]
    set crossing_length [ord::microns_to_dbu 200]
    global_route -start_incremental
    set moved 0
    set first {}
    set spaced {}
    set order [lsort -real -decreasing -index 1 [lmap {name found} $flagged { list $name [lindex $found 0] }]]
    if {$kind eq "mend"} { set order [lrange $order 0 [expr {$limit - 1}]] }
    foreach entry $order {
        set name [lindex $entry 0]
        set found [dict get $flagged $name]
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
            puts "Slew repair $label: $name ([lindex $found 0] ps) is no routed signal net; left"
            continue
        }
        set crossing [expr {[[$net getWire] getLength] >= $crossing_length}]
        set driver [lindex [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
        set inst [expr {$driver eq "" ? "" : [$driver getInst]}]
        set sizable [expr {$inst ne "" && ![$inst isDoNotTouch] && ![$inst isFixed]
                           && [regexp {^(BUF|INV)x(\d+)[a-z]*_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> kind_of drive vt]}]
        if {$kind eq "space"} {
            if {[llength $spaced] >= $::slew_spaced_per_round || $::slew_spaced_nets + [llength $spaced] >= $::slew_spaced_most} break
            if {!$crossing || [$net getNonDefaultRule] ne "NULL" || ![dict exists $::slew_worked $name]
                || [dict exists $::slew_spaced_refused $name] || ($sizable && $drive < $::slew_driver_drive)} continue
            keep_net_layers [get_nets [string map {[ \\[ ] \\]} $name]] M6-$::max_layer
            assign_ndr -ndr $::slew_spaced_rule -net $name
            lappend spaced $name
            lappend first $name
            puts "Slew repair $label: $name [lindex $found 0] ps at [lindex $found 1] ([lrange $found 2 3]): gets the spacing rule, routed first"
            odb::dbWire_destroy [$net getWire]
            continue
        }
        set what {}
        if {$sizable && $drive < $::slew_driver_drive} {
            set bigger [expr {$kind_of eq "BUF" ? "BUFx16f_ASAP7_75t_$vt" : "INVx13_ASAP7_75t_$vt"}]
            lappend what "driver [$inst getName] grows from [[$inst getMaster] getName] to $bigger"
            replace_cell [$inst getName] $bigger
            incr moved
        }
        if {$sizable} {
            set input [lindex [lmap iterm [$inst getITerms] { if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set iterm } else continue }] 0]
            if {$input ne ""} {
                set source [lmap iterm [[$input getNet] getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }]
                set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
                lassign [pin_y_span [concat $source $loads]] low high
                lassign [$inst getLocation] x y
                set low [expr {$low - $slack_of_span}]
                set high [expr {$high + $slack_of_span}]
                if {$y < $low || $y > $high} {
                    set target [expr {$y < $low ? $low : $high}]
                    lappend what "driver moves from y [ord::dbu_to_microns $y] to [ord::dbu_to_microns $target]"
                    $inst setLocation $x $target
                    odb::dbWire_destroy [[$input getNet] getWire]
                    incr moved
                }
            }
        }
        if {$crossing} {
            keep_net_layers [get_nets [string map {[ \\[ ] \\]} $name]] M6-$::max_layer
            if {[$net getNonDefaultRule] ne "NULL"} {
                lappend first $name
                lappend what "routed first under the spacing rule"
            } else {
                lappend what "routed again on M6 and up"
            }
        } else {
            lappend what "routed again"
        }
        puts "Slew repair $label: $name [lindex $found 0] ps at [lindex $found 1] ([lrange $found 2 3]): [join $what {; }]"
        dict set ::slew_worked $name 1
        odb::dbWire_destroy [$net getWire]
    }
    if {$moved} { detailed_placement }
    global_route -end_incremental
    route_nets_first $first
    return $spaced
}

# Violations that the router leaves, after one more routing call where the first left some
proc clean_route {label} {
    file mkdir $::stage_out/judge/$label
    set violations [route_violations $label]
    if {$violations > 0} {
        puts "Slew repair $label: $violations routing violations; routing once more"
        route_nets_first {}
        set violations [route_violations $label]
    }
    return $violations
}

# Rounds of judged repair under the name PASS, up to ROUNDS. Rounds mend, and once no more than
# slew_spaced_from nets are flagged, space and mend in turn; a spacing round then mends the nets that it
# pushed over slew_reroute_ps. Each round is a trial: it is kept only if the router leaves no violation
# (after one more routing call where the first left some) and the judge scores the layout lower
# (slew_score), and otherwise taken back. A mending round taken back halves the
# nets of the next; a net that got the spacing rule in a round taken back does not get it again.
# Returns the nets still flagged.
proc repair_slews {pass rounds} {
    set flagged [judge_slews $pass.0]
    set score [slew_score $flagged]
    set limit [dict size $flagged]
    set kind mend
    for {set round 1} {$round <= $rounds && [dict size $flagged]} {incr round} {
        set label $pass.$round
        if {$kind eq "space" && [dict size $flagged] > $::slew_spaced_from} { set kind mend }
        trial_open
        set spaced [mend_slews $label $kind $flagged $limit]
        if {$kind eq "space" && [llength $spaced] == 0} {
            trial_close 0
            puts "Slew repair $label: no net left for the spacing rule"
            set kind mend
            continue
        }
        set violations [clean_route $label]
        if {$kind eq "space" && $violations == 0} {
            # The spaced nets push their neighbours aside, so the same trial mends the nets that are then
            # flagged before it is judged.
            set pushed [judge_slews $label.spaced]
            mend_slews $label.mend mend $pushed [dict size $pushed]
            set violations [clean_route $label.mend]
        }
        set before "score [format %.0f [lindex $score 0]], worst [lindex $score 1] ps, [dict size $flagged] nets"
        if {$violations > 0} {
            trial_close 0
            foreach name $spaced { dict set ::slew_spaced_refused $name 1 }
            puts "Slew repair $label ($kind) taken back: $violations routing violations (before: $before)"
            if {$kind eq "mend"} { set limit [expr {max(4, min($limit, [dict size $flagged]) / 2)}] }
            set kind [expr {$kind eq "mend" ? "space" : "mend"}]
            continue
        }
        set trial [judge_slews $label]
        set trial_score [slew_score $trial]
        set summary "score [format %.0f [lindex $trial_score 0]], worst [lindex $trial_score 1] ps, [dict size $trial] nets\
            (before: $before)"
        if {[lindex $trial_score 0] < [lindex $score 0]} {
            trial_close 1
            incr ::slew_spaced_nets [llength $spaced]
            puts "Slew repair $label ($kind) kept: $summary"
            set flagged $trial
            set score $trial_score
        } else {
            trial_close 0
            foreach name $spaced { dict set ::slew_spaced_refused $name 1 }
            puts "Slew repair $label ($kind) taken back: $summary"
            if {$kind eq "mend"} { set limit [expr {max(4, min($limit, [dict size $flagged]) / 2)}] }
        }
        set kind [expr {$kind eq "mend" ? "space" : "mend"}]
    }
    return $flagged
}

# Grid patches
# Wires and vias of nets of the kinds KINDS, as {layers xl yl xh yh} in DBU, that reach into BOX (DBU)
proc routed_shapes {kinds box} {
    lassign $box bx0 by0 bx1 by1
    set shape [odb::dbShape]
    set walk [odb::dbWireShapeItr]
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni $kinds} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $walk begin $wire
        while {[$walk next $shape]} {
            if {[$shape xMax] < $bx0 || [$shape xMin] > $bx1 || [$shape yMax] < $by0 || [$shape yMin] > $by1} continue
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set layers [lmap b [$via getBoxes] { [$b getTechLayer] getName }]
            } else {
                set layers [list [[$shape getTechLayer] getName]]
            }
            lappend found [list $net $layers [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $found
}

# The nets of SHAPES (from routed_shapes) that come within CLEARANCE (DBU) of any of BOXES, on the box's layer
proc nets_near {shapes boxes clearance} {
    set found [dict create]
    foreach item $shapes {
        lassign $item net layers lx ly hx hy
        foreach box $boxes {
            lassign $box layer bx0 by0 bx1 by1
            if {$bx1 + $clearance < $lx || $bx0 - $clearance > $hx || $by1 + $clearance < $ly || $by0 - $clearance > $hy
                || $layer ni $layers} continue
            dict set found $net 1
            break
        }
    }
    return [dict keys $found]
}

# The boxes, as {layer xl yl xh yh} in DBU, of VIA placed at X Y
proc via_boxes {via x y} {
    lmap b [$via getBoxes] {
        list [[$b getTechLayer] getName] [expr {$x + [$b xMin]}] [expr {$y + [$b yMin]}] [expr {$x + [$b xMax]}] [expr {$y + [$b yMax]}]
    }
}

# An M5 strap of NET at X from Y0 to Y1 (um), WIDTH wide, joined to each M6 strap of NET that it crosses
# and to each M2 rail of NET under it, by the vias that the grid uses for its own M5 straps (VIAS: the
# via on each bottom layer, M2 to M5). The M3 pad of each rail's stack is filled to a rectangle, as the
# grid's own stacks are. Clock wires stay as they are: a rail's stack within CLEARANCE (um) of one is left
# out, and a strap within it of one is an error. Returns the new boxes as {layer xl yl xh yh} in DBU.
proc grid_patch_shapes {netname x y0 y1 width vias clearance} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set net [$block findNet $netname]
    if {$net eq "NULL"} { error "grid patch: no net $netname" }
    set swire [lindex [$net getSWires] 0]
    set X [ord::microns_to_dbu $x]
    set Y0 [ord::microns_to_dbu $y0]
    set Y1 [ord::microns_to_dbu $y1]
    set half [expr {[ord::microns_to_dbu $width] / 2}]
    set gap [ord::microns_to_dbu $clearance]
    foreach {layer name} $vias {
        set via($layer) [$block findVia $name]
        if {$via($layer) eq "NULL"} { error "grid patch: no via $name" }
    }
    # A rail or strap counts where it runs at least the via's half width past X on both sides.
    set reach [ord::microns_to_dbu 0.06]
    set rails {}
    set straps {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            set yc [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$yc < $Y0 || $yc > $Y1 || [$box xMin] > $X - $reach || [$box xMax] < $X + $reach} continue
            if {$layer eq "M2" && [$box getWireShapeType] eq "FOLLOWPIN"} { lappend rails $yc }
            if {$layer eq "M6"} { lappend straps $yc }
        }
    }
    set rails [lsort -integer -unique $rails]
    set straps [lsort -integer -unique $straps]
    if {[llength $straps] == 0 || [llength $rails] == 0} {
        error "grid patch: $netname at x $x um crosses [llength $straps] M6 straps and [llength $rails] rails"
    }
    set margin [ord::microns_to_dbu 1]
    set clocks [routed_shapes CLOCK [list [expr {$X - $margin}] [expr {$Y0 - $margin}] [expr {$X + $margin}] [expr {$Y1 + $margin}]]]
    set strap [list [list M5 [expr {$X - $half}] $Y0 [expr {$X + $half}] $Y1]]
    foreach y $straps { lappend strap {*}[via_boxes $via(M5) $X $y] }
    set near [nets_near $clocks $strap $gap]
    if {[llength $near]} {
        error "grid patch: the strap at x $x um comes within $clearance um of clock nets [lmap n $near { $n getName }]"
    }
    set m3 [$tech findLayer M3]
    set pad_x [ord::microns_to_dbu 0.045]
    set pad_y [ord::microns_to_dbu 0.017]
    set added $strap
    odb::dbSBox_create $swire [$tech findLayer M5] [expr {$X - $half}] $Y0 [expr {$X + $half}] $Y1 STRIPE
    foreach y $straps { odb::dbSBox_create $swire $via(M5) $X $y STRIPE }
    set joined 0
    set skipped {}
    foreach y $rails {
        set stack [list [list M3 [expr {$X - $pad_x}] [expr {$y - $pad_y}] [expr {$X + $pad_x}] [expr {$y + $pad_y}]]]
        foreach layer {M2 M3 M4} { lappend stack {*}[via_boxes $via($layer) $X $y] }
        if {[llength [nets_near $clocks $stack $gap]]} {
            lappend skipped [ord::dbu_to_microns $y]
            continue
        }
        foreach layer {M2 M3 M4} { odb::dbSBox_create $swire $via($layer) $X $y STRIPE }
        odb::dbSBox_create $swire $m3 [expr {$X - $pad_x}] [expr {$y - $pad_y}] [expr {$X + $pad_x}] [expr {$y + $pad_y}] DRCFILL
        lappend added {*}$stack
        incr joined
    }
    puts "Grid patch: $netname M5 strap at x $x um from y $y0 to $y1 um, joined to [llength $straps] M6 straps and\
        $joined of [llength $rails] rails; left out beside clock wires: rails at y [join $skipped {, }] um"
    return $added
}

# Adds the grid patches, and routes again the signal nets in their way. A trial: taken back if the router
# leaves violations after one more routing call.
proc patch_grid {} {
    trial_open
    set added {}
    foreach patch $::grid_patches {
        lassign $patch netname x y0 y1
        lappend added {*}[grid_patch_shapes $netname $x $y0 $y1 $::grid_patch_width $::grid_patch_vias $::grid_patch_clearance]
    }
    set xs [lmap box $added { lindex $box 1 }]
    set ys [lmap box $added { lindex $box 2 }]
    set margin [ord::microns_to_dbu 1]
    set region [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
        [expr {[tcl::mathfunc::max {*}[lmap box $added { lindex $box 3 }]] + $margin}] \
        [expr {[tcl::mathfunc::max {*}[lmap box $added { lindex $box 4 }]] + $margin}]]
    set nets [nets_near [routed_shapes SIGNAL $region] $added [ord::microns_to_dbu $::grid_patch_clearance]]
    puts "Grid patch: [llength $nets] signal nets in the way are routed again: [join [lmap net $nets { $net getName }] { }]"
    global_route -start_incremental
    foreach net $nets { odb::dbWire_destroy [$net getWire] }
    global_route -end_incremental
    route_nets_first {}
    set violations [clean_route grid_patch]
    if {$violations > 0} {
        trial_close 0
        puts "Grid patch taken back: $violations routing violations"
        return
    }
    trial_close 1
    puts "Grid patch kept"
}

if {[info exists slew_reroute_ps]} {
    source $::env(FINAL_HOOKS)
    set block [ord::get_db_block]
    set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
    foreach {layers adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layers $adjustment
    }
    file delete -force $stage_out/judge
    create_ndr -name $slew_spaced_rule -spacing [list M6:M7 $slew_spaced_spacing]
    set slew_spaced_nets 0
    set slew_worked [dict create]
    set slew_spaced_refused [dict create]
    repair_slews loop $slew_repair_rounds
    extract_for_timing $extraction
}

# Hold of the scan enable's paths
# Case analysis holds scan_en constant in each mode, so no repair has seen its paths. Flat timing leaves
# it free in shift mode, where it reaches registers behind clock gates, clocked 50 to 75 ps after the
# reference register, through one buffer. Their hold is repaired here on the routed wires, with the
# enable free and a margin, and the constraints are then put back as the mode's own.
if {[info exists scan_enable_hold_margin]} {
    set_mode shift
    unset_case_analysis [get_ports scan_en]
    set reference [at_mean_arrival clk]
    set_input_delay {*}$reference -min [expr {-$scan_enable_hold_margin}] [get_ports scan_en]
    set_mode func
    global_route -start_incremental
    repair_timing -hold -hold_margin $routed_hold_margin
    detailed_placement
    global_route -end_incremental
    detailed_route -verbose 0
    extract_for_timing $extraction
    set_mode shift
    set_case_analysis 1 [get_ports scan_en]
    set_input_delay {*}$reference -min 0 [get_ports scan_en]
    set_mode func
}

# Grid patches (grid_patches), once the hold repair has routed: the slews that follow judge the
# nets that the patches pushed aside.
if {[info exists grid_patches]} {
    patch_grid
    extract_for_timing $extraction
}

# After the hold repair's routing, the slews are judged again, and mended in a few more rounds.
if {[info exists slew_reroute_ps]} {
    if {[dict size [repair_slews after_hold $slew_after_hold_rounds]]} {
        puts "Slew repair: nets at or over $slew_reroute_ps ps are left; see the final judge's report"
    }
    extract_for_timing $extraction
}

# Threshold voltage of the port band's buffers
# A port's buffer changes to a twin of the same footprint and pins, so that no wire moves. The band's
# buffers are kept from repair (dont_touch), which is lifted for the change and set again.
if {[info exists port_band_final_cells]} {
    set block [ord::get_db_block]
    foreach {pattern name} $port_band_final_cells {
        set master [[ord::get_db] findMaster $name]
        if {$master eq "NULL"} { error "port band: no master $name" }
        set changed 0
        foreach bterm [$block getBTerms] {
            if {![string match $pattern [$bterm getName]]} continue
            set loads [lmap iterm [[$bterm getNet] getITerms] { $iterm getInst }]
            if {[llength $loads] != 1} { error "port band: [$bterm getName] has [llength $loads] cells" }
            set inst [lindex $loads 0]
            set old [$inst getMaster]
            if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
                error "port band: [$old getName] and $name differ in size"
            }
            set kept [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            if {![$inst swapMaster $master]} { error "port band: [$inst getName] cannot become $name" }
            $inst setDoNotTouch $kept
            incr changed
        }
        puts "port band: $changed buffers of $pattern are now $name"
    }
    extract_for_timing $extraction
}

# Clock ECO at the end slices
# The end slices' clock crosses the next slice on a wire whose delay hardly changes from SS to FF, while
# the rest of the tree is cells, so a tree even at SS reaches the end slices late at FF. Where the branch
# of each end slice splits from the rest of the tree, a delay cell (clock_eco_rest_delay) goes ahead of
# the other branches, and a smaller one (clock_eco_slice_delays) ahead of an end slice's branch whose
# setup paths from the crossbar cannot give up the whole step. Only the new nets are routed. The first
# buffer of an end slice's own branch may then change to a twin of another threshold voltage
# (clock_eco_slice_heads), which moves that slice by less than a delay cell does, and by about three
# times as much at SS as at FF; the twin has the same footprint and pins, so no wire moves.
proc clock_branch_head {pin} {
    set block [ord::get_db_block]
    set iterm [[$block findInst [lindex [split $pin /] 0]] findITerm [lindex [split $pin /] end]]
    while 1 {
        set net [$iterm getNet]
        set driver [lindex [lmap term [$net getITerms] { if {[$term isOutputSignal]} { set term } else continue }] 0]
        if {$driver eq ""} { error "clock ECO: $pin has no buffer above it" }
        set loads [llength [lmap term [$net getITerms] { if {[$term isInputSignal]} { set term } else continue }]]
        if {$loads > 1} { return [list [$iterm getInst] [$driver getInst]] }
        set iterm [lindex [lmap term [[$driver getInst] getITerms] { if {[$term isInputSignal] && [$term getNet] ne "NULL"} { set term } else continue }] 0]
    }
}

proc clock_delay_ahead {inst cell} {
    set name [$inst getName]
    set input [lindex [lmap term [$inst getITerms] { if {[$term isInputSignal] && [$term getNet] ne "NULL"} { set term } else continue }] 0]
    set location [lmap xy [$inst getLocation] { ord::dbu_to_microns $xy }]
    puts "Clock ECO: $cell ahead of $name"
    insert_buffer -buffer_cell $cell -load_pins [get_pins $name/[[$input getMTerm] getName]] -location $location \
        -buffer_name clkdelay -net_name clkdelay
}

if {[info exists clock_eco_rest_delay]} {
    set heads {}
    set split ""
    foreach {slice cell} $clock_eco_slice_delays {
        lassign [clock_branch_head $slice/clk] head parent
        if {$split ne "" && $parent ne $split} { error "clock ECO: the end slices' branches split at different buffers" }
        set split $parent
        dict set heads [$head getName] $cell
    }
    set output [lindex [lmap term [$split getITerms] { if {[$term isOutputSignal]} { set term } else continue }] 0]
    set branches [lmap term [[$output getNet] getITerms] { if {[$term isInputSignal]} { $term getInst } else continue }]
    global_route -start_incremental
    foreach inst $branches {
        if {[dict exists $heads [$inst getName]]} {
            set cell [dict get $heads [$inst getName]]
            if {$cell ne ""} { clock_delay_ahead $inst $cell }
        } else {
            clock_delay_ahead $inst $clock_eco_rest_delay
        }
    }
    detailed_placement
    global_route -end_incremental
    route_nets_first {}
    extract_for_timing $extraction
}

if {[info exists clock_eco_slice_heads]} {
    foreach {slice name} $clock_eco_slice_heads {
        set head [lindex [clock_branch_head $slice/clk] 0]
        set master [[ord::get_db] findMaster $name]
        if {$master eq "NULL"} { error "clock ECO: no master $name" }
        set old [$head getMaster]
        if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
            error "clock ECO: [$old getName] and $name differ in size"
        }
        puts "Clock ECO: [$head getName] ($slice's branch) from [$old getName] to $name"
        if {![$head swapMaster $master]} { error "clock ECO: [$head getName] cannot become $name" }
    }
    extract_for_timing $extraction
}

# Setup ECO
# The routed repair can leave a chain of small buffers behind a long crossing, and the slew rounds after
# it route around them again, so a path can end the stage short of setup. Each round repairs setup on the
# routed wires with the moves of setup_eco_moves only (buffers out, cells sized, or changed to a twin of
# another threshold voltage; no clock tree change) and routes what changed. A round is a trial, kept only
# if the router leaves no violation, the worst setup slack rises, the worst hold slack stays at or above
# routed_hold_margin (or where it was), and the judge scores the slews no worse. It runs only where the
# slew repair is set, whose judge and hooks it uses.
proc worst_slack {side} {
    with_output_to_variable text { report_worst_slack -[expr {$side eq "setup" ? "max" : "min"}] -digits 3 }
    if {![regexp {(-?[0-9.]+)} $text -> slack]} { error "setup ECO: no worst $side slack in '$text'" }
    return $slack
}

proc setup_eco {rounds} {
    if {[worst_slack setup] >= $::setup_eco_margin_ps} return
    set slews [slew_score [judge_slews eco.0]]
    for {set round 1} {$round <= $rounds} {incr round} {
        set setup [worst_slack setup]
        set hold [worst_slack hold]
        if {$setup >= $::setup_eco_margin_ps} break
        trial_open
        global_route -start_incremental
        repair_setup_routed $::setup_eco_margin_ps $::setup_eco_moves
        detailed_placement
        global_route -end_incremental
        route_nets_first {}
        set violations [clean_route eco.$round]
        extract_for_timing $::extraction
        set new_setup [worst_slack setup]
        set new_hold [worst_slack hold]
        set new_slews [slew_score [judge_slews eco.$round]]
        set summary "setup $new_setup ps, hold $new_hold ps, slew score [format %.0f [lindex $new_slews 0]], $violations routing violations\
            (before: setup $setup ps, hold $hold ps, slew score [format %.0f [lindex $slews 0]])"
        if {$violations == 0 && $new_setup > $setup && $new_hold >= min($hold, $::routed_hold_margin)
            && [lindex $new_slews 0] <= [lindex $slews 0]} {
            set slews $new_slews
            trial_close 1
            puts "Setup ECO eco.$round kept: $summary"
        } else {
            trial_close 0
            extract_for_timing $::extraction
            puts "Setup ECO eco.$round taken back: $summary"
            break
        }
    }
}

if {[info exists setup_eco_rounds] && [info exists slew_reroute_ps]} {
    setup_eco $setup_eco_rounds
}

# Fill
# Every gap in the rows gets a filler of its neighbours' threshold voltage, so that wells, implants and
# rails run through. Decap cells stay out, since their metal could break spacing to the routed wires.
filler_placement [concat {*}[lmap vt {L R SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
check_placement
global_connect

# The database and DEF are written ahead of extraction, which drops the router's patches.
save_stage
write_verilog $stage_out/$level.v
write_verilog -include_pwr_gnd -remove_cells {FILLER* TAPCELL*} $stage_out/$level.pg.v

# Checks for the flow check
check_placement -verbose > $stage_out/placement.rpt
foreach net {VDD VSS} {
    with_output_to_variable text { check_power_grid -net $net }
    set report [open $stage_out/power_$net.rpt w]
    puts $report $text
    close $report
}
report_wiring $stage_out/wiring.rpt
report_route_drc $stage_out/drc.rpt

# Slews of the final DEF as sign-off reads them (slews.rpt: the worst load pins at each corner and mode),
# and how much of each spaced net's M6 and M7 wire keeps the rule (ndr_held.rpt)
if {[info exists slew_reroute_ps]} {
    set dir $stage_out/judge/final
    judge_def $stage_out/final.def $dir
    set report [open $stage_out/slews.rpt w]
    puts $report "# Load pins of the final DEF at or over $slew_report_ps ps, as flow/slew_judge.tcl reads them"
    foreach corner $slew_judge_corners {
        foreach mode $modes {
            set file [open $dir/slews.$corner.$mode.txt]
            set lines [lsort -real -decreasing -index 2 [split [string trim [read $file]] \n]]
            close $file
            set over [llength [lmap line $lines { if {[lindex $line 2] >= $slew_reroute_ps} { set line } else continue }]]
            puts $report "$corner $mode: [llength $lines] pins at or over $slew_report_ps ps, $over at or over $slew_reroute_ps ps"
            foreach line [lrange $lines 0 19] { puts $report "  $line" }
        }
    }
    close $report
    file delete $dir/judge.odb $dir/judge.spef
    if {[catch {exec python3 scripts/ndr_held.py $stage_out/final.def $slew_spaced_rule M6 M7 > $stage_out/ndr_held.rpt}]} {
        puts "Spacing rule: not held on every net, or not read; see $stage_out/ndr_held.rpt"
    }
}

# Timing on extracted wires, read back from the SPEF that is handed off
extract_parasitics {*}$extraction
write_spef $stage_out/$level.spef
read_spef $stage_out/$level.spef
check_setup -verbose > $stage_out/check_setup.rpt
report_timing_figures
report_clock_spread clk
set trees [open $stage_out/trees.rpt w]
puts $trees [report_buffer_tree scan_en]
close $trees
foreach mode $modes {
    set_mode $mode
    write_sdc -map_hpins $stage_out/$level.$mode.sdc
}
