Integration notes
=================

These notes are for the chip team that places the cluster between the warp scheduler and the L1.

Placement and pins
------------------

The block is a 966.696 x 150 um rectangle. The issue pins (``issue_*``), ``clk``, ``rst_n`` and the scan pins are
on the north edge at the centre. Each slice's 128-bit share of ``l1_req_addr``, ``l1_req_data`` and
``l1_rsp_data`` is on the south edge directly below that slice, and the remaining ``l1_*`` pins are on the south
edge at the centre. Supply pins are on M7. Signals route inside the block up to M7.

Clock and reset
---------------

``clk`` is the GPU fabric clock at 1.2 GHz, shared with the scheduler and the L1. Scan shift runs on the same pin
at 100 MHz with ``scan_en`` high. ``rst_n`` is synchronous. The L1 side of the port must be reset with ``rst_n``:
the cluster forgets its load tags at reset, and a response held across the reset would otherwise reach a reused
tag. A response on a tag that is not outstanding is taken and dropped.

Timing at the ports
-------------------

The issue ports are timed with 330 ps outside the block, the L1 ports with 375 ps, both against the mean clock
arrival at the port registers. ``issue_ready``, ``issue_warp_busy`` and ``l1_rsp_ready`` come from registers.
Every L1 data and address port passes through one buffer in the port band, a strip of three rows along
the south edge under the slices, placed at the port's own x. The inputs get an LVT BUFx2 and the outputs
an SLVT one, 20 ps at SS with their wire and 10 ps at FF, so the slices' own L1 pins are budgeted at the
top's 375 ps plus 20. The remaining L1 fields leave from registers at the top.

Scheduler
---------

An FMA writes its destination 8 cycles after it reads its sources. A scheduler that wants one FMA a cycle keeps
each FMA's three sources in three different banks and out of the bank that the FMA issued 8 cycles earlier writes
(see the interface specification, Throughput and latency). Warps whose register windows overlap must be ordered
through ``issue_warp_busy``. CFG waits until the whole cluster is idle.

Ports kept for verification
---------------------------

``xb_opd_valid`` runs from the crossbar to each slice, and inside the slice only an assertion reads it: the
lockstep check that the slice's own operand schedule agrees with the crossbar's. It costs one wire and one
register per slice. We left it in place because removing it changes the RTL, the netlists and the layouts of
both partitions, which are signed off as they stand, and the top's closure did not need either partition to be
rebuilt. If a partition is reworked, the port can go and the assertion can read the crossbar's state through a
testbench probe instead.
