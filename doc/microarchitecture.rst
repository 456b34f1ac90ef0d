Koudougou-RF microarchitecture
==============================

The cluster is one centre and four lane slices. The centre (top level) takes instructions, allocates them to
operand collectors and tracks their dependencies. Each slice holds one 128-bit quarter of every register row
in four bank SRAMs, the operand data of the 8 collectors for its four threads, and four FMA lanes. The crossbar
partition turns one 512-bit row into the A and B words of every lane.

The collectors' request tables, the bank arbiters, the dispatch choice and the lane sequencing are kept in five
identical copies of one module, ``collector_ctrl``: one in each slice and one in the centre. All copies get the
same inputs in the same cycle after the same reset, so they make the same grants, and no grant travels along
the strip. A slice uses its copy to drive its SRAMs, collectors and lanes. The centre uses its copy's events to
free collectors, clear dependencies, drive the crossbar pattern and run the L1 port. Nothing flows back from
a slice to the centre.

Rule for every copy: a decision may depend only on the ``ctl_`` inputs and the copy's own state. The four mask bits
of a slice (``ctl_alloc_mask``, ``ctl_lr_mask``) only gate that slice's SRAM write enables and lane updates, and
never change a grant, a dispatch or a slot. A write whose mask is zero in one slice still occupies its bank slot.

Cycle numbers below count from the edge that takes an instruction word (cycle 1 ends with it in the input
register).

Centre
------

Issue and decode
~~~~~~~~~~~~~~~~

``issue_ready`` is a register. The input register feeds a 2-entry skid buffer, so ready can be computed from
the buffer's fill level of the previous cycle. The decoder takes the oldest word each cycle (cycle 2 for an
unstalled word) and, when a collector and a tracking entry are free, allocates it:

- computes the bank and row of every source and destination from base[w] and mode[w],
- picks the lowest free collector and the lowest free tracking entry,
- computes the dependency vector against older entries of the same warp (below),
- loads the allocation into the ``ctl_`` output register.

NOP and reserved opcodes are dropped in the decoder. CFG waits there until no tracking entry is valid, the
L1 request slot is empty and no load response is being written, then loads base and mode.

Read slots per operation (slot 0 = a, 1 = b, 2 = c, 3 = old destination):

============ ===================== ======================= ====================================
Operation    Reads                 Register writes         Notes
============ ===================== ======================= ====================================
FMA          a, b, c; d when rmw   d                       rmw: some slice's 4 mask bits mixed
LD           a                     d (at the response)     the response does its own rmw
ST           a, b                  none
MMA_STEP     a (the row)           none                    clear = imm[0]
MMA_ZERO     none                  none
MMA_READ     none                  d+0..d+3 (mod 128)      the 4 write addresses go in the slot fields
============ ===================== ======================= ====================================

Two reads of one bank and row in one instruction (say a = b) are served by one grant. For MMA_READ the slot
fields carry the four write addresses and ``ctl_alloc_rd_valid`` is 0; ``ctl_alloc_aligned`` is set when
(base + d) mod 4 = 0, in which case the four addresses share one row and cover the four banks.

Tracking entries and dependencies
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

16 tracking entries hold every instruction from allocation to completion: warp, read set (up to 4 registers),
write set (up to 4 registers), class and phase. At allocation the new entry i records, for every valid older
entry j of the same warp:

- dep_w[i][j] when i reads a register that j writes (RAW) or writes one that j writes (WAW),
- dep_r[i][j] when i writes a register that j reads (WAR).

Memory operations (LD, ST) and the MMA class (MMA_ZERO, MMA_STEP, MMA_READ) need no entry for their order,
since the copies dispatch each of these classes oldest first.

dep_w[i][j] clears when j completes, and dep_r[i][j] when j dispatches (its reads are done). The centre releases
collector c (entry i) in the cycle its two vectors are zero; the release reaches the copies one cycle later on
``ctl_release[c]``, or with the allocation itself (``ctl_alloc_released``) when the vectors are zero at once.
A released collector starts to request its banks.

Completion is the register write for FMA, LD and MMA_READ (the last of its writes), the last accumulator write
for MMA_STEP and MMA_ZERO, and the dispatch for ST. The centre learns dispatch and completion from its own copy's
events, which carry collector and entry numbers.

issue_warp_busy[w] is the registered OR of: a word of warp w in the input register, skid buffer or decoder, a
valid tracking entry of warp w, or a store of warp w in the L1 request slot.

