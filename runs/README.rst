Runs
====

Each row is one run of the flow on the RTL of its day, from synthesis to detailed placement. Timing is
at the slow corner (SS, 0.63 V, 100 C) in functional mode, with ideal clocks and wires estimated from the
placement, so it is an estimate until the clock tree and routing exist. The SRAM has only a typical
view, so every figure on an SRAM path is an estimate too. Overflow is the global router's total on the
placed level (``make congestion-LEVEL``), before any clock tree. Area is that of all instances
(cells, taps and macros) as the placer reports it, and cells count every instance of the placed level.
The records beside this file tell the runs that decided something.

Synthesis
---------

The counts are those of the RTL of run 11.

=============== ======== ========== ============ ======== ======== ======== =======================
Level           Cells    Registers  Area (um2)   LVT      RVT      SLVT     Note
=============== ======== ========== ============ ======== ======== ======== =======================
lane_slice      68,162   14,822     15,788       9.8 %    83.8 %   6.5 %    area with 4 SRAMs
operand_xbar    9,899    2,650      1,504        21.3 %   57.9 %   20.8 %
exec_cluster    15,198   3,253      2,092        5.6 %    86.1 %   8.3 %    partitions as boxes
=============== ======== ========== ============ ======== ======== ======== =======================

The whole cluster comes to 4 x 68,162 + 9,899 + 15,198 = 297,745 synthesized cells, against the
plan's 340,000. The slice is close to its estimate in cells but has 10,300 um2 of standard cells
against 8,200, and the crossbar is far below its 45,000 cells.

Layout
------

