# exec_cluster layout settings

set macro_lef [list build/lane_slice/abstract/lane_slice.lef build/operand_xbar/abstract/operand_xbar.lef]
set macro_liberty {build/lane_slice/abstract/lane_slice.%s.lib build/operand_xbar/abstract/operand_xbar.%s.lib}

# Floorplan
# The strip holds, from the west, two slices, the centre column and two mirrored slices, with channels
# of just under 10 um between them and 2 um margins. Each x keeps the partition's pins on the top's
# tracks: a multiple of 0.048 um for R0, and 0.024 um off that for MY. The crossbar stands at the south
# end of the centre column, level with the slices' crossbar pins, and the top's own logic fills the
# column north of it. The core keeps about 1 um from the die edge, on the site and row grid.
set die_area  {0 0 966.696 150}
set core_area {1.026 1.08 965.628 148.77}
set macro_places {
    lane_slice {
        {2.016 2.016 R0}
        {227.04 2.016 R0}
        {524.616 2.016 MY}
        {749.64 2.016 MY}
    }
    operand_xbar {
        {452.064 5.952 R0}
    }
}
set macro_halo {1 1}
set soft_blockages {}

# Above the slices the die keeps only a 2 um margin, where long wires on M2 to M4 ran the length of
# a slice at a slew of up to 420 ps. Those layers are closed there, so such wires cross the slices on
# M6 and M7.
set routing_blockages {}
foreach place [dict get $macro_places lane_slice] {
    set x [lindex $place 0]
    lappend routing_blockages {M2 M3 M4} [list $x 148.016 [expr {$x + 215.04}] 150]
}

# Port band
# The three rows under the slices, which the halo would cut, run the core's width and hold a buffer
# for each L1 port at the port's x. The band and the bottom of the channels beside it are an exclusive
# region, so that no other cell is placed there. Below the slices M2 is closed but for 0.1 um round
# each buffer, since without that the router ran buses between the channels along the band on it for
# up to 146 um, and capacity cuts there overflowed the band's own short jogs. Under a slice only the M5
# straps that keep 0.08 um from every L1 port stay, and they feed the band's rails from an M6 pair that
# runs along the band. With the rails fed from the channels alone, the band dropped 10.6 %.
set port_band_rows  {1.08 1.35 1.62}
set port_band_top   4.86
set port_band_ports {l1_req_addr* l1_req_data* l1_rsp_data*}
set port_band_cells {input BUFx2_ASAP7_75t_L output BUFx2_ASAP7_75t_SL}
set port_band_window 0.1
set port_band_wiring_top 2.016
set strap_pin_clearance 0.08
set strap_free_boxes {}
foreach place [dict get $macro_places lane_slice] {
    set x [lindex $place 0]
    lappend strap_free_boxes [list [expr {$x - 1}] 0 [expr {$x + 216.04}] 2.016]
}

# Pins
# Issue pins centred on the north edge above the centre column, with the clock, reset and scan ports
# beside them on M7. Each slice's L1 pins lie straight below its own, and the rest of the L1 port is at
# the south centre.
set pin_groups {
    {top M5 456.0 511.0 {issue_*}}
    {top M7 453.0 482.86 {rst_n scan_en scan_in*}}
    {top M7 482.86 483.86 {clk}}
    {top M7 483.86 514.0 {scan_out*}}
    {bottom M5 follow {} {l1_req_addr* l1_req_data* l1_rsp_data*}}
    {bottom M5 470.0 497.0 {l1_req_valid l1_req_ready l1_req_write l1_req_mask* l1_req_tag* l1_rsp_valid l1_rsp_ready l1_rsp_tag*}}
}

# Power grid
# M5 straps serve the top's own rows in the channels and the centre column, M6 straps run along the
# strip and M7 straps across it, and the M7 straps are the supply pins. The slices' M5 pins meet the
# M6 straps, and the crossbar's M6 pins meet the M7 straps.
# Sign-off's drop analysis draws a partition's current at the middle and the ends of each of its pin
# shapes. A second set of M6 pairs therefore crosses the slices' M5 pins 0.2 to 0.6 um from their
# middles and ends (y = 2.3, 74.9 and 147.4; at 2.3 only VDD, since the grid generator drops the VSS
# strap beside the regular one at 3.08), and one more M7 pair runs over the crossbar's middle, where its
# M6 pins draw their current. Without them the top dropped 1.55 % on VDD and 1.66 % on VSS.
set grid_pin_layers {M7}
set grid_straps {
    {M5 0.12 0.072 5.4 1.5}
    {M6 0.288 0.096 150 0.12}
    {M6 0.288 0.096 10.8 2.0}
    {M6 0.288 0.096 72.558 1.224}
    {M7 0.544 0.096 10.8 2.0}
    {M7 0.544 0.096 900 482.014}
}
set grid_connects {
    {M1 M2}
    {M2 M5}
    {M5 M6}
    {M6 M7 {0.34 0.08}}
}
set macro_grids {
    lane_slice {} {{M5 M6}}
    operand_xbar {} {{M6 M7 {0.34 0.08}}}
}

