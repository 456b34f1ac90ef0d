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

# Registers against the partitions
# The tree builder balances the top's registers with the partitions' clock pins plus their views'
# insertion delay only as far as the placement lets it, and left the slices' registers from 10 ps
# before to 75 ps after the top's at the fast corner in layouts that differed only in their straps.
# The L1 ports join the slices' pins with no cell of ours, so the hold of the returning data and of
# the outgoing requests rests on that difference alone, and the two pull opposite ways. The branch
# that holds every register and no slice gets buffers ahead of it for as long as the worse of the
# two hold slacks grows.
if {[info exists balance_inputs]} {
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
    proc worst_hold {args} {
        with_output_to_variable text {
            report_checks -path_delay min {*}$args -format end -group_path_count 1 -digits 1
        }
        set slack 1e9
        regexp {(-?[0-9.]+) \((?:VIOLATED|MET)\)} $text -> slack
        return $slack
    }
    proc balance_slack {} {
        expr {min([worst_hold -to [get_pins $::balance_inputs]], [worst_hold -to [get_ports $::balance_outputs]])}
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

    set slack [balance_slack]
    for {set added 1} {$branch ne "" && $added <= 8} {incr added} {
        puts "Clock branch [$branch getName] ($most registers): L1 hold $slack ps with [expr {$added - 1}] buffers ahead"
        foreach term [$branch getITerms] { if {[$term isInputSignal]} { set input $term } }
        set before [$input getNet]
        set buffer [insert_buffer -buffer_cell $clock_delay_buffer \
            -load_pins [get_pins [$branch getName]/[[$input getMTerm] getName]] \
            -location [lmap xy [$branch getLocation] { ord::dbu_to_microns $xy }] \
            -buffer_name clkdelay -net_name clkdelay]
        estimate_parasitics -placement
        set next [balance_slack]
        if {$next <= $slack} {
            # The last buffer made it worse, so the branch goes back onto the net ahead of it.
            set after [$input getNet]
            $input disconnect
            $input connect $before
            odb::dbInst_destroy [$block findInst [get_full_name $buffer]]
            odb::dbNet_destroy $after
            estimate_parasitics -placement
            puts "Clock branch [$branch getName]: L1 hold $next ps with $added buffers ahead, so one fewer"
            break
        }
        set slack $next
    }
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
