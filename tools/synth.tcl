# Synthesis of one level at the slow corner: gatesyn tools/synth.tcl
# Settings come from the environment, as tools/tools.mk sets them.

set top        $::env(SYNTH_TOP)
set out_dir    $::env(SYNTH_OUT)
set sdc        $::env(SYNTH_SDC)
set rtl_files  $::env(SYNTH_RTL)
set black_boxes [expr {[info exists ::env(SYNTH_BLACK_BOXES)] ? $::env(SYNTH_BLACK_BOXES) : ""}]
set effort     [expr {[info exists ::env(SYNTH_EFFORT)] ? $::env(SYNTH_EFFORT) : "medium"}]

set_thread_count $::env(SYNTH_THREADS)

# Slow corner libraries
# Standard cells come first, since the first file sets the time unit (ps). The SRAM view is in ns.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                   SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
    }
}
read_liberty $lib_dir/fakeram_256x128.lib

# Cells kept out of the netlist
# Flip-flops are limited to DFFHQNx1..x3, which have scan twins (SDFHx1..x3) for the swap after the
# floorplan. Latches and flops with a reset or on the falling edge have none.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQ* DFFASRHQN* SDF* DHL* DLL*
}

set_tie_cells -low {TIELOx1_ASAP7_75t_R L} -high {TIEHIx1_ASAP7_75t_R H} -per_port

# Registers as written
# The rtl check of sign-off pairs registers by name, so none may be dropped, joined or inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set rtl_options {}
foreach box $black_boxes { lappend rtl_options -blackbox $box }
read_rtl -top $top {*}$rtl_options {*}$rtl_files
link_design $top

# Instantiated clock gates stay, also those that are always enabled
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*_ASAP7_75t_*"]
if {[llength $gates]} { set_dont_touch $gates }

read_sdc -read_dir /opt/signoff $sdc

synthesize -effort $effort

write_netlist $out_dir/netlist.v
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/paths.rpt

# Cells by threshold voltage
set total 0
set by_vt [dict create L 0 R 0 SL 0]
foreach cell [get_cells -hierarchical *] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [get_property $cell ref_name] -> vt]} {
        dict incr by_vt $vt
        incr total
    }
}
set summary [open $out_dir/vt.rpt w]
dict for {vt count} $by_vt {
    puts $summary [format "%-3s %7d %5.1f%%" $vt $count [expr {100.0 * $count / max($total, 1)}]]
}
puts $summary [format "%-3s %7d" all $total]
close $summary
