Routing the top on the routed partitions
========================================

The top is placed, clock-tree-built and routed on the partitions' LEF and Liberty views, each written from
the routed partition in a session of its own and from an SDC without the driving cell. Its routes reach
M7, and the wires over the slices run on M6 and M7.

Wires along the die's edges
---------------------------

The first routed top met setup (+0.7 ps at SS after repair) but left about 75 pins over the 320 ps slew
limit. The worst were wires from the channels to the centre column that ran the length of a slice inside
the 2 um die margin below it::

    load_slew6131 BUFx2_ASAP7_75t_R at (519.9, 4.1), driven by BUFx24_ASAP7_75t_SL at (745.4, 3.0)
    load_slew6131/A    320.0  421.4  -101.4 (VIOLATED)

Under and above the slices only the die margin is free of the slices' obstructions, and there M2 to M4 are
thin. The floorplan now closes M2, M3 and M4 in both margins along every slice. M5 stays open, because the
L1 wires run straight down on it to the slices' pins. Those long wires then cross the slices on M6 and M7.

We also tried a rule of double width and spacing on M6 and M7 for all 1,528 nets longer than 180 um. The
router then ended with 738 violations after 27 minutes, against none in 12 s, so that rule was dropped.

=============================== ================= =================
Figure (exec_cluster)           Margins open      Margins closed
=============================== ================= =================
Setup slack, SS (ps)            +0.7              +37.2
Hold slack, FF (ps)             +1.6              +0.7
Pins over the slew limit        about 75          9
Router violations               0                 0
=============================== ================= =================

The nine that are left are wires from the west channel to the crossbar's M6 pins for slice 0, which cross
slice 1 in the band where slice 0's own crossbar buses already fill M6. One of them runs 220 um on M6 and
209 um on M7 and reaches 402 ps. They are open.

Clock balance across the boundaries
-----------------------------------

The tree builder balances the partitions' clock pins against the clock tree paths in their timing views.
Against the mean arrival at the top's own registers, a partition's registers stand at its pin's arrival
plus the middle of the view's clock tree path (slice 300 ps at SS and 198 ps at FF, crossbar 108 and
69 ps), from ``build/exec_cluster/final/clock.rpt``:

============ =================== ===================
Partition    SS (ps)             FF (ps)
============ =================== ===================
u_slice0     -28.6               +19.8
u_slice1     -18.2               +9.8
u_slice2     -15.8               +15.3
u_slice3     -32.6               +17.1
u_xbar       -7.4                -0.1
============ =================== ===================

The crossbar is balanced. The slices are early at SS and late at FF. The top's branches to them are long
wires, whose delay changes little between the corners, while the slices' own trees are mostly cells, which
fits that pattern. A delay on the slices' branches would bring SS closer and push FF further. The top's own port registers
are within 4 ps of its mean at both corners, so the spread is all at the boundary.

L1 inputs into the slices
-------------------------

The worst hold at the top is on the L1 return data, from the top's ports straight into the slices
(``l1_rsp_data[64]`` into ``u_slice0``, +0.7 ps at FF). These wires carry no buffer, so only the slice can
add delay. We gave the slice's hold repair an extra margin on ``l1_rsp_*`` alone, through an earlier
minimum input delay that only the repair session saw, and built the slice and the top again:

=============================== ============ ============ ============
Figure                          No margin    20 ps        40 ps
=============================== ============ ============ ============
Slice hold buffers (clock)      4,280        4,433        4,645
Slice setup / hold (ps)         +0.6 / +12.7 +4.4 / +8.2  +7.5 / +8.2
Top setup, SS (ps)              +37.2        +41.6        -27.5
Top hold, FF (ps)               +0.7         +2.3         -79.1
Top pins over the slew limit    9            552          741
=============================== ============ ============ ============

With 20 ps the routed repair at the top undid its only round, because mending the slews cost 5 ps of
hold on these paths, so the slews stayed. With 40 ps the top's tree builder no longer balanced the slices
(a tree skew of 127 ps against 9 ps), and the slices were clocked about 90 ps late. A skew limit of 80 ps
in place of 30 did not change that (141 ps, with the slices at depth 3 of the tree against 4 before). Both were dropped, and the flow stays at run 14's settings.

The Makefile made only the top's floorplan depend on the partitions' views, so the later stages of the
top did not follow a new Liberty view. Every stage of the top now depends on the LEF and all three views.

Not checked: the balance in flat timing with both levels' parasitics, and the slices at their own
positions (the views are of one abstract).
