First whole sign-off run of the crossbar partition
=================================================

We ran ``signoff run signoff/operand_xbar.toml`` once on the placed crossbar of run 13 (commit 2f3a058 with the
configurations of 7811095), before any routing, to see every class of open item at once. It took 2.5 minutes.

The function and logic groups pass on the placed netlist: the bench on the RTL, coverage, gate simulation of the
synthesized and the placed netlist from random starts, equivalence, the RTL check, structure and crossings. The
placement and the grid pass too. Everything that needs a routed layout or a GDS cannot run yet::

    PASS  placement    4 of 4 items passed, 5 s
    PASS  grid         7 of 7 items passed, 9 s
    PASS  structure    6 of 6 items passed, 14 s
    PASS  equiv        5 of 5 items passed, 43 s
    PASS  rtl          5 of 5 items passed, 43 s
    PASS  gatesim      14 of 14 items passed, 111 s
    ERROR slack        0 of 1 items passed, 2 s
            error run: extraction found no routed net
    FAIL  routing      4 of 6 items passed, 22 s
            fail opens: 13919 of 13929 signal nets open
    ERROR drc          0 of 1 items passed, 5 s
            error run: the configuration has no files.gds (the final layout with its cells)
    FAIL  mutants      1 of 2 items passed, 149 s
            fail control: 57.895 % (at least 70), 11 of 19 caught (0 others proved equivalent)

The mutants are the one miss that routing will not clear. Eight of the eleven control survivors sit on the
crossbar's pattern register: its valid bit, the reset of that bit and the enable of the word-index registers.
Stuck at 1, they reload the index registers in cycles with no row, which changes the operand outputs only
while their valid is low. The slices ignore operand data then, so no run of the top-level bench can see it.
These survivors now get directed tests (``signoff/pending`` lists the item until then).
