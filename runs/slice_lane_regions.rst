Lane columns as placement regions
=================================

The plan puts the four lanes in the south half of the slice in four columns, each above its thread's L1
pins. Run 6 left that to the placer, and the lanes' registers did not come out in columns: lanes 1 and 3
went north into the two SRAM channels, next to the banks that feed them, and lanes 0 and 2 stayed south.

We tried fencing each lane into its column (run 7). Only registers keep their module's name in the flat
netlist, so the regions could hold 1,665 registers of each lane and none of its logic. The placer then
pulled the lanes' logic after the registers and crowded the south half. After global routing 56.3 % of
the die was over capacity, and the worst spot asked for more than 20 times what detailed routing can
fill.

Both runs placed the same netlist:

========================= ================ ================
Figure                    Free (run 6)     Regions (run 7)
========================= ================ ================
WNS (ps)                  -6.4             -191.9
TNS (ps)                  -271             -23,541
Overflow (tracks)         3,358            388,343
========================= ================ ================

The lanes stay free, and the placer keeps each one near its banks. The L1 pins keep the thread order of
the plan, which costs little, as the L1 paths had 20 ps or more to spare in run 6.
