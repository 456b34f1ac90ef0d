# Scan flop swap: every DFFHQN becomes the SDFH of the same drive and threshold voltage

source flow/setup.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# SI is tied to scan_en until the chains are stitched after global placement, which keeps the
# placer's view of the netlist free of extra nets.
set swapped 0
set left 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match DFF* $master]} continue
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
        incr left
        continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets { [$scan_flop findITerm $pin] connect $net }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect $scan_enable
    incr swapped
}
global_connect
puts "scan flops: $swapped"
if {$left} { error "$left flip-flops have no scan twin" }

save_stage
