L1 tags and the scan checks of the timing views: runs 65 to 69
==============================================================

Two changes to what the block delivers, laid out together in one new top run on the partitions of runs
38 and 14.

L1 tags
-------

A load's tag was marked outstanding when the load dispatched into the request slot, before the L1 took
the request, and the lookup accepted any response on such a tag. It also freed the tag on every
response, hit or not. An L1 that answered a tag whose request it had not yet taken therefore had its
answer written into the waiting load. The load's real answer was then dropped, and the tag could go to
the next load while the L1 still held it. The interface specification says that a response on a tag that
is not outstanding is taken and dropped, and the L1 only knows a tag from the edge that takes its request.

The L1 unit now keeps two bits per tag (commit ``c77c3ff``). *bound* is set at the load's dispatch and
picks the free tag. *outstanding* is set at the edge that takes the request. A response registers its
tag's outstanding bit at the edge that takes it, and only a hit clears either bit. Only the centre's RTL
changed, and with it the top's netlist.

The bench's new run ``early_response`` (commit ``631c6ef``) has the L1 model answer a load's tag as soon as
the request shows, then take the request two edges later. In a second part, a held answer is followed
by a load of another warp. On the RTL before the fix it fails in both variants and both simulators with 54
errors. The first is ``issue_warp_busy[0] low before the answer to its load was taken``, followed by
``load tag 0 reused while outstanding``, the early data in r6, and warp 0's answer in warp 1's r6. On the
fix it passes, as do the seven earlier runs, whose logs did not change.

Timing views
------------

Every Liberty view was written from the functional constraints less the driving cell. Their case
analysis on scan_en and the setup false path from scan_in left scan_en with no arc and scan_in with a hold
arc only. The views are now written without those lines too (commit ``dd202e4``). On the slice's SS view
of run 38, written both ways from the same database, only five pins differ:

============== =========================== ===========================
Pin            Before                      After
============== =========================== ===========================
scan_en        no arc                      setup_rising, hold_rising
scan_in[3:0]   hold_rising                 setup_rising, hold_rising
============== =========================== ===========================

The other 1,144 pins keep the same arcs and values. The crossbar's views gain the same arcs.

Runs 65 and 66
--------------

The partitions are runs 38 and 14, rebuilt byte for byte (final DEFs equal). Run 65 is the top on the
new netlist and views, through the final stage of commit ``403159a``. Global routing read +29.0 ps setup
at SS and +4.6 ps hold at FF. The final stage's slew rounds ended with no load pin at or over 290 ps. The
grid patch joined 38 of 41 rails, three being left out beside clock wires, and routed 88 nets again. The
stage ended at -8.5 ps setup at SS:

::

   u_xbar/opd3_data[31] -> u_slice3/xb_opd_data[31], SS func
   load_slew32846/Y (BUFx24 LVT, x 515.9 um)        34.9   730.0
   load_slew33148/Y (BUFx3 RVT,  x 741.3 um)       136.8   866.9   crossing of u_slice2
   load_slew33149, 33023, 33024 (BUFx3 RVT)         82.5   949.3
   load_slew32847 (BUFx5 RVT), two BUFx2 RVT       103.7  1053.0
   slack                                                    -8.5

After the crossing of u_slice2, the net passes six small buffers within 2 um of the east channel. The
routed repair had left them, and the slew rounds did not touch them. The next path kept +19.6 ps.

The final stage now ends, ahead of fill, with a setup ECO (commit ``7993397``). Each round is a trial of
setup repair on the routed wires that may only take buffers out and size cells within their threshold
voltage. It is kept only if routing leaves no violation, setup rises, hold stays at or above the routed
hold margin, and the slew judge scores no worse. On run 65's final database, aiming at 5 ps, one round
resized two cells and gave +5.4 ps. Run 66 is the final stage of that commit with an aim of 10 ps.
Its one round resized four cells (three up, one down) and was kept, for +12.7 ps.

Sign-off of run 66
------------------


``make signoff`` on run 66 (commit ``7993397``, 2026-12-26 13:38 to 14:57 UTC) passed 12 of 13 items.
``signoff run`` read SIGNOFF PASS at every level, with top setup +20.7 ps and hold +1.3 ps. The top's
hold had been +14.3 ps in release 1.3, and it now ran out on the L1 return inputs of u_slice0. The own
flat timing check failed hold at FF:

============================================ ========= =========
Path (flat timing, FF)                       func      shift
============================================ ========= =========
``l1_rsp_data[127]`` to u_slice0 rsp_first   -3.1 ps   -11.0 ps
``l1_rsp_data[511]`` to u_slice3 rsp_first   +3.5 ps   -4.4 ps
============================================ ========= =========

