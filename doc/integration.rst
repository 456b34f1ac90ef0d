Integration notes
=================

These notes are for the chip team that places the cluster between the warp scheduler and the L1. The
cluster is a hardened block of 966.696 x 150 um with one clock, one synchronous reset, 20 scan chains and
a single supply pair, and the chip places it 24 times.

.. include:: integration_figures.rst
   :start-after: .. part runs begins
   :end-before: .. part runs ends

Outline and floorplan
---------------------

The neighbours fix the strip's height, and the floorplan rests on 150 um as its input. Within that height a
slice core at 60 % after placement needs 211 um of width, so a slice is 215.04 um wide, and four slices, a
centre column of 62.592 um for the crossbar and the top's own logic, four channels of just under 10 um and
two margins of 2.016 um make the width of 966.696 um (the implementation plan, Floorplan). The outline is
frozen with the RTL at 966.696 x 150 um, and ``make check-outline`` holds the top's die to it. A change of
height would mean a new floorplan of every level.

The slices stand from west to east, ``u_slice2`` and ``u_slice3`` mirrored so that every slice faces the centre
column. The crossbar stands at the south end of that column, level with the slices' crossbar pins, and the
top's own logic fills the column north of it. Each slice leaves 2.016 um of the height to the south, where
the port band holds a buffer for every L1 data and address port, and just under 2 um to the north, where the
top's long wires cross on M6 and M7. The table is read from the top's final DEF and the partitions' LEF.

.. include:: integration_figures.rst
   :start-after: .. part placement begins
   :end-before: .. part placement ends

Pins
----

Every signal pin is on the north or the south edge, and none is on the east or west edge. The issue pins
(``issue_*``) are on M5 on the north edge above the centre column, with ``clk``, ``rst_n`` and the scan pins
beside them on M7. Each slice's 128-bit share of ``l1_req_addr``, ``l1_req_data`` and ``l1_rsp_data`` is on
M5 on the south edge directly below that slice, and the remaining ``l1_*`` pins (valid, ready, write, mask
and tag) are on M5 at the south centre. The tables come from the PINS section of the top's final DEF, with
each pin at the centre of its shape.

VDD and VSS are pins on M7 straps that run across the die, with short stubs of the same straps and of the
M5 and M6 grid at the edges. The sign-off's drop analysis feeds each net over its M7 shapes only, so the
chip's grid must meet the block on those.

.. include:: integration_figures.rst
   :start-after: .. part pins begins
   :end-before: .. part pins ends

Routing layers and blockages
----------------------------

The top routes signals on M2 to M7, the slices on M1 to M5 and the crossbar on M1 to M6. Each level's
routing check holds both its signal and its supply nets to that top layer, so nothing of the block is above
M7 and the chip can route over it on M8 and M9. Each partition's LEF obstructs all of its own layers over
its whole area, so the top crosses a slice only on M6 and M7 and the crossbar only on M7.

The top closes some layers of its own (the layout settings of ``exec_cluster``):

- M2 to M4 in the strip between each slice and the north edge (y = 148.016 to 150 um), because long wires
  there ran the length of a slice at up to 420 ps of slew. Such wires cross the slices on M6 and M7 instead.
- The port band, three rows along the south edge under the slices, is an exclusive region for the L1 port
  buffers, one at each port's x. Under the slices M2 is closed except within 0.1 um of each buffer, and only
  the M5 straps that keep 0.08 um from every L1 pin stay. An M6 pair along the band feeds the band's rails.

.. include:: integration_figures.rst
   :start-after: .. part layers begins
   :end-before: .. part layers ends

Clock
-----

``clk`` is the GPU fabric clock at 1.2 GHz (833 ps), shared with the scheduler and the L1. Scan shift runs on
the same pin at 100 MHz with ``scan_en`` high. The block has one tree, from the ``clk`` pin on M7 at the north
edge. The top's tree is balanced against the partitions' insertion delays, so that the registers on both sides
of every partition boundary see the same arrival (the implementation plan, Clock and reset).

The ports are timed against the mean clock arrival at the block's port registers, not against the ``clk``
pin. Both SDCs take their port delays from the sign-off's ``at_mean_arrival clk``, which refers every input
and output delay to that mean at each corner. The first table gives the mean, that is, the insertion delay
that the chip sees at ``clk``, together with how far the furthest port register is from it. The figures
assume ``clk`` driven as the SDC's driving cell (``BUFx4_ASAP7_75t_R``) drives it.

The budgets of Timing at the ports therefore hold only if the scheduler's and the L1's registers on these
links see the clock at the same time as our port registers, so the chip's tree must reach our ``clk`` pin
earlier than those registers by the insertion delay of the corner. If a neighbour's registers see the clock
d ps after our port registers, its paths into the block have d ps less than their budget, its paths out of
the block have d ps more, and the hold margin of its own inputs shrinks by d ps. The reverse holds when they
see it d ps earlier, and then the neighbour's paths into the block need at least d ps of delay to keep our
inputs' hold.

