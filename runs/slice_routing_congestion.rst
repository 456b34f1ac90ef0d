Congestion at the foot of the middle SRAM pair
==============================================

The slice overflowed by 2,600 to 9,100 tracks at placement (runs 8 to 12), always near the foot of the
middle SRAM pair. With the clock tree in, the first global route of run 14's netlist was no better:
13,110 tracks, 14.1 % of the die over what detailed routing can fill, the worst spot at (123.1, 55.9) um.
The timing read on those routes was far worse than on the placement, -666 ps at SS against +2 ps, on
paths that end at the SRAMs' inputs::

    205.5 1023.4 ^ _122139_/Y (NAND2x1_ASAP7_75t_L)
    709.4 1732.8 ^ u_bank2.u_macro/wd_in[127] (fakeram_256x128)

Cause
-----

The congestion map (``runs/lane_slice/congestion.png``, made by ``make runs/lane_slice/congestion.png``)
showed three things: a full bar of overflow along the 2 um strip above the middle pair, a hot spot at each
foot of the pair, and upright stripes under the pair down to the south edge. The driver of bank 2's
``wd_in[127]`` stood at (52, 134) um, in the west channel, while bank 2's pins face the east channel.
Its fan-in is lane 3 (``gen_lane[3].u_lane.accumulator``), which the placer had put in the west channel,
although lane 3 writes bits 96 to 127 of every bank.

M1 to M4 are closed over the SRAMs and M5 runs upright, so a wire between the two channels can only pass
through the strip above the pair or under the SRAM band, and it leaves or enters the channel at the top or
at the foot of the pin column. We counted the SRAM pin nets with a cell on the far side of the middle:

========= ================ ========================
Bank      Pin nets         With a cell across
========= ================ ========================
0         266              31
1         266              73
2         266              157
3         266              98
========= ================ ========================

These 359 nets, and the lane nets that feed them, are the overflow. Where the router found no room, it
led them along the die's bottom edge, and those detours were the -666 ps.

Fixes
-----

Every step below was global-routed once on the same netlist after the clock tree. The share of the die
over capacity is the router's own figure (GRT-9011); the overflow of the last step counts against other
layer adjustments, so only the share compares across all rows. WNS is at SS on the global routes.

===================================================== ============= ============= ===========
Step                                                  Overflow      Die over      WNS (ps)
===================================================== ============= ============= ===========
Baseline: 6 um keep-outs, adjustment 0.25 on M2 to M5 13,110        14.1 %        -666
Pin-channel regions for the cells at the SRAM pins    not placed (GPL-0301)
Soft blockage under the middle pair                   2,179         5.8 %         -1,552
Also a routing blockage over the strip above the pair 1,079         5.1 %         -904
Also adjustments 0.5, 0.3, 0.1, 0.1; repair by rounds 4,868         3.6 %         -443
Pin strips of 4 um in place of the keep-outs          not kept      18.8 %
Keep-outs of 12 um beside the middle pair's pins      2,824         2.3 %         -250
===================================================== ============= ============= ===========

- Regions that kept each SRAM's pin cells in its own channel cannot be placed: the placer closes a region
  to every other cell, and two channels of 72 x 142 um left 272 % utilization outside them.
- Under the middle pair the placer now keeps clear (a soft blockage from the foot of the pair to the
  south edge, 6 um wider than the pair on each side), so the wires that come down the pin columns find
  free tracks there.
- M1 to M4 are closed over the 2 um strip above the middle pair. The router had filled it with crossing
  wires whose detours cost up to 1.5 ns; they now cross under the band, where repair can buffer them.
- The layer adjustments ask the router to leave half of M2 and 30 % of M3 to the cells' pins, and take
  only 10 % of M4 and M5, which carry the long wires.
- Repair on the global routes now reroutes only the nets that it touched, in two rounds, where a full
  route after repair had moved other nets onto new detours.
- Small regions beside the pin edges (4 um strips) in place of the soft keep-outs crowded the channels
  and were dropped.
- The keep-outs beside the middle pair's pin edges are 12 um wide, so the wires that run down those
  pin columns to the foot have twice the upright tracks.

Result
------

The detailed router finished the slice in 41 s on 8 threads with no violation. On extracted wires the
worst setup read -114.7 ps before repair; three rounds of repair on the routed design brought it to
+0.6 ps at SS with +12.7 ps of hold at FF. The timing on global routes (-250 ps after its own repair) was
far more pessimistic than the extracted one, so the global stage's figures only rank the steps above.

Not fixed: the cause itself. Lane 3 still stands in the west channel, and the crossing nets are long
wires with repeaters. Fencing whole lanes failed in run 7, because only registers keep their module's
name in the flat netlist.
