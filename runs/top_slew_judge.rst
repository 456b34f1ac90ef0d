Top slews judged as sign-off reads them, runs 56 to 61
======================================================

Release 1.0's top (run 55) was open at sign-off on 4 load pins over the 320 ps slew limit at SS
(rebuffer1639/A 328.5 ps, rebuffer329/A 325.1, load_slew8729/A 323.9, rebuffer3258/A 320.9). Its final
stage judged slews on the router's own extraction of the routed database, which read two of them at 193
and 192 ps and two just under its 290 ps target. These runs make the final stage judge every round as
sign-off does, and try a width rule and then a spacing rule on the crossings that stay slow. All are on
the slice of run 38 and the crossbar of run 14, from the routed database of run 55; only the final stage
ran again.

The judge
---------

``flow/slew_judge.tcl`` reads the written DEF with the technology, cell and partition LEFs in OpenROAD,
sets each via layer's resistance a cut from the platform's ``setRC.tcl`` (17.2 ohm for V1 to V3, 11.8 for
V4 and V5, 8.2 for V6 and V7), extracts with the kit's rules file, and times each corner (SS, TT, FF) and
mode (func, shift) in a process of its own, with scan_en free. It lists every load pin at or over a floor,
with its net.

On run 55's final DEF its parasitics file equals the one of the sign-off run of 2026-12-25
(``parasitics/SS.spef``) line for line but for the date line. Timed by the judge, the two give the same
slew, to 0.0 ps, on every load pin at or over 250 ps: 426 pins at SS, 344 at TT and 304 at FF in
functional mode. The 20 worst at SS, the judge on its own extraction against the judge's timer on
sign-off's parasitics, and sign-off's own report where it lists the pin:

================= ======= ============ =========
Pin               Judge   Sign-off's   Sign-off
                  ps      SPEF, ps     report ps
================= ======= ============ =========
rebuffer1639/A    328.5   328.5        328.508
rebuffer329/A     325.1   325.1        325.140
load_slew8729/A   323.9   323.9        323.863
rebuffer3258/A    320.9   320.9        320.893
load_slew8499/A   320.0   320.0
rebuffer3299/A    311.2   311.2
load_slew9473/A   310.5   310.5
load_slew9096/A   309.7   309.7
rebuffer3103/A    308.4   308.4
load_slew8435/A   306.2   306.2
load_slew8455/A   305.3   305.3
rebuffer2274/A    305.3   305.3
rebuffer6470/A    304.8   304.8
load_slew8616/A   303.9   303.9
rebuffer2207/A    303.6   303.6
load_slew8901/A   303.6   303.6
load_slew9213/A   303.4   303.4
rebuffer2299/A    302.3   302.3
load_slew9059/A   302.2   302.2
rebuffer2878/A    302.0   302.0
================= ======= ============ =========

Sign-off's report lists only the pins over the limit. The judge takes about 12 s to extract and 30 s for
the six timing runs side by side.

What the judge flags on run 55
------------------------------

72 nets have a load pin at or over 290 ps at SS (42 at TT, 22 at FF). Every one is a crossing of an inner
slice, from a driver at the edge of the centre column (x = 443 or 523 um) to a load in the channel beyond
the slice (x = 224 or 741 um), 218 to 246 um, on M6 with M7 jogs. Drivers are BUFx10 to BUFx24, all but
five BUFx12f or larger; the run is no longer than the slice. Two kinds:

- Straight runs (rebuffer1639/A, rebuffer3258/A, load_slew9465/A, rebuffer2380/A, load_slew8616/A): one
  resistor of 2,200 to 2,600 ohm for the M6 run, 50 to 53 fF, nearly all of it coupling at the far end.
- Runs that jog between M6 tracks (the other 67): 3,100 to 4,900 ohm in 60 to 100 pieces, with 20 to
  100 um of M7 and 60 to 100 vias, 53 to 62 fF.

Both kinds read 290 to 330 ps, so the class is set by a slice's width of M6 wire at the least spacing, and
not by the drivers.