L1 port
~~~~~~~

When the centre's copy dispatches an LD or ST (event in cycle D), the slices load their 128-bit shares of
address (a + sext(imm)) and store data into their L1 output registers, and the centre loads l1_req_valid,
write, mask and tag; all appear at the ports in cycle D+1. The centre picks the lowest free tag for a load and
records entry, bank, row and mask; the tag stays bound to the load until its response hits. The tag is
outstanding from the edge that takes the request until that hit. When the request is taken, the centre sets ``ctl_l1_done``, and the copies
free the slot at the edge that takes it, so requests leave at most every 4 cycles. The slices' output registers hold their value until the next dispatch, so no
ready signal needs to reach them.

A response taken at the edge ending cycle t is in the slices' first data register (d1) after that edge, and in
the second (d2) one edge later. At that edge the centre also registers whether the tag was outstanding; it
looks the tag up in cycle t+1 and loads ``ctl_lr_*`` at the end of t+1. At the end of t+2 the copies note the load return. Each slice's hold register follows d2 while no return
is pending and stops when one is, so it holds the response from then on, and no ``ctl_`` pin has to enable 128
flip-flops. From cycle t+3 the copies arbitrate the return: a read of the old word first when ``ctl_lr_rmw`` is set (the slice merges
it into the hold register under its four mask bits), then the write. l1_rsp_ready falls after the edge that takes
a response and rises again after the edge of the return's write. A response whose tag was not outstanding
when it was taken produces no ctl_lr command, frees no tag, and l1_rsp_ready rises again at once.

Reset
~~~~~

``rst_n`` goes through three registers in the centre (r1, r2, r3). r2 drives ``ctl_rst`` of every partition,
whose first register is their internal reset. The centre uses r3 as its own internal reset, so every part leaves
reset at the same edge. issue_ready, l1_rsp_ready and l1_req_valid are forced low whenever rst_n, r1, r2 or r3
shows reset.

The collector control copy
--------------------------

State
~~~~~

- 8 collector entries: valid, released, operation, entry number, per slot need/done/bank/row, write bank/row,
  aligned, mask (the slice's 4 bits), rmw, tile, clear, imm; an 8 x 8 age matrix set at allocation.
- one round-robin pointer per bank,
- the lane pipeline's control: 5 stages of (valid, kind, tile, accumulator k, write bank/row, entry number,
  last flag), and the write stage after stage 5,
- the MMA queue: a 4-stage transit pipe from grant to the lanes, and up to 8 queued operations (kind, tile,
  clear, write addresses, aligned, entry number); 3 of them may hold row data (data credits),
- the L1 slot flag and the count of outstanding loads,
- the load return: pending, phase (read or write), bank, row, rmw, entry number,
- one wait counter per bank.

Each cycle, per bank
~~~~~~~~~~~~~~~~~~~~

1. A write of the write stage (FMA result, or MMA_READ registers read in the previous cycle) takes the bank.
2. Else a pending load return takes it (its rmw read, or its write).
3. Else the round-robin choice among released collectors that need a read on this bank. A collector whose
   operation is MMA_STEP may request only while it is the oldest collector of the MMA class, a data credit is
   free and the queue has room. Its grant is its dispatch: the row goes to the crossbar.
4. The wait counter counts cycles in which a load return or a collector wanted the bank and got nothing;
   it clears on such a grant. While it is 4 or more, the bank is held: no FMA whose destination is in that bank
   dispatches, and no MMA_READ write to it starts.

SRAM timing: the address, write enable and write data go to the macro in the grant cycle g (captured at the
edge ending g). Read data is out during g+1 and is loaded at the end of g+1 into the collector slot, the slice's
row register (MMA_STEP), or the load return's merge.

Dispatch
~~~~~~~~

At most one FMA, LD or ST dispatches a cycle, the oldest eligible. The choice is made in the cycle before and
registered, so the wait counter's hold is applied to it from a count of 3; in effect no FMA write to a bank
starts once a request has waited 4 cycles for it. The rules for the choice:

- its reads are done and the last read data has been loaded (the last grant was two or more cycles ago),
- FMA: its destination bank is not held by the wait counter,
- LD and ST: it is the oldest memory collector, the L1 slot is free, and for LD fewer than 8 loads are
  outstanding.

Independently, an MMA_ZERO or MMA_READ that is the oldest MMA-class collector and finds room in the queue is
granted without a bank (one MMA-class grant a cycle, row or not). A dispatched or granted collector is free at
the next edge.

