Koudougou-RF implementation plan
================================

Koudougou-RF is the execution cluster of a mobile GPU shader core: the register file of 8 warps in 16 bank
SRAMs, an operand broadcast crossbar and 16 FP32 FMA lanes, built on the ASAP7 kit at 1.2 GHz. The GPU has 12
shader cores with two clusters each, so this block is placed 24 times. It sits as a long strip between the warp
scheduler to the north and the L1 and shared memory to the south, and both neighbours fix its height.

The banks and the crossbar act as one multiported memory. A warp's registers are spread over the four banks by
address interleaving, and a bank row is as wide as all 16 threads' copies of one register, which are the two
ways of raising a shared memory's bandwidth that "Verbindungsnetzwerke für parallele und verteilte Systeme"
describes in section 1.3.1, applied to a multiport memory as in its section 1.3.2.

What the block does at its ports is in :doc:`interface`. How it is built is in :doc:`microarchitecture`. This
document covers the partitions, the floorplan, the clock and reset, the budgets and the sign-off plan.

Partitions and names
--------------------

=========================== ==========================================================================
Item                        Name
=========================== ==========================================================================
Top level                   ``exec_cluster``
Lane slice (placed 4 times) ``lane_slice``, instances ``u_slice0`` to ``u_slice3`` from west to east
Crossbar partition          ``operand_xbar``, instance ``u_xbar``
Clock                       ``clk`` at every level
Modes                       ``func`` (833 ps) and ``shift`` (10 ns, ``scan_en`` = 1)
Reset                       ``rst_n``, synchronous, active low; partitions get ``ctl_rst``
Bank SRAM                   kit macro ``fakeram_256x128`` behind the wrapper ``bank_sram``
Clock gate                  kit ICG cell behind the wrapper ``clock_gate``
Sizing parameter            ``LANES`` = 4 lanes per slice
=========================== ==========================================================================

A lane slice holds four threads: four bank SRAMs of 256 x 128 bits, the operand data of the 8 collectors for
its threads, four FMA lanes and its copy of the collector control. The crossbar partition turns the four
slices' 128-bit row shares into each lane's A and B words. The top holds issue, decode, configuration,
dependency tracking, the L1 control, the reset pipe and the centre's copy of the collector control.

LANES = 4 is built. The 2-lane fallback that the requirements allow changes the MMA mapping (8-thread warps,
2 x 4 blocks, two bank reads per step, a 544-cycle limit) and cannot meet the outline and the utilization
targets together at a 150 um height, so it is not implemented and would need its own review.

Sizes
-----

The plan estimated 68,000 cells a slice, 45,000 for the crossbar and 22,000 of the top's own. Trial synthesis
at the slow corner gave the counts below (``runs/README.rst``, run 13). The slice lands near its estimate in
cells but not in area, since a third of its cells are flip-flops (collector operands, accumulators, the MMA
queue and the lane pipelines). The crossbar is far smaller than planned, because the MMA pattern leaves only 16
distinct word selections. LANES stays at 4: it is the planned value, and 2 would miss the outline and
utilization targets together. The whole cluster comes to about 298,000 synthesized cells against the
requirements' 340,000, and no logic is added to reach a size.

============== ============ ============== ======================= ============ ==========================
Level          Cells        Std-cell area  Macros                  Utilization  Die
============== ============ ============== ======================= ============ ==========================
lane_slice     68,162       10,170 um2     4 x fakeram_256x128     62 %         215.04 x 146 um
operand_xbar   9,899        1,504 um2      none                    60 %         62.592 x 58.05 um
exec_cluster   15,198 own   2,092 um2      5 partitions            not a target 966.696 x 150 um
============== ============ ============== ======================= ============ ==========================

A fakeram_256x128 is 16.72 x 84 um (1,404 um2) with all its pins on the west edge on M4.

Floorplan
---------

