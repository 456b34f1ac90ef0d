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

# Reroute of slow long wires
# Wires from the channels to the crossbar cross a whole slice, where no buffer can stand. The router
# can leave one of them winding round its neighbours, at up to 400 ps of slew against the limit of
# 320. Such nets, with a load pin over slew_reroute_ps at the slow corner, are routed again on their
# own, with the rest of the wiring in place, which straightens them, in up to eight rounds.
if {[info exists slew_reroute_ps]} {
    # Sign-off times slews through the scan enable's tree, which case analysis holds constant here, so
    # the enable is free while slews are judged and repaired.
    foreach mode $modes {
        set_mode $mode
        unset_case_analysis [get_ports scan_en]
    }
    set_mode func
    set block [ord::get_db_block]
    set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
    foreach {layers adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layers $adjustment
    }
    for {set round 1} {$round <= 8} {incr round} {
        set nets {}
        foreach net [$block getNets] {
            set wire [$net getWire]
            if {[$net getSigType] ne "SIGNAL" || $wire eq "NULL" || [$wire getLength] < [ord::microns_to_dbu 100]} continue
            foreach pin [get_pins -quiet -of_objects [get_nets -quiet [string map {[ \\[ ] \\]} [$net getName]]]] {
                if {[get_property $pin direction] eq "input" && [get_property $pin slew_max] > $slew_reroute_ps} {
                    lappend nets $net
                    break
                }
            }
        }
        puts "Slew reroute round $round: [llength $nets] nets"
        if {[llength $nets] == 0} break
        global_route -start_incremental
        foreach net $nets { odb::dbWire_destroy [$net getWire] }
        global_route -end_incremental
        detailed_route -verbose 0
        extract_for_timing $extraction
    }
    foreach mode $modes {
        set_mode $mode
        set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
    }
    set_mode func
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
