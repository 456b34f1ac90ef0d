Koudougou-RF interface specification
=====================================

The execution cluster takes decoded warp instructions from the warp scheduler, keeps the registers of 8 warps
of 16 threads, executes FP32 fused multiply-adds and warp-level outer products on 16 lanes, and exchanges
loads and stores with the L1. This document states what is seen at the ports of ``exec_cluster`` and in its
architectural registers, fully enough to build a bench from. Cycle counts are in periods of ``clk``.
"Cycle n" is a clock period, and a register loaded "in cycle n" changes at the rising edge that ends it.

Ports
-----

All ports are synchronous to the rising edge of ``clk``. Every handshake is valid/ready: a transfer happens
on an edge where both are high and ``rst_n`` is high.

=================== ====== ===== ==========================================================================
Port                Dir    Bits  Function
=================== ====== ===== ==========================================================================
clk                 in     1     The only clock, 1.2 GHz in function, 100 MHz in scan shift
rst_n               in     1     Synchronous reset, active low
scan_en             in     1     Scan shift enable; 0 in function
scan_in             in     20    Scan chain inputs; ignored while scan_en is 0
scan_out            out    20    Scan chain outputs
issue_valid         in     1     An instruction word is offered
issue_data          in     96    The instruction word
issue_ready         out    1     The cluster takes a word this cycle; a register output
issue_warp_busy     out    8     Bit w is high while warp w has any instruction in the cluster; a register output
l1_req_valid        out    1     An L1 request is offered
l1_req_ready        in     1     The L1 takes the request
l1_req_write        out    1     1 for a store, 0 for a load
l1_req_mask         out    16    Active threads of the request
l1_req_tag          out    3     Load tag; 0 for a store
l1_req_addr         out    512   Address of thread t at bits [32t+31:32t]
l1_req_data         out    512   Store data of thread t at bits [32t+31:32t]; 0 for a load
l1_rsp_valid        in     1     A load response is offered
l1_rsp_ready        out    1     The cluster takes a response; a register output
l1_rsp_tag          in     3     Tag of the load that the response answers
l1_rsp_data         in     512   Data of thread t at bits [32t+31:32t]
=================== ====== ===== ==========================================================================

The L1 may hold ``l1_req_ready`` low for any time. Request fields are stable while ``l1_req_valid`` is high
and no transfer has happened. The L1 must hold the response fields stable while ``l1_rsp_valid`` is high and
``l1_rsp_ready`` is low. Addresses and data are 32-bit words; the cluster gives the address no meaning and
the L1 decides its unit. Inactive threads' address fields, and a store's inactive data fields, are
don't-care.

Instruction word
----------------

============ ========= ======================================================
Field        Bits      Meaning
============ ========= ======================================================
opcode       [3:0]     Operation, see below
warp         [6:4]     Warp number w
mask         [22:7]    Active threads; bit t is thread t
dst          [29:23]   Destination register d
src_a        [36:30]   Source register a
src_b        [43:37]   Source register b
src_c        [50:44]   Source register c
tile         [52:51]   Accumulator tile t
a_base       [56:53]   Crossbar pattern, MMA_STEP only
a_step       [60:57]
b_base       [64:61]
b_step       [68:65]
imm          [84:69]   16-bit immediate
reserved     [95:85]   Ignored; send 0
============ ========= ======================================================

Fields that an opcode does not use are ignored.

