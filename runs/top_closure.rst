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

Port band, clock balance and slews (runs 37 to 46)
--------------------------------------------------

Run 36 left the top open on 1,536 L1 ports without a buffer, 3 pins over the slew limit, 3 ps of L1
hold at FF, and, in our own checks, a boundary skew of 59 ps at SS. Runs 37 and 38 are the slice, runs 39
to 45 the top in scratch copies of the repository on the slice of run 38, and run 46 the top of the
repository that had the whole sign-off runs below.

Port band
~~~~~~~~~

The slices stand 2.016 um above the die's south edge, and their 1 um halo had cut the rows there. The
three rows at 1.08, 1.35 and 1.62 um now run the core's width again, with a tap every 25 um under the
slices, and form the port band. At 384 ports a slice and 0.27 um a buffer the band needs 104 um of the
645 um that its rows offer under each slice, so every buffer fits at its port's x or at most four sites
beside it, and all of them landed in the first row. The repair stage places the buffers by script, fixes
them and keeps their two nets as they are. The band and the channels' rows up to 4.86 um are an
exclusive region that only the band's buffers and taps join. The M5 straps that the grid had drawn down
to the die edge under the slices stood on the L1 ports and made the pin placer move 42 of them off their
slice pins' x, so the grid now clears every supply shape in the band under a slice, and the band's rails
are fed from the channels.

The wiring of the band took five tries:

===== =================================================== ============================================
Run   Band wiring                                         Result
===== =================================================== ============================================
39    capacity cut of 90 % on M2, M4 and M6 under the     overflow of 14,931 tracks, nearly all the
      slices at global route                              band's own short jogs; setup -168.8 ps at
                                                          global route, stopped there
40    open                                                519 wire pieces along the band over 5 um,
                                                          the longest 146 um on M2
41    M2, M4 and M6 closed but for 0.2 um round each      the openings merged, so the band stayed open;
      buffer                                              the final stage stopped on 148 shorts
42    M2 closed row by row but for each buffer            floorplan check passes on M2; 888 pieces on
                                                          M4 and M6 along the band; setup +39.5 ps at
                                                          sign-off, 19 slew pins
43    M2, M4 and M6 closed but for each buffer and pin    200 to 211 nets over 290 ps of slew after
                                                          eight reroute rounds, setup -18.1 ps
45    M2 and M4 closed, M6 open                           setup -25.3 ps at sign-off on 11 paths from
                                                          slice 0 to the crossbar, 15 slew pins
46    M2 closed row by row (as 42)                        setup +39.5 ps and hold +4.7 ps at sign-off,
                                                          20 slew pins
===== =================================================== ============================================

M4 under the slices is the only layer below M6 that crosses a slice, so closing it there takes about 42
tracks from each slice's crossing buses, and M6 is where they run. We close only M2, the band's own
layer, which is where the crossing buses' repair buffers had wired them in runs 27 to 31, and the
floorplan check holds M2. M4 and M6 below the slices stay crossing tracks as they are over the slices.
The check was seen to fail on run 36 (1,536 ports without their buffer) and on run 40 (519 pieces
along the band).

Slice budgets
~~~~~~~~~~~~~

Measured at the top's clock stage, a port buffer (BUFx2, LVT for the inputs and SLVT for the outputs)
takes 19 to 20 ps at SS with its wire, so the slice's L1 maximum stays at the top's 375 ps plus 20.
At FF the buffer adds 10 ps, while the slices at the ends of the strip, whose clock wire crosses the next
slice, are clocked up to 30 ps after the top's registers. The slice's L1 return pins therefore take
returning data up to 20 ps before the slice's mean clock (a minimum input delay of -20 ps in both modes),
and the slice was closed again (run 38: +2.6 ps setup and +8.2 ps hold in the flow, whole sign-off PASS).
Run 37 was the slice with only the scan enable change below and was not signed off.

Clock balance
~~~~~~~~~~~~~

The four delay buffers ahead of the top's registers are gone. We measured where the slices' lateness came
from on run 36:

=============================================== ================ ================
Part of the slices' lateness (ps)               SS               FF
=============================================== ================ ================
Tree builder short of its own target            +78 to +88       +75 to +107
View's longest clock path against its middle    -29              -22
View's middle against the slice timed flat      -9 to -10        -8 to -9
Top's routed wire and slew against estimate     +1 to +10        -3 to +5
Total                                           +48 to +58       +50 to +73
=============================================== ================ ================