The end slices' clock crosses the next slice on a wire whose delay hardly changes with the corner, while
the rest of the tree is cells. The top's final stage therefore puts a delay cell ahead of the other
branches where the end slices' branches split off, and changes the first buffer of u_slice3's own branch
to its RVT twin, which moves u_slice3 about three times as far at SS as at FF. In the current layout (top
run 69) the end slices' registers see the clock 16.4 and 13.5 ps after the top's at FF and 30.8 and 28.9
ps before them at SS. Flat hold on their L1 return inputs keeps +2.6 and +5.5 ps in shift mode at FF.

The partitions' timing views carry their insertion delay as min and max clock-tree paths at ``clk``, which
is how the top's timing and its tree see them. The second table gives those paths and, beside them, the
mean arrival at each partition's own port registers in its own run. The top's own timing view, which
``make views`` writes in the same way, is not read here, so the top's figures are the sign-off's.

.. include:: integration_figures.rst
   :start-after: .. part clock begins
   :end-before: .. part clock ends

Reset
-----

``rst_n`` is a synchronous, active-low reset, sampled on every rising edge of ``clk`` (the interface
specification, Reset). It passes three register stages in the centre and reaches every partition from
there, so all logic enters and leaves reset at the same edge, three cycles after the pin. One edge at which
``rst_n`` is sampled low is enough: the minimum reset is ``rst_n`` low for 1 cycle.

The ready outputs and ``l1_req_valid`` are low during reset. With ``rst_n`` first sampled low at edge r
and sampled high again at edge h:

=========================================================== =================================
Event                                                       Edge
=========================================================== =================================
``issue_ready``, ``l1_rsp_ready`` and ``l1_req_valid`` fall r, and nothing is taken at r
``issue_warp_busy`` is 0                                    r + 3, until a word is taken
``issue_ready`` and ``l1_rsp_ready`` rise                   h + 3
First instruction word or L1 response taken                 h + 4
=========================================================== =================================

Reset clears every instruction in flight, every outstanding load tag, the accumulators' pipeline state and
the configuration. It does not clear the accumulator values, the registers or the SRAMs. Writes of
instructions in flight may still land until the cluster enters reset, so a register or accumulator that one
of them writes holds its old value or a value that they leave. The L1 side of the port must be reset with
``rst_n``, since the cluster forgets its load tags at reset and a response held across the reset would
otherwise reach a reused tag. A load's tag is outstanding from the edge that takes its request to the edge
that takes its response, and a response on a tag that is not outstanding is taken and dropped. Scan shift
leaves every flip-flop, accumulator and register of the register file unknown, so a reset must follow it
before use. ``rst_n`` is timed as an input with 330 ps outside the block, as the issue ports are.

Timing at the ports
-------------------

The issue ports are timed with 330 ps outside the block, the L1 ports with 375 ps, both against the mean
clock arrival at the port registers. ``issue_ready``, ``issue_warp_busy`` and ``l1_rsp_ready`` come from
registers. Every L1 data and address port passes through one buffer in the port band, a strip of three rows
along the south edge under the slices, placed at the port's own x. The outputs get an SLVT BUFx2, 20 ps at
SS with its wire and 10 ps at FF, so the slices' own L1 pins are budgeted at the top's 375 ps plus 20. The
inputs are placed with an LVT BUFx2, which the final stage changes to its RVT twin (same footprint and
wires) once routed: 28 to 31 ps at SS with its wire and 13 ps at FF in run 62, more than the 20 ps share at
SS, for 2 ps more hold at FF and 7 ps at SS on the L1 return paths, whose setup keeps 54 ps or more. The remaining L1 fields leave from registers at the top. In scan shift every port
has 2,000 ps outside the block in a period of 10 ns.

Port budgets of the partitions
------------------------------

The lane slice and the crossbar are each closed on their own constraints, which give every port a share of
the period. One slice abstract serves all four positions, so its budget must hold next to the centre and at
the ends of the strip alike.

.. include:: port_budgets.rst

Scheduler
---------

An FMA writes its destination 8 cycles after it reads its sources. A scheduler that wants one FMA a cycle keeps
each FMA's three sources in three different banks and out of the bank that the FMA issued 8 cycles earlier writes
(see the interface specification, Throughput and latency). Warps whose register windows overlap must be ordered
through ``issue_warp_busy``. CFG waits in the decoder until no instruction taken before it is in the cluster
and then takes effect within 2 cycles. Up to two more words are taken behind it, and issue_ready stays low
from then until it takes effect.

Power and IR drop
-----------------

Power is the sign-off's figure at TT for the workload run at 833 ps, with the activity of a simulation
without cell delays, so glitch power is left out. The top counts each partition with the power of that
partition's own run. For the slices this is the cluster's workload, and for the crossbar it is a random run
of its own testbench, which the first table names.

The bank SRAM (``fakeram_256x128``) has a typical view only. Its power is what that view gives plus an
allowance per instance that the sign-off configuration of the slice adds, and the SRAMs draw about half of
the cluster's power, so every power and drop figure here is an estimate.

