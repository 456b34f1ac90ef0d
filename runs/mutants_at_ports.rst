Mutant survivors that the ports cannot show
===========================================

We ran the mutation check of all three levels on commit 3d355cb, one level at a time, with
``signoff run signoff/LEVEL.toml --only bench,mutants -j4``. The bench and the draw were those of the
commit, and the crossbar's figures are given with and without its own bench, which does not count at a
release.

============================== ============ ============ ========== ======================
Level                          All          Control      Time (s)   Survivors
============================== ============ ============ ========== ======================
exec_cluster                   29 of 30     19 of 20     577        14, 103
lane_slice                     29 of 30     19 of 20     153        12, 101
operand_xbar                   30 of 30     19 of 19     52         none
operand_xbar, top bench only   29 of 30     12 of 19                eight, listed below
============================== ============ ============ ========== ======================

The earlier survivors on the leading zero count, the tracking entries' read set, slice 3's bank 0 grant,
the round-robin pointer, the wait counter and the load return's reset are all caught now:

=============================================================== ============ =================
Mutant                                                          Level        Caught by
=============================================================== ============ =================
fma_lzc.sv:36 ``g_level[1].zeros[217]`` stuck at 0 (u_slice1)   top (4)      random, seed 1
track_table.sv:193 entry condition inverted for ``read_valid``  top (101)    masks
collector_ctrl.sv:407 u_slice3 ``collector_grant[0]`` at 1      top (109)    banks
bank_arbiter.sv:42 ``after_pointer[0]`` stuck at 0              slice (7)    reset
collector_ctrl.sv:449 wait counter clear inverted               slice (94)   banks
collector_ctrl.sv:339 reset of the load return removed          slice (98)   reset
=============================================================== ============ =================

Why the survivors stay
----------------------

Every survivor left changes the design only where no port can see it, so we wrote no test for them.

- Top 14 inverts the scan enable of the clock gate of lane 2 in slice 1, so that lane's clock runs in
  every cycle. The lane's registers then load in cycles where the gated clock would hold them, but the
  gate opens for the dispatch cycle of an FMA and for every cycle in which any operation is in stages 1 to
  6, so each value that an operation reads was loaded by the same edges in both cases. Only power changes.
- Top 103 makes slice 1's row load high during reset, so that slice sends one row to the crossbar in the
  first cycle after reset. The slices take crossbar data only in the cycles their own copy expects a
  row, and only assertions read the stray valid.
- Slice 12 holds ``alloc_rmw`` at 1 in every slice. The flag only selects the old word for lanes whose
  mask bit is 0. A slice with all four bits set keeps no old word, a slice with none writes nothing, and
  a slice with mixed bits always gets the flag from the centre (the slice's own assertion states this).
- Slice 101 removes one compare of the accumulator interlock, and the report does not say for which
  stage. Removing the stage-4 compare in a copy of the RTL fails the mma run at once, so the survivor
  is the compare of stage 1, 2 or 3. Those never decide anything. A sub-operation on accumulator (t, k)
  is decided only after the three other sub-operations of the step before it on tile t, so an earlier
  update of (t, k) is in stage 4 or later by then.
- The eight crossbar survivors (25, 92, 94, 97, 99, 103, 107 and 108) load the word index registers in
  cycles without a row, or clear a bit of them while they hold (25). A row always meets indices loaded
  at the edge before it, by its own pattern, so the operands that the slices take are the same. The
  crossbar's own bench sees these mutants because it compares every output in every cycle.

As a further check we wrote eight more random mixes (``random_mix`` with seeds 3 to 10, about 5,000 words
each) into a scratch folder and ran each of the twelve survivors on them with the sign-off build of its
mutant. All runs passed.

The crossbar's own bench
------------------------

At a release only the design's bench counts, and with the top bench the crossbar's control mutants stood
at 12 of 19 (63.2 %, bar 70 %). No test at the top ports can raise that figure, so the crossbar now has its
own bench (``tb/operand_xbar_tb.sv``) as its design's bench in ``designs/operand_xbar.json``, in place of an
extra bench that counted only outside a release. Two changes to that bench came with it. The word index
registers have no reset, so operand data is compared only once a pattern has loaded them (the sign-off's
gate-level runs from random starts failed at cycle 4 without that), and the resets after the first last
two or three cycles, since a pattern in a reset's first cycle is taken by design and only a longer reset
shows that a reset drops one. The crossbar's whole run then passed with every mutant caught (sign-off run
of 2026-12-24, ``runs/operand_xbar/signoff.txt``). Its power now comes from its own bench's random rows,
15.4 mW against 5.6 mW under the top's workload.
