// Lane slice: four register banks, eight operand collectors and four FMA lanes
//
// The slice holds one 128-bit quarter of every register row and executes threads 4p to 4p+3 of
// slice p. Its copy of the collector control drives the banks, collectors and lanes from the ctl_
// inputs alone, so all slices and the centre stay in step without any grant crossing the strip.
// Rows for MMA_STEP leave on xb_row and come back as lane operands on xb_opd.

module lane_slice
  import cluster_pkg::*;
(
  input  logic         clk,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         ctl_rst,
  input  logic         ctl_alloc_valid,
  input  logic [2:0]   ctl_alloc_coll,
  input  logic [2:0]   ctl_alloc_op,
  input  logic         ctl_alloc_released,
  input  logic [3:0]   ctl_alloc_rd_valid,
  input  logic [7:0]   ctl_alloc_rd_bank,
  input  logic [31:0]  ctl_alloc_rd_row,
  input  logic [1:0]   ctl_alloc_wr_bank,
  input  logic [7:0]   ctl_alloc_wr_row,
  input  logic         ctl_alloc_aligned,
  input  logic [3:0]   ctl_alloc_mask,
  input  logic         ctl_alloc_rmw,
  input  logic [1:0]   ctl_alloc_tile,
  input  logic         ctl_alloc_clear,
  input  logic [15:0]  ctl_alloc_imm,
  input  logic [7:0]   ctl_release,
  input  logic         ctl_l1_done,
  input  logic         ctl_lr_valid,
  input  logic [1:0]   ctl_lr_bank,
  input  logic [7:0]   ctl_lr_row,
  input  logic [3:0]   ctl_lr_mask,
  input  logic         ctl_lr_rmw,

  output logic         xb_row_valid,
  output logic [127:0] xb_row_data,
  input  logic         xb_opd_valid,
  input  logic [511:0] xb_opd_data,

  output logic [127:0] l1_req_addr,
  output logic [127:0] l1_req_data,
  input  logic [127:0] l1_rsp_data
);

  localparam int LANE_OPERAND_BITS = 4 * WORD_BITS;

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // Reset
  logic rst;

  always_ff @(posedge clk) begin
    rst <= ctl_rst;
  end

  // Collector control
  logic [BANKS-1:0]                             bank_enable;
  logic [BANKS-1:0]                             bank_write;
  logic [BANKS-1:0][ROW_BITS-1:0]               bank_row;
  logic [BANKS-1:0][1:0]                        bank_source;
  logic [COLLECTORS-1:0][SLOTS-1:0]             slot_load;
  logic [COLLECTORS-1:0][SLOTS-1:0][BANK_BITS-1:0] slot_bank;
  logic                                         row_load;
  logic [BANK_BITS-1:0]                         row_bank;
  logic                                         load_capture;
  logic                                         load_merge;
  logic [BANK_BITS-1:0]                         load_bank;
  logic [LANES-1:0]                             load_mask;
  logic [COLLECTORS-1:0]                        disp_select;
  logic                                         disp_memory;
  logic                                         disp_store;
  logic [15:0]                                  disp_imm;
  logic                                         start_valid;
  logic [2*MMA_CREDITS:0]                       start_a_select;
  logic [2*MMA_CREDITS:0]                       start_b_select;
  logic [2:0]                                   start_c_select;
  logic [TILES*4-1:0]                           start_acc_select;
  logic                                         start_forward;
  logic                                         write_valid;
  logic                                         write_acc;
  logic [1:0]                                   write_tile;
  logic [1:0]                                   write_k;
  logic [LANES-1:0]                             write_mask;
  logic                                         write_rmw;
  logic [1:0]                                   read_tile;
  logic [BANKS-1:0][1:0]                        read_k;
  logic                                         lane_enable;
  logic                                         opd_expect;
  logic [1:0]                                   opd_entry;

  // Collector control copy
  // Tracking-entry numbers only label the centre's events, so this copy gets zeros for them.
  collector_ctrl u_ctrl (
    .clk                (clk),
    .rst                (rst),
    .ctl_alloc_valid    (ctl_alloc_valid),
    .ctl_alloc_coll     (ctl_alloc_coll),
    .ctl_alloc_win      ('0),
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
    .ctl_lr_win         ('0),
    .ev_disp_valid      (),
    .ev_disp_coll       (),
    .ev_disp_win        (),
    .ev_disp_op         (),
    .ev_mma_valid       (),
    .ev_mma_coll        (),
    .ev_mma_win         (),
    .ev_mma_row         (),
    .ev_done            (),
    .ev_lr_done         (),
    .bank_enable        (bank_enable),
    .bank_write         (bank_write),
    .bank_row           (bank_row),
    .bank_source        (bank_source),
    .slot_load          (slot_load),
    .slot_bank          (slot_bank),
    .row_load           (row_load),
    .row_bank           (row_bank),
    .load_capture       (load_capture),
    .load_merge         (load_merge),
    .load_bank          (load_bank),
    .load_mask          (load_mask),
    .disp_select        (disp_select),
    .disp_memory        (disp_memory),
    .disp_store         (disp_store),
    .disp_imm           (disp_imm),
    .start_valid        (start_valid),
    .start_a_select     (start_a_select),
    .start_b_select     (start_b_select),
    .start_c_select     (start_c_select),
    .start_acc_select   (start_acc_select),
    .start_forward      (start_forward),
    .write_valid        (write_valid),
    .write_acc          (write_acc),
    .write_tile         (write_tile),
    .write_k            (write_k),
    .write_mask         (write_mask),
    .write_rmw          (write_rmw),
    .read_tile          (read_tile),
    .read_k             (read_k),
    .lane_enable        (lane_enable),
    .opd_expect         (opd_expect),
    .opd_entry          (opd_entry)
  );

  // Banks
  logic [BANKS-1:0][SHARE_BITS-1:0] read_data;
  logic [BANKS-1:0][SHARE_BITS-1:0] write_data;
  logic [SHARE_BITS-1:0]            fma_word;
  logic [BANKS-1:0][SHARE_BITS-1:0] read_word;
  logic [SHARE_BITS-1:0]            load_hold;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      case (bank_source[b])
        WRITE_FMA:  write_data[b] = fma_word;
        WRITE_READ: write_data[b] = read_word[b];
        default:    write_data[b] = load_hold;
      endcase
    end
  end

  bank_sram u_bank0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .row        (bank_row[0]),
    .write_data (write_data[0]),
    .read_data  (read_data[0])
  );

  bank_sram u_bank1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .row        (bank_row[1]),
    .write_data (write_data[1]),
    .read_data  (read_data[1])
  );

  bank_sram u_bank2 (
    .clk        (clk),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .row        (bank_row[2]),
    .write_data (write_data[2]),
    .read_data  (read_data[2])
  );

  bank_sram u_bank3 (
    .clk        (clk),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .row        (bank_row[3]),
    .write_data (write_data[3]),
    .read_data  (read_data[3])
  );

  // Operand collectors
  logic [COLLECTORS-1:0][SLOTS-1:0][SHARE_BITS-1:0] collector_data;

  for (genvar c = 0; c < COLLECTORS; c++) begin : gen_collector
    logic                             gated_clk;
    logic [SLOTS-1:0][SHARE_BITS-1:0] slot_data;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (slot_load[c] != '0),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      for (int j = 0; j < SLOTS; j++) begin
        if (slot_load[c][j]) begin
          slot_data[j] <= read_data[slot_bank[c][j]];
        end
      end
    end

    assign collector_data[c] = slot_data;
  end

  // Operands of the dispatching collector
  logic [SLOTS-1:0][SHARE_BITS-1:0] operands;

  always_comb begin
    operands = '0;
    for (int c = 0; c < COLLECTORS; c++) begin
      if (disp_select[c]) begin
        operands = operands | collector_data[c];
      end
    end
  end

  // Rows from the crossbar. Three entries, each loaded straight from the pins, hold the rows of the
  // queued MMA_STEPs. The copy knows when a row arrives, so the crossbar's valid only serves the
  // lockstep check.
  logic [MMA_CREDITS-1:0][OPERAND_BITS-1:0] opd_queue;

  always_ff @(posedge clk) begin
    for (int e = 0; e < MMA_CREDITS; e++) begin
      if (opd_expect && opd_entry == 2'(e)) begin
        opd_queue[e] <= xb_opd_data;
      end
    end
  end

  assert property (@(posedge clk) disable iff (rst) xb_opd_valid == opd_expect);

  // Lanes
  logic [LANES-1:0][3:0][WORD_BITS-1:0] lane_read_words;

  for (genvar q = 0; q < LANES; q++) begin : gen_lane
    logic [WORD_BITS-1:0]                           result;
    logic [MMA_CREDITS-1:0][LANE_OPERAND_BITS-1:0] mma_words;

    for (genvar e = 0; e < MMA_CREDITS; e++) begin : gen_entry
      assign mma_words[e] = opd_queue[e][q*LANE_OPERAND_BITS +: LANE_OPERAND_BITS];
    end

    fma_lane u_lane (
      .clk              (clk),
      .rst              (rst),
      .scan_en          (scan_en),
      .enable           (lane_enable),
      .operand_a        (operands[0][q*WORD_BITS +: WORD_BITS]),
      .operand_b        (operands[1][q*WORD_BITS +: WORD_BITS]),
      .operand_c        (operands[2][q*WORD_BITS +: WORD_BITS]),
      .operand_old      (operands[3][q*WORD_BITS +: WORD_BITS]),
      .start_valid      (start_valid),
      .start_a_select   (start_a_select),
      .start_b_select   (start_b_select),
      .start_c_select   (start_c_select),
      .start_acc_select (start_acc_select),
      .start_forward    (start_forward),
      .mma_words        (mma_words),
      .write_valid      (write_valid),
      .write_acc        (write_acc & write_mask[q]),
      .write_keep       (write_rmw & !write_mask[q]),
      .write_tile       (write_tile),
      .write_k          (write_k),
      .result           (result),
      .read_tile        (read_tile),
      .read_words       (lane_read_words[q])
    );

    assign fma_word[q*WORD_BITS +: WORD_BITS] = result;
  end

  // MMA_READ words for each bank
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int q = 0; q < LANES; q++) begin
        read_word[b][q*WORD_BITS +: WORD_BITS] = lane_read_words[q][read_k[b]];
      end
    end
  end

  // Row to the crossbar
  always_ff @(posedge clk) begin
    if (rst) begin
      xb_row_valid <= 1'b0;
    end else begin
      xb_row_valid <= row_load;
    end
  end

  always_ff @(posedge clk) begin
    if (row_load) begin
      xb_row_data <= read_data[row_bank];
    end
  end

  // L1 requests and load returns
  logic [WORD_BITS-1:0] offset;

  assign offset = {{(WORD_BITS - 16){disp_imm[15]}}, disp_imm};

  always_ff @(posedge clk) begin
    if (disp_memory) begin
      for (int q = 0; q < LANES; q++) begin
        l1_req_addr[q*WORD_BITS +: WORD_BITS] <= operands[0][q*WORD_BITS +: WORD_BITS] + offset;
      end
      l1_req_data <= disp_store ? operands[1] : '0;
    end
  end

  // The return is in rsp_first after the taking edge and in rsp_second one edge later. The hold
  // register follows rsp_second while no return is pending, so it has the data when the return's
  // ctl_lr command arrives, and keeps it from then on.
  logic [SHARE_BITS-1:0] rsp_first;
  logic [SHARE_BITS-1:0] rsp_second;
  logic [SHARE_BITS-1:0] merged;

  always_comb begin
    for (int q = 0; q < LANES; q++) begin
      merged[q*WORD_BITS +: WORD_BITS] = load_mask[q] ? load_hold[q*WORD_BITS +: WORD_BITS]
                                                      : read_data[load_bank][q*WORD_BITS +: WORD_BITS];
    end
  end

  always_ff @(posedge clk) begin
    rsp_first  <= l1_rsp_data;
    rsp_second <= rsp_first;
    if (load_capture) begin
      load_hold <= rsp_second;
    end else if (load_merge) begin
      load_hold <= merged;
    end
  end

  // A mixed mask in a slice needs the read-modify-write
  assert property (@(posedge clk) disable iff (rst)
                   (ctl_alloc_valid && ctl_alloc_op == OP_FMA && ctl_alloc_mask != '0 && ctl_alloc_mask != '1)
                   |-> ctl_alloc_rmw);

endmodule
