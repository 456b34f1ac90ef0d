A routing gap between the middle SRAMs
======================================

The first global route of the 215 um slice (run 3) overflowed by 2,491 tracks, with its worst spot over
the top of the middle SRAM pair, at (91.2, 142.5) um, where the wires asked for 136 % of what detailed
routing can fill. These are the M2 and M4 rows of the router's report::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M2              585919        230979           39.42%             5 /  0 / 1080
    M4              673464        389228           57.79%             4 /  0 / 1287

Banks 1 and 2 stand back to back, and M1 to M4 are blocked over them, so wires between the two channels
can only pass along the 2 um die margin above the SRAMs or under the SRAM band. We tried a 20 um gap
between banks 1 and 2 as a passage, and placed one netlist with and without it (runs 4 and 5):

========================= ================ ================
Figure                    Back to back     20 um gap
========================= ================ ================
WNS (ps)                  -6.4             -12.4
TNS (ps)                  -355             -808
Overflow (tracks)         3,398            17,538
========================= ================ ================

The gap made things worse. It narrows both channels by 10 um, fills with logic itself, and moves the
crowding to the foot of bank 2, at (133.4, 55.9) um, with 19.5 % of the die over capacity against 9.0 %
without it.

The SRAMs stay back to back. The remaining overflow of about 3,400 tracks is left to the global router
with the clock tree in place, and is not yet checked against detailed routing.
