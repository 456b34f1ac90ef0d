# operand_xbar layout settings

set macro_lef     {}
set macro_liberty {}

# Floorplan
# The height is what the side pins need at 75% of the M6 tracks, and the width then gives 60%
# utilization.
# The width is a multiple of the M5 pitch (0.048 um). The core keeps about 1 um from the die edge, on the
# site and row grid.
set die_area  {0 0 62.592 58.05}
set core_area {1.026 1.08 61.506 56.97}
set macro_places {}
set macro_halo {0 0}
set soft_blockages {}
set routing_blockages {}

# Pins
# The crossbar stands 3.936 um higher than the slices, at the south end of the centre column. The pins
# of the neighbouring slices (1 and 2) are on M4 at exactly the y of the slices' own pins, so those wires
# cross the channels straight. The outer slices' pins are on M6, spread over the whole side.
set slice_offset -3.936
set pin_groups [list \
    [list left M4 [expr {6.0 + $slice_offset}] [expr {47.1 + $slice_offset}] \
        {row1_valid row1_data* opd1_valid opd1_data*}] \
    [list left M6 1.0 57.0 {row0_valid row0_data* opd0_valid opd0_data*}] \
    [list right M4 [expr {6.0 + $slice_offset}] [expr {47.1 + $slice_offset}] \
        {row2_valid row2_data* opd2_valid opd2_data*}] \
    [list right M6 1.0 57.0 {row3_valid row3_data* opd3_valid opd3_data*}] \
    [list top M5 16.0 46.0 {clk scan_en scan_in* scan_out* ctl_*}]]

# Power grid
# M5 and M6 straps. The M6 straps are the supply pins, which the top's M7 straps cross.
set grid_pin_layers {M6}
set grid_straps {
    {M5 0.12 0.072 5.4 1.5}
    {M6 0.288 0.096 5.4 2.7}
}
set grid_connects {
    {M1 M2}
    {M2 M5}
    {M5 M6}
}
set macro_grids {}

# Placement
set signal_wire_layer {}
set max_layer     M6
set place_density 0.70

# Scan chains
set scan_ports {0 1}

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
set layer_adjustments [list M2-$max_layer 0.25]