===== ============== ============== ======== ======== ========= ========= ========== ========== =================
Run   Level          Stage reached  WNS ps   TNS ps   Hold ps   Overflow  Area um2   Cells      Record
===== ============== ============== ======== ======== ========= ========= ========== ========== =================
1     lane_slice     detailed       +2.7     0        not read  not run   17,983     83,110     slice_outline
2     lane_slice     detailed       -25.5    -2,416   not read  not run   18,061     not read   slice_outline
2     operand_xbar   detailed       +73.5    0        not read  not run   2,006      not read   crossbar_outline
2     exec_cluster   detailed       -146.0   -1,348   not read  not run   132,215    not read   top_scan_ports
3     lane_slice     detailed       -17.8    -816     +19.4     2,491     18,019     84,471
3     operand_xbar   detailed       +71.6    0        +19.4     not run   2,002      13,992
3     exec_cluster   detailed       +73.7    0        +20.6     not run   132,368    23,409     top_scan_ports
4     lane_slice     detailed       -6.4     -355     +18.9     3,398     18,070     84,715     slice_sram_gap
5     lane_slice     detailed       -12.4    -808     +18.7     17,538    18,065     85,438     slice_sram_gap
6     lane_slice     detailed       -6.4     -271     +15.5     3,358     18,079     84,455
6     operand_xbar   detailed       +71.6    0        +19.4     16        2,002      13,992
6     exec_cluster   detailed       +72.0    0        +21.8     1,175     132,430    23,607
7     lane_slice     detailed       -191.9   -23,541  +25.8     388,343   18,175     85,997     slice_lane_regions
8     lane_slice     detailed       +1.3     0        +14.7     13,838    17,751     79,754     slice_congestion
8     operand_xbar   detailed       +71.6    0        +19.4     16        2,002      13,992
8     exec_cluster   detailed       +51.5    0        +21.8     1,038     132,506    24,881
9     lane_slice     detailed       +16.7    0        +19.6     6,652     17,800     80,289     slice_congestion
10    lane_slice     detailed       +13.3    0        +20.2     2,607     17,643     79,616     slice_congestion
11    lane_slice     detailed       +14.1    0        +17.3     9,113     17,798     80,287
11    operand_xbar   detailed       +71.6    0        +19.4     16        2,002      13,992
11    exec_cluster   detailed       +80.7    0        +21.1     1,370     132,414    23,487
12    lane_slice     detailed       +7.8     0        +19.2     14,922    17,800     80,354     slice_congestion
13    lane_slice     detailed       +14.1    0        not read  not run   17,798     not read   commit 2f3a058
13    operand_xbar   detailed       +71.6    0        not read  not run   2,002      not read   commit 2f3a058
13    exec_cluster   detailed       +80.7    0        not read  not run   132,414    not read   commit 2f3a058
14    lane_slice     routed         +2.5     0        +12.3     0 DRC     18,759     not read   routed_partitions
14    operand_xbar   routed         +56.3    0        +14.1     0 DRC     2,113      not read   routed_partitions
14    exec_cluster   routed         +37.2    0        +0.7      0 DRC     132,791    not read   routed_partitions
15    lane_slice     routed         +4.4     0        +8.2      0 DRC     18,769     not read   top_routing
15    exec_cluster   routed         +41.6    0        +2.3      0 DRC     132,497    not read   top_routing
16    lane_slice     routed         +7.5     0        +8.2      0 DRC     18,697     not read   top_routing
16    exec_cluster   routed         -27.5    -92.2    -79.1     0 DRC     132,522    not read   top_routing
17    exec_cluster   routed         not read not read not read  111 DRC   not read   not read   top_port_buffers
18    exec_cluster   routed         not read not read not read  100 DRC   not read   not read   top_port_buffers
19    exec_cluster   routed         +1.6     0        +13.8     0 DRC     132,943    not read   top_port_buffers
20    exec_cluster   routed         +1.5     0        +11.0     0 DRC     not read   not read   top_port_buffers
21    exec_cluster   routed         -3.4     not read +8.0      0 DRC     not read   not read   top_port_buffers
22    lane_slice     global route   -195.0   not read +6.5      not read  not read   not read   top_closure
23    exec_cluster   routed         +10.1    0        -44.2     0 DRC     not read   not read   top_closure
24    exec_cluster   routed         -42.8    not read -77.2     0 DRC     not read   not read   top_closure
25    exec_cluster   routed         +10.2    0        -44.1     0 DRC     not read   not read   top_closure
26    lane_slice     global route   -168.3   not read +15.0     not read  not read   not read   top_closure
27    exec_cluster   routed         -10.7    not read +14.2     0 DRC     not read   not read   top_closure
28    exec_cluster   routed         +1.2     0        +15.3     0 DRC     not read   not read   top_closure
29    exec_cluster   routed         not read not read not read  115 DRC   not read   not read   top_closure
30    exec_cluster   routed         +2.9     0        +14.5     0 DRC     not read   not read   top_closure
31    exec_cluster   routed         -3.9     not read +14.5     0 DRC     not read   not read   top_closure
32    exec_cluster   routed         +36.0    0        -37.4     0 DRC     not read   not read   top_closure
33    exec_cluster   clock tree     +26.8    0        -5.9      not run   not read   not read   top_closure
34    exec_cluster   clock tree     +2.9     0        -63.0     not run   not read   not read   top_closure
35    exec_cluster   routed         +7.9     0        +7.0      0 DRC     not read   not read   top_closure
36    exec_cluster   routed         +7.9     0        +7.0      0 DRC     132,984    255,897    top_closure
37    lane_slice     routed         +7.4     0        +8.2      0 DRC     not read   not read   top_closure
38    lane_slice     routed         +2.6     0        +8.2      0 DRC     18,614     not read   top_closure
39    exec_cluster   global route   -168.8   -3,749   +4.3      14,931    not read   not read   top_closure
40    exec_cluster   routed         +9.5     0        -21.4     0 DRC     not read   not read   top_closure
41    exec_cluster   routed         not read not read not read  148 DRC   not read   not read   top_closure
42    exec_cluster   routed         +33.0    0        +13.8     0 DRC     not read   not read   top_closure
43    exec_cluster   routed         -18.1    not read +12.8     1 DRC     not read   not read   top_closure
44    exec_cluster   routed         not read not read not read  not read  not read   not read   top_closure
45    exec_cluster   routed         -25.3    -76.0    +14.1     0 DRC     not read   not read   top_closure
46    exec_cluster   routed         +33.0    0        +13.8     0 DRC     132,868    not read   top_closure
47    exec_cluster   routed         +16.7    0        +11.5     0 DRC     132,783    not read   top_closure
48    exec_cluster   global route   -1,004.9 not read not read  11,915    not read   not read   top_slew_repair
49    exec_cluster   global route   -253.2   not read -186.5    2,574     not read   not read   top_slew_repair
50    exec_cluster   global route   -395.9   not read not read  1,849     not read   not read   top_slew_repair
51    exec_cluster   final, stopped -81.8    not read not read  not read  not read   not read   top_slew_repair
52    exec_cluster   routed         -19.2    not read +11.5     0 DRC     not read   not read   top_slew_repair
53    exec_cluster   routed         +16.7    0        +10.9     0 DRC     not read   not read   top_slew_repair
54    exec_cluster   routed         +16.7    0        +11.7     0 DRC     not read   not read   top_slew_repair
55    exec_cluster   routed         +23.9    0        +11.8     0 DRC     132,661    not read   top_slew_repair
56    exec_cluster   routed         +16.7    0        +11.8     5 DRC     not read   not read   top_slew_judge
57    exec_cluster   final, stopped not read not read not read  not read  not read   not read   top_slew_judge
58    exec_cluster   routed         +16.7    0        +11.4     0 DRC     not read   not read   top_slew_judge
59    exec_cluster   final, stopped not read not read not read  not read  not read   not read   top_slew_judge
60    exec_cluster   final, stopped not read not read not read  not read  not read   not read   top_slew_judge
61    exec_cluster   routed         +23.9    0        +11.4     0 DRC     132,806    not read   top_slew_judge
62    exec_cluster   routed         +23.9    0        +14.3     0 DRC     132,806    not read   top_port_band_vt
63    exec_cluster   routed         +16.7    0        +12.0     0 DRC     132,806    not read   top_grid_patch
64    exec_cluster   routed         +23.9    0        +14.3     0 DRC     132,806    not read   top_grid_patch
65    exec_cluster   routed         -8.5     -8.5     +14.6     0 DRC     132,879    not read   top_l1_tags
66    exec_cluster   routed         +20.7    0        +1.3      0 DRC     132,879    not read   top_l1_tags
67    exec_cluster   routed         +18.7    0        +12.5     0 DRC     132,879    not read   top_l1_tags
68    exec_cluster   routed         +19.6    0        +14.5     0 DRC     not read   not read   top_l1_tags
69    exec_cluster   routed         +18.6    0        +14.5     0 DRC     132,879    not read   top_l1_tags
===== ============== ============== ======== ======== ========= ========= ========== ========== =================

