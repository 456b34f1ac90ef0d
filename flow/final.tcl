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
# Wires from the channels to the crossbar cross a whole slice, where no buffer can stand. Nets with a
# load pin over slew_reroute_ps at the slow corner are mended in up to eight rounds.
# - Each such net is routed again on its own, with the rest of the wiring in place, which straightens a
#   wire that wound round its neighbours. Nets of crossing length keep to M6 and up, since along the
#   south edge the router drew them in short pieces of M4 and M5 with a jog to M7 every 10 um or so.
# - A driving buffer under twelve times the least drive grows to that, since a BUFx2 read 600 ps at the
#   end of 264 um.
# - A driving buffer that the repair put where an earlier route went round (one stood 121 um north of
#   both its input and its load) moves back between them.
proc pin_y_span {pins} {
    set ys [lmap iterm $pins { lindex [$iterm getAvgXY] 2 }]
    list [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]
}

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
    set slack_of_span [ord::microns_to_dbu 10]
    set crossing_length [ord::microns_to_dbu 200]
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
        puts "Slew repair round $round: [llength $nets] nets"
        if {[llength $nets] == 0} break

        global_route -start_incremental
        set moved 0
        foreach net $nets {
            if {[[$net getWire] getLength] >= $crossing_length} {
                set_net_routing -layers M6-$max_layer [get_nets [string map {[ \\[ ] \\]} [$net getName]]]
            }
            odb::dbWire_destroy [$net getWire]
            set driver [lindex [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
            if {$driver eq ""} continue
            set inst [$driver getInst]
            if {[$inst isDoNotTouch] || [$inst isFixed]} continue
            if {![regexp {^(BUF|INV)x(\d+)[a-z]*_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> kind drive vt]} continue
            if {$drive < 12} {
                set bigger [expr {$kind eq "BUF" ? "BUFx12f_ASAP7_75t_$vt" : "INVx11_ASAP7_75t_$vt"}]
                puts "Slew repair round $round: [$inst getName] grows from [[$inst getMaster] getName] to $bigger"
                replace_cell [$inst getName] $bigger
                incr moved
            }
            set input [lindex [lmap iterm [$inst getITerms] { if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set iterm } else continue }] 0]
            if {$input eq ""} continue
            set source [lmap iterm [[$input getNet] getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }]
            set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
            lassign [pin_y_span [concat $source $loads]] low high
            lassign [$inst getLocation] x y
            set low [expr {$low - $slack_of_span}]
            set high [expr {$high + $slack_of_span}]
            if {$y >= $low && $y <= $high} continue
            set target [expr {$y < $low ? $low : $high}]
            puts "Slew repair round $round: [$inst getName] moves from y [ord::dbu_to_microns $y] to [ord::dbu_to_microns $target]"
            $inst setLocation $x $target
            odb::dbWire_destroy [[$input getNet] getWire]
            incr moved
        }
        if {$moved} { detailed_placement }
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
