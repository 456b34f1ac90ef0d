# Timing and clock reports of a stage, into its output folder

proc report_timing_figures {} {
    report_worst_slack -max -digits 1 > $::stage_out/wns.rpt
    report_tns -digits 1 > $::stage_out/tns.rpt
    report_worst_slack -min -digits 1 > $::stage_out/hold.rpt
    set scenes [open $::stage_out/scenes.rpt w]
    foreach scene [scene_names] {
        foreach side {max min} {
            with_output_to_variable text {
                report_checks -path_delay $side -scenes $scene -format end -group_path_count 1 -digits 1
            }
            set slack "none"
            regexp {(-?[0-9.]+) \((?:VIOLATED|MET)\)} $text -> slack
            puts $scenes [format "%-10s %-4s %s" $scene $side $slack]
        }
    }
    close $scenes
    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 > $::stage_out/setup_paths.rpt
    report_checks -path_delay min -group_path_count 20 -format full_clock -digits 1 > $::stage_out/hold_paths.rpt
    report_design_area > $::stage_out/area.rpt
}

# Clock arrival at the registers, against their mean at each corner, with the registers on port paths
# (scan ports aside, which are timed in shift mode alone) and the macros' clock pins apart. Arrivals are midway between early and late, as the port budgets
# count them.
proc report_clock_spread {clock} {
    set ports {}
    set inputs [lsearch -all -inline -not -glob [lmap port [all_inputs -no_clocks] { get_name $port }] scan_*]
    set outputs [lsearch -all -inline -not -glob [lmap port [all_outputs] { get_name $port }] scan_*]
    set pins [concat [get_fanout -from [get_ports $inputs] -endpoints_only] \
                     [get_fanin -to [get_ports $outputs] -startpoints_only]]
    foreach pin $pins {
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell ne ""} { dict set ports [get_full_name $cell] 1 }
    }
    set head "([get_name [get_clocks $clock]] ^) r "
    set out [open $::stage_out/clock.rpt w]
    dict for {corner pins} [clock_sink_arrivals $clock] {
        if {[string match shift_* $corner]} continue
        set times [dict values $pins]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set worst 0.0
        set worst_pin ""
        dict for {pin time} $pins {
            if {![dict exists $ports [get_full_name [$pin instance]]]} continue
            if {abs($time - $mean) > $worst} {
                set worst [expr {abs($time - $mean)}]
                set worst_pin [get_full_name $pin]
            }
        }
        puts $out [format "%s registers %d mean %.1f range %.1f to %.1f ps" $corner [llength $times] $mean \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
        puts $out [format "%s port registers within %.1f ps of the mean (%s)" $corner $worst $worst_pin]
        foreach inst [[ord::get_db_block] getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            set pin [get_pins [$inst getName]/$clock]
            with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
            set at [string first $head $text]
            if {$at >= 0 && [scan [string range $text $at+[string length $head] end] %f:%f early late] == 2} {
                puts $out [format "%s macro %s %+.1f ps from the mean" $corner [get_full_name $pin] \
                    [expr {($early + $late) / 2 - $mean}]]
            }
        }
    }
    close $out
}

# Buffers, depth and largest fanout of the buffer tree behind a port
proc report_buffer_tree {port} {
    set block [ord::get_db_block]
    set nets [list [[$block findBTerm $port] getNet]]
    set buffers 0
    set depth 0
    set widest 0
    set sinks 0
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? "" : $iterm} }] ""]
            set widest [expr {max($widest, [llength $loads])}]
            foreach iterm $loads {
                set inst [$iterm getInst]
                if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                    incr buffers
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                    }
                } else {
                    incr sinks
                }
            }
        }
        if {[llength $next]} { incr depth }
        set nets $next
    }
    return [format "%s: %d sinks, %d buffers, %d levels, fanout %d at most" $port $sinks $buffers $depth $widest]
}
