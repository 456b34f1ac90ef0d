Top closure: IR drop, long wires and the L1 hold
================================================

Runs 22 to 36 worked on the top's failures in its first whole sign-off run (run 14 layout): static IR
drop over the top's share, pins over the slew limit, hold on the L1 return inputs and the unbuffered L1
ports. Runs 23, 24 and 27 to 35 were built in a scratch copy on the partitions of run 14, whose final
DEF and GDS are byte for byte those of the partitions' signed-off runs. Their figures are the flow's
final reports unless a sign-off run is named.

IR drop
-------

Sign-off draws each partition's current at the centre of each of its supply pin shapes. A slice's VDD
pins are 39 M5 stripes 0.12 um wide over its whole height, with a short end piece at the north edge and,
on 15 of them, at the south edge, so each pin draws its current at its middle and its ends. The top's
M6 straps crossed the pins every 10.8 um, and the nearest via stood up to 4.5 um of thin M5 away from
those points (about 4 ohm an um). Of the 10.9 mV at the slices, some 7.5 mV lay in these M5 stubs and
the single-row V5 vias. The crossbar draws its current at the middle of its ten M6 pins, which lay
5.2 um from the nearest M7 strap; at the crossbar's own-bench power (15.4 mW against the 5.6 mW that
the first top run counted) that would have been about 1.3 %.

One more M6 pair now crosses the slices' pins near their middles (y = 74.9 and 75.2 um) and one near
their north ends (147.4 and 147.8 um), and a VDD strap runs at 2.3 um near their south ends; the
grid generator drops its VSS partner beside the regular strap at 3.08 um. One M7 pair runs over the
crossbar's middle (x = 483.0 and 483.7 um). They take about 1.4 % of the M6 tracks over the slices.

============================ ================ ================
Static drop at the top       Run 14           Run 25
============================ ================ ================
VDD                          1.551 %          0.574 %
VSS                          1.657 %          0.572 %
============================ ================ ================

Both figures are from whole sign-off runs, and run 25 counted the crossbar at 15.4 mW.

Long wires over the slew limit
------------------------------

The 12 pins over the limit in run 14 sat on wires from the channels to the crossbar across an inner
slice. The worst, 397 ps at SS, was 429 um long for 242 um between its ends, a staircase of short M6
and M7 pieces round its neighbours. Routed again on its own with the rest of the wiring in place, such
a wire comes out nearly straight. The final stage now does this after the routed repair, for every net
with a load over 290 ps at SS, in up to eight rounds. In run 25 that took 185 nets, then 2, then none,
and sign-off found no pin over the limit. A double-width rule for these nets did nothing, since the
router kept the layers' least width where the cuts below could not follow.

L1 hold and the tree
--------------------

The L1 ports reach the slices' pins with no cell of the top, so the hold of the returning data depends
only on when the top's tree clocks the slices' registers against its own. The tree builder balances the
top's registers with the crossbar, and the slices only as far as placement lets it. A few straps more
were enough to move it: with the IR straps the top's registers at FF came 60 ps earlier, and the
slices' registers 50 to 75 ps late against them.

======================================= ============ ============ ============ ============
Figure                                  Run 14       Run 25       Run 33       Run 35
======================================= ============ ============ ============ ============
IR straps                               no           yes          no           yes
Buffers ahead of the registers' branch  0            0            0            4
Top registers, mean arrival at FF (ps)  301          257          314          298
u_slice0 clock pin against it (ps)      -178         -130         -173         -185
L1 hold at FF, sign-off (ps)            -12.8        -56.2        not run      -3.0
Setup at SS, sign-off (ps)              +34.6        +42.3        not run      not read
Boundary skew, worst (ps, limit 41.6)   35.5         74.3         not run      not run
======================================= ============ ============ ============ ============

The clock stage now finds the branch that holds all of the top's registers and no slice, and puts
buffers ahead of it one at a time for as long as the worse of two hold slacks grows: into the slices'
L1 return pins and at the L1 request ports. The second pulls the other way, since the requests leave
the slices straight for the ports. In run 35 the fourth buffer was the last that helped (-6.6 ps
estimated, against -11.8 ps with five), and sign-off's slack and electrical checks read -3.0 ps of hold at
FF on 17 endpoints, with 3 pins over the slew limit after four reroute rounds. A first version that
aimed only at the return pins (run 24) put in seven buffers and broke hold at the request ports by
77 ps at SS.

Run 36 is that flow in the repository, with up to eight reroute rounds, and gave run 35's layout after
five rounds. Its whole sign-off run reads hold -3.0 ps at FF on 17 endpoints, setup +16.2 ps, static
drop 0.74 %, and 3 pins over the slew limit (worst 394 ps) on straight wires of 220 to 315 um that the
flow's own timing of the same parasitics reads under 290 ps, so the reroute never picked them. Flat
timing across both levels reads hold -14.0 ps at FF and setup +4.0 ps. The own clock check passes at
FF (24.1 ps at most) but fails at SS, at 48.7 to 59.1 ps against 41.6: the four buffers add about
53 ps at FF and about 100 ps at SS, while the slices' lateness they offset is much the same at both
corners.

Tried and dropped
-----------------

- Larger hold budgets on the slice's L1 return pins, 80 ps (run 22) and 30 ps (run 26), in the slice's
  constraints. Both were stopped at the slice's global route, at -195 and -168 ps of setup, before we
  saw that the signed-off slice also reads -250 ps there and closes at +0.6 ps after the routed repair.
  They were not carried to the end.
- The port buffers of the earlier trials (``top_port_buffers``) with the reroute: runs 27 to 31 mended
  the L1 hold (+14 to +15 ps at FF) but left setup at -10.7 to +2.9 ps and 7 to 18 pins over the slew
  limit. Repair buffers in the channels' rows at the margin's height wired the crossing buses along
  the margin on M2 for up to 177 um. Capacity cuts in the margin's global routing did not keep them
  out, and hard M2 and M4 fences across it left 115 router violations (run 29).

Not done
--------

The 1,536 L1 ports still have no buffer at the top, which sign-off's electrical check fails, and the
L1 return hold stays a few ps short. Both need cells between the ports and the slices' pins, which
the 2 um margin does not hold without the crossing buses' repair buffers spilling into it. The figures
of run 36, the flow of this record, are in the README.
