Hold on the L1 return inputs: the port band's input buffers in RVT, run 62
==========================================================================

With release 1.1's top (run 61) flat timing read hold +0.9 ps in shift mode at FF, against release 1.0's
+1.3 ps. The path is the same kind in both releases: an L1 return input (``l1_rsp_data[127]``, and its
copies 255, 383 and 511 in the other slices) through its buffer in the port band into the slice's
``rsp_first[127]`` register, thinnest in u_slice0 and u_slice1. Flat timing counts the input's delay from
the mean clock arrival of all levels' registers, and after run 61's slew reroutes that mean came 0.7 ps
earlier at FF. Functional mode at SS had the next thinnest hold on the same inputs (+4.6 ps).

The change
----------

The port band's input buffers are placed as LVT BUFx2 (``port_band_cells``). The top's final stage now
changes the 512 ``l1_rsp_data`` buffers to the RVT BUFx2 once the wires are in place, ahead of fill
(``port_band_final_cells``). The two cells have the same size, pins and pin shapes, and differ only in their
threshold-voltage layers, so no wire moves; the fillers beside them take their threshold voltage. The
buffers are kept from repair (dont_touch), which the stage lifts for the change and sets again.

Before the change was put in the flow, flat timing ran on run 61's own sign-off parasitics and netlists with
only the top netlist's 512 buffers changed (the same command as ``make check-flat-timing``, with the top's
netlist given in its place):

========================== ============== ============== ====================================
Figure                     Run 61         Trial          Note
========================== ============== ============== ====================================
Hold, shift mode, FF       +0.9 ps        +3.0 ps        worst of the design; L1 return input
Hold, functional mode, SS  +4.6 ps        +11.6 ps       L1 return input
Hold, functional mode, FF  +5.9 ps        +5.9 ps        inside a slice; L1 return +8.7 ps
Setup, functional mode, SS +0.1 ps        +0.1 ps        inside a slice (SRAM path)
L1 return setup, SS        +61.8 ps       +54.4 ps       u_slice3, through five of the slice's
                                                         hold buffers
========================== ============== ============== ====================================

The band buffer on an L1 return input takes 10.7 ps at FF as LVT and 12.7 to 13.2 ps as RVT, and at SS
about 22 ps as LVT and 27.7 to 29.5 ps as RVT, with 0.7 to 1.3 ps of wire before it. That is more than
the 20 ps at SS that the slices' L1 pins are budgeted for (Port budgets in the integration notes), by
up to 11 ps; the slice's L1 return paths hold 54 ps of setup slack, since they carry the hold buffers of
its -20 ps minimum.

Run 62
------

Run 62 is the final stage of the flow of commit ``8c5d771`` on run 61's routed database (slice run 38,
crossbar run 14). Against run 61's final DEF it differs in 512 buffers' masters and 1,572 fillers'
masters; every placement and wire is the same. The flow's own figures at the top: setup +16.7 ps (as run
61), hold +14.4 ps (run 61: +11.4 ps); slews as run 61 (worst load pin 307.6 ps at SS); flow checks pass.
Its sign-off figures are those of the whole runs of ``make signoff`` on commit ``8c5d771`` recorded for
release 1.2 (``make_signoff.txt``): SIGNOFF PASS at every level; at the top setup +23.9 ps and hold +14.3 ps
(run 61: +23.9 and +11.4); flat timing setup +0.1 ps and hold +3.0 ps in shift mode at FF, +11.6 ps in
functional mode at SS and +5.9 ps at FF, equal to the trial above; the clock check 26.5 ps of 41.6 ps as
for run 61.
