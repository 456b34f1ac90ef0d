// Broadcast latency between the outer slices, measured on one MMA_STEP with probes

`timescale 1ns/1ps

module latency_tb;

  localparam int LIMIT  = 6;
  localparam int CYCLES = 40;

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

  // Row 0 of bank 0 in every slice holds thread t's register 0 as A000_0000 + t
  function automatic logic [31:0] word(input int thread);
    return 32'hA000_0000 + 32'(thread);
  endfunction

  function automatic logic [127:0] share(input int slice);
    return {word(4 * slice + 3), word(4 * slice + 2), word(4 * slice + 1), word(4 * slice)};
  endfunction

  // MMA_STEP of warp 0 on register 0, all threads, tile 0, with the clear bit. The pattern
  // a_base = 12, a_step = 1, b_base = 0, b_step = 1 gives slice 0 its A words from slice 3 (words
  // 12 and 13), and lane 0 of slice 3 all four words from slice 0 (A from words 2 and 3, B from 0 and 1).
  localparam logic [95:0] STEP = {11'd0, 16'd1, 4'd1, 4'd0, 4'd1, 4'd12, 2'd0, 7'd0, 7'd0, 7'd0, 7'd0,
                                  16'hFFFF, 3'd0, 4'd4};

  // Lane 0 operands as the slice input register holds them: A_0, A_1, B_0, B_1 from the low word up
  localparam logic [127:0] SLICE0_LANE0 = {32'hA000_0001, 32'hA000_0000, 32'hA000_000D, 32'hA000_000C};
  localparam logic [127:0] SLICE3_LANE0 = {32'hA000_0001, 32'hA000_0000, 32'hA000_0003, 32'hA000_0002};

  function automatic bit holds(input logic [2:0][511:0] queue, input logic [127:0] lane);
    for (int e = 0; e < 3; e++) begin
      if (queue[e][127:0] === lane) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Cycle n ends with rising edge n; each probe is sampled in the middle of the cycle
  int cycle = 1;
  int grant [2];
  int arrival [2];
  int start [2];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    if (grant[0] == 0 && dut.u_slice0.u_ctrl.step_granted != '0) grant[0] = cycle;
    if (grant[1] == 0 && dut.u_slice3.u_ctrl.step_granted != '0) grant[1] = cycle;
    if (arrival[0] == 0 && holds(dut.u_slice3.opd_queue, SLICE3_LANE0)) arrival[0] = cycle - 1;
    if (arrival[1] == 0 && holds(dut.u_slice0.opd_queue, SLICE0_LANE0)) arrival[1] = cycle - 1;
    if (start[0] == 0 && grant[0] != 0 && dut.u_slice3.start_valid) start[0] = cycle;
    if (start[1] == 0 && grant[1] != 0 && dut.u_slice0.start_valid) start[1] = cycle;
  end

  int worst_registered;
  int worst_started;

  task automatic measure(input string path, input int from, input int to, input int begins);
    $display("%s: grant in cycle %0d, input register loaded in %0d, first sub-operation in %0d",
             path, from, to, begins);
    // A row that never arrives counts as the whole run
    if (from == 0 || to == 0 || begins == 0) begin
      worst_registered = CYCLES;
      worst_started    = CYCLES;
    end
    if (to - from + 1 > worst_registered) worst_registered = to - from + 1;
    if (begins - from + 1 > worst_started) worst_started = begins - from + 1;
  endtask

  initial begin
    dut.u_slice0.u_bank0.u_macro.memory[0] = share(0);
    dut.u_slice1.u_bank0.u_macro.memory[0] = share(1);
    dut.u_slice2.u_bank0.u_macro.memory[0] = share(2);
    dut.u_slice3.u_bank0.u_macro.memory[0] = share(3);

    // The design's assertions wait until the reset has reached every register
    $assertoff(0, dut);
    repeat (4) @(negedge clk);
    $asserton(0, dut);
    rst_n = 1'b1;
    wait (issue_ready);
    @(negedge clk);
    issue_valid = 1'b1;
    issue_data  = STEP;
    @(posedge clk);
    @(negedge clk);
    issue_valid = 1'b0;
    repeat (CYCLES) @(negedge clk);

    measure("u_slice0 bank to u_slice3 lane 0", grant[0], arrival[0], start[0]);
    measure("u_slice3 bank to u_slice0 lane 0", grant[1], arrival[1], start[1]);
    $display("LATENCY %s %0d cycles from the grant to the slice input register, %0d to the first sub-operation (limit %0d)",
             worst_registered <= LIMIT && worst_started <= LIMIT ? "PASS" : "FAIL",
             worst_registered, worst_started, LIMIT);
    $finish;
  end

endmodule
