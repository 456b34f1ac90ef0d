// Smoke test of one lane slice, driven at its ctl_ ports
`timescale 1ns / 1ps

module lane_slice_smoke_tb;

  localparam int TIMEOUT = 2000;

  localparam logic [2:0] FMA      = 3'd0;
  localparam logic [2:0] LD       = 3'd1;
  localparam logic [2:0] ST       = 3'd2;
  localparam logic [2:0] MMA_STEP = 3'd3;
  localparam logic [2:0] MMA_ZERO = 3'd4;
  localparam logic [2:0] MMA_READ = 3'd5;

  logic         clk = 1'b0;
  logic         ctl_rst;
  logic         ctl_alloc_valid;
  logic [2:0]   ctl_alloc_coll;
  logic [3:0]   ctl_alloc_win;
  logic [2:0]   ctl_alloc_op;
  logic         ctl_alloc_released;
  logic [3:0]   ctl_alloc_rd_valid;
  logic [7:0]   ctl_alloc_rd_bank;
  logic [31:0]  ctl_alloc_rd_row;
  logic [1:0]   ctl_alloc_wr_bank;
  logic [7:0]   ctl_alloc_wr_row;
  logic         ctl_alloc_aligned;
  logic [3:0]   ctl_alloc_mask;
  logic         ctl_alloc_rmw;
  logic [1:0]   ctl_alloc_tile;
  logic         ctl_alloc_clear;
  logic [15:0]  ctl_alloc_imm;
  logic [7:0]   ctl_release;
  logic         ctl_l1_done;
  logic         ctl_lr_valid;
  logic [1:0]   ctl_lr_bank;
  logic [7:0]   ctl_lr_row;
  logic [3:0]   ctl_lr_mask;
  logic         ctl_lr_rmw;
  logic [3:0]   ctl_lr_win;
  logic         xb_row_valid;
  logic [127:0] xb_row_data;
  logic         xb_opd_valid;
  logic [511:0] xb_opd_data;
  logic [127:0] l1_req_addr;
  logic [127:0] l1_req_data;
  logic [127:0] l1_rsp_data;
  logic [3:0]   scan_out;

  always #0.4165 clk = ~clk;

  lane_slice dut (
    .clk                (clk),
    .scan_en            (1'b0),
    .scan_in            (4'd0),
    .scan_out           (scan_out),
    .ctl_rst            (ctl_rst),
    .ctl_alloc_valid    (ctl_alloc_valid),
    .ctl_alloc_coll     (ctl_alloc_coll),
    .ctl_alloc_win      (ctl_alloc_win),
    .ctl_alloc_op       (ctl_alloc_op),
    .ctl_alloc_released (ctl_alloc_released),
    .ctl_alloc_rd_valid (ctl_alloc_rd_valid),
    .ctl_alloc_rd_bank  (ctl_alloc_rd_bank),
    .ctl_alloc_rd_row   (ctl_alloc_rd_row),
    .ctl_alloc_wr_bank  (ctl_alloc_wr_bank),
    .ctl_alloc_wr_row   (ctl_alloc_wr_row),
    .ctl_alloc_aligned  (ctl_alloc_aligned),
    .ctl_alloc_mask     (ctl_alloc_mask),
    .ctl_alloc_rmw      (ctl_alloc_rmw),
    .ctl_alloc_tile     (ctl_alloc_tile),
    .ctl_alloc_clear    (ctl_alloc_clear),
    .ctl_alloc_imm      (ctl_alloc_imm),
    .ctl_release        (ctl_release),
    .ctl_l1_done        (ctl_l1_done),
    .ctl_lr_valid       (ctl_lr_valid),
    .ctl_lr_bank        (ctl_lr_bank),
    .ctl_lr_row         (ctl_lr_row),
    .ctl_lr_mask        (ctl_lr_mask),
    .ctl_lr_rmw         (ctl_lr_rmw),
    .ctl_lr_win         (ctl_lr_win),
    .xb_row_valid       (xb_row_valid),
    .xb_row_data        (xb_row_data),
    .xb_opd_valid       (xb_opd_valid),
    .xb_opd_data        (xb_opd_data),
    .l1_req_addr        (l1_req_addr),
    .l1_req_data        (l1_req_data),
    .l1_rsp_data        (l1_rsp_data)
  );

  // Single-precision values as bits, through a double. Exact for the values used here.
  function automatic real to_real(input logic [31:0] x);
    logic [63:0] d;
    if (x[30:0] == '0) begin
      d = {x[31], 63'd0};
    end else begin
      d = {x[31], 11'(int'(x[30:23]) - 127 + 1023), x[22:0], 29'd0};
    end
    return $bitstoreal(d);
  endfunction

  function automatic logic [31:0] to_single(input real r);
    logic [63:0] d;
    d = $realtobits(r);
    if (d[62:0] == '0) begin
      return {d[63], 31'd0};
    end
    return {d[63], 8'(int'(d[62:52]) - 1023 + 127), d[51:29]};
  endfunction

  function automatic logic [127:0] words(input real w0, input real w1, input real w2, input real w3);
    return {to_single(w3), to_single(w2), to_single(w1), to_single(w0)};
  endfunction

  function automatic logic [127:0] scaled(input logic [127:0] share, input real factor);
    for (int q = 0; q < 4; q++) begin
      scaled[32*q +: 32] = to_single(factor * to_real(share[32*q +: 32]));
    end
  endfunction

  function automatic logic [31:0] word(input logic [127:0] share, input int q);
    return share[32*q +: 32];
  endfunction

  // Crossbar stand-in: two registers, as in operand_xbar. Lane q takes A0, A1, B0, B1 from
  // words q, q+1, q+2 and q+3 of this slice's row share.
  logic         row_valid_1;
  logic         row_valid_2;
  logic [127:0] row_1;
  logic [127:0] row_2;

  always_ff @(posedge clk) begin
    row_valid_1 <= xb_row_valid;
    row_valid_2 <= row_valid_1;
    row_1       <= xb_row_data;
    row_2       <= row_1;
  end

  always_comb begin
    xb_opd_valid = row_valid_2;
    for (int q = 0; q < 4; q++) begin
      for (int w = 0; w < 4; w++) begin
        xb_opd_data[128*q + 32*w +: 32] = word(row_2, (q + w) % 4);
      end
    end
  end

  // Checking
  int passed = 0;
  int failed = 0;

  task automatic check(input string what, input logic [127:0] seen, input logic [127:0] expected);
    if (seen === expected) begin
      passed++;
      $display("ok    %s", what);
    end else begin
      failed++;
      $display("FAIL  %s: seen %h, expected %h", what, seen, expected);
    end
  endtask

  // Centre stand-in
  task automatic idle_ctl();
    ctl_alloc_valid    = 1'b0;
    ctl_alloc_coll     = '0;
    ctl_alloc_win      = '0;
    ctl_alloc_op       = '0;
    ctl_alloc_released = 1'b0;
    ctl_alloc_rd_valid = '0;
    ctl_alloc_rd_bank  = '0;
    ctl_alloc_rd_row   = '0;
    ctl_alloc_wr_bank  = '0;
    ctl_alloc_wr_row   = '0;
    ctl_alloc_aligned  = 1'b0;
    ctl_alloc_mask     = '0;
    ctl_alloc_rmw      = 1'b0;
    ctl_alloc_tile     = '0;
    ctl_alloc_clear    = 1'b0;
    ctl_alloc_imm      = '0;
    ctl_release        = '0;
    ctl_l1_done        = 1'b0;
    ctl_lr_valid       = 1'b0;
    ctl_lr_bank        = '0;
    ctl_lr_row         = '0;
    ctl_lr_mask        = '0;
    ctl_lr_rmw         = 1'b0;
    ctl_lr_win         = '0;
  endtask

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // One allocation, released at once. Slots are {bank, row} pairs, slot 0 first.
  task automatic allocate(input logic [2:0] coll, input logic [2:0] op, input logic [3:0] win,
                          input logic [3:0] rd_valid, input logic [3:0][9:0] slots,
                          input logic [9:0] destination, input logic [3:0] mask, input logic rmw,
                          input logic [1:0] tile, input logic clear, input logic aligned,
                          input logic [15:0] imm);
    @(negedge clk);
    ctl_alloc_valid    = 1'b1;
    ctl_alloc_coll     = coll;
    ctl_alloc_win      = win;
    ctl_alloc_op       = op;
    ctl_alloc_released = 1'b1;
    ctl_alloc_rd_valid = rd_valid;
    for (int j = 0; j < 4; j++) begin
      ctl_alloc_rd_bank[2*j +: 2] = slots[j][9:8];
      ctl_alloc_rd_row[8*j +: 8]  = slots[j][7:0];
    end
    ctl_alloc_wr_bank  = destination[9:8];
    ctl_alloc_wr_row   = destination[7:0];
    ctl_alloc_mask     = mask;
    ctl_alloc_rmw      = rmw;
    ctl_alloc_tile     = tile;
    ctl_alloc_clear    = clear;
    ctl_alloc_aligned  = aligned;
    ctl_alloc_imm      = imm;
    @(negedge clk);
    ctl_alloc_valid = 1'b0;
  endtask

  // A response taken at the edge ending cycle t; its ctl_lr command is on the pins in t + 2
  task automatic load_return(input logic [9:0] destination, input logic [3:0] mask, input logic rmw,
                             input logic [3:0] win, input logic [127:0] data);
    @(negedge clk);
    l1_rsp_data = data;
    @(negedge clk);
    l1_rsp_data = ~data;
    @(negedge clk);
    ctl_lr_valid = 1'b1;
    ctl_lr_bank  = destination[9:8];
    ctl_lr_row   = destination[7:0];
    ctl_lr_mask  = mask;
    ctl_lr_rmw   = rmw;
    ctl_lr_win   = win;
    @(negedge clk);
    ctl_lr_valid = 1'b0;
    cycles(12);
  endtask

  // The L1 takes the request
  task automatic l1_taken();
    @(negedge clk);
    ctl_l1_done = 1'b1;
    @(negedge clk);
    ctl_l1_done = 1'b0;
    cycles(2);
  endtask

  // LD whose address comes from register (bank 0, row 5), followed by its return
  task automatic load(input logic [2:0] coll, input logic [9:0] destination, input logic [3:0] mask,
                      input logic rmw, input logic [3:0] win, input logic [127:0] data);
    allocate(coll, LD, win, 4'b0001, {30'd0, {2'd0, 8'd5}}, '0, 4'hf, 1'b0, 2'd0, 1'b0, 1'b0, 16'd0);
    cycles(8);
    l1_taken();
    load_return(destination, mask, rmw, win, data);
  endtask

  // Store with a = address register and b = the register to read back
  task automatic read_back(input string what, input logic [2:0] coll, input logic [9:0] register,
                           input logic [127:0] expected);
    allocate(coll, ST, 4'd15, 4'b0011, {10'd0, 10'd0, register, {2'd0, 8'd5}}, '0, 4'hf, 1'b0,
             2'd0, 1'b0, 1'b0, 16'd0);
    cycles(10);
    check(what, l1_req_data, expected);
    l1_taken();
  endtask

  // Test values
  logic [127:0] value_a;
  logic [127:0] value_b;
  logic [127:0] value_c;
  logic [127:0] value_d;
  logic [127:0] value_m;
  logic [127:0] value_n;
  logic [127:0] expected_addr;
  logic [127:0] expected_product [4];
  logic [127:0] merged;

  initial begin
    value_a = words(1.5, 2.0, -3.0, 0.25);
    value_b = words(2.0, 4.0, 0.5, 8.0);
    value_c = words(1.0, -1.0, 0.5, 0.0);
    value_d = words(4.0, 7.0, -1.0, 2.0);
    value_m = words(1.0, 2.0, 3.0, -0.5);
    value_n = words(10.0, 20.0, 30.0, 40.0);

    // Products A_i B_j of accumulator 2i + j
    for (int k = 0; k < 4; k++) begin
      for (int q = 0; q < 4; q++) begin
        real a_word;
        real b_word;
        a_word = to_real(word(value_m, (q + k / 2) % 4));
        b_word = to_real(word(value_m, (q + 2 + k % 2) % 4));
        expected_product[k][32*q +: 32] = to_single(a_word * b_word);
      end
    end

    idle_ctl();
    l1_rsp_data = '0;
    ctl_rst     = 1'b1;
    cycles(4);
    ctl_rst = 1'b0;
    cycles(2);

    // Registers by load: bank 0..2 row 5 and bank 1 row 7
    load(3'd0, {2'd0, 8'd5}, 4'hf, 1'b0, 4'd1, value_a);
    load(3'd1, {2'd1, 8'd5}, 4'hf, 1'b0, 4'd2, value_b);
    load(3'd2, {2'd2, 8'd5}, 4'hf, 1'b0, 4'd3, value_c);
    load(3'd3, {2'd1, 8'd7}, 4'hf, 1'b0, 4'd4, value_m);
    read_back("load return", 3'd1, {2'd0, 8'd5}, value_a);

    // FMA: bank 3 row 5 = a x b + c
    allocate(3'd0, FMA, 4'd0, 4'b0111, {10'd0, {2'd2, 8'd5}, {2'd1, 8'd5}, {2'd0, 8'd5}},
             {2'd3, 8'd5}, 4'hf, 1'b0, 2'd0, 1'b0, 1'b0, 16'd0);
    cycles(14);
    read_back("fma", 3'd2, {2'd3, 8'd5}, value_d);

    // Accumulate form with a = c: bank 2 row 5 = a x a + c, one grant for the two reads of a
    allocate(3'd3, FMA, 4'd5, 4'b0111, {10'd0, {2'd2, 8'd5}, {2'd2, 8'd5}, {2'd2, 8'd5}},
             {2'd2, 8'd6}, 4'hf, 1'b0, 2'd0, 1'b0, 1'b0, 16'd0);
    cycles(14);
    read_back("fma with one row read three times", 3'd4, {2'd2, 8'd6}, words(2.0, 0.0, 0.75, 0.0));

    // Read-modify-write FMA b x b + c: mask 0101 keeps the old word of lanes 1 and 3
    allocate(3'd5, FMA, 4'd6, 4'b1111, {{2'd3, 8'd5}, {2'd2, 8'd5}, {2'd1, 8'd5}, {2'd1, 8'd5}},
             {2'd3, 8'd5}, 4'b0101, 1'b1, 2'd0, 1'b0, 1'b0, 16'd0);
    cycles(14);
    read_back("fma read-modify-write", 3'd6, {2'd3, 8'd5}, words(5.0, 7.0, 0.75, 2.0));

    // MMA: tile 1 gets a clearing step and two accumulating steps, tile 2 one clearing step
    // between them, so all three row entries are used. Aligned reads to rows 9 and 12 follow.
    allocate(3'd0, MMA_STEP, 4'd7, 4'b0001, {30'd0, {2'd1, 8'd7}}, '0, 4'hf, 1'b0, 2'd1, 1'b1,
             1'b0, 16'd1);
    allocate(3'd1, MMA_STEP, 4'd8, 4'b0001, {30'd0, {2'd1, 8'd7}}, '0, 4'hf, 1'b0, 2'd1, 1'b0,
             1'b0, 16'd0);
    allocate(3'd2, MMA_STEP, 4'd9, 4'b0001, {30'd0, {2'd1, 8'd7}}, '0, 4'hf, 1'b0, 2'd2, 1'b1,
             1'b0, 16'd1);
    allocate(3'd3, MMA_STEP, 4'd10, 4'b0001, {30'd0, {2'd1, 8'd7}}, '0, 4'hf, 1'b0, 2'd1, 1'b0,
             1'b0, 16'd0);
    allocate(3'd4, MMA_READ, 4'd11, 4'b0000, {{2'd3, 8'd9}, {2'd2, 8'd9}, {2'd1, 8'd9}, {2'd0, 8'd9}},
             '0, 4'hf, 1'b0, 2'd1, 1'b0, 1'b1, 16'd0);
    allocate(3'd5, MMA_READ, 4'd12, 4'b0000, {{2'd1, 8'd12}, {2'd0, 8'd12}, {2'd3, 8'd12}, {2'd2, 8'd12}},
             '0, 4'hf, 1'b0, 2'd2, 1'b0, 1'b1, 16'd0);
    cycles(40);
    for (int k = 0; k < 4; k++) begin
      read_back($sformatf("mma tile 1, accumulator %0d", k), 3'd6, {2'(k), 8'd9}, scaled(expected_product[k], 3.0));
      read_back($sformatf("mma tile 2, accumulator %0d", k), 3'd6, {2'((k + 2) % 4), 8'd12}, expected_product[k]);
    end

    // MMA_ZERO, then an unaligned read of tile 1 to banks 1, 2, 3, 0
    allocate(3'd4, MMA_ZERO, 4'd10, 4'b0000, '0, '0, 4'hf, 1'b0, 2'd1, 1'b0, 1'b0, 16'd0);
    allocate(3'd5, MMA_READ, 4'd11, 4'b0000,
             {{2'd0, 8'd11}, {2'd3, 8'd10}, {2'd2, 8'd10}, {2'd1, 8'd10}}, '0, 4'hf, 1'b0, 2'd1,
             1'b0, 1'b0, 16'd0);
    cycles(30);
    read_back("mma zero, unaligned read k = 0", 3'd6, {2'd1, 8'd10}, '0);
    read_back("mma zero, unaligned read k = 3", 3'd6, {2'd0, 8'd11}, '0);

    // LD: address a - 4, then its return with mask 0110 as read-modify-write into bank 0 row 5
    allocate(3'd7, LD, 4'd12, 4'b0001, {30'd0, {2'd0, 8'd5}}, '0, 4'hf, 1'b0, 2'd0, 1'b0, 1'b0,
             16'hfffc);
    cycles(10);
    for (int q = 0; q < 4; q++) begin
      expected_addr[32*q +: 32] = word(value_a, q) - 32'd4;
    end
    check("load address", l1_req_addr, expected_addr);
    check("load data field", l1_req_data, '0);
    l1_taken();
    load_return({2'd0, 8'd5}, 4'b0110, 1'b1, 4'd12, value_n);
    merged = {word(value_a, 3), word(value_n, 2), word(value_n, 1), word(value_a, 0)};
    read_back("load return read-modify-write", 3'd0, {2'd0, 8'd5}, merged);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    repeat (TIMEOUT) @(posedge clk);
    $display("BENCH FAIL: timeout");
    $finish;
  end

endmodule