Run 1 used the plan's 160 um slice (81 % utilization). Runs 2 onwards use the 215 um slice and the
62.6 x 58 um crossbar of the records. The RTL changed between most runs, so only the runs that placed one
netlist several times compare directly: 4 and 5, 6 and 7, 8 to 10, and 11 and 12. Run 13 is the flow
from a clean build folder on commit 2f3a058 (``make -j2 all-place``, 58 s); it gives run 11's figures
again. Run 14 is the flow through detailed routing on the files of commit a7aeac5; its partition figures
are those of the whole sign-off runs on the routed partitions (``routed_partitions``), its top figures the
flow's own final reports, and the README quotes it. In run 14 the overflow column holds the router's
violation count. The top's area
includes its five partitions, whose outlines take 129,216 um2 of it.

The routed flow of run 14 was decided in ``slice_clock_tree``, ``slice_routing_congestion``,
``pins_on_straps``, ``routed_timing`` and ``top_routing``. Its global routes overflowed by 2,824 tracks
in the slice (2.3 % of the die over what detailed routing can fill), 25 in the crossbar and 412 at the
top, and detailed routing took 41 s, 3 s and 12 s on 8 threads. Runs 15 and 16 gave the slice's L1 inputs
20 and 40 ps of extra hold margin and were dropped (``top_routing``); their figures are the flow's final
reports, and the crossbar of both is run 14's. Built again from run 14's settings, every level's final DEF
came out byte for byte equal to run 14's.

After run 11 the placed levels pass the floorplan check (``make check-floorplan-LEVEL``): utilization
59.5 % for the slice and 59.2 % for the crossbar, every scan flop in 4, 2 and 2 chains, and the SLVT share
at 6.4 % (slice), 0 % (crossbar) and 5.5 % (top) of the placed cells.

Runs 17 to 21 put buffers at the top's L1 ports in rows restored under the slices, on run 14's
partitions. Their figures are the flow's final reports; 17 and 18 stopped at extraction on shorts. They mended
the L1 hold misses but left 181 to 369 pins over the slew limit, and were dropped (``top_port_buffers``).

On 2026-12-24 every level of run 14 had a whole sign-off run: the slice and the crossbar pass
(``lane_slice/signoff.txt``, ``operand_xbar/signoff.txt``), the top fails on slew, port buffers, L1 hold
and its IR drop (``exec_cluster/signoff.txt``). Flat timing across both levels (``flat_timing.txt``) and
the clock arrival across the boundaries (``clock.txt``) ran on those runs' netlists and parasitics.

