# lane_slice layout settings

set macro_lef     [list $platform/lef/fakeram_256x128.lef]
set macro_liberty [list $platform/lib/NLDM/fakeram_256x128.lib]

# Floorplan
# The width follows from the placed area at 62% utilization. It is a multiple of the M4 and M5 pitch
# (0.048 um), so that a mirrored copy still has its pins on the top's tracks. The core keeps 2 um from
# the die edge, rounded to the site and row grid.
set die_width  215.04
set core_left  2.052
set core_right 213.03
set core_top   143.91
set die_area   [list 0 0 $die_width 146]
set core_area  [list $core_left 2.16 $core_right $core_top]

# Bank SRAMs in one row along the north edge, in instance name order (bank 0 to 3). Banks 0 and 3
# stand at the core's edges with their pins facing inwards, and banks 1 and 2 stand back to back in
# the middle facing outwards, so each pair faces one wide pin-access channel. Their y is the highest on
# the M4 track grid that keeps them inside the core.
set sram_width  16.72
set sram_height 84.0
set sram_y      59.904
set middle      [expr {($core_left + $core_right) / 2}]
set macro_places [list fakeram_256x128 [list \
    [list $core_left $sram_y MY] \
    [list [expr {$middle - $sram_width}] $sram_y R0] \
    [list $middle $sram_y MY] \
    [list [expr {$core_right - $sram_width}] $sram_y R0]]]
set macro_halo {2 2}

# Soft keep-outs beside each pin edge keep the placer's cells clear of the pin access. They are 6 um
# wide at the outer SRAMs and 12 um at the middle pair, whose pin columns also carry the wires from the
# other channel down to the pair's foot. The rest of each channel takes logic, since an empty 18 um
# channel beside every pin edge would crowd the logic into the south half.
set soft_blockages [list \
    [list [expr {$core_left + $sram_width}] $sram_y [expr {$core_left + $sram_width + 6}] $core_top] \
    [list [expr {$middle - $sram_width - 12}] $sram_y [expr {$middle - $sram_width}] $core_top] \
    [list [expr {$middle + $sram_width}] $sram_y [expr {$middle + $sram_width + 12}] $core_top] \
    [list [expr {$core_right - $sram_width - 6}] $sram_y [expr {$core_right - $sram_width}] $core_top]]

# Every wire between the middle pair's pin columns and the south half passes the pair's foot, so the
# area under the pair is kept clear in global placement and left to those wires and to repair.
lappend soft_blockages [list [expr {$middle - $sram_width - 6}] 2.16 [expr {$middle + $sram_width + 6}] [expr {$sram_y - 2}]]

# The 2 um strip above the middle pair is the only short way between the two channels, and the router
# crowded it with wires whose detours then cost up to 1.5 ns. Those wires pass under the band instead,
# where repair can buffer them.
set routing_blockages [list {M1 M2 M3 M4} \
    [list [expr {$middle - $sram_width}] [expr {$sram_y + $sram_height}] [expr {$middle + $sram_width}] 146]]

# Pins
# Control and crossbar pins on the east edge below the SRAM band, control on top. The crossbar pins
# take 0.064 um each, so that the crossbar can meet them with its own at 75% of its M4 tracks, and the
# crossbar's settings repeat their stretch. L1 pins on the south edge, a quarter for each thread from
# west to east, under its lane.
set pin_groups {
    {right M4 47.5 57.0 {clk scan_en scan_in* scan_out* ctl_*}}
    {right M4 6.0 47.1 {xb_row_valid xb_row_data* xb_opd_valid xb_opd_data*}}
}
set lane_width [expr {($core_right - $core_left) / 4}]
for {set thread 0} {$thread < 4} {incr thread} {
    set names {}
    for {set bit [expr {32 * $thread}]} {$bit < 32 * ($thread + 1)} {incr bit} {
        lappend names "l1_req_addr\\\[$bit\\\]" "l1_req_data\\\[$bit\\\]" "l1_rsp_data\\\[$bit\\\]"
    }
    set west [expr {$core_left + $thread * $lane_width}]
    lappend pin_groups [list bottom M5 [expr {$west + 1}] [expr {$west + $lane_width - 1}] $names]
}

# Power grid
# M5 straps, which are the supply pins, cross the SRAMs' M4 supply pins.
set grid_pin_layers {M5}
set grid_straps {
    {M5 0.12 0.072 5.4 1.5}
}
set grid_connects {
    {M1 M2}
    {M2 M5}
}
set macro_grids {
    fakeram_256x128 {} {{M4 M5}}
}

# Placement
# A target density of 0.66 spread the cells under the SRAM band best of 0.62, 0.66 and 0.70.
set signal_wire_layer {}
set max_layer     M5
set place_density 0.66

# Scan chains
set scan_ports {0 1 2 3}

# Repair
set unbuffered_ports {}

# Clock tree
# LVT buffers keep the insertion delay, and with it the derated part of the skew, short. The skew
# limit keeps the port registers within 30 ps of the mean arrival.
set clock_buffers     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_max_skew    30

# Repair behind the tree, in ps. The hold margin covers the difference between estimated and
# extracted wires and the few ps that flat timing at the top reads worse than the block alone.
set setup_margin 10
set hold_margin  15

# Hold repair on the routed wires. It only mends what routing moved, so it asks for less.
set routed_hold_margin 8

# Routing
# M2 carries the cells' pin access and M3 its vias, so the router is asked to leave more of them free
# and to take the long wires up to M4 and M5.
set layer_adjustments {M2 0.5 M3 0.3 M4-M5 0.1}
