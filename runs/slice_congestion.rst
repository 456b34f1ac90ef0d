Congestion under the SRAM band
==============================

Run 8 placed the slice with the placer's target density at 0.70 and met timing (+1.3 ps), but the global
route overflowed by 13,838 tracks, with 15.1 % of the die over capacity. The crowding was at the foot of
the middle SRAM pair, where the wires from the eastern channel turn south and west. The worst spot, at
(122.0, 54.7) um, asked for 147 % of what detailed routing can fill.

Density
-------

We placed the same netlist at two lower targets (runs 9 and 10):

========================= ============ ============= ============
Figure                    0.70 (run 8) 0.66 (run 10) 0.62 (run 9)
========================= ============ ============= ============
WNS (ps)                  +1.3         +13.3         +16.7
TNS (ps)                  0            0             0
Overflow (tracks)         13,838       2,607         6,652
Die over capacity         15.1 %       6.9 %         12.1 %
========================= ============ ============= ============

The slice now places at 0.66. Each setting was drawn once, so the ranking of 0.62 and 0.66 is not
settled; 0.70 was worst on both counts.

Keep-out under the band
-----------------------

Run 11, on the next netlist at 0.66, still overflowed by 9,113 tracks at the same spot. A 5 um keep-out
under the SRAMs in place of 2 um, meant as a lane for those wires, made it worse on the same netlist
(run 12): 14,922 tracks, 15.3 % of the die over capacity and +7.8 ps, against 9,113, 13.2 % and
+14.1 ps. The keep-out stays at 2 um.

The overflow of 2,600 to 9,100 tracks before the clock tree is left open. It has moved by several
thousand tracks from one netlist to the next, and detailed routing has not been tried.
