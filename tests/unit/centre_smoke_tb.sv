// Smoke test of the whole cluster through the issue and L1 ports
//
// A short program loads a few registers from the L1 model, runs full-mask, dependent and partial-mask FMAs,
// one clearing MMA_STEP with its MMA_READ, and a CFG that makes two warps share registers. Every result
// leaves as a store, which is checked against values worked out by hand. The bench also measures when
// issue_ready rises after reset, drops a response on a tag that is not outstanding, runs a conflict-free
// FMA stream and counts the cycles of a four-tile MMA.
`timescale 1ns / 1ps

module centre_smoke_tb;

  localparam int WATCHDOG = 3000;

  localparam logic [3:0] CFG      = 4'd1;
  localparam logic [3:0] FMA      = 4'd2;
  localparam logic [3:0] MMA_STEP = 4'd4;
  localparam logic [3:0] MMA_READ = 4'd5;
  localparam logic [3:0] LD       = 4'd6;
  localparam logic [3:0] ST       = 4'd7;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [19:0]  scan_in = '0;
  logic [19:0]  scan_out;
  logic         issue_valid = 1'b0;
  logic [95:0]  issue_data = '0;
  logic         issue_ready;
  logic [7:0]   issue_warp_busy;
  logic         l1_req_valid;
  logic         l1_req_ready = 1'b1;
  logic         l1_req_write;
  logic [15:0]  l1_req_mask;
  logic [2:0]   l1_req_tag;
  logic [511:0] l1_req_addr;
  logic [511:0] l1_req_data;
  logic         l1_rsp_valid = 1'b0;
  logic         l1_rsp_ready;
  logic [2:0]   l1_rsp_tag = '0;
  logic [511:0] l1_rsp_data = '0;

  exec_cluster dut (.*);

  always #0.4165 clk = ~clk;

  int passed = 0;
  int failed = 0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG) begin
      $display("watchdog: no progress after %0d cycles", cycle);
      $display("%0d passed, %0d failed", passed, failed + 1);
      $finish;
    end
  end

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("cycle %0d: FAIL %s", cycle, what);
    end
  endtask

  // Binary32 of a value that is exactly representable and normal, from its binary64 form
  function automatic logic [31:0] float_bits(input real value);
    logic [63:0] double;
    double = $realtobits(value);
    if (value == 0.0) begin
      return {double[63], 31'd0};
    end
    return {double[63], 8'(int'(double[62:52]) - 1023 + 127), double[51:29]};
  endfunction

  function automatic logic [95:0] word(input logic [3:0] opcode, input int warp, input logic [15:0] mask,
                                       input int dst, input int src_a, input int src_b, input int src_c,
                                       input int tile, input logic [15:0] pattern, input logic [15:0] imm);
    logic [95:0] w;
    w        = '0;
    w[3:0]   = opcode;
    w[6:4]   = 3'(warp);
    w[22:7]  = mask;
    w[29:23] = 7'(dst);
    w[36:30] = 7'(src_a);
    w[43:37] = 7'(src_b);
    w[50:44] = 7'(src_c);
    w[52:51] = 2'(tile);
    w[68:53] = pattern;
    w[84:69] = imm;
    return w;
  endfunction

  // Issue link
  task automatic issue(input logic [95:0] data);
    @(negedge clk);
    issue_valid = 1'b1;
    issue_data  = data;
    do @(posedge clk); while (!issue_ready);
    @(negedge clk);
    issue_valid = 1'b0;
  endtask

  // Back-to-back issue: the word is held until taken, and the next one follows in the next cycle
  int   stalls;
  logic counting = 1'b0;
  int   first_step;

  task automatic issue_stream(input logic [95:0] data);
    issue_valid = 1'b1;
    issue_data  = data;
    @(posedge clk);
    while (!issue_ready) begin
      if (counting) begin
        stalls++;
      end
      @(posedge clk);
    end
    #0.1;
  endtask

  // The busy bit of a word rises one edge after the edge that took it
  task automatic wait_idle(input int warp);
    @(posedge clk);
    do @(posedge clk); while (issue_warp_busy[warp]);
    @(negedge clk);
  endtask

  // L1 model: loads are answered in order from a list of return rows, stores are kept for checking
  logic [511:0] load_rows [$];
  logic [511:0] store_data [$];
  logic [511:0] store_addr [$];
  logic [15:0]  store_mask [$];
  logic [2:0]   response_tag [$];
  logic [511:0] response_data [$];
  int           response_due [$];

  always @(posedge clk) begin
    if (rst_n && l1_req_valid && l1_req_ready) begin
      if (l1_req_write) begin
        store_data.push_back(l1_req_data);
        store_addr.push_back(l1_req_addr);
        store_mask.push_back(l1_req_mask);
        check(l1_req_tag == 3'd0, "store tag is 0");
      end else begin
        response_tag.push_back(l1_req_tag);
        response_data.push_back(load_rows.pop_front());
        response_due.push_back(cycle + 4);
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && l1_rsp_valid && l1_rsp_ready) begin
      void'(response_tag.pop_front());
      void'(response_data.pop_front());
      void'(response_due.pop_front());
    end
  end

  always @(negedge clk) begin
    l1_rsp_valid = response_tag.size() != 0 && response_due[0] <= cycle;
    if (l1_rsp_valid) begin
      l1_rsp_tag  = response_tag[0];
      l1_rsp_data = response_data[0];
    end
  end

  // Rows of test values
  function automatic logic [511:0] row_of(input real first, input real step);
    logic [511:0] row;
    for (int t = 0; t < 16; t++) begin
      row[32*t +: 32] = float_bits(first + step * t);
    end
    return row;
  endfunction

  // Address of every thread for a store based on r0 = 1 + t
  function automatic logic [511:0] address_of(input logic [15:0] imm);
    logic [511:0] row;
    for (int t = 0; t < 16; t++) begin
      row[32*t +: 32] = float_bits(1.0 + t) + {{16{imm[15]}}, imm};
    end
    return row;
  endfunction

  task automatic expect_address(input logic [511:0] address, input string what);
    while (store_addr.size() == 0) @(posedge clk);
    check(store_addr[0] == address, {what, " address"});
  endtask

  task automatic expect_store(input logic [511:0] data, input logic [15:0] mask, input string what);
    while (store_data.size() == 0) @(posedge clk);
    check(store_data[0] == data, {what, " data"});
    check(store_mask[0] == mask, {what, " mask"});
    if (store_data[0] != data) begin
      for (int t = 0; t < 16; t++) begin
        $display("  thread %2d: %h, expected %h", t, store_data[0][32*t +: 32], data[32*t +: 32]);
      end
    end
    void'(store_data.pop_front());
    void'(store_addr.pop_front());
    void'(store_mask.pop_front());
  endtask

  int high_edge;
  int ready_edge;
  logic [511:0] expected;

  initial begin
    // Reset, and the edge at which issue_ready rises
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    high_edge = cycle;
    do @(posedge clk); while (!issue_ready);
    ready_edge = cycle - 1;
    $display("issue_ready rises at edge h + %0d", ready_edge - high_edge);
    check(ready_edge - high_edge == 3, "issue_ready rises three edges after rst_n is sampled high");
    check(l1_rsp_ready, "l1_rsp_ready rises with issue_ready");

    // A response on a tag that is not outstanding is taken and dropped
    response_tag.push_back(3'd5);
    response_data.push_back('0);
    response_due.push_back(cycle);
    do @(posedge clk); while (!(l1_rsp_valid && l1_rsp_ready));
    @(negedge clk);
    check(!l1_rsp_ready, "l1_rsp_ready falls after a response");
    @(negedge clk);
    check(l1_rsp_ready, "l1_rsp_ready rises again at once for a stray tag");

    // Loads: r0 = 1 + t, r1 = 2, r2 = 0.5, r5 = 7, r8 = 1 + t (warp 0, base 0)
    load_rows.push_back(row_of(1.0, 1.0));
    load_rows.push_back(row_of(2.0, 0.0));
    load_rows.push_back(row_of(0.5, 0.0));
    load_rows.push_back(row_of(7.0, 0.0));
    load_rows.push_back(row_of(1.0, 1.0));
    issue(word(LD, 0, 16'hFFFF, 0, 4, 0, 0, 0, 16'h0000, 16'd0));
    issue(word(LD, 0, 16'hFFFF, 1, 4, 0, 0, 0, 16'h0000, 16'd0));
    issue(word(LD, 0, 16'hFFFF, 2, 4, 0, 0, 0, 16'h0000, 16'd0));
    issue(word(LD, 0, 16'hFFFF, 5, 4, 0, 0, 0, 16'h0000, 16'd0));
    issue(word(LD, 0, 16'hFFFF, 8, 4, 0, 0, 0, 16'h0000, 16'd0));

    // r3 = r0 x r1 + r2 on every thread, stored to r0 + 16
    issue(word(FMA, 0, 16'hFFFF, 3, 0, 1, 2, 0, 16'h0000, 16'd0));
    issue(word(ST, 0, 16'hFFFF, 0, 0, 3, 0, 0, 16'h0000, 16'd16));
    for (int t = 0; t < 16; t++) begin
      expected[32*t +: 32] = float_bits(2.0 * (1.0 + t) + 0.5);
    end
    expect_address(address_of(16'd16), "FMA store");
    expect_store(expected, 16'hFFFF, "FMA");

    // A chain through r3: r7 = r3 x r1 + r2 must wait for the write of r3
    issue(word(FMA, 0, 16'hFFFF, 7, 3, 1, 2, 0, 16'h0000, 16'd0));
    issue(word(ST, 0, 16'hFFFF, 0, 0, 7, 0, 0, 16'h0000, 16'hFFFC));
    for (int t = 0; t < 16; t++) begin
      expected[32*t +: 32] = float_bits(2.0 * (2.0 * (1.0 + t) + 0.5) + 0.5);
    end
    expect_address(address_of(16'hFFFC), "dependent FMA store");
    expect_store(expected, 16'hFFFF, "dependent FMA");

    // r5 = r0 x r1 + r2 on a mixed mask, so the other threads keep 7
    issue(word(FMA, 0, 16'h0F3C, 5, 0, 1, 2, 0, 16'h0000, 16'd0));
    issue(word(ST, 0, 16'hFFFF, 0, 0, 5, 0, 0, 16'h0000, 16'd32));
    for (int t = 0; t < 16; t++) begin
      expected[32*t +: 32] = (16'h0F3C >> t) & 1 ? float_bits(2.0 * (1.0 + t) + 0.5) : float_bits(7.0);
    end
    expect_store(expected, 16'hFFFF, "partial FMA");

    // One clearing MMA_STEP on r8 with the pattern 0, 1, 8, 1, read out to r12 to r15
    issue(word(MMA_STEP, 0, 16'hFFFF, 0, 8, 0, 0, 0, 16'h1810, 16'd1));
    issue(word(MMA_READ, 0, 16'hFFFF, 12, 0, 0, 0, 0, 16'h0000, 16'd0));
    for (int k = 0; k < 4; k++) begin
      issue(word(ST, 0, 16'hFFFF, 0, 0, 12 + k, 0, 0, 16'h0000, 16'(64 + k)));
    end
    for (int k = 0; k < 4; k++) begin
      for (int t = 0; t < 16; t++) begin
        expected[32*t +: 32] = float_bits(real'((2 * (t / 4) + k / 2 + 1) * (9 + 2 * (t % 4) + k % 2)));
      end
      expect_store(expected, 16'hFFFF, $sformatf("MMA accumulator %0d", k));
    end
    wait_idle(0);
    check(issue_warp_busy == 8'h00, "no warp busy at the end of the MMA");

    // CFG puts warp 0 on warp 1's window in interleave mode 1. Its r9 (address 137, row 34) then lies in
    // bank 1 xor 2 = 3, which is r11 of warp 1 in mode 0.
    load_rows.push_back(row_of(3.25, 0.0));
    issue(word(CFG, 0, 16'h0000, 0, 0, 0, 0, 0, 16'h0000, 16'h0480));
    issue(word(LD, 0, 16'hFFFF, 9, 4, 0, 0, 0, 16'h0000, 16'd0));
    wait_idle(0);
    issue(word(ST, 1, 16'h00FF, 0, 11, 11, 0, 0, 16'h0000, 16'd0));
    expect_store(row_of(3.25, 0.0), 16'h00FF, "shared window");
    wait_idle(1);

    // Ten loads in a row reuse the eight tags
    for (int n = 0; n < 10; n++) begin
      load_rows.push_back(row_of(real'(n), 0.5));
      issue(word(LD, 3, 16'hFFFF, 16 + n, 4, 0, 0, 0, 16'h0000, 16'd0));
    end
    issue(word(ST, 3, 16'hFFFF, 0, 4, 25, 0, 0, 16'h0000, 16'd0));
    expect_store(row_of(9.0, 0.5), 16'hFFFF, "tenth load");
    wait_idle(3);

    // Conflict-free FMA stream: sources in banks 0 to 2, destinations in bank 3, one FMA a cycle
    stalls = 0;
    counting = 1'b1;
    for (int n = 0; n < 64; n++) begin
      issue_stream(word(FMA, n % 8, 16'hFFFF, 4 * (n / 8) + 3, 0, 1, 2, 0, 16'h0000, 16'd0));
    end
    counting = 1'b0;
    @(negedge clk);
    issue_valid = 1'b0;
    $display("FMA stream: %0d stalls in 64 instructions", stalls);
    check(stalls == 0, "a conflict-free FMA stream issues every cycle");
    for (int w = 0; w < 8; w++) begin
      wait_idle(w);
    end

    // MMA of four 8 x 8 tiles over k = 16: 64 steps in tile order, then one aligned read per tile
    for (int n = 0; n < 64; n++) begin
      issue_stream(word(MMA_STEP, 2, 16'hFFFF, 0, 32 + n, 0, 0, n % 4, 16'h1810, 16'(n < 4)));
      if (n == 0) begin
        first_step = cycle;
      end
    end
    for (int t = 0; t < 4; t++) begin
      issue_stream(word(MMA_READ, 2, 16'hFFFF, 4 * t, 0, 0, 0, t, 16'h0000, 16'd0));
    end
    @(negedge clk);
    issue_valid = 1'b0;
    do @(posedge clk); while (issue_warp_busy[2]);
    #0.1;
    $display("MMA: issue_warp_busy sampled low %0d edges after the first MMA_STEP was taken",
             cycle - first_step);
    check(cycle - first_step == 270, "MMA count of 270 edges");

    // Reset for one cycle in mid-traffic, then an FMA and a store from the first cycle after it. The
    // registers keep their values, and the configuration is back to base 0 for warp 0.
    for (int n = 0; n < 12; n++) begin
      issue_stream(word(MMA_STEP, 2, 16'hFFFF, 0, 32 + n, 0, 0, n % 4, 16'h1810, 16'd0));
      if (n % 3 == 0) begin
        load_rows.push_back(row_of(0.0, 0.0));
        issue_stream(word(LD, 3, 16'hFFFF, 16 + n, 4, 0, 0, 0, 16'h0000, 16'd0));
      end
    end
    @(negedge clk);
    issue_valid = 1'b0;
    rst_n = 1'b0;
    load_rows.delete();
    response_tag.delete();
    response_data.delete();
    response_due.delete();
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    high_edge = cycle;
    do @(posedge clk); while (!issue_ready);
    check(cycle - 1 - high_edge == 3, "issue_ready rises three edges after a one-cycle reset");
    check(issue_warp_busy == 8'h00, "reset clears every busy bit");
    #0.1;
    issue_stream(word(FMA, 0, 16'hFFFF, 3, 0, 1, 2, 0, 16'h0000, 16'd0));
    issue_stream(word(ST, 0, 16'hFFFF, 0, 0, 3, 0, 0, 16'h0000, 16'd16));
    @(negedge clk);
    issue_valid = 1'b0;
    for (int t = 0; t < 16; t++) begin
      expected[32*t +: 32] = float_bits(2.0 * (1.0 + t) + 0.5);
    end
    expect_store(expected, 16'hFFFF, "FMA after reset");
    wait_idle(0);

    check(store_data.size() == 0, "no stray store");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
