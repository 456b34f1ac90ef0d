Slice outline from the first placement
======================================

The plan sized the slice at 160 x 146 um for about 8,200 um2 of standard cells at 62 % utilization. The
first synthesis of the real RTL gave 71,644 cells and 16,004 um2 with the four SRAMs, so 10,500 um2 of
standard cells. Scan flops, port buffers and repair then add about a sixth. The first placement at
160 um (run 1) ended at 81 % of the core::

    [INFO DPL-0007] Movable instances area: 12255.96 um^2
    [INFO DPL-0008] Fixed instances area within core: 5726.56 um^2
    [INFO DPL-0009] Utilization: 81.4%

The strip height is fixed by the neighbours, so the slice can only grow in width. We size the core for
60 % after placement, which leaves room for the clock tree and hold buffers before it reaches the
62 % target: 17,983 um2 / 0.60 / 141.75 um of core height gives a core of 211 um, and a die of
215.04 um (a multiple of the 0.048 um M4 and M5 pitch, so that the mirrored copies keep their pins on
the top's tracks).

============================ =============== ===============
Figure                       160 um          215.04 um
============================ =============== ===============
Core (um)                    155.9 x 141.8   211.0 x 141.8
Utilization after placement  81.4 %          59.5 % (run 11)
Strip length (um)            773             966.7
Strip aspect                 5.2             6.4
============================ =============== ===============

The strip still meets the aspect of 4.5, and the slices keep their 10 um channels. The SRAMs stay in
one row along the north edge. With the wider core each pair of SRAMs faces a channel of 72 um, which
holds the bank logic, so the 18 um pin-access channel of the plan is kept clear only in its first 6 um
(a soft keep-out) to stop the bank logic from being pushed into the south half.

Not checked yet: utilization after the clock tree and hold repair, and the effect of the longer strip
on the top-level wires from the outer slices, which are now 215 um long over each slice.
