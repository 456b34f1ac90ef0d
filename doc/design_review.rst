Design review record
====================

The plan was reviewed before design work by reviewers who had no part in it and got only the requirements and
the plan. Each finding below came with a failing case worked through the plan. A second reading of the plan
against the requirements added S1 to S5. The last column names the testbench run (``+test=NAME``) or the check
that covers the finding; each run is described in ``tb/exec_cluster_tb.sv`` and its case in ``tests/cases``.

=== ===================================================== ======== =================================================== ==========================
ID  Failing case                                          Severity Fix                                                 Covered by
=== ===================================================== ======== =================================================== ==========================
R1  16 MMA_STEPs on one tile: step n+1 reads accumulator  high     Per-accumulator interlock in every lane copy: a      ``mma``
    (0,0) in the cycle step n writes it, so every other            sub-operation waits while an earlier update of its
    product is lost                                                accumulator is in stages 1 to 4; MMA_READ waits
                                                                   until no update of its tile is in the pipeline
R2  A steady write stream on bank 3 starves a load        medium   Wait counter per bank: while a request has waited   ``banks``
    return on bank 3 and holds l1_rsp_ready low                    4 cycles, no new write to that bank starts; the
                                                                   bounds are in the interface specification
R3  Every partial mask costs a read-modify-write          medium   Read-modify-write only where some slice's four mask ``masks``
                                                                   bits are mixed, decided from the 16-bit mask
R4  MMA count left out the clear and the read-out and     high     Clear bit on MMA_STEP, slice input register as the  ``workload``
    ran past 272 cycles                                            queue head, aligned MMA_READ in one cycle; 270
                                                                   cycles built
R5  MMA_READ in mode 1 puts two writes on one bank        low      Aligned MMA_READ ((base + d) mod 4 = 0) writes four ``mma``
                                                                   banks at once, any other one register a cycle
R6  CFG of one warp remapped every live warp              medium   Mode and base per warp; base a multiple of 4;       ``masks``
                                                                   CFG waits until the cluster is idle
R7  The 2-lane fallback had no MMA mapping                medium   Defined in the plan, not built; LANES = 4 is built  trial synthesis record
R8  A response held across a reset lands on a reused tag  medium   L1 side reset with rst_n; responses on tags that    ``reset``,
                                                                   are not outstanding are taken and dropped           ``early_response``
R9  One FMA a cycle is bounded by bank bandwidth          high     Conflict-free defined on banks, accumulate form     ``workload``,
                                                                   stated at one FMA every 2 cycles                    ``banks``
R10 The slice outline took the whole strip height         medium   2 um top margins, slice 146 um tall                 floorplan check
R11 The fixed height leaves little aspect margin          medium   150 um recorded as the integration input; slice     floorplan check,
                                                                   area range stated                                   trial synthesis record
S1  Two MMA_STEPs of one tile granted out of program      high     MMA_ZERO, MMA_STEP and MMA_READ of all warps are    ``mma``
    order behind competing writebacks, so a clearing               granted in age order in every copy and pass one
    step overwrites a later product                                in-order queue; the interlock keeps each
                                                                   accumulator's updates in order
S2  A pending-write bit per register cannot order a       high     16 tracking entries with RAW/WAW and WAR vectors    ``masks``
    load, a reader, a rewrite and a second reader of one           against older entries of the same warp; a
    register: it either reads the wrong value or hangs             collector waits only for those
S3  The top IR-drop check would see the partitions        medium   The top's drop analysis takes each partition's      ``ir-split`` own check on
    without their power, so 1.5 % can pass while the               power from its own sign-off run, 12 mW of SRAM per   the runs of runs 55, 61, 62, 64
    real drop is larger                                            slice included; the total current is compared with
                                                                   the whole cluster's power
S4  A stream that changes bank pattern stalls although    medium   Conflict-free is defined per cycle: no source in    ``banks``
    each FMA has four different banks, because writes              the bank that the FMA taken 8 cycles earlier
    land 8 cycles after reads                                      writes; the 8-cycle offset is published
S5  MMA_READ with d = 126 wrote another warp's r0 and r1  medium   Register numbers wrap at 128 inside the warp        ``mma``
=== ===================================================== ======== =================================================== ==========================