Lane timing
~~~~~~~~~~~

FMA dispatched in cycle D: the slice loads the lanes' input registers from the collector at the end of D, the
five FMA stages are cycles D+1 to D+5, and the write stage D+6 drives the SRAMs. The read grant was in D-2 or
earlier, so read to write is 8 cycles in a stream. The write mask comes from the slice's four bits: with rmw
the lanes merge the old word, read as slot 3, into the result for inactive threads.

MMA operations granted in cycle g are at the head of the queue (the slice's crossbar input register, for data)
at the end of g+4. Each cycle the sequencer starts at most one operation into stage 1:

- an FMA from the lane input register, which has priority,
- else the next sub-operation k of the queue head MMA_STEP or MMA_ZERO, when no earlier update of accumulator
  (t, k) is in stages 1 to 4 (the interlock; stage 1 reads the accumulator and stage 5 writes it, and a result
  that stage 5 registers in the same cycle is forwarded). After k = 3 the head leaves the queue and its data
  credit returns. Like dispatch, the sequencer decides one cycle ahead and registers its choice.

An MMA_READ at the head starts in cycle r when no update of its tile is in stages 1 to 5 and its write banks are
free of the write stage in r+1 and not held. The lanes read the accumulators in r and the write stage r+1 writes
them. An aligned MMA_READ writes all four registers in r+1; an unaligned one does one register a cycle, each
checking its bank. MMA_READ does not use stage 1, so an FMA may start beside it.

Events for the centre (from the centre's copy)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================= ======================================================================
Event             Meaning
================= ======================================================================
ev_disp           an FMA, LD or ST dispatched this cycle: collector, entry, operation
ev_mma            an MMA-class collector was granted: collector, entry, row (1 for MMA_STEP)
ev_done           16-bit vector of tracking entries that complete this cycle
ev_lr_done        the load return's write happens this cycle
================= ======================================================================

On ev_mma with row = 1 in cycle g, the centre loads the crossbar pattern into its output register (end of g).

Broadcast path
--------------

========= ==================================================================
Cycle     Stage (an MMA_STEP taken in cycle 1)
========= ==================================================================
1         issue input register
2         decode and allocation, centre ``ctl_`` output register
3         slice collector table (the ``ctl_`` port register)
4         bank arbiter grant, SRAM address (g)
5         SRAM read, bank select, slice row register (xb_row)
6         crossbar input register
7         word select, crossbar output register (opd)
8         slice input register, the head of the MMA queue
9 to 13   FMA stages 1 to 5; stage 5 writes accumulator (t, 0)
========= ==================================================================

A bank in u_slice0 reaches a lane in u_slice3 in 5 cycles from the grant (cycles 4 to 8), within the limit of 6.
The crossbar delays the pattern by one register so that it meets the rows in its input register.

Slice datapath
--------------

- 4 bank SRAMs (``bank_sram``), each with a write data mux (FMA results, MMA_READ accumulators, load return).
- 8 collectors x 4 slots x 128 bits, loaded from the bank outputs, one clock gate per collector.
- the lanes' input registers (a, b, c and the old word per lane), loaded from the dispatching collector,
- 4 lanes, each a 5-stage ``fma_pipe``, 16 accumulators, the operand mux (FMA or MMA sub-operation, with the
  accumulator or -0 as addend), and one clock gate per lane,
- the row register and bank select for the crossbar, the 3-entry MMA data queue whose head is the crossbar
  input register,
- the L1 address adders (a + sext(imm) per thread), the L1 output registers, and the load-return registers d1,
  d2 and hold.

Crossbar
--------

``operand_xbar`` registers the four 128-bit rows and the pattern, selects for each slice p the words A_0, A_1
(from a_base, a_step, p) and for each lane column q the words B_0, B_1 (from b_base, b_step, q), and registers
the 512-bit operand bus of each slice with its valid. Lane q of slice p takes bits [128q+127:128q] of opd<p>:
A_0, A_1, B_0, B_1 from the low word up. The pattern takes one register and the 16 word indices computed from it
a second one, which loads only with a valid pattern and holds otherwise. The rows and the operands take one
register each, every cycle, so between rows the operand outputs show the incoming row shares under the last
pattern. Reset clears the valids, not the indices. The crossbar asserts every cycle that the four row valids are equal and
equal to its delayed pattern valid, which is the lockstep check of the five arbiter copies for the row grants.
