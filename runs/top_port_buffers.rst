Buffers at the top's L1 ports
=============================

The first sign-off run of the routed top (layout of run 14, ``--only layout,timing``) failed two checks that
have one cause. Sign-off wants a buffer at every port that switches, and 1,536 of the L1 ports run straight to
the slices' L1 pins 2 um above them::

    fail port_buffers: 1536 ports meet logic with no buffer or pad between: l1_req_addr[0], l1_req_addr[100], ...
    fail hold/func/FF: -0.012805 ns (at least 0), l1_rsp_data[64] to u_slice0/l1_rsp_data[64]; 189 of 10062 endpoints miss

The hold misses are all L1 return inputs, which reach the slices' registers with no cell at the top. Each slice
has its own buffer behind each of these pins, but the top sees only the slice's timing view.

What we tried
-------------

The 2 um margin under the slices had no rows, so we gave it three: the cut of the taps removes them, and the
floorplan puts them back across the die with a tap every 25 um. The margin's rails reach the M7 straps through
M5 straps and one M6 pair in the margin, and every M5 strap that would end right under a slice's L1 pin is
removed, since that pin can only be reached from below. ``buffer_ports`` then buffers the L1 ports, and an
exclusive region holds those buffers, and the hold buffers on their nets, in the margin rows.

Each trial was built through detailed routing and the flow's final repair on the partitions of run 14:

========================================================= ========== ========== ========== ============
Trial                                                     Setup, SS  Hold, FF   Pins over  Router
                                                          (ps)       (ps)       slew limit violations
========================================================= ========== ========== ========== ============
Run 14 (no port buffers)                                  +37.2      +0.7       9          0
Margin open to routing, half its capacity on M2 to M4     not read   not read   not read   111
Margin ends closed to routing, M5 straps under pins       not read   not read   not read   100
M5 straps under the slices' pins removed                  +1.6       +13.8      181        0
Exclusive region for the port buffers                     +1.5       +11.0      272        0
Regular M6 straps back at 2.0 um, one more pair at 1.15   -3.4       +8.0       369        0
========================================================= ========== ========== ========== ============

The first two left shorts between the L1 wires and M5 straps that ended 0.1 um below a slice pin. With those
straps gone every trial routed clean, and the port buffers mended the L1 hold misses. But each trial left
between 181 and 369 pins over the slew limit against run 14's 9, all of the same kind as run 14's: wires from
the crossbar's channel to the channel between two slices, 220 um as the crow flies, routed 350 to 445 um long
with up to 200 um of M7 in short jogs. In the last trial the top's M6-to-M7 vias rose from 48,900 to 61,500 and
its M7 wire from 94,000 to 122,000 um, spread over the inner slices below y = 100 um.

The channel between slices 0 and 1 holds 1,600 repair buffers in these trials against 1,130 in run 14, and the
buffers at the two ends of the crossing wires stand in a different order from the crossbar's and the slices'
pins, which are in the same order as each other. The crossing buses therefore cross over themselves, and the
router detours them. Two more tries made it worse and were stopped at global routing: 40 % of the M6 capacity
over the inner slices in the crossbar's band (setup -73.7 ps, 470 pins over), and putting the end buffers back
into pin order, which broke the buffer chains behind them (setup -175 ps).

Not done
--------

The port buffers stay out of the flow, which is run 14's, and both checks stay open in ``signoff/pending``.
The crossing buses need their repair buffers placed in pin order as whole chains, or fewer and stronger
buffers, before the margin rows can come back without costing the slew limit. The trials' scripts were not
committed.
