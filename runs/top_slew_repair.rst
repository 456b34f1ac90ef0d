Top slews and the scan enable's hold, runs 48 to 54
===================================================

Run 47's whole sign-off run was open on nine pins over the 320 ps slew limit at SS, and flat timing missed
hold in shift mode by 18.7 ps. These runs went after both on the top alone, on the slice of run 38 and the
crossbar of run 14, in scratch copies of the repository.

Where the slews came from
-------------------------

We read every load pin of a net over 80 um on run 47's final database twice with our own timer: once on
our extraction, once on the sign-off run's SPEF. Eight of the nine pins were already over 290 ps in our
own figures, so the final stage saw them, but its reroute loop ended after eight rounds with 12 to 15 nets
still over. Rerouting cannot mend them:

================= ========= ========= =====================================================================
Pin               Ours ps   Sign-off  Net
================= ========= ========= =====================================================================
rebuffer329/A     599       622       264 um from a BUFx2 in the centre column to the west channel
load_slew9685/A   415       432       368 um; its BUFx16f driver stood in the east channel at y = 136.6 um,
                                      121 um north of both its input and its load
load_slew8495/A   337       357       297 um along the south edge, in short M4 and M5 pieces with an M7
                                      jog every 10 um or so, under the slice rather than over it
rebuffer272/A     342       332       267 um from a BUFx2
rebuffer1639/A    204       343       241 um, a straight M6 run across a slice with a neighbour on each
                                      side
================= ========= ========= =====================================================================

The last class is the one of run 36 (``top_closure``): sign-off's extraction keeps a straight run as one
resistor with its coupling at the far end, and reads up to 1.78 times our slew. Over the whole layout 14
pins read between 1.6 and 1.8 times ours, and 61 load pins sit between 290 and 320 ps at sign-off.
Our extraction does not reproduce the lumped model with any resistance limit (``-max_res`` of 1,000 and
100,000 ohms read 203 and 197 ps on rebuffer1639/A), nor with any of its older engine versions.

Attempts on the crossings' coupling
-----------------------------------

Each of these aimed at the neighbours that give a crossing wire nine tenths of its capacitance.

===== ========================================================== ==============================================
Run   Change                                                     Result
===== ========================================================== ==============================================
trial Spacing rule of three times the least on M4 to M7 for the  the global router dropped the rule on 1,001
      1,528 nets over 150 um, rerouted on run 47's routes        nets and the router drew 62,598 um of 1,514
                                                                 nets at the least spacing; 17,603 shorts on
                                                                 M6 left; dropped
48    every other M6 track closed over the inner slices          overflow of 11,915 tracks at global route,
                                                                 crossing buses sent round, setup -1,004.9 ps;
                                                                 stopped there
49    as 48, M6 at its full capacity over the inner slices       2,574 tracks over capacity, the end slices'
                                                                 clock wire 334 ps, setup -253.2 ps and hold
                                                                 -186.5 ps at global route; stopped there
50    every third M6 track closed over the inner slices          1,849 tracks over capacity, setup -395.9 ps at
                                                                 global route; stopped there
trial the 99 nets that sign-off read over 285 ps routed first,   9 and 11 pins over 320 ps in the sign-off
      with and without timing, on run 47's routes                settings' extraction (9 before); dropped
===== ========================================================== ==============================================

The crossings of one inner slice need about 750 of its 2,281 M6 tracks, so closing a track in two or three
leaves no room for them after the router's usual reserve. The blockages of runs 48 to 50 were drawn after
the grid, since the grid generator keeps out of obstructions and failed on the first try.

Repair in the final stage
-------------------------

The final stage's slew loop now does more than reroute. A driving buffer under x12 grows to BUFx12f of its
own threshold voltage, a driving buffer that stands over 10 um outside the span of its input's driver and
its loads moves back inside it, and nets of 200 um or more keep to M6 and M7. The scan enable's hold is
repaired after the loop, on the routed wires, with the enable free in shift mode and 10 ps of extra margin
(``flat-timing`` below).

===== ============================================================ ======== ======= =========== ============
Run   Change                                                       Setup ps Hold ps Loop, nets  Pins over
                                                                                                320 ps
===== ============================================================ ======== ======= =========== ============
47    reroute only                                                 +16.7    +11.5   516 to 15   9 (622.8)
51    scan_en free in shift mode from the clock stage on; drivers  -81.8 at n/a     664 to 320, n/a
      grow and move                                                global           stopped
52    scan_en margin inside the routed repair; drivers grow and    -19.2    +11.5   460 to 15   6 (343.6)
      move
53    scan_en hold after the loop; crossings on M6 and M7          +16.7    +10.9   516 to 6    4 (328.5)
54    as 53, crossings judged from 270 ps and grown to BUFx16f     +16.7    +11.7   612 to 12   8 (365.8)
===== ============================================================ ======== ======= =========== ============

Setup and hold are the flow's own final reports at SS and FF. The last column counts the pins over 320 ps
at SS, worst in brackets, in an extraction of the final DEF with the sign-off run's settings (rules file,
cut resistances) read by OpenSTA in functional mode with scan_en free; it is not the sign-off command,
whose figures for the kept flow are in ``exec_cluster/signoff.txt``.

In run 51 the tree builder and the global stage's repair saw about 1,700 scan_en hold paths in shift mode and
spent skew and buffers on them, so the scan enable's hold moved to the routed ECO. In run 52 the routed
repair took two more rounds after mending that hold and lost 36 ps of setup, so the hold repair moved
behind the slew loop. Run 54 flagged more crossings and rerouted them, and came out worse than run 53 on
the lumped class (rebuffer3258/A 356 ps against 321), so we kept run 53's settings.

What is left in run 53's settings: two pins of the lumped class (rebuffer1639/A 328.5 ps, rebuffer3258/A
320.9 ps, our extraction 193 and 192 ps) and two long crossings that the loop could not bring under 290 ps
in our own figures (rebuffer329/A 325.1 ps, load_slew8729/A 323.9 ps, ours 292 and 307 ps). Only the TT and
FF corners of the sign-off run tell whether they pass there.
