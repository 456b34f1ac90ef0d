# Slews as the sign-off extraction reads the layout, for the final stage's slew repair
#
# The router's own extraction of the routed database reads a straight crossing between two neighbours
# as a distributed line, where an extraction of the written DEF keeps the run as one resistor with its
# coupling at the far end and reads up to 1.8 times the slew (the record of the top's slew repair).
# This script reads the layout as the sign-off run does, from the DEF, with the kit's extraction rules
# and the platform's cut resistances, in OpenROAD. It runs in steps, each a process of its own:
#   JUDGE_STEP=extract  reads the LEFs and JUDGE_DEF, extracts, writes judge.spef and judge.odb
#   JUDGE_STEP=time     times one corner (CORNER) and one mode (MODE) on them, with scan_en free, and
#                       writes every load pin at or over JUDGE_REPORT_PS to slews.CORNER.MODE.txt as
#                       "pin net slew_ps"
# JUDGE_OUT is the folder of both.

set level    $::env(LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7
set out      $::env(JUDGE_OUT)
source flow/$level.tcl

if {$::env(JUDGE_STEP) eq "extract"} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
    foreach view $macro_lef { read_lef $view }
    read_def $::env(JUDGE_DEF)

    # Cut resistances: the platform's values for each via layer, in kilohms, set on the technology
    # so that the extraction reads them as ohms a cut
    set tech [ord::get_db_tech]
    set file [open $platform/setRC.tcl]
    set cuts 0
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
            set layer [$tech findLayer $via]
            if {$layer eq "NULL"} { error "setRC names via layer $via, which the technology lacks" }
            $layer setResistance [expr {$kilohms * 1000.0}]
            incr cuts
        }
    }
    close $file
    if {$cuts == 0} { error "no cut resistance found in $platform/setRC.tcl" }

    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/judge.spef
    write_db $out/judge.odb
    puts "JUDGE extracted [llength [[ord::get_db_block] getNets]] nets, $cuts cut layers"
    exit 0
}

# Timing of one corner and mode
set corner $::env(CORNER)
set mode   $::env(MODE)
set lib_dir $platform/lib/NLDM
suppress_message STA 1212
foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $corner]
    }
}
foreach view $macro_liberty { read_liberty [format $view $corner] }
read_db $out/judge.odb
read_spef $out/judge.spef
set ::clock_tree_built 1
read_sdc constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]
# Sign-off times slews through the scan enable's tree, which the modes hold constant.
unset_case_analysis [get_ports scan_en]

# Every load pin at or over the reporting floor, by the limit check's own reading (the worse of rise
# and fall)
set floor $::env(JUDGE_REPORT_PS)
set_max_transition $floor [current_design]
with_output_to_variable text { report_check_types -max_slew -violators }
set report [open $out/slews.$corner.$mode.txt w]
set count 0
foreach line [split $text \n] {
    if {![regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} continue
    set pattern [string map {[ \\[ ] \\]} $pin]
    set object [get_pins -quiet $pattern]
    if {$object ne ""} {
        if {[get_property $object direction] ne "input"} continue
        set net [get_full_name [get_nets -of_objects $object]]
    } else {
        # An output port is the load of the net that drives it.
        set object [get_ports -quiet $pattern]
        if {$object eq "" || [get_property $object direction] ne "output"} continue
        set net [get_full_name [get_nets -of_objects $object]]
    }
    puts $report [format "%s %s %.1f" $pin $net $slew]
    incr count
}
close $report
puts "JUDGE $corner $mode: $count load pins at or over $floor ps"