The tree builder aims a partition's clock pin at the SS view's longest clock tree path and moves in steps
of about 120 ps, and with a 30 ps skew limit it stopped one step short. The lateness came out alike at both
corners only because the slices' own trees and the top's buffers shrink by about the same amount from SS
to FF. The end slices differ: their pin hangs on a 230 um wire across the next slice whose 47 ps do not
shrink at FF, so they are 20 ps later there than the middle slices.

The clock stage now takes each partition's registers at its pin plus the middle of its view's clock paths
at that corner, and puts BUFx4 delay buffers ahead of the top's register branch or ahead of a slice's
clock pin, one at a time, for as long as the widest spread of the mean arrivals (top, crossbar and each
slice, over SS and FF) shrinks. Run 46 took one buffer, ahead of u_slice1, for an estimated spread of
24.7 ps. Twice the width on the end slices' clock wire (run 40) looked like a cure in the estimate, but
the router drew the wire at the layers' least width (every piece TAPER), the end slices came out 50 ps
late at FF and the L1 hold missed by 21.4 ps, so it was dropped.

Slews
~~~~~

Sign-off's timer and ours agree to 0.1 ps on the same parasitics. The three pins of run 36 fall into two
classes:

============================= ========== ========== ===================================================
Pin (run 36)                  Sign-off   Flow       Cause
============================= ========== ========== ===================================================
rebuffer241/A, rebuffer243/A  376, 372   209, 201   sign-off's extraction keeps a straight run of 220 um
                                                    as one resistor with all of its coupling (52 of 59 fF)
                                                    at the far end; ours spreads it along the run
load_slew7847/A               394        221        a net of the scan enable's tree, which case analysis
                                                    holds constant: our timer gives its driver no slew
============================= ========== ========== ===================================================

The scan enable's tree is now repaired, and slews are judged in the final stage's reroute, with the enable
free. Run 44 also gave M6 and M7 a reserve of 0.1 in place of 0.25 and ran a slew repair on the routed
wires: the nets over 290 ps fell from 415 only to 33, and the repair added 2,219 buffers, so both were
dropped. For the first class we tried twice the width and spacing on every net with a straight run of 150 um
or more (runs 40 and 41): the router kept the least width and wound the nets round their neighbours,
which raised the nets over 290 ps from about 185 to 498 and 712, so it was dropped. That class is not
repaired by the flow; see the open items below.

Supply of the port band
~~~~~~~~~~~~~~~~~~~~~~~

Run 46's whole sign-off run passed setup (+39.5 ps) and hold (+4.7 ps) but failed the static drop: 10.6 %
on VDD and 11.2 % on VSS at output7397, a band buffer 5 um from the die's west edge. Under slice 0 and
slice 3 the band's rails were fed from one channel only, over 212 um of M1 and M2 rail. Run 47 keeps the
M5 straps under the slices that stay 0.08 um clear of every L1 port (about four in ten) and runs an M6
pair along the band, 0.12 um above the core's edge, which the M7 straps feed and which feeds those M5
straps. Whole drop at the top then 0.81 % on VDD and 0.57 % on VSS; the band's own signals still route,
and run 47 came out with setup +23.8 ps, hold +12.5 ps and 9 slew pins at sign-off.

====================================== ============ ============ ============
Figure (sign-off)                      Run 36       Run 46       Run 47
====================================== ============ ============ ============
L1 ports without a buffer              1,536        0            0
Setup at SS (ps)                       +16.2        +39.5        +23.8
Hold at FF (ps)                        -3.0         +4.7         +12.5
Pins over the slew limit at SS         3            20           9
Static drop VDD / VSS (%)              0.74 / 0.57  10.6 / 11.2  0.81 / 0.57
Boundary skew, own check (ps)          59.1 (SS)    31.2 (FF)    26.2 (SS)
====================================== ============ ============ ============

What stays open
~~~~~~~~~~~~~~~

The 9 slew pins of run 47 are in ``signoff/pending`` by class. Two nets of about 265 um are driven by a
BUFx2 (rebuffer324, rebuffer291) that the routed repair left behind; the final stage judges their slew
correctly with the scan enable free, but its only remedy is a reroute, which cannot mend a weak driver.
Four wires of 280 to 370 um run from the channels to the centre column where the crossing buses crowd M6
near the die's south edge, and eight reroute rounds leave them longer than straight. One straight run
across a slice (rebuffer1639/A, 219 um) reads 204 ps in our extraction and 343 ps in sign-off's. A sizing
step in the reroute loop for the first class, and a lumped reading of long straight runs for the third,
are the next changes; neither was tried.