# Grid patches of the final stage
# The rails of the channel between the crossbar and the third slice (x 515.7 to 523.6 um) get their
# current from one M5 strap, at x 520.926, since the regular strap west of it (x 515.526) stands over the
# crossbar's halo, where the rows end. The channel holds a clock buffer of the top's tree beside the
# crossing drivers that the slew repair grew, and run 62's whole sign-off read the top's worst drop
# there: 6.14 mV on VDD, 3.3 mV of it along 3.4 um of rail. The final stage therefore adds a VDD strap
# between the two, from the M6 strap at y 46.28 to the one at 67.88, joined to the three M6 straps that
# it crosses and to the VDD rails under it, and routes again the signal nets within grid_patch_clearance
# of it. Clock wires are kept as they are, since a rerouted branch moves arrivals across the boundaries
# (a first trial, which routed the long branch to the fourth slice again, moved its clock pin 19 ps
# later at SS); the strap stands at x 518.274, clear of that branch, and leaves out the one rail whose
# stack would touch a leaf net. It is drawn after routing so that the routed layout stays as it was but
# for the nets in its way.
set grid_patches {
    {VDD 518.274 46.136 68.024}
}
set grid_patch_width 0.12
set grid_patch_vias {M2 VIA23_1_3_36_36 M3 VIA34_1_2_58_52 M4 VIA45_1_2_58_58 M5 via5_6_120_288_1_2_58_322}
set grid_patch_clearance 0.05

# Placement
# The top's long wires cross the slices on M6 and M7, so they are estimated on M6 rather than by the
# platform's average, which is nearly three times as resistive.
set signal_wire_layer M6
set max_layer     M7
set place_density 0.60

# Scan chains
# The top's own chains use bits 18 and 19. The other bits pass straight to the partitions.
set scan_ports {18 19}

# Repair
# The port band's buffers are placed by script and kept as they are.
set unbuffered_ports {}

# Clock tree
# LVT buffers keep the insertion delay, and with it the derated part of the skew, short. The skew
# limit keeps the port registers within 30 ps of the mean arrival.
set clock_buffers     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_max_skew    30

# Partitions whose registers the clock stage evens out with the top's, by delay buffers ahead of the
# branch of the top's registers or of a slice's clock pin (about 25 ps a buffer at SS, 13 at FF)
set balance_partitions u_slice*
set clock_delay_buffer BUFx4_ASAP7_75t_L

# Repair behind the tree, in ps. The hold margin covers the difference between estimated and
# extracted wires and the few ps that flat timing at the top reads worse than the block alone.
set setup_margin 10
set hold_margin  15

# Extra hold margin of scan_en's paths in shift mode, which the final stage repairs on the routed
# wires, in ps. Flat timing on sign-off's extraction read them 4 ps worse than our own.
set scan_enable_hold_margin 10

# Hold repair on the routed wires. It only mends what routing moved, so it asks for less.
set routed_hold_margin 8

# Routing
set layer_adjustments [list M2-$max_layer 0.25]

# After repair, nets with a load pin at or over 290 ps of slew at any corner, as the final stage's judge
# reads the DEF, are mended, 30 ps under the limit
set slew_reroute_ps 290

# Slew repair of the final stage: the slews are judged at these corners; the spacing rule of crossings
# is called so, has this spacing on M6 and M7, goes to so many nets a round and in all, and is given
# once no more than slew_spaced_from nets are flagged; flagged
# drivers grow to this drive; the judge reports pins from slew_report_ps on
set slew_judge_corners {SS TT FF}
set slew_spaced_rule     crossing_spaced
set slew_spaced_spacing  *2
set slew_spaced_per_round 8
set slew_spaced_most     32
set slew_spaced_from     40
set slew_driver_drive  16
set slew_repair_rounds 10
set slew_after_hold_rounds 4
# A judged round is scored by the slew over the limit, weighed this many times, and over slew_reroute_ps
set slew_limit_ps     320
set slew_limit_weight 20
set slew_report_ps     250

# Threshold voltage of the port band's input buffers after routing
# The L1 return inputs' buffers are placed as LVT (port_band_cells) and the final stage, once the wires
# are in place, changes them to this RVT twin, which has the same footprint, pins and wires. Flat timing
# of run 61 read the thinnest hold in the design on these inputs: +0.9 ps in shift mode at FF into the
# slice's rsp_first registers next to the centre, behind a buffer of 10.7 ps, and +4.6 ps in
# functional mode at SS. With RVT buffers the same wires and parasitics read +3.0 and +11.6 ps, for
# 7.4 ps less setup at SS on paths that keep 54 ps.
set port_band_final_cells {l1_rsp_data* BUFx2_ASAP7_75t_R}

# Clock ECO of the final stage at the end slices: the delay cell ahead of the rest of the tree where the
# end slices' branches split off, each end slice's own delay cell (none), and the threshold voltage twin
# that the first buffer of an end slice's branch changes to. Run 66 reached u_slice0 and u_slice3 28 to 34
# ps after the top's registers at FF, and flat hold on their L1 return inputs read -11.0 and -4.4 ps.
# Run 67 gave u_slice3 a BUFx2 SLVT of its own (+10.8 ps at FF, +18.8 ps at SS against the whole step), and
# flat hold there read -2.2 ps. Run 68 gave it the whole step: flat hold +8.5 ps, but its registers then
# saw the clock 44.2 ps before the top's at SS, over the clock check's 41.6 ps. The RVT twin of the branch's
# first buffer (BUFx12f LVT) moves u_slice3 by 3.1 ps at FF and 9.0 ps at SS on run 68's final database.
set clock_eco_rest_delay   BUFx4_ASAP7_75t_R
set clock_eco_slice_delays {u_slice0 {} u_slice3 {}}
set clock_eco_slice_heads  {u_slice3 BUFx12f_ASAP7_75t_R}

# Setup ECO of the final stage, once the cells are final: rounds of setup repair on the routed wires that
# only take buffers out, size cells and change their threshold voltage (same footprint and pins), aiming
# at this margin. Run 65 ended its slew rounds 8.5 ps short on a crossing to u_slice3 behind a chain of
# six small RVT buffers in the channel, and run 67 began its setup ECO at -25.1 ps on such a crossing.
set setup_eco_rounds    3
set setup_eco_margin_ps 10
set setup_eco_moves     {unbuffer size vt_swap}

