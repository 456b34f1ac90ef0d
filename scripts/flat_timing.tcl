# Flat timing of the top with every partition's netlist and parasitics: one corner and mode a session

set corner $::env(FLAT_CORNER)
set mode   $::env(FLAT_MODE)
set out    $::env(FLAT_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
suppress_msg 1212

# Libraries of the corner
# Standard cells come first, since the first library sets the units. The SRAM has a typical view only.
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $corner]
    }
}
read_liberty $lib_dir/fakeram_256x128.lib

# Netlists of every level, linked at the top
foreach netlist $::env(FLAT_NETLISTS) { read_verilog $netlist }
link_design exec_cluster

# Parasitics: the top's own, then each partition copy's under its instance
foreach {instance spef} $::env(FLAT_SPEFS) {
    if {$instance eq "-"} {
        read_spef $spef
    } else {
        read_spef -path $instance $spef
    }
}

# Once the trees are built, the port budgets count from the mean clock arrival
set clock_tree_built $::env(FLAT_PROPAGATED)
read_sdc $::env(FLAT_SDC)
if {$clock_tree_built} { set_propagated_clock [all_clocks] }

# With its enable held at 1 the timer passes no rising edge through the kit's clock gate, which would
# leave every register behind a gate untimed in shift mode. The enable is left free there instead, so
# that those registers are timed, functional paths too, against the shift clock.
if {$mode eq "shift"} { unset_case_analysis [get_ports scan_en] }

# The SRAMs are timed from their typical view, so they carry twice the derate, as in the slices' own
# constraints, which the top's do not reach.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Slack
report_checks -path_delay max -group_path_count 10 -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out/hold.rpt
set result [open $out/slack.txt w]
puts $result "setup [sta::format_time [sta::worst_slack_cmd max] 2]"
puts $result "hold [sta::format_time [sta::worst_slack_cmd min] 2]"
close $result

# Worst slack through each partition copy's ports, by group and direction, for the port budget table.
# The clock pin carries no data path and is left out.
if {$::env(FLAT_PORTS)} {
    set result [open $out/ports.txt w]
    foreach instance {u_slice0 u_slice1 u_slice2 u_slice3 u_xbar} {
        set groups {}
        foreach pin [get_pins -of_objects [get_cells $instance] -filter "direction != inout"] {
            set port [$pin port_name]
            if {$port eq "clk"} continue
            if {![regexp {^(ctl_|xb_row_|xb_opd_|l1_|scan_|row|opd)} $port -> group]} { set group other }
            set direction [expr {[get_property $pin direction] eq "input" ? "in" : "out"}]
            dict lappend groups "$group $direction" $pin
        }
        dict for {key pins} $groups {
            foreach {side check} {max setup min hold} {
                set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1000000 \
                              -endpoint_path_count 1]
                if {![llength $ends]} {
                    puts $result "$instance $key $check none 0 - -"
                    continue
                }
                set worst [lindex $ends 0]
                foreach end $ends { if {[$end slack] < [$worst slack]} { set worst $end } }
                set start [get_full_name [[[$worst path] start_path] pin]]
                puts $result "$instance $key $check [sta::format_time [$worst slack] 2] [llength $ends] $start\
                    [get_full_name [$worst pin]]"
            }
        }
    }
    close $result
}

# Clock arrival, once the flow has built the trees
if {$::env(FLAT_CLOCKS)} {
    # Insertion delay of the rising edge at every flip-flop, early and late, by the level it stands in
    set result [open $out/latency.txt w]
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {[string match fakeram* [get_property [$pin instance] ref_name]]} continue
        set vertex [lindex [$pin vertices] 0]
        set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
        set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
        set name [get_full_name $pin]
        set level [expr {[regexp {^(u_slice\d|u_xbar)/} $name -> instance] ? $instance : "top"}]
        if {$early eq "NULL" || $late eq "NULL"} {
            puts $result "$level none none $name"
        } else {
            puts $result "$level [sta::format_time [$early arrival] 2] [sta::format_time [$late arrival] 2] $name"
        }
    }
    close $result

    # Skew of every path from a register to a register through a partition's pins, setup and hold, at its
    # worst endpoint. Paths from and to the top's ports are the port budgets' concern.
    set result [open $out/boundary.txt w]
    foreach instance {u_slice0 u_slice1 u_slice2 u_slice3 u_xbar} {
        set pins [get_pins -of_objects [get_cells $instance] -filter "direction != inout"]
        set pins [lsearch -all -inline -not -glob [lmap pin $pins { get_full_name $pin }] */clk]
        foreach side {max min} {
            foreach end [find_timing_paths -through [get_pins $pins] -path_delay $side -group_path_count 1000000 \
                             -endpoint_path_count 1] {
                set start [get_full_name [[[$end path] start_path] pin]]
                set finish [get_full_name [$end pin]]
                if {[string first / $start] < 0 || [string first / $finish] < 0} continue
                puts $result "$instance $side [sta::format_time [$end clk_skew] 2] $start $finish"
            }
        }
    }
    close $result
}
