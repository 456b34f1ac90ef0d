Static IR drop at the top: a VDD strap in the channel east of the crossbar, runs 63 and 64
==========================================================================================

Release 1.0's top dropped 0.82 % on VDD at its worst node (5.70 mV in a whole sign-off run of run 55),
releases 1.1 and 1.2 0.88 % (6.14 mV, run 62), and 1.55 % with the crossbar's own drop against 1.49 %.
The node is the same in all of them: the VDD pin of ``clkbuf_2_1__f_clk`` (BUFx12f LVT, x 517.1 to
518.1 um, row y 58.32), a buffer of the top's clock tree in the channel between the crossbar and the third
slice. The slew repair of release 1.1 grew and moved crossing drivers in the same channel (four of them
from BUFx12f to BUFx16f), and the two sign-off runs' node voltages rise most there (up to 1.3 mV).

Cause
-----

Sign-off's drop analysis feeds the grid at its M7 straps. The channel's rows run from x 515.7 um (the
crossbar's halo) to 523.6 um (the slice's), and only one M5 strap of each supply stands over them with
via stacks to the rails, at x 520.926 um for VDD: the regular strap west of it, at x 515.526 um, stands over
the halo, where the rows have ended. In run 62's sign-off the VDD rail under the buffer reads 2.4 mV at the
stack and rises steadily westwards to 5.7 mV under the buffer, 3.4 um away; west of the buffer, where only
fillers stand, it is flat. The current of the channel's cells thus flows along up to 5 um of M1 and M2 rail,
and the drop is the rail's resistance, not the grid's.

The change
----------

The top's final stage adds an M5 VDD strap in the channel once the layout is routed (``grid_patches`` in
the top's settings, ``patch_grid`` in the final stage): 0.12 um wide, at x 518.274 um, from the M6 VDD strap
at y 46.28 um to the one at 67.88 um, with the grid's own M5-M6 vias to the three M6 straps that it crosses
and the grid's own M2-M5 via stacks to the VDD rails under it. The signal nets with a wire or via within
0.05 um of the new shapes lose their wires and are routed again, and the last slew rounds then judge the
layout. Clock wires stay where they are: a rail whose stack would come within 0.05 um of one is left out,
and a strap that would is an error. It is drawn after routing rather than in the grid stage, so that the
placement and the rest of the routing stay as they were signed off.

Trial on run 62's sign-off layout
---------------------------------

Before the flow was changed, a strap at x 518.226 um with stacks on all 41 rails was drawn into the
database that run 62's sign-off run had read (no wire moved), and that run's own drop analysis script was
run again on it. VDD's worst drop fell from 6.14 mV (0.88 %) to 3.98 mV (0.57 %), and the worst node
moved to a supply pin of u_slice0 (x 108.2, y 93.9 um), which the patch does not touch; the buffer's node
read 2.48 mV, and no node of the channel more than 2.74 mV.

Run 63 (taken back)
-------------------

The final stage with that strap (x 518.226 um, every net in the way routed again, clock nets too) routed
85 nets again with no violation, and its slews, setup (+16.7 ps) and area were as run 62's. But one of the
85 was ``clknet_2_1__f_clk``, the 244 um branch from the buffer under the strap to the leaf buffer
between the third and fourth slices: routed again, it brought u_slice3's clock pin 19 ps later at SS
(-306.1 to -287.2 ps from the top registers' mean) and 17 ps later at FF, and the top's hold fell from
+14.4 to +12.0 ps. Since the slices' clocks are balanced against the top's registers through such
branches, the stage was changed to leave clock wires in place.

Run 64
------

Run 64 is the final stage of commit ``288c77d`` on run 61's routed database (slice run 38, crossbar run
14). The strap at x 518.274 um clears the long clock branch; the stack of one rail (y 62.91 um) would touch
the leaf net ``clknet_leaf_115_clk`` and is left out, so the strap joins 3 M6 straps and 40 of 41 rails.
80 signal nets were routed again and the router left no violation. The flow's own figures against run
62: setup +16.7 ps and hold +14.4 ps (both as run 62), the clock report the same within 0.1 ps, the slews
of the final DEF the same (worst load pin 307.6 ps at SS; one more pin at TT over 250 ps), the spacing
rule's report unchanged, and the power grid check connected on both supplies.

A whole sign-off run of run 64 in the repository's build folder (``signoff run signoff/exec_cluster.toml
-j 4``, 2026-12-25 23:00 to 23:51 UTC) read SIGNOFF PASS with 30 checks passing: setup +23.9 ps and hold
+14.3 ps as for run 62, drc and lvs passing on the new strap, and a worst static drop of 3.98 mV (0.57 %)
on VDD and 3.97 mV (0.57 %) on VSS, against 6.14 mV (0.88 %) and 3.97 mV for run 62. The worst VDD node is
now a supply pin of u_slice0 (x 108.2, y 93.9 um); the clock buffer's node reads 2.48 mV, and no node
of the channel more than 2.74 mV.


Release 1.3
-----------

``make signoff`` with ``--record`` from a fresh clone of ``288c77d`` (``make_signoff.txt``) rebuilt run 64
byte for byte (its final DEF equal to the one above) and passed all 13 items. Against release 1.2 (run 62):

========================================= ============== ============== =================================
Figure                                    Release 1.2    Release 1.3    Note
========================================= ============== ============== =================================
Worst static drop, VDD                    0.88 %         0.57 %         3.98 mV, a supply pin of u_slice0
Worst static drop, VSS                    0.57 %         0.57 %
IR split (top and crossbar)               1.549 %        1.241 %        ``make check-ir-split``
Top setup, SS                             +23.9 ps       +23.9 ps
Top hold                                  +14.3 ps       +14.3 ps
Clock check, worst boundary skew          26.5 ps        26.5 ps        of 41.6 ps
Flat setup, func SS                       +0.1 ps        +0.1 ps        inside a slice (SRAM path)
Flat hold, func SS                        +11.6 ps       +12.6 ps
Flat hold, func FF                        +5.9 ps        +5.9 ps
Flat hold, shift FF                       +3.0 ps        +2.5 ps        release 1.0: +1.3 ps
========================================= ============== ============== =================================

The flat hold in shift mode at FF is on the same path as in release 1.2 (``l1_rsp_data[127]`` through its
RVT band buffer into u_slice0's ``rsp_first[127]``, every cell delay the same). Flat timing counts the
input's delay from the mean clock arrival of the registers, and that mean came 0.6 ps earlier, while the
capturing register's clock came 0.1 ps earlier: 0.5 ps less slack. No clock wire moved; the arrivals were
not traced further, and the likely cause, not checked, is the rerouted nets' coupling to the clock wires
beside them in the channel.
