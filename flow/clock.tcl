# Clock tree, then setup and hold repair against the built tree

source flow/setup.tcl
source flow/report.tcl

set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
estimate_parasitics -placement

# Tree
# The SRAMs stay sinks of the register tree. The tree builder balances them with the registers, where
# an SRAM hung on the nearest ungated leaf afterwards was clocked up to 70 ps late.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}[clock_tree_options]
report_cts -out_file $stage_out/cts.rpt

# Constraints again, now against the tree's mean arrival
set clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Partitions against the top's registers
# The tree builder aims a partition's clock pin at its view's longest clock path, in coarse steps, and
# its wires and cells scale differently from FF to SS than a slice's own tree does. What it leaves is
# evened out by delay buffers, ahead of the branch of the top's registers or ahead of a slice's clock
# pin, for as long as they narrow the widest spread of the mean clock arrivals over the slow and fast
# corners. A partition's registers are taken at its clock pin plus the middle of its view's clock paths.
if {[info exists balance_partitions]} {
    proc view_insertion {file} {
        set channel [open $file]
        set text [read $channel]
        close $channel
        regexp {cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $text -> cell
        set values {}
        foreach kind {min max} {
            set pattern [format {timing_type : %s_clock_tree_path;.*?cell_rise[^\{]*\{\s*values\("([-0-9.]+)[,"]} $kind]
            if {![regexp $pattern $text -> first]} { error "$file: no $kind clock tree path" }
            lappend values $first
        }
        list $cell [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
    }
    set insertion {}
    foreach view $macro_liberty {
        foreach name $corners {
            lassign [view_insertion [format $view $name]] cell delay
            dict set insertion $cell $name $delay
        }
    }

    proc macro_arrival {pin scene} {
        with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
        set head "(clk ^) r "
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
            error "no clock arrival at [get_full_name $pin] in scene $scene"
        }
        expr {($early + $late) / 2}
    }

    proc arrival_spread {} {
        set block [ord::get_db_block]
        set worst 0
        set figures {}
        dict for {scene pins} [clock_sink_arrivals clk] {
            if {[string match shift_* $scene]} continue
            set times {}
            dict for {pin time} $pins {
                if {![[[$block findInst [get_full_name [$pin instance]]] getMaster] isBlock]} { lappend times $time }
            }
            set top [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            set arrivals [list $top]
            foreach inst [$block getInsts] {
                if {![[$inst getMaster] isBlock]} continue
                set late [expr {[macro_arrival [get_pins [$inst getName]/clk] $scene] +
                                [dict get $::insertion [[$inst getMaster] getName] $scene] - $top}]
                lappend figures [format "%s %s %+.1f" $scene [$inst getName] $late]
                lappend arrivals [expr {$top + $late}]
            }
            set worst [expr {max($worst, [tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals])}]
        }
        puts "Partition registers against the top's: [join $figures {, }] ps"
        return $worst
    }

    proc clock_branch_sinks {inst} {
        set registers 0
        set blocks {}
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            foreach load [[$output getNet] getITerms] {
                if {[$load isOutputSignal]} continue
                set sink [$load getInst]
                if {[[$sink getMaster] isBlock]} {
                    lappend blocks [$sink getName]
                } elseif {[dict exists $::clock_branches $sink]} {
                    lassign [clock_branch_sinks $sink] more more_blocks
                    incr registers $more
                    lappend blocks {*}$more_blocks
                } else {
                    incr registers
                }
            }
        }
        return [list $registers $blocks]
    }

    set block [ord::get_db_block]
    set clock_branches {}
    foreach inst [$block getInsts] {
        if {[string match clkbuf_* [$inst getName]]} { dict set clock_branches $inst 1 }
    }
    set branch ""
    set most 0
    foreach inst [dict keys $clock_branches] {
        lassign [clock_branch_sinks $inst] registers blocks
        if {[llength [lsearch -all -inline -glob $blocks $balance_partitions]]} continue
        if {$registers > $most} {
            set branch $inst
            set most $registers
        }
    }
    if {$branch eq ""} { error "no clock branch holds the top's registers without a partition" }
    foreach term [$branch getITerms] { if {[$term isInputSignal]} { set branch_pin [$branch getName]/[[$term getMTerm] getName] } }

    # Each round tries a delay buffer ahead of the top's branch and ahead of each partition's clock pin,
    # and keeps the one that narrows the spread most.
    proc delay_ahead {pin} {
        set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects [get_pins $pin]]]]
        set location [lmap xy [$inst getLocation] { ord::dbu_to_microns $xy }]
        if {[[$inst getMaster] isBlock]} {
            set box [[$inst findITerm [lindex [split $pin /] end]] getBBox]
            set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
        }
        insert_buffer -buffer_cell $::clock_delay_buffer -load_pins [get_pins $pin] -location $location \
            -buffer_name clkdelay -net_name clkdelay
    }
    proc undo_delay {buffer pin} {
        set block [ord::get_db_block]
        set load [[$block findInst [get_full_name [get_cells -of_objects [get_pins $pin]]]] findITerm [lindex [split $pin /] end]]
        set inst [$block findInst [get_full_name $buffer]]
        set ahead [[$inst findITerm A] getNet]
        set after [$load getNet]
        $load disconnect
        $load connect $ahead
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $after
    }
    set candidates [list $branch_pin]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $balance_partitions [$inst getName]]} {
            lappend candidates [$inst getName]/clk
        }
    }
    set spread [arrival_spread]
    for {set round 1} {$round <= 8} {incr round} {
        set best $spread
        set choice ""
        foreach pin $candidates {
            set buffer [delay_ahead $pin]
            estimate_parasitics -placement
            set trial [arrival_spread]
            undo_delay $buffer $pin
            if {$trial < $best - 1.0} {
                set best $trial
                set choice $pin
            }
        }
        estimate_parasitics -placement
        if {$choice eq ""} break
        delay_ahead $choice
        estimate_parasitics -placement
        set spread [arrival_spread]
        puts [format "Clock balance round %d: a delay buffer ahead of %s, spread %.1f ps" $round $choice $spread]
    }
    puts [format "Clock balance: spread %.1f ps over both corners" $spread]
}

# Repair at the slow and fast corners together, both modes
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_timing_figures
report_clock_spread clk
set trees [open $stage_out/trees.rpt w]
puts $trees [report_buffer_tree scan_en]
close $trees

save_stage
