// Broadcast latency between the outer slices and the four-tile MMA time, on the RTL or the routed netlists

`timescale 1ns/1ps

module latency_tb;

  localparam int CYCLES = 40;
  localparam int MMA_TIMEOUT = 600;

  // Limits, which a plusarg can tighten to see the check fail
  int broadcast_limit = 6;
  int mma_limit = 272;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [19:0]  scan_in = '0;
  wire  [19:0]  scan_out;
  logic         issue_valid = 1'b0;
  logic [95:0]  issue_data = '0;
  wire          issue_ready;
  wire  [7:0]   issue_warp_busy;
  wire          l1_req_valid;
  logic         l1_req_ready = 1'b1;
  wire          l1_req_write;
  wire  [15:0]  l1_req_mask;
  wire  [2:0]   l1_req_tag;
  wire  [511:0] l1_req_addr;
  wire  [511:0] l1_req_data;
  logic         l1_rsp_valid = 1'b0;
  wire          l1_rsp_ready;
  logic [2:0]   l1_rsp_tag = '0;
  logic [511:0] l1_rsp_data = '0;

  exec_cluster dut (.*);

  always #0.4165 clk = ~clk;

  // Probes. The routed netlists keep the partitions, the SRAM instances and the register names, but
  // flatten each partition, so the paths differ from the RTL's. There start_valid is read from its
  // register, u_ctrl.stage_valid[1], whose scan cell has only the inverted output.
`ifdef NETLIST
  `define SRAM0(slice, pin) dut.slice.\u_bank0.u_macro .pin
  `define START(slice) (!dut.slice.\u_ctrl.stage_valid[1]$_DFF_P_ .QN)
  `define PRELOAD(slice, number) \
    preload(dut.slice.\u_bank0.u_macro .memory, number, 0); \
    preload(dut.slice.\u_bank1.u_macro .memory, number, 1); \
    preload(dut.slice.\u_bank2.u_macro .memory, number, 2); \
    preload(dut.slice.\u_bank3.u_macro .memory, number, 3);
`else
  `define SRAM0(slice, pin) dut.slice.u_bank0.u_macro.pin
  `define START(slice) dut.slice.start_valid
  `define PRELOAD(slice, number) \
    preload(dut.slice.u_bank0.u_macro.memory, number, 0); \
    preload(dut.slice.u_bank1.u_macro.memory, number, 1); \
    preload(dut.slice.u_bank2.u_macro.memory, number, 2); \
    preload(dut.slice.u_bank3.u_macro.memory, number, 3);
`endif

  // Register file contents
  // Warp 0 has base 0 and mode 0, so register r sits in bank r mod 4 at row r / 4. Register 0 holds
  // A000_0000 + t for thread t, and the MMA rows (registers 64 to 127) hold small normal numbers.
  function automatic logic [31:0] word(input int register, input int thread);
    if (register == 0) return 32'hA000_0000 + 32'(thread);
    return 32'h3F80_0000 + 32'(register << 8) + 32'(thread);
  endfunction

  task automatic preload(ref logic [127:0] memory [256], input int slice, input int bank);
    for (int row = 0; row < 32; row++) begin
      if (row == 0 || row >= 16) begin
        for (int t = 0; t < 4; t++) begin
          memory[row][32 * t +: 32] = word(4 * row + bank, 4 * slice + t);
        end
      end
    end
  endtask

  function automatic logic [95:0] instruction(input int opcode, input int tile, input int dst, input int src_a,
                                              input int a_base, input int a_step, input int b_base,
                                              input int b_step, input int imm);
    logic [95:0] result = '0;
    result[3:0]   = 4'(opcode);
    result[22:7]  = 16'hFFFF;
    result[29:23] = 7'(dst);
    result[36:30] = 7'(src_a);
    result[52:51] = 2'(tile);
    result[56:53] = 4'(a_base);
    result[60:57] = 4'(a_step);
    result[64:61] = 4'(b_base);
    result[68:65] = 4'(b_step);
    result[84:69] = 16'(imm);
    return result;
  endfunction

  localparam int MMA_STEP = 4;
  localparam int MMA_READ = 5;

  // Broadcast probe: MMA_STEP of warp 0 on register 0, tile 0, with the clear bit. The pattern
  // a_base = 12, a_step = 1, b_base = 0, b_step = 1 gives slice 0 its A words from slice 3 (words
  // 12 and 13), and lane 0 of slice 3 all four words from slice 0 (A from words 2 and 3, B from 0 and 1).
  localparam logic [127:0] SLICE0_LANE0 = {32'hA000_0001, 32'hA000_0000, 32'hA000_000D, 32'hA000_000C};
  localparam logic [127:0] SLICE3_LANE0 = {32'hA000_0001, 32'hA000_0000, 32'hA000_0003, 32'hA000_0002};

  // Cycle n ends with rising edge n. Each probe is sampled in the middle of the cycle, which is the
  // value that edge n samples.
  int cycle = 1;
  bit watching;
  int grant [2];
  int arrival [2];
  int start [2];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // The bank read of the step is the grant: the arbiter drives the SRAM enable in the grant cycle.
  // Row data at a slice's crossbar pins with the valid is loaded into its input register at the edge.
  always @(negedge clk) begin
    if (watching) begin
      if (grant[0] == 0 && `SRAM0(u_slice0, ce_in) === 1'b1 && `SRAM0(u_slice0, we_in) === 1'b0) grant[0] = cycle;
      if (grant[1] == 0 && `SRAM0(u_slice3, ce_in) === 1'b1 && `SRAM0(u_slice3, we_in) === 1'b0) grant[1] = cycle;
      if (arrival[0] == 0 && dut.u_slice3.xb_opd_valid === 1'b1 && dut.u_slice3.xb_opd_data[127:0] === SLICE3_LANE0)
        arrival[0] = cycle;
      if (arrival[1] == 0 && dut.u_slice0.xb_opd_valid === 1'b1 && dut.u_slice0.xb_opd_data[127:0] === SLICE0_LANE0)
        arrival[1] = cycle;
      if (start[0] == 0 && grant[0] != 0 && `START(u_slice3) === 1'b1) start[0] = cycle;
      if (start[1] == 0 && grant[1] != 0 && `START(u_slice0) === 1'b1) start[1] = cycle;
    end
  end

  int worst_registered;
  int worst_started;

  task automatic measure(input string path, input int from, input int to, input int begins);
    int registered;
    int started;
    // A row that never arrives counts as the whole run
    registered = (from == 0 || to == 0) ? CYCLES : to - from + 1;
    started = (from == 0 || begins == 0) ? CYCLES : begins - from + 1;
    $display("%s: granted in cycle %0d, input register loaded at the end of cycle %0d (%0d cycles), first sub-operation in cycle %0d (%0d cycles)",
             path, from, to, registered, begins, started);
    if (registered > worst_registered) worst_registered = registered;
    if (started > worst_started) worst_started = started;
  endtask

  // Issue: offered from the middle of a cycle, taken at the edge that ends it while issue_ready is high
  task automatic send(input logic [95:0] data, output int taken);
    issue_valid = 1'b1;
    issue_data  = data;
    while (issue_ready !== 1'b1) @(negedge clk);
    taken = cycle;
    @(negedge clk);
    issue_valid = 1'b0;
  endtask

  task automatic reset_cluster();
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    do @(negedge clk); while (issue_ready !== 1'b1);
  endtask

  int mma_first_take;
  int mma_last_take;
  int mma_idle;
  int mma_cycles;

  initial begin
    int taken;

    void'($value$plusargs("broadcast_limit=%d", broadcast_limit));
    void'($value$plusargs("mma_limit=%d", mma_limit));

    `PRELOAD(u_slice0, 0)
    `PRELOAD(u_slice1, 1)
    `PRELOAD(u_slice2, 2)
    `PRELOAD(u_slice3, 3)

    // The design's assertions wait until the reset has reached every register
    $assertoff(0, dut);
    repeat (4) @(negedge clk);
    $asserton(0, dut);
    rst_n = 1'b1;
    do @(negedge clk); while (issue_ready !== 1'b1);

    // Broadcast, one step alone
    watching = 1'b1;
    send(instruction(MMA_STEP, 0, 0, 0, 12, 1, 0, 1, 1), taken);
    repeat (CYCLES) @(negedge clk);
    watching = 1'b0;

    // Four 8 x 8 tiles over k = 16 from reset: steps tile-interleaved on registers 64 + 4k + tile,
    // the first four clearing, then one aligned MMA_READ per tile into registers 8 to 23
    reset_cluster();
    for (int step = 0; step < 64; step++) begin
      send(instruction(MMA_STEP, step % 4, 0, 64 + step, 0, 1, 8, 1, step < 4), taken);
      if (step == 0) mma_first_take = taken;
    end
    for (int tile = 0; tile < 4; tile++) begin
      send(instruction(MMA_READ, tile, 8 + 4 * tile, 0, 0, 0, 0, 0, 0), mma_last_take);
    end

    // A word taken at edge n shows in issue_warp_busy from edge n + 2 on
    while (cycle < mma_last_take + 2) @(negedge clk);
    while (issue_warp_busy[0] !== 1'b0 && cycle < mma_first_take + MMA_TIMEOUT) @(negedge clk);
    mma_idle = issue_warp_busy[0] === 1'b0 ? cycle : 0;
    mma_cycles = mma_idle == 0 ? MMA_TIMEOUT : mma_idle - mma_first_take;

    measure("u_slice0 bank 0 to u_slice3 lane 0", grant[0], arrival[0], start[0]);
    measure("u_slice3 bank 0 to u_slice0 lane 0", grant[1], arrival[1], start[1]);
    $display("mma four tiles k 16: first MMA_STEP taken at edge %0d, issue_warp_busy[0] first sampled low at edge %0d (%0d cycles)",
             mma_first_take, mma_idle, mma_cycles);
    $display("LATENCY %s broadcast %0d cycles to the input register, %0d to the first sub-operation (limit %0d), four-tile MMA %0d cycles (limit %0d)",
             worst_registered <= broadcast_limit && worst_started <= broadcast_limit && mma_cycles <= mma_limit
               ? "PASS" : "FAIL",
             worst_registered, worst_started, broadcast_limit, mma_cycles, mma_limit);
    $finish;
  end

endmodule