The width rule
--------------

M6's width table in the LEF allows 0.032, 0.16, 0.288, 0.416 and 0.544 um. A rule of twice the least width
(0.064 um) is not in it, and the router keeps such a rule at the least width and writes it as taper
(DRT-9973): on run 55's 72 flagged nets, 14,879 um of their wire came out tapered. The next width, 0.16 um
(five times the least, at the LEF's 0.072 um spacing for that width), takes five M6 tracks.

Forecast: with the run's resistance at a fifth and its capacitance kept, the judge's timer on run 55's
parasitics gave 106.6 ps for rebuffer1639/A, 105.0 for rebuffer3258/A and 107.6 for load_slew8616/A (the
straight runs among the 20 worst); the jogging runs, whose pieces are all under 500 ohm, were left as
they were in that forecast.

Trials on run 55's routed database (the flagged nets rerouted under the rule, the rest in place):

============================ ======================================= =====================================
Nets under a 0.16 um rule    Router                                  Judge at SS
============================ ======================================= =====================================
72, M6 and M7                gave up: 14,955 violations              n/a
72, M6                       gave up: 11,199 violations              n/a
40, M6                       gave up: 6,415 violations               n/a
30, M6                       gave up: 5,130 violations               n/a
25, M6                       gave up: 3,987 violations               n/a
20, M6                       20 opens at the loads                   n/a (open nets)
10, M6                       clean, 109 um tapered                   7 pins over 320, worst 375.7 ps
============================ ======================================= =====================================

In the final stage:

===== =================================================================== =====================================
Run   Loop                                                                Result (judge, SS)
===== =================================================================== =====================================
56    every flagged net rerouted each round, the 6 worst crossings a      18 nets under the rule, 9 held;
      round under the width rule (18 in all), every round kept            60 pins over 320, worst 469.5 ps
57    as 56, but a round is kept only if the judge reads it better        rounds under the rule left 6 to 16
                                                                          routing violations and were kept
                                                                          anyway; stopped (two runs wrote its
                                                                          folder)
58    rounds that mend (drivers, moves, reroutes) and rounds that widen   every widening round left 1 to 13
      (up to 4 nets) in turn, each kept only if it routes clean and the   routing violations and was taken
      judge's score falls                                                 back; 5 pins over 320 at SS (worst
                                                                          364.7), 19 nets at or over 290
===== =================================================================== =====================================

Where the rule held, it worked: in run 57, 17 of the 24 nets that got it fell from 327 to 365 ps to under
270 ps. But the 0.16 um wire leaves rect-only and right-way-on-grid violations on M6 where it meets its
tapered ends and vias, in 13 of the 14 rounds that tried it, so no layout with it could be kept.

The spacing rule on a few nets
------------------------------

Nine tenths of a crossing's capacitance is coupling, most of it to the wires beside it on M6. The earlier
spacing trials (``top_slew_repair.rst``) gave a rule to 1,528 nets and failed for room; they also let the
nets leave M6, and on run 55 a spacing rule of twice the least on M6 and M7 for the 72 flagged nets without
a layer range sent 13 of them onto M4 (worst 530.4 ps). On run 58's routed database, the 8 worst crossings
under a rule of twice the least spacing on M6 and M7, held to M6 and M7 and routed first:

Forecast: with each net's coupling at 0.6 of its value (three times the gap to the next wire on M6 takes
lateral coupling to about 0.4, and about a third of the coupling is to the layers above and below) and its
resistance kept.

=========== ========= ========= ==========
Net         Run 58    Forecast  Trial
=========== ========= ========= ==========
net8492     364.7     245.9     under 250
net3937     333.1     227.2     253.8
net3687     327.4     222.3     under 250
net8708     327.3     233.7     264.0
net2070     321.8     219.6     under 250
net3583     319.9     218.8     304.3
net9447     313.2     211.4     286.7
net9501     311.8     213.6     under 250
=========== ========= ========= ==========

