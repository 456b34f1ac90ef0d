Timing on the routed partitions
===============================

The first final reports of the routed slice read +28 ps of setup and -46 ps of hold at SS, on paths from
the L1 inputs into ``rsp_first``::

    Startpoint: l1_rsp_data[115] (input port clocked by clk)
    Endpoint: rsp_first[115]$_DFF_P_
      0.0  175.6 v input external delay
    -46.2   slack (VIOLATED)

The clock buffers on those paths took 17 to 28 ps each at SS, no more than at FF. Two things in the final
stage were wrong, and the fixes below went into run 14.

Extraction that the timer did not see
-------------------------------------

``extract_parasitics`` without ``-for_timing`` hands its result to no one until ``write_spef`` and
``read_spef`` bring it back::

    [INFO LPN-0014] Timing and power see no wires until write_spef and read_spef bring them this
    extraction; -for_timing brings it at once.

So the final reports, and the partitions' timing views, were timed without wires (``report_net`` showed a
wire capacitance of 0 on every clock net). The final stage now writes the SPEF and reads it back before
its reports, so that it times exactly the hand-off SPEF, and the abstract step extracts with
``-for_timing``. The slice's timing view then gave a clock tree path of 330 ps at SS in place of 204 ps.

The constraints and the routed clock
------------------------------------

The port delays count from the register nearest the mean clock arrival, and that register is chosen when
the SDC is read. The final stage now reads the constraints after the first extraction, as sign-off does,
and then repairs on the routed wires (``repair_routed_timing``, with a hold margin of 8 ps). On the slice:

============================== ============ ============ ============
Figure (lane_slice)            Routed       Round 1      Round 3
============================== ============ ============ ============
Setup slack, SS (ps)           -114.7       -26.8        +0.5
Hold slack, worst (ps)         +7.7         +14.2        +12.7
Pins over a slew or load limit 18           0            0
============================== ============ ============ ============

Without ``-all_gains`` the repair stopped after one round (RCX-0970, setup too far from its target for new
wires to pay) at -112.6 ps. The final reports, read from the written SPEF, agree: +0.6 ps setup at SS and
+12.7 ps hold at FF. Whole sign-off runs of the same layouts read +2.5 ps and +12.3 ps
(``routed_partitions``).

The hold misses of -46 ps were an artefact of the missing wires and did not come back. Not checked: the
SPEF that the flow writes against sign-off's own extraction, beyond the slack figures above.