====== ========== ===============================================================================
Code   Opcode     Operation
====== ========== ===============================================================================
0      NOP        Nothing. It is taken and leaves no trace.
1      CFG        base[w] = {imm[9:2], 2'b00}, mode[w] = imm[10]. Waits in the decoder until no
                  instruction taken before it is in the cluster, then takes effect within 2 cycles.
2      FMA        For every active thread: d = a x b + c
3      MMA_ZERO   For every active lane: the four accumulators of tile t become +0
4      MMA_STEP   For every active lane: adds the 2 x 2 outer product of its A and B words into
                  tile t, or writes the product there when imm[0] (clear) is 1
5      MMA_READ   For every thread (the mask is ignored): registers d+k, k = 0..3, get
                  accumulator (t, k) of that thread's lane
6      LD         For every active thread: address = a + sext(imm); the response writes d
7      ST         For every active thread: address = a + sext(imm), data = b
8-15   (none)     Taken as NOP
====== ========== ===============================================================================

LD and ST send their request even when no thread is active, and such a load waits for its response.

Register numbers wrap at 128: MMA_READ with d = 126 writes registers 126, 127, 0 and 1 of its own warp.
``sext(imm)`` is imm sign-extended to 32 bits, and the address sum wraps at 2^32.

Arithmetic
~~~~~~~~~~

Every operation is the IEEE 754 binary32 fused multiply-add with one rounding, round to nearest even.
Subnormal operands and results are kept, never flushed. Every NaN result is the canonical quiet NaN
32'h7FC0_0000, including inf x 0 and inf - inf. An exact zero sum of operands of opposite sign is +0.

For MMA_STEP the addend of accumulator (t, k) is its current value, or -0 when the clear bit is set, so a
clearing step writes the exactly rounded product. MMA_ZERO writes +0.

Lanes and the MMA pattern
~~~~~~~~~~~~~~~~~~~~~~~~~

Lane l executes thread l. It has block row p = l / 4 and block column q = l mod 4, and holds 16 accumulators,
(t, k) for tile t = 0..3 and k = 0..3. An MMA_STEP reads one register row, src_a, which is one 32-bit word
w[0..15] per thread. Lane l takes

- A_j = w[(a_base + a_step * (2p + j)) mod 16] and B_j = w[(b_base + b_step * (2q + j)) mod 16], j = 0, 1,
- accumulator (t, 2i + j) = fma(A_i, B_j, addend), for i, j = 0, 1, in the order k = 0, 1, 2, 3.

With A's column k in words 0 to 7 and B's row k in words 8 to 15, the pattern a_base, a_step, b_base, b_step =
0, 1, 8, 1 makes lane (p, q) accumulate rows 2p, 2p+1 and columns 2q, 2q+1 of an 8 x 8 tile C += A B.

Configuration and register mapping
----------------------------------

Each warp has 128 registers of 32 bits per thread. Register r of warp w lives at address
a = (base[w] + r) mod 1024 of the register file, in bank a[1:0] when mode[w] = 0 and in bank
a[1:0] xor a[3:2] when mode[w] = 1, at row a[9:2]. A row of a bank holds one register for all 16 threads.

After reset base[w] = 128 w and mode[w] = 0 for every warp. CFG changes one warp. Because base is a multiple
of 4 and both modes permute the four banks inside a row, warps whose windows [base, base + 127] do not overlap
never share a register, whatever their modes. Overlapping windows are allowed. Warps of equal mode then
share the registers of the overlap; warps of different modes map the overlap to different places, so each
may see the other's values under other register numbers.

The register file has no reset. A register that was never written reads an unknown value.

Ordering
--------

Each warp executes its instructions in program order: every read of a register sees the last earlier write
of that warp, and a later write never reaches a register before an earlier read or write of it. Instructions
of different warps may complete in any order, except for the rules in the table.

================================== =================================================================================
Where requests meet                Outcome
================================== =================================================================================
One register, two warps            Order free. Warps that share registers through overlapping windows must
                                   order their accesses through the scheduler (issue_warp_busy).
One bank, several reads            Each bank serves one access a cycle. Writes go first, then a load response,
                                   then round robin among the 8 collectors. The order changes timing, never
                                   results.
One accumulator                    MMA_ZERO, MMA_STEP and MMA_READ of all warps act on the accumulators in issue
                                   order. A result depends only on that order.
One L1 tag                         A load's tag is outstanding from the edge that takes its request to the
                                   edge that takes its response. Tags are never reused while outstanding. A
                                   response on a tag that is not outstanding is taken and dropped.
L1 requests                        LD and ST of all warps leave in issue order, one request at a time.
                                   The L1 must keep the order of requests to one address.
CFG and traffic                    CFG waits in the decoder until no instruction taken before it is in the
                                   cluster, then takes effect within 2 cycles, so no instruction sees a
                                   half-changed mapping.
================================== =================================================================================

Throughput and latency
----------------------

These figures hold from reset with no other traffic unless stated. They are design properties that the bench
measures; a scheduler may rely on the first three.

- One instruction can be taken every cycle while collectors are free. Every instruction other than NOP and
  CFG holds one collector until it has read its operands and one tracking entry until it completes. An
  instruction waits in its collector for its operands, its dependencies and its bank slots; it never waits
  at issue unless all 8 collectors or all 16 tracking entries are in use, or a CFG waits in the decoder,
  behind which up to two more words are taken.
- FMA timing. An FMA whose operands are free reads its three sources in one cycle and writes its destination
  8 cycles later. A stream of FMAs, one a cycle, is conflict-free when each FMA's three sources lie in three
  different banks and none of them lies in the bank that the FMA taken 8 cycles earlier writes. Such a stream
  issues every cycle with no stall. For a stream of one bank pattern this is the rule that the three sources
  and the destination lie in four different banks. The accumulate form d = a x b + d reads and writes one bank,
  so a stream of it runs at one FMA every 2 cycles. A mask whose four bits for some slice are mixed (0x7FFF,
  say) makes the FMA read its old destination too, so it needs four banks for reads and is never
  conflict-free; masks of whole slices (0xFFFF, 0x0FFF, 0x0000) keep the rule above.
- MMA. Four 8 x 8 tiles over k = 16 take 64 MMA_STEPs in tile-interleaved order (tile 0, 1, 2, 3, 0, ...),
  the first four with the clear bit, followed by one aligned MMA_READ per tile. From the edge that takes the
  first MMA_STEP to the edge at which issue_warp_busy[w] is first sampled low, at most 272 cycles pass
  (270 by design). MMA_READ is aligned when (base[w] + d) mod 4 = 0; it then writes its four registers in one
  cycle, otherwise one register a cycle.
- Lane time. An MMA_STEP occupies each lane for 4 cycles. A step on a tile whose previous update of the same
  accumulator is still in the 5-stage pipeline waits for it, so steps on one tile back to back take 5 cycles
  each, and steps over four tiles in turn take 4. One tile over k = 16 (16 steps and an MMA_READ) therefore
  takes at most 96 cycles from the edge that takes the first step to the edge at which issue_warp_busy[w] is
  first sampled low (93 by design with an aligned MMA_READ, 96 with one that is not).
- Loads. L1 requests are offered at least 4 cycles apart; with l1_req_ready high, LD and ST that wait only
  for the port leave one every 4 cycles. A LD leaves only after earlier instructions of its warp have read
  and written its destination, and later LD and ST wait behind it; up to 8 loads may be outstanding.
- Bank wait bound. While any request has waited 4 cycles for bank b, no new write to b is started. A load
  response is therefore written at most 13 cycles after the edge that took it (3 with no other traffic), and
  at most 19 cycles when its write needs the old value, and l1_rsp_ready is high again at most 26 cycles
  after the edge that took a response. A collector's read of bank b is granted within 100 cycles of its
  request.

Measured latency
~~~~~~~~~~~~~~~~

``make check-latency`` measures the operand broadcast between the outer slices and the four-tile MMA above
on the RTL, and ``make check-latency-netlist`` runs the same testbench on the routed netlists, with the
partitions' netlists under the top and zero-delay cell models. The netlist figures below come from the
routed netlists of release 1.0 (the slice of run 38, the crossbar of run 14 and the top of run 55, built by
``make signoff`` from a fresh clone of commit ``2ef5f0d``). Other netlists can be named in
``LATENCY_NETLISTS``, which defaults to ``build/LEVEL/final/LEVEL.v`` of every level.

The broadcast probe is one MMA_STEP of warp 0 on register 0 with the pattern a_base = 12, a_step = 1,
b_base = 0, b_step = 1. Lane 0 of u_slice3 then takes all four of its words from bank 0 of u_slice0, and
lane 0 of u_slice0 takes its A words from bank 0 of u_slice3. A broadcast count starts with the cycle in
which the source bank is granted (its SRAM enable is high in that cycle) and ends with the edge at which the
lane's words are loaded into the input register of the destination slice, the head of its MMA queue. Both
end cycles are counted, so a grant in cycle 12 and a load at edge 16 make 5 cycles. The MMA count runs from
the edge that takes the first MMA_STEP to the first edge after the last MMA_READ at which
issue_warp_busy[0] is sampled low. Each measurement starts from reset with no other traffic.

Cycles and edges are numbered from the start of the simulation, and cycle n ends with edge n. The check
fails when either broadcast count, to the input register or to the first sub-operation, exceeds 6 cycles,
or when the MMA exceeds its bound of 272 cycles.

=============================== ================================================= ====== =======
Figure                          Start and end                                     RTL    Netlist
=============================== ================================================= ====== =======
Broadcast, u_slice0 bank 0 to   grant in cycle 12, input register loaded at       5      5
lane 0 of u_slice3              edge 16
Broadcast, u_slice3 bank 0 to   grant in cycle 12, input register loaded at       5      5
lane 0 of u_slice0              edge 16
Broadcast to the first          grant in cycle 12, first sub-operation in         6      6
sub-operation, both directions  cycle 17
Four-tile MMA, k = 16           first MMA_STEP taken at edge 55,                  270    270
                                issue_warp_busy[0] first sampled low at edge 325
=============================== ================================================= ====== =======

Reset
-----

``rst_n`` is sampled on every rising edge. It reaches every partition through three register stages, so all
logic enters and leaves reset in the same cycle, three cycles after the pin.

- issue_ready, l1_rsp_ready and l1_req_valid are registers that fall at the edge at which rst_n is first
  sampled low, and no word or response is taken at that edge, although the ready signals were still high
  before it. They stay low until every partition has left reset: if rst_n is sampled high
  again at edge h, issue_ready and l1_rsp_ready rise at edge h + 3, so a word can be taken at edge h + 4.
- issue_warp_busy is 0 from edge r + 3, where r is the first edge at which rst_n is sampled low, until a word
  is taken.
- Reset clears every instruction in flight, every outstanding load tag, the accumulators' pipeline state and
  the configuration (base and mode back to their reset values). Accumulator values, registers and the SRAMs
  are not cleared. Writes of instructions in flight may still land until the cluster enters reset, so a
  register or accumulator that one of them writes holds its old value or a value that they leave.
- The minimum reset is rst_n low for 1 cycle: every state register has a synchronous reset that acts on the
  first edge at which the delayed reset is high, so one sampled low edge clears the whole cluster.
- The L1 side of the port must be reset with rst_n, since a response held across a reset would otherwise
  arrive on a reused tag. A response whose tag is not outstanding is taken and dropped, so a stray one does no
  harm.
- Scan shift (scan_en = 1) leaves every flip-flop, accumulator and register of the register file with an
  unknown value; a reset must follow before use.

busy and completion
-------------------

issue_warp_busy[w] is a register. It is set at the first edge after the edge that takes an instruction of
warp w, so a scheduler that samples it at that edge still sees the old value, and it is cleared at the first
edge after the instruction's last effect: the register write of FMA, LD and MMA_READ, the last accumulator write of MMA_STEP and MMA_ZERO, the L1
transfer of ST. A NOP sets nothing. CFG holds the busy bit of its warp until it takes effect.