The router left no violation and kept the rule on all but 22 um of their wire. Two nets detoured (M7 went
from 61 and 42 um to 113 and 102 um) and came out worse than the forecast, and neighbours pushed aside rose:
the worst pin of the layout became load_slew8499/A at 319.4 ps, none over 320 at any corner, 23 nets at or
over 290. With the rule on M6 alone for the 5 worst, two of them detoured further (396.7 and 380.4 ps); with
three times the spacing on the 8 worst, two neighbours rose over 320 (335.1 ps).

The final stage
---------------

The kept flow judges each round, mends, and gives the spacing rule of twice the least spacing on M6 and M7 to
the worst crossings once no more than 40 nets are flagged, up to 8 a round. Every round is a trial, kept
only if the router leaves no violation and the judge's score falls (the slew over 320 ps summed over the
nets, weighed 20 times, plus the slew over 290 ps summed over the nets).

===== =================================================================== =====================================
Run   Loop                                                                Result (judge, SS)
===== =================================================================== =====================================
59    mend and space in turn from the first round, the spacing round      stopped after 5 rounds: spacing
      judged on its own                                                   rounds on 188 to 199 flagged nets
                                                                          spent the rule on nets that mending
                                                                          mends
60    spacing once 40 nets or fewer are flagged, judged on its own        stopped after 5 rounds: the spacing
                                                                          round brought its 8 nets from 304 to
                                                                          369 ps down to under 290, but pushed
                                                                          neighbours to 398.6 ps, and was taken
                                                                          back
61    as 60, and a spacing round mends the nets that it pushed over 290   0 pins over 320 at any corner; worst
      ps before it is judged                                              307.6 ps at SS, 5 nets at or over
                                                                          290 ps (3 at TT, 2 at FF)
===== =================================================================== =====================================

Run 61's rounds (``final.log``; score, worst pin and nets at or over 290 ps after each kept round):

=============== ======= ======= ========= ====== ============================================================
Round           Kind    Kept    Score     Worst  Nets
=============== ======= ======= ========= ====== ============================================================
before          ..      ..      363,737   562.4  520
loop.1          mend    yes     25,936    365.1  184
loop.2          mend    yes     4,297     361.5  61
loop.3          mend    yes     2,402     368.8  30
loop.4          space   yes     1,436     373.7  15; 8 nets spaced
loop.5          mend    yes     1,325     347.4  13
loop.6          space   no      3,257     348.8  37
loop.7          mend    yes     120       310.9  10
loop.8          space   no      2,030     369.0  15
loop.9          mend    yes     59        309.0  8
loop.10         space   no      180       322.4  9
after_hold.1    mend    yes     37        307.6  5
after_hold.3    mend    no      155       324.4  6
=============== ======= ======= ========= ====== ============================================================

The 8 spaced nets, from their figures after loop.3 to the final DEF (run 58's forecast, on the same nets
of a similar layout, in brackets where it had them): net8492 368.8 to 272.9 ps (245.9), net3687 336.4 to
under 250 (222.3), net9835 335.4 to under 250, net8708 332.7 to under 250 (233.7), net3937 325.8 to under
250 (227.2), net3583 317.9 to under 250 (218.8), net2070 315.8 to under 250 (219.6), net1452 304.0 to under
250. The DEF gives each the rule with no tapered wire on M6 or M7 (``ndr_held.rpt``: held on 8 of 8). The
router's log agrees: after every kept round it writes 6 um of non-default-rule wire as taper, the same 6 um
as before the first round, which belong to the clock tree's own rule, and it names no place where the
spacing rule was not kept (DRT-9920 appears only in rounds that were taken back).

The final stage's own reports for run 61: setup +16.7 ps at SS, hold +11.4 ps at FF (run 55: +16.7 and
+11.8), no routing violation, SLVT 23.3 % (run 55: 23.3 %). The slew loop and its judges took about 20 of
the stage's 28 minutes. Legalising the grown drivers of loop.1 moved two cells 3.8 um (DPL-9537); the flow
check notes it, since setup and hold after it pass.