The clock check passed at 96 % of its limit. It showed the cause: at FF the end slices' registers were
clocked 28 to 34 ps after the top's (release 1.3: 20 to 25 ps), against 2.8 and -4.2 ps at SS. The end
slices' clock crosses the next slice on a wire whose delay hardly changes with the corner, while the rest
of the tree is cells. The slices' L1 return budget allows data 20 ps ahead of their mean clock.

Run 67
------

Run 67 is the flow of commit ``4b49460``. Its final stage adds a clock ECO ahead of the setup ECO, at the
buffer where the end slices' branches split from the rest of the tree (``clkbuf_1_0_0_clk``). A BUFx4 RVT
goes ahead of the rest (``clkbuf_2_1_0_clk``: the top's registers, the crossbar and the inner slices).
u_slice0's branch gets nothing, and u_slice3's branch gets a BUFx2 SLVT. u_slice3's paths from the
crossbar kept only 12.7 ps of setup, so it takes a smaller step.

Trials on run 66's final database, timed by the flow, gave these changes against it:

===================================== ================== ====================== =========================
Trial                                 L1 hold, FF        Crossbar to u_slice3,  Rest later by
                                      (u_slice0, 3)      setup SS
===================================== ================== ====================== =========================
SLVT for the end slices' 4 buffers    +5.0, +4.7         -12.3                  0
BUFx4 LVT ahead of the rest           +13.5, +13.3       -25.9                  14.1 FF, 24.3 SS
BUFx4 RVT ahead of the rest, BUFx4    +16.6, -0.6        -8.5                   16.7 FF, 31.8 SS
LVT ahead of u_slice3
BUFx4 LVT ahead of the rest, BUFx2    +13.6, +1.1        -7.4                   13.4 FF, 23.2 SS
SLVT ahead of u_slice3
===================================== ================== ====================== =========================

Run 67 pairs the RVT cell ahead of the rest with the SLVT one ahead of u_slice3, which were not tried
together. Each cell change on u_slice0's own path moved it by at most 5 ps at FF. The ECO's nets were routed
with no violation. After it the flow read -25.1 ps of setup, and one round of the setup ECO resized nine
cells (seven up, two down) for +11.4 ps. In the flow's clock report the top's registers moved from
279.4 to 296.1 ps at FF, u_slice0's clock pin from 158.4 to 175.9 ps ahead of them, and u_slice3's to
169.7 ps ahead.

==================================== ============ ============ ============
Figure (flow's final reports)        Run 65       Run 66       Run 67
==================================== ============ ============ ============
Setup, SS func                       -8.5 ps      +12.7 ps     +11.4 ps
Hold, FF                             +14.6 ps     +14.6 ps     +14.6 ps
Load pins at or over 290 ps          0            0            0
Load pins at or over 250 ps, SS      338          338          338
Design area                          132,879 um2  132,879 um2  132,879 um2
==================================== ============ ============ ============

Sign-off of run 67
------------------

``make signoff`` on run 67 (commit ``4b49460``, 2026-12-26 15:50 to 17:24 UTC, ``make_signoff.txt``)
passed 12 of 13 items. ``signoff run`` read SIGNOFF PASS at every level. The clock check passed at 88 % of
its limit (u_slice0 36.5 ps early at SS), and flat timing still fails in shift mode at FF, now on
u_slice3 alone:

========================================= ============== ============== ==============
Figure                                    Release 1.3    Run 66         Run 67
========================================= ============== ============== ==============
Top setup, SS (sign-off)                  +23.9 ps       +20.7 ps       +18.7 ps
Top hold (sign-off)                       +14.3 ps       +1.3 ps        +12.5 ps
Clock check, worst boundary skew          26.5 ps        39.9 ps        36.5 ps
Flat setup, func SS                       +0.1 ps        +0.1 ps        +0.1 ps
Flat hold, func FF                        +5.9 ps        -3.1 ps        +4.1 ps
Flat hold, shift FF                       +2.5 ps        -11.0 ps       -2.2 ps
Flat hold, shift FF, u_slice0 L1 return   +2.5 ps        -11.0 ps       +3.6 ps
Flat hold, shift FF, u_slice3 L1 return   +5.9 ps        -4.4 ps        -2.2 ps
Worst static drop, VDD                    0.57 %         0.57 %         0.57 %
IR split (top and crossbar)               1.241 %        1.241 %        1.241 %
SLVT share, top                           23.3 %         22.1 %         22.1 %
========================================= ============== ============== ==============

At FF, u_slice0's registers now see the clock 16.5 ps after the top's and u_slice3's 21.9 ps after. At
SS they see it 30.5 and 17.7 ps before. The smaller step at u_slice3 left its L1 return inputs 2.2 ps
short. A full step there would take about 13 ps of setup at SS from the crossbar's paths into
u_slice3, which keep +37.3 ps in flat timing and +18.7 ps in sign-off's timing by the views. That
layout was not run, and the miss is listed in ``signoff/pending``. The flow's own timing read the L1
return hold about 20 ps wider than flat timing does in functional mode (run 66: +17.0 against -3.1 ps
into u_slice0), so the final stage cannot judge these paths.

Runs 68 and 69
--------------

Run 68 is the flow of commit ``0137838``. u_slice3 takes the whole clock step, as u_slice0 does: only the
BUFx4 RVT ahead of the rest of the tree stays. The setup ECO may now also change a cell to its twin of
another threshold voltage (same footprint and pins). The flow read -43.7 ps of setup at SS after the
clock ECO. One round of the setup ECO resized 13 cells (seven down, six to another threshold voltage)
for +11.0 ps. In the flow's clock report, u_slice3's clock pin moved from 169.7 to 181.3 ps ahead of the
top's registers at FF, and from 313.4 to 333.6 ps at SS.

``make signoff`` on run 68 (2026-12-26 21:21 to 22:59 UTC, not recorded) passed 12 of 13 items.
``signoff run`` read SIGNOFF PASS at every level, with top setup +19.6 ps and hold +14.5 ps. Flat timing
passed: u_slice3's L1 return inputs kept +8.5 ps in shift mode at FF, and u_slice0's kept +2.1 ps. The
clock check failed at SS: u_slice3's registers saw the clock 44.2 ps before the top's, against a limit
of 41.6 ps (106 %).

Run 69 is the flow of commit ``f5b1d3a``. After the clock ECO, the first buffer of u_slice3's own branch
(``clkbuf_2_2__f_clk``, BUFx12f LVT) changes to its RVT twin, which has the same footprint and pins, so no
wire moves. Timed by the flow on run 68's final database, the swap moved u_slice3's clock pin 3.1 ps later
at FF and 9.0 ps later at SS. The same swap on the leaf buffer below it moved it 7.4 and 15.7 ps, and both
swaps together 10.5 and 25.0 ps. The flow then read -35.2 ps of setup, and one round of the setup ECO resized
11 cells (seven down, four to another threshold voltage) for +11.3 ps. u_slice3's clock pin stands 178.2 ps
ahead of the top's registers at FF and 324.6 ps at SS.

Sign-off of run 69
------------------

``make signoff`` on run 69 (commit ``f5b1d3a``, 2026-12-26 23:39 to 2026-12-27 01:44 UTC,
``make_signoff.txt``, with ``--record``) passed all 13 items. ``signoff run`` read SIGNOFF PASS at every
level, and both own timing checks pass:

========================================= ============== ============== ==============
Figure                                    Run 67         Run 68         Run 69
========================================= ============== ============== ==============
Top setup, SS (sign-off)                  +18.7 ps       +19.6 ps       +18.6 ps
Top hold (sign-off)                       +12.5 ps       +14.5 ps       +14.5 ps
Clock check, worst boundary skew          36.5 ps        **44.2 ps**    36.8 ps
Clock check, u_slice3 at SS               -24.2 ps       -44.2 ps       -35.5 ps
Flat setup, func SS                       +0.1 ps        +0.1 ps        +0.1 ps
Flat hold, func FF                        +4.1 ps        +5.9 ps        +5.9 ps
Flat hold, shift FF                       **-2.2 ps**    +2.1 ps        +2.6 ps
Flat hold, shift FF, u_slice0 L1 return   +3.6 ps        +2.1 ps        +2.6 ps
Flat hold, shift FF, u_slice3 L1 return   **-2.2 ps**    +8.5 ps        +5.5 ps
Flat setup, crossbar to u_slice3, SS      +37.3 ps       +43.6 ps       +42.6 ps
IR split (top and crossbar)               1.241 %        1.241 %        1.241 %
SLVT share, top                           22.1 %         22.1 %         22.1 %
========================================= ============== ============== ==============

Figures in bold fail their check. At FF, u_slice0's registers see the clock 16.4 ps after the top's and
u_slice3's 13.5 ps after; at SS they see it 30.8 and 28.9 ps before. The crossbar's paths into u_slice3
gained setup in flat timing although u_slice3's clock came earlier, because the setup ECO changed
channel buffers on them to faster twins. u_slice0's L1 return hold fell from +3.6 to +2.6 ps against run
67 with no change on its own branch; the cause was not looked into.
