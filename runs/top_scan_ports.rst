Scan ports and wire estimates at the top
========================================

The top's first placement with the real partitions (run 2) missed by 146 ps. Its worst paths were the
scan ports in functional mode, from the slices' scan outputs to the north-centre pins and back::

    Startpoint: u_slice3 (rising edge-triggered flip-flop clocked by clk)
    Endpoint: scan_out[15] (output port clocked by clk)
     213.8  213.8 v u_slice3/scan_out[3] (lane_slice)
     304.6  563.4 v rebuffer2700/Y (BUFx3_ASAP7_75t_SL)
     -146.0   slack (VIOLATED)

Two things made these paths. First, scan data only moves while scan_en is high, which the shift mode
times at 10 ns; in functional mode the scan flops ignore SI and nothing outside reads scan_out. The
functional SDCs of all three levels now make the setup paths from scan_in and to scan_out false, with
that reason beside the exception, and keep their hold checks. Second, the one unbuffered stretch over
slice 2 was estimated with the platform's average wire (0.032 ohm/um), while a top wire over a slice
can only run on M6 or M7 (0.012 ohm/um). The top's signal wires are now estimated on M6.

========================= ============ ============
Figure (exec_cluster)     Run 2        Run 3
========================= ============ ============
WNS (ps)                  -146.0       +73.7
TNS (ps)                  -1,348       0
========================= ============ ============

Both changes went in together, so the table does not split their shares. The M6 estimate is only as
good as the router's layer assignment, which is not checked until global routing with timing.