The static drop is computed with ideal supplies at each level's own supply pins (M7 at the top, M5 in a
slice, M6 in the crossbar). The limit of 3 % per rail is shared as 1.5 % for the top and 1.5 % inside each
partition, since a partition's drop adds to the top's at its pins, and the last table adds them. Dynamic
drop and current density were not analysed.

.. include:: integration_figures.rst
   :start-after: .. part power begins
   :end-before: .. part power ends

Scan
----

Every flip-flop is a scan flip-flop. The chains are stitched by location after the first global placement,
4 in each slice, 2 in the crossbar and 2 in the top's own logic, and the top passes the partitions' chains
straight to its ports: slice k uses ``scan_in`` and ``scan_out`` bits 4k to 4k + 3, the crossbar 16 and 17,
and the top 18 and 19 (the implementation plan, Scan). Shift runs at 100 MHz with ``scan_en`` high, which is
also the test enable of every clock gate. There is no compression, so loading a pattern takes as many
cycles as the longest chain.

Chains marked inverting deliver each bit inverted at ``scan_out``, because the scan flip-flops drive the
next link from QN. The lengths come from the project's scan shift check (``make check-scan-shift``), which
traces every chain through the final layouts and shifts 256 random bits through each in simulation. The
lengths of the partitions' chains at the top are the same as in their own checks, and the number of flops
on each level's own chains equals its registers in its sign-off run.

.. include:: integration_figures.rst
   :start-after: .. part scan begins
   :end-before: .. part scan ends

Physical verification
---------------------

The kit has no sign-off decks. Sign-off first holds each level's GDS to its database (the same cells in the
same places, and every wire and via) and then runs the flow's KLayout deck for ASAP7 on it. The deck has
258 rules. Every rule is judged except those that the kit's own stock blocks break too, and the markers in
those are counted and listed but not judged. The deck runs on a sample of windows of 10 um, 36 of them or a
fifth of the die, whichever is more. So about a fifth of each slice and of the top, and 36 of the
crossbar's 42 windows, were checked, and the rest of each die was not checked by the deck. The bank SRAM has
no layout: it is an empty cell in the GDS and was checked only as its LEF pins.

The kit has no LVS deck either. The sign-off's LVS step holds each cell's layout to its library's and traces
the GDS's metal and vias to every pin, supplies included. It reports opens, shorts, ports without their
label and n-wells that reach no tap, and checks that no shape on a device layer is drawn over the cells. No
device is extracted and nothing is compared at transistor level, so the layouts were traced for
connectivity only and not verified against a schematic. At the top the partitions are traced to their pins
and not inside, which their own runs cover, and in the slice the SRAM is a black box. The kit has no antenna
rules, so antennas were not checked.

.. include:: integration_figures.rst
   :start-after: .. part checks begins
   :end-before: .. part checks ends

Hand-off views
--------------

``make views`` writes the hand-off set of ``exec_cluster``, ``lane_slice`` and ``operand_xbar`` into
``build/handoff/LEVEL/``, with a list of the files in ``build/handoff/README.txt``.

========================= ===============================================================================
File                      Use
========================= ===============================================================================
``LEVEL.gds``             Layout of the level with its cells merged in, and at the top both partitions
                          too; the bank SRAM is an empty cell, as the kit has no layout for it
``LEVEL.lef``             Abstract for placement and routing in the level above
``LEVEL.CORNER.lib``      Timing view at SS, TT and FF for the level above, in both modes. It is written
                          from the functional constraints without the driving cell at the ports, the
                          case analysis on scan_en and the scan ports' false paths, so scan_en and
                          scan_in carry setup and hold checks. The level above sets the mode by its own
                          case analysis on scan_en
``LEVEL.v``               Gate-level netlist of the routed level, without supply pins
``LEVEL.CORNER.spef``     Parasitics of the routed wires at SS, TT and FF; the kit has one set of
                          extraction rules, so the three files hold the same extraction
``LEVEL.MODE.sdc``        Constraints of the functional mode (``func``) and of scan shift (``shift``), as
                          the final stage wrote them
========================= ===============================================================================

Some figures rest on the SRAM's typical-only view and are estimates:

- The slices' timing on every path through an SRAM, at every corner, where the SRAM's delays are those of
  the typical view with twice the usual derate. The slices' timing views at SS, TT and FF are written from
  the same timing, so any of their arcs that passes an SRAM is an estimate too.
- The power and the static drop of the slices and of the top.
- The SRAM's layout, which is absent, so DRC and the connectivity trace saw only its LEF pins.

The sign-off runs note these in their reports:

.. include:: integration_figures.rst
   :start-after: .. part estimates begins
   :end-before: .. part estimates ends

Ports kept for verification
---------------------------

``xb_opd_valid`` runs from the crossbar to each slice, and inside the slice only an assertion reads it: the
lockstep check that the slice's own operand schedule agrees with the crossbar's. It costs one wire and one
register per slice. We left it in place because removing it changes the RTL, the netlists and the layouts of
both partitions, which are signed off as they stand, and the top's closure did not need either partition to be
rebuilt. If a partition is reworked, the port can go and the assertion can read the crossbar's state through a
testbench probe instead.