Runs 22 to 36 worked on the top's sign-off failures (``top_closure``). Runs 22 and 26 gave the slice's L1
return pins a larger hold budget and were stopped at global routing. Runs 23, 24 and 27 to 35 were built
in a scratch copy on run 14's partitions; 33 and 34 went only through the clock tree. Runs 25 and 36 are
the flow of the repository, on partitions rebuilt from it whose final DEF and GDS equal run 14's byte for
byte; run 36 (commit ``fafdaef``) was the one the README quoted then. Run 25's and run 36's top had whole
sign-off runs (``exec_cluster/signoff.txt`` holds run 36's). The hold column of these runs is the worse
of SS and FF, from the flow's final reports.

Runs 37 to 46 put the L1 ports' buffers into a port band under the slices, replaced the clock stage's
hold-tuned delay with a balance over both corners, and went after the slews (``top_closure``). Run 37 is
the slice with the scan enable's tree repaired with the enable free; run 38 adds the slice's L1 return
hold budget and is the slice of every later top. Runs 39 to 45 were built in scratch copies of the
repository on run 38's partitions; 41 stopped in the final stage on shorts left by rerouting and 44 was
stopped there after its repair added 2,219 buffers. Run 46 is the flow of commit ``dfb686a``, built in the
repository's own build folder, and gave the final DEF of a scratch build of the same files again byte
for byte; its figures are the flow's final reports, and its whole sign-off run failed the static drop
(``top_closure``). The crossbar of
every run from 37 on is run 14's, whose final DEF the flow rebuilds unchanged.
Run 47 (commit ``bc36c99``) feeds the band's rails from an M6 pair and the M5 straps that clear the L1
ports, after run 46's whole run failed the static drop under the outer slices; it is the top that the
README quotes, built in the repository's build folder and equal byte for byte to a scratch build of the
same files.

Runs 48 to 54 worked on the top's slews and the scan enable's hold in scratch copies of the repository, on
run 38's slice and run 14's crossbar (``top_slew_repair``). Runs 48 to 50 closed M6 tracks over the inner
slices and were stopped at global routing, where their WNS column is read and the overflow column holds
the tracks over capacity; run 51 was stopped in the final stage. Their figures are the flow's own reports.

Run 55 is release 1.0: the flow of commit ``2ef5f0d``, built by ``make signoff`` from a fresh clone with an
empty build folder. Its slice and crossbar equal runs 38 and 14 byte for byte and its top equals run 53. Its
figures are those of the whole sign-off runs (``make_signoff.txt``, ``exec_cluster/signoff.txt``), and its
area is the cells' and macros' area from the top's sign-off report.


Runs 56 to 61 ran the top's final stage again on run 55's routed database, with the slews judged as
sign-off reads the DEF (``top_slew_judge``). Runs 57, 59 and 60 were stopped inside the final stage once
their rounds showed the loop's fault; run 57's log was cut short by a second run in the same folder.
Runs 56 and 58 give the flow's final reports. Run 61 is the flow of commit ``ebacf5e``: its setup is that
of ``signoff run --only slack,electrical`` on it, its hold and area the flow's final reports.

Run 62 is the flow of commit ``8c5d771``: run 61's final stage, whose last step now changes the L1 return
inputs' port-band buffers to RVT (``top_port_band_vt``). It was built in the repository's build folder from
run 61's routed database; its final DEF differs from run 61's only in the masters of those 512 buffers and
of 1,572 fillers. Its setup and hold are those of a whole sign-off run on it in that folder (2026-12-25,
SIGNOFF PASS), its area the flow's final report, equal to run 61's.

Runs 63 and 64 are the flow of commit ``288c77d`` and the one before it on run 61's routed database: the
final stage now draws a VDD strap in the channel east of the crossbar once routed (``top_grid_patch``).
Run 63 routed the clock nets in the strap's way again too and was not kept; its figures are the flow's
final reports. Run 64 leaves clock wires in place; its setup and hold are those of a whole sign-off run on
it in the repository's build folder (2026-12-25, SIGNOFF PASS), its area the flow's final report.

Runs 65 to 69 are the top on the RTL of commit ``c77c3ff`` (the L1 tag fix) and on the partitions' new
timing views, with run 38's slice and run 14's crossbar rebuilt byte for byte (``top_l1_tags``). Run 65
is the flow of commit ``403159a``, and its figures are the flow's final reports. Run 66 is the flow of
commit ``7993397``, whose final stage ends with a setup ECO. Run 67 is the flow of commit ``4b49460``,
which adds a clock ECO at the end slices ahead of it. Run 68 is the flow of commit ``0137838``, which
gives u_slice3 the whole clock step and lets the setup ECO change threshold voltage. Run 69 is the flow
of commit ``f5b1d3a``, which then changes the first buffer of u_slice3's clock branch to its RVT twin.
The setup and hold of runs 66 to 69 are those of the whole sign-off runs of ``make signoff``, and the
area of runs 66, 67 and 69 the flow's final report; run 68's was not kept.