The neighbours fix the strip height. We take it as 150 um; it is the integration input that this plan rests
on. A slice core at 60 % after placement, which leaves room for the clock tree and hold buffers below the
62 % target, needs 211 um of width at 141.75 um of core height, so a slice is 215.04 um wide (a multiple of
the M4 and M5 pitch, so that mirrored copies keep their pins on the top's tracks). From west to east:

=============== ==================== ============
Item            x (um)               Width (um)
=============== ==================== ============
margin          0 to 2.016           2.016
u_slice0        2.016 to 217.056     215.04
channel         217.056 to 227.04    9.984
u_slice1        227.04 to 442.08     215.04
channel         442.08 to 452.064    9.984
centre column   452.064 to 514.656   62.592
channel         514.656 to 524.616   9.96
u_slice2 (MY)   524.616 to 739.656   215.04
channel         739.656 to 749.64    9.984
u_slice3 (MY)   749.64 to 964.68     215.04
margin          964.68 to 966.696    2.016
=============== ==================== ============

The strip is 966.696 x 150 um, an aspect of 6.4 against the required 4.5. Slices stand from y = 2.016 um.

Inside a slice the four SRAMs stand in one row along the north edge, unrotated (R0 or MY) so that their pin
edges face east or west. Banks 0 and 3 stand at the core's west and east edges and banks 1 and 2 back to back
in the middle, so each pair faces a 72 um channel that holds that pair's bank logic. The first 6 um beside each
pin edge are a soft keep-out for pin access. M1 to M4 are blocked over the macros. The lanes are placed freely
in the south half: fencing them into four columns cost 190 ps and overflowed (``runs/slice_lane_regions.rst``).
The ctl_ and xb_ pins sit on M4 on the slice's east edge below the SRAM band, ctl_ above xb_, and the L1 pins
on M5 on the south edge, a quarter under each thread's lane. Slices 2 and 3 are placed mirrored (MY), so one
abstract faces the centre from both sides.

The crossbar's height is set by its side pins: the outer slice's 642 signals on M6 at 73 % of the tracks need
55 um. Its width follows from 60 % utilization. It stands at the south end of the centre column, where its M4
side pins are level with the inner slices' crossbar pins, so those wires cross the channels straight. The top's
own logic fills the column north of the crossbar (62.6 x 83 um), next to the issue pins, and the L1 control
wires reach their south pins through the channels (``runs/crossbar_outline.rst``).

Routing layers are M1 to M5 in the slices, M1 to M6 in the crossbar and M1 to M7 at the top. The top crosses
the inner slices on M6 and M7, and the crossbar only on M7. Top-level repeaters stand only in the channels and
the centre column.

Power grid
----------

All levels use M1 and M2 rails. Slices add M5 straps, which cross the SRAMs' M4 supply pins and are the
slice's supply pins. The crossbar adds M5 and M6 straps with its pins on M6. The top adds M5 and M6 straps in
its own regions, M6 over the slices and M7 everywhere, with its supply pins on M7; without the M5 and M6 straps
the M7 straps in the channels were not joined to the rest of the grid. The static IR-drop limit of 3 % per rail is shared as 1.5 % for the
top and 1.5 % inside each partition, since their drops add. Each bank SRAM is taken at 3 mW.

Clock and reset
---------------

There is one clock, ``clk``: 833 ps in function (one eighth of the LPDDR5X-9600 data rate) and 10 ns in scan
shift. There are no other clocks and no crossings. The top's clock tree is balanced against each partition's
insertion delay, so that the registers on both sides of every partition boundary see the same arrival.

Clock gates sit per lane (4 per slice) and per collector (8 per slice), as the ICG cell behind ``clock_gate``
with its test enable on ``scan_en``.

``rst_n`` is registered three times in the centre, and the second register drives every partition's ``ctl_rst``,
whose first register inside the partition is the partition's internal reset. The centre uses its third
register, so all parts leave reset at the same edge. ASAP7's scan flip-flops have no asynchronous reset, which is
why the reset is synchronous.

Scan
----

Every flip-flop is a scan flip-flop, swapped in after the floorplan and stitched by location after a first
global placement. Chains are 4 per slice, 2 in the crossbar and 2 at the top, 20 at the top ports
(``scan_in[19:0]``, ``scan_out[19:0]``): slice k uses bits 4k to 4k+3, the crossbar 16 and 17, the top 18 and 19.

Budgets
-------

================================ ===========================================================================
Item                             Budget
================================ ===========================================================================
issue ports                      330 ps outside, so 478 ps inside after 25 ps of uncertainty
L1 ports                         375 ps outside, 433 ps inside
partition ports                  550 ps outside at every ctl_, xb_, row and opd port: 258 ps inside each
                                 partition and 292 ps for the top-level wire between two port registers
slice L1 pins                    the top's 375 ps plus 20 ps for the 2 um top wire to the die edge, so
                                 395 ps outside and 413 ps inside
SRAM read                        218 ps clock to output in the typical-only view, 240 ps with the 10 %
                                 derate, 50 ps setup
broadcast latency                6 cycles allowed, 5 built (grant to the lane's queue head)
MMA, four tiles over k = 16      272 cycles allowed, 270 built
SLVT share                       at most 28 % of cells at each level
================================ ===========================================================================

The top-level wire over one slice (about 215 um of M6 from a strong buffer) takes about 90 ps, well inside its
292 ps. Timing figures that rest on the SRAM's typical-only view are estimates.

Sign-off plan
-------------

Each level has ``signoff/NAME.toml``, which includes the locked ``signoff/NAME.limits.toml``. The partitions
are tested where they stand, by the top-level testbench, except the crossbar, whose control logic the slices
see only in the cycles they take a row. It has its own testbench at its ports, which compares every output in
every cycle. The workload run prints ``FIGURE mma_cycles`` and
``FIGURE fma_issue_stalls``. Our own scripts cover flat timing across both levels, the scan shift through every
chain, a four-state reset check, utilization, channel widths, the SLVT share, clock skew and insertion delay,
the broadcast latency and the floorplan and pin rules.
