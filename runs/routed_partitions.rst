Whole sign-off runs of the routed partitions
============================================

Run 14 took every level through the clock tree and detailed routing (commit a7aeac5). We ran
``signoff run`` on the routed slice and crossbar with their final DEFs, before their GDS existed, so drc and
lvs could not run. Everything else passed at both partitions; the only failures were pending rows that
no longer had anything under them, and those rows are now removed. The slice's run took 24 minutes at 6
cores, the crossbar's 3.

================================ ================= ================= ===========================
Figure                           lane_slice        operand_xbar      Limit
================================ ================= ================= ===========================
Setup slack, func SS             +2.5 ps           +56.3 ps          0
Hold slack, worst (func FF)      +12.3 ps          +14.1 ps          0
Setup slack, shift SS            +7.39 ns          +7.77 ns          0
Clock latency / skew             305 / 44 ps       127 / 7 ps
Port registers from the mean     14 ps             4 ps              30 ps on ASAP7
Clock slew at registers (TT)     35.7 ps           28.0 ps           60 ps
Utilization                      62.7 %            62.5 %            62 % / 60 %
Power (workload)                 49.6 mW           5.6 mW
Static IR drop                   0.61 %            0.37 %            1.5 % per level
Router violations                0                 0                 0
================================ ================= ================= ===========================

The slice's setup slack is thin: its worst path is inside the FMA's stage 2 to 3 adder, which read
+14 ps at placement. The slice's paths through the SRAM rest on its typical-only view with the 10 %
derate, so they are estimates. The crossbar came out 2.5 points over its 60 % utilization target once the
clock tree and hold buffers were in; its outline was sized for 60 % at placement.

Not run: the whole run of the routed top, and the flat timing across both levels, which waits for the
top's parasitics.

Afterwards both partitions were run whole again with their GDS. The crossbar's run ended in SIGNOFF PASS in 11
minutes (``runs/operand_xbar/signoff.txt``, figures in ``runs/signoff.csv``). Its GDS was written with time
stamps then; the GDS writer now leaves them out, so a rebuild gives the same layout under another file hash.
The slice's run with ``--record`` also printed SIGNOFF PASS (``runs/lane_slice/signoff.txt``), but the slice
was rebuilt in the middle of it (a dropped run 15), so its later checks read another DEF than its GDS. That run
and its figures are void, and the slice's rows were taken out of ``runs/signoff.csv``. The deck run before it
had passed drc and lvs on run 14's GDS.
