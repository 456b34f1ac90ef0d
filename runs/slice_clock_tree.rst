Clock tree of the slice
=======================

The slice's clock reaches 14,822 registers, 12 clock gates and the four bank SRAMs. The tree is built
after detailed placement with the clock wires estimated on M5, a skew limit of 30 ps, and the slow and
fast corners loaded together. All three runs below placed one netlist.

Buffers
-------

A first tree from the builder's own choice of cells used RVT buffers (BUFx8 to BUFx24) and came to
420 to 428 ps of insertion delay at SS. With the buffer list limited to LVT cells (BUFx4, BUFx8,
BUFx12f, BUFx16f and a BUFx24 root) the same tree came to 276 to 293 ps::

    [INFO CTS-0901]  Latency 275.7 - 292.9 ps, skew 17.2 ps, largest slew at a register 37.7 ps

The 5 % derates act on the insertion delay, so the shorter tree also takes about 14 ps off the derated
skew between launch and capture. The flow keeps the LVT list at every level.

SRAM clock pins
---------------

Where a tree builder gives macros a tree of their own, the SRAMs can be clocked well away from their
registers, and the usual cure is to take their clock pins off before the tree is built and hang them on
the register tree afterwards. We tried that: each SRAM's clock pin was disconnected, and after the tree
it got a buffer of its own beside the pin, driven from the net above the nearest leaf of the ungated
tree. No ungated leaf lies near banks 0 and 1 (the nearest driver was 80 um from bank 0), so their
clocks came late. The builder, left to itself, takes the SRAMs as ordinary sinks of the register tree
(14,826 sinks in one tree) and balances them with the registers.

Arrivals are against the mean of all registers, midway between early and late, from ``clock.rpt`` of
the clock stage:

============================ ======================== ========================
Figure (SS)                  Hung on a leaf           Sinks of the tree
============================ ======================== ========================
bank 0 clock pin             +69.4 ps                 +12.1 ps
bank 1 clock pin             +60.9 ps                 +10.3 ps
bank 2 clock pin             +13.4 ps                 +4.4 ps
bank 3 clock pin             +11.7 ps                 +2.7 ps
register arrivals            267.6 to 342.5 ps        282.5 to 302.5 ps
port registers from mean     5.5 ps                   7.3 ps
hold buffers                 5,404                    4,092
WNS after repair             +2.9 ps                  +2.4 ps
============================ ======================== ========================

A round of ``repair_clock_tree`` on the first tree brought bank 0 to +34.9 ps but left bank 1 at
+60.3 ps and raised the tree's skew to 84 ps. The SRAMs therefore stay sinks of the register tree, and
``clock.rpt`` of each run shows where they land.

Not checked here: the tree after routing, which the final stage reports in the same form.
