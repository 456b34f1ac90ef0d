// Execution cluster top level
//
// The centre takes instruction words, allocates collectors and tracking entries, and drives one set of
// ctl_ registers to the four lane slices and to its own copy of the collector control. The copy makes the
// same grants as the slices in the same cycles, and its events free collectors, clear dependencies, start
// the crossbar pattern and run the L1 port. The crossbar partition sits between slices 1 and 2.

module exec_cluster
  import cluster_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out,

  input  logic         issue_valid,
  input  logic [95:0]  issue_data,
  output logic         issue_ready,
  output logic [7:0]   issue_warp_busy,

  output logic         l1_req_valid,
  input  logic         l1_req_ready,
  output logic         l1_req_write,
  output logic [15:0]  l1_req_mask,
  output logic [2:0]   l1_req_tag,
  output logic [511:0] l1_req_addr,
  output logic [511:0] l1_req_data,
  input  logic         l1_rsp_valid,
  output logic         l1_rsp_ready,
  input  logic [2:0]   l1_rsp_tag,
  input  logic [511:0] l1_rsp_data
);

  // Reset
  logic partition_rst;
  logic core_rst;
  logic reset_any;

  reset_pipe u_reset (
    .clk           (clk),
    .rst_n         (rst_n),
    .partition_rst (partition_rst),
    .core_rst      (core_rst),
    .reset_any     (reset_any)
  );

  // Control registers to the partitions
  logic                             ctl_alloc_valid;
  logic [COLL_BITS-1:0]             ctl_alloc_coll;
  logic [ENTRY_BITS-1:0]            ctl_alloc_win;
  logic [2:0]                       ctl_alloc_op;
  logic                             ctl_alloc_released;
  logic [SLOTS-1:0]                 ctl_alloc_rd_valid;
  logic [SLOTS*BANK_BITS-1:0]       ctl_alloc_rd_bank;
  logic [SLOTS*ROW_BITS-1:0]        ctl_alloc_rd_row;
  logic [BANK_BITS-1:0]             ctl_alloc_wr_bank;
  logic [ROW_BITS-1:0]              ctl_alloc_wr_row;
  logic                             ctl_alloc_aligned;
  logic [15:0]                      ctl_alloc_mask;
  logic                             ctl_alloc_rmw;
  logic [1:0]                       ctl_alloc_tile;
  logic                             ctl_alloc_clear;
  logic [15:0]                      ctl_alloc_imm;
  logic [COLLECTORS-1:0]            ctl_release;
  logic                             ctl_l1_done;
  logic                             ctl_lr_valid;
  logic [BANK_BITS-1:0]             ctl_lr_bank;
  logic [ROW_BITS-1:0]              ctl_lr_row;
  logic [15:0]                      ctl_lr_mask;
  logic                             ctl_lr_rmw;
  logic [ENTRY_BITS-1:0]            ctl_lr_win;

  // Events of the copy
  logic                  ev_disp_valid;
  logic [COLL_BITS-1:0]  ev_disp_coll;
  logic [ENTRY_BITS-1:0] ev_disp_win;
  logic [2:0]            ev_disp_op;
  logic                  ev_mma_valid;
  logic [COLL_BITS-1:0]  ev_mma_coll;
  logic [ENTRY_BITS-1:0] ev_mma_win;
  logic                  ev_mma_row;
  logic [ENTRIES-1:0]    ev_done;
  logic                  ev_lr_done;

  // Issue buffer
  logic        head_valid;
  logic [84:0] head_word;
  logic        head_take;
  logic [7:0]  warp_held;

  // Reserved bits [95:85] of the word are ignored
  issue_buffer #(
    .WIDTH (85)
  ) u_issue (
    .clk         (clk),
    .rst         (core_rst),
    .rst_n       (rst_n),
    .reset_any   (reset_any),
    .issue_valid (issue_valid),
    .issue_word  (issue_data[84:0]),
    .issue_ready (issue_ready),
    .head_valid  (head_valid),
    .head_word   (head_word),
    .head_take   (head_take),
    .warp_held   (warp_held)
  );

  // Decode and allocation
  logic                  coll_free;
  logic [COLL_BITS-1:0]  coll_index;
  logic                  entry_free;
  logic [ENTRY_BITS-1:0] entry_index;
  logic                  cluster_idle;
  logic                  deps_clear;
  logic                  alloc;
  logic [2:0]            alloc_warp;
  logic [2:0][6:0]       alloc_read_reg;
  logic [2:0]            alloc_read_valid;
  logic [6:0]            alloc_write_reg;
  logic                  alloc_write_valid;
  logic                  alloc_write_quad;
  logic [15:0]           alloc_pattern;

  instr_decode u_decode (
    .clk                (clk),
    .rst                (core_rst),
    .head_valid         (head_valid),
    .head_word          (head_word),
    .head_take          (head_take),
    .coll_free          (coll_free),
    .coll_index         (coll_index),
    .entry_free         (entry_free),
    .entry_index        (entry_index),
    .cluster_idle       (cluster_idle),
    .deps_clear         (deps_clear),
    .alloc              (alloc),
    .alloc_warp         (alloc_warp),
    .alloc_read_reg     (alloc_read_reg),
    .alloc_read_valid   (alloc_read_valid),
    .alloc_write_reg    (alloc_write_reg),
    .alloc_write_valid  (alloc_write_valid),
    .alloc_write_quad   (alloc_write_quad),
    .alloc_pattern      (alloc_pattern),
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
    .ctl_alloc_imm      (ctl_alloc_imm)
  );

  // Tracking entries
  logic       entries_empty;
  logic [7:0] warp_live;
  logic [2:0] disp_warp;

  track_table u_track (
    .clk               (clk),
    .rst               (core_rst),
    .alloc             (alloc),
    .alloc_warp        (alloc_warp),
    .alloc_read_reg    (alloc_read_reg),
    .alloc_read_valid  (alloc_read_valid),
    .alloc_write_reg   (alloc_write_reg),
    .alloc_write_valid (alloc_write_valid),
    .alloc_write_quad  (alloc_write_quad),
    .coll_free         (coll_free),
    .coll_index        (coll_index),
    .entry_free        (entry_free),
    .entry_index       (entry_index),
    .deps_clear        (deps_clear),
    .ev_disp_valid     (ev_disp_valid),
    .ev_disp_coll      (ev_disp_coll),
    .ev_disp_win       (ev_disp_win),
    .ev_mma_valid      (ev_mma_valid),
    .ev_mma_coll       (ev_mma_coll),
    .ev_mma_win        (ev_mma_win),
    .ev_done           (ev_done),
    .disp_warp         (disp_warp),
    .ctl_release       (ctl_release),
    .entries_empty     (entries_empty),
    .warp_live         (warp_live)
  );

  // L1 port
  logic       slot_busy;
  logic       response_busy;
  logic [7:0] warp_storing;

  l1_unit u_l1 (
    .clk               (clk),
    .rst               (core_rst),
    .rst_n             (rst_n),
    .reset_any         (reset_any),
    .ctl_alloc_valid   (ctl_alloc_valid),
    .ctl_alloc_coll    (ctl_alloc_coll),
    .ctl_alloc_mask    (ctl_alloc_mask),
    .ctl_alloc_wr_bank (ctl_alloc_wr_bank),
    .ctl_alloc_wr_row  (ctl_alloc_wr_row),
    .ev_disp_valid     (ev_disp_valid),
    .ev_disp_coll      (ev_disp_coll),
    .ev_disp_win       (ev_disp_win),
    .ev_disp_op        (ev_disp_op),
    .disp_warp         (disp_warp),
    .ev_lr_done        (ev_lr_done),
    .l1_req_valid      (l1_req_valid),
    .l1_req_ready      (l1_req_ready),
    .l1_req_write      (l1_req_write),
    .l1_req_mask       (l1_req_mask),
    .l1_req_tag        (l1_req_tag),
    .l1_rsp_valid      (l1_rsp_valid),
    .l1_rsp_ready      (l1_rsp_ready),
    .l1_rsp_tag        (l1_rsp_tag),
    .ctl_l1_done       (ctl_l1_done),
    .ctl_lr_valid      (ctl_lr_valid),
    .ctl_lr_bank       (ctl_lr_bank),
    .ctl_lr_row        (ctl_lr_row),
    .ctl_lr_mask       (ctl_lr_mask),
    .ctl_lr_rmw        (ctl_lr_rmw),
    .ctl_lr_win        (ctl_lr_win),
    .slot_busy         (slot_busy),
    .response_busy     (response_busy),
    .warp_storing      (warp_storing)
  );

  // CFG waits for an empty cluster
  assign cluster_idle = entries_empty & ~slot_busy & ~response_busy;

  // Busy warps
  always_ff @(posedge clk) begin
    if (core_rst) begin
      issue_warp_busy <= '0;
    end else begin
      issue_warp_busy <= warp_held | warp_live | warp_storing;
    end
  end

  // Crossbar pattern
  logic       xb_valid;
  logic [3:0] xb_a_base;
  logic [3:0] xb_a_step;
  logic [3:0] xb_b_base;
  logic [3:0] xb_b_step;

  pattern_table u_pattern (
    .clk           (clk),
    .rst           (core_rst),
    .alloc         (alloc),
    .alloc_coll    (coll_index),
    .alloc_pattern (alloc_pattern),
    .ev_mma_valid  (ev_mma_valid),
    .ev_mma_row    (ev_mma_row),
    .ev_mma_coll   (ev_mma_coll),
    .xb_valid      (xb_valid),
    .xb_a_base     (xb_a_base),
    .xb_a_step     (xb_a_step),
    .xb_b_base     (xb_b_base),
    .xb_b_step     (xb_b_step)
  );

  // Shadow copy of the collector control
  // It reads the ctl_ registers directly and is reset by the third reset stage, so it acts at the same
  // edges as the copies behind the slices' port registers. Only the events are used here.
  collector_ctrl u_copy (
    .clk (clk),
    .rst (core_rst),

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
    .ctl_alloc_mask     (ctl_alloc_mask[3:0]),
    .ctl_alloc_rmw      (ctl_alloc_rmw),
    .ctl_alloc_tile     (ctl_alloc_tile),
    .ctl_alloc_clear    (ctl_alloc_clear),
    .ctl_alloc_imm      (ctl_alloc_imm),
    .ctl_release        (ctl_release),
    .ctl_l1_done        (ctl_l1_done),
    .ctl_lr_valid       (ctl_lr_valid),
    .ctl_lr_bank        (ctl_lr_bank),
    .ctl_lr_row         (ctl_lr_row),
    .ctl_lr_mask        (ctl_lr_mask[3:0]),
    .ctl_lr_rmw         (ctl_lr_rmw),
    .ctl_lr_win         (ctl_lr_win),
    .ev_disp_valid      (ev_disp_valid),
    .ev_disp_coll       (ev_disp_coll),
    .ev_disp_win        (ev_disp_win),
    .ev_disp_op         (ev_disp_op),
    .ev_mma_valid       (ev_mma_valid),
    .ev_mma_coll        (ev_mma_coll),
    .ev_mma_win         (ev_mma_win),
    .ev_mma_row         (ev_mma_row),
    .ev_done            (ev_done),
    .ev_lr_done         (ev_lr_done)
  );

  // Lane slices, west to east
  logic [3:0]                   row_valid;
  logic [3:0][SHARE_BITS-1:0]   row_data;
  logic [3:0]                   opd_valid;
  logic [3:0][OPERAND_BITS-1:0] opd_data;

  lane_slice u_slice0 (
    .clk                (clk),
    .scan_en            (scan_en),
    .scan_in            (scan_in[3:0]),
    .scan_out           (scan_out[3:0]),
    .ctl_rst            (partition_rst),
    .ctl_alloc_valid    (ctl_alloc_valid),
    .ctl_alloc_coll     (ctl_alloc_coll),
    .ctl_alloc_op       (ctl_alloc_op),
    .ctl_alloc_released (ctl_alloc_released),
    .ctl_alloc_rd_valid (ctl_alloc_rd_valid),
    .ctl_alloc_rd_bank  (ctl_alloc_rd_bank),
    .ctl_alloc_rd_row   (ctl_alloc_rd_row),
    .ctl_alloc_wr_bank  (ctl_alloc_wr_bank),
    .ctl_alloc_wr_row   (ctl_alloc_wr_row),
    .ctl_alloc_aligned  (ctl_alloc_aligned),
    .ctl_alloc_mask     (ctl_alloc_mask[3:0]),
    .ctl_alloc_rmw      (ctl_alloc_rmw),
    .ctl_alloc_tile     (ctl_alloc_tile),
    .ctl_alloc_clear    (ctl_alloc_clear),
    .ctl_alloc_imm      (ctl_alloc_imm),
    .ctl_release        (ctl_release),
    .ctl_l1_done        (ctl_l1_done),
    .ctl_lr_valid       (ctl_lr_valid),
    .ctl_lr_bank        (ctl_lr_bank),
    .ctl_lr_row         (ctl_lr_row),
    .ctl_lr_mask        (ctl_lr_mask[3:0]),
    .ctl_lr_rmw         (ctl_lr_rmw),
    .xb_row_valid       (row_valid[0]),
    .xb_row_data        (row_data[0]),
    .xb_opd_valid       (opd_valid[0]),
    .xb_opd_data        (opd_data[0]),
    .l1_req_addr        (l1_req_addr[127:0]),
    .l1_req_data        (l1_req_data[127:0]),
    .l1_rsp_data        (l1_rsp_data[127:0])
  );

  lane_slice u_slice1 (
    .clk                (clk),
    .scan_en            (scan_en),
    .scan_in            (scan_in[7:4]),
    .scan_out           (scan_out[7:4]),
    .ctl_rst            (partition_rst),
    .ctl_alloc_valid    (ctl_alloc_valid),
    .ctl_alloc_coll     (ctl_alloc_coll),
    .ctl_alloc_op       (ctl_alloc_op),
    .ctl_alloc_released (ctl_alloc_released),
    .ctl_alloc_rd_valid (ctl_alloc_rd_valid),
    .ctl_alloc_rd_bank  (ctl_alloc_rd_bank),
    .ctl_alloc_rd_row   (ctl_alloc_rd_row),
    .ctl_alloc_wr_bank  (ctl_alloc_wr_bank),
    .ctl_alloc_wr_row   (ctl_alloc_wr_row),
    .ctl_alloc_aligned  (ctl_alloc_aligned),
    .ctl_alloc_mask     (ctl_alloc_mask[7:4]),
    .ctl_alloc_rmw      (ctl_alloc_rmw),
    .ctl_alloc_tile     (ctl_alloc_tile),
    .ctl_alloc_clear    (ctl_alloc_clear),
    .ctl_alloc_imm      (ctl_alloc_imm),
    .ctl_release        (ctl_release),
    .ctl_l1_done        (ctl_l1_done),
    .ctl_lr_valid       (ctl_lr_valid),
    .ctl_lr_bank        (ctl_lr_bank),
    .ctl_lr_row         (ctl_lr_row),
    .ctl_lr_mask        (ctl_lr_mask[7:4]),
    .ctl_lr_rmw         (ctl_lr_rmw),
    .xb_row_valid       (row_valid[1]),
    .xb_row_data        (row_data[1]),
    .xb_opd_valid       (opd_valid[1]),
    .xb_opd_data        (opd_data[1]),
    .l1_req_addr        (l1_req_addr[255:128]),
    .l1_req_data        (l1_req_data[255:128]),
    .l1_rsp_data        (l1_rsp_data[255:128])
  );

  lane_slice u_slice2 (
    .clk                (clk),
    .scan_en            (scan_en),
    .scan_in            (scan_in[11:8]),
    .scan_out           (scan_out[11:8]),
    .ctl_rst            (partition_rst),
    .ctl_alloc_valid    (ctl_alloc_valid),
    .ctl_alloc_coll     (ctl_alloc_coll),
    .ctl_alloc_op       (ctl_alloc_op),
    .ctl_alloc_released (ctl_alloc_released),
    .ctl_alloc_rd_valid (ctl_alloc_rd_valid),
    .ctl_alloc_rd_bank  (ctl_alloc_rd_bank),
    .ctl_alloc_rd_row   (ctl_alloc_rd_row),
    .ctl_alloc_wr_bank  (ctl_alloc_wr_bank),
    .ctl_alloc_wr_row   (ctl_alloc_wr_row),
    .ctl_alloc_aligned  (ctl_alloc_aligned),
    .ctl_alloc_mask     (ctl_alloc_mask[11:8]),
    .ctl_alloc_rmw      (ctl_alloc_rmw),
    .ctl_alloc_tile     (ctl_alloc_tile),
    .ctl_alloc_clear    (ctl_alloc_clear),
    .ctl_alloc_imm      (ctl_alloc_imm),
    .ctl_release        (ctl_release),
    .ctl_l1_done        (ctl_l1_done),
    .ctl_lr_valid       (ctl_lr_valid),
    .ctl_lr_bank        (ctl_lr_bank),
    .ctl_lr_row         (ctl_lr_row),
    .ctl_lr_mask        (ctl_lr_mask[11:8]),
    .ctl_lr_rmw         (ctl_lr_rmw),
    .xb_row_valid       (row_valid[2]),
    .xb_row_data        (row_data[2]),
    .xb_opd_valid       (opd_valid[2]),
    .xb_opd_data        (opd_data[2]),
    .l1_req_addr        (l1_req_addr[383:256]),
    .l1_req_data        (l1_req_data[383:256]),
    .l1_rsp_data        (l1_rsp_data[383:256])
  );

  lane_slice u_slice3 (
    .clk                (clk),
    .scan_en            (scan_en),
    .scan_in            (scan_in[15:12]),
    .scan_out           (scan_out[15:12]),
    .ctl_rst            (partition_rst),
    .ctl_alloc_valid    (ctl_alloc_valid),
    .ctl_alloc_coll     (ctl_alloc_coll),
    .ctl_alloc_op       (ctl_alloc_op),
    .ctl_alloc_released (ctl_alloc_released),
    .ctl_alloc_rd_valid (ctl_alloc_rd_valid),
    .ctl_alloc_rd_bank  (ctl_alloc_rd_bank),
    .ctl_alloc_rd_row   (ctl_alloc_rd_row),
    .ctl_alloc_wr_bank  (ctl_alloc_wr_bank),
    .ctl_alloc_wr_row   (ctl_alloc_wr_row),
    .ctl_alloc_aligned  (ctl_alloc_aligned),
    .ctl_alloc_mask     (ctl_alloc_mask[15:12]),
    .ctl_alloc_rmw      (ctl_alloc_rmw),
    .ctl_alloc_tile     (ctl_alloc_tile),
    .ctl_alloc_clear    (ctl_alloc_clear),
    .ctl_alloc_imm      (ctl_alloc_imm),
    .ctl_release        (ctl_release),
    .ctl_l1_done        (ctl_l1_done),
    .ctl_lr_valid       (ctl_lr_valid),
    .ctl_lr_bank        (ctl_lr_bank),
    .ctl_lr_row         (ctl_lr_row),
    .ctl_lr_mask        (ctl_lr_mask[15:12]),
    .ctl_lr_rmw         (ctl_lr_rmw),
    .xb_row_valid       (row_valid[3]),
    .xb_row_data        (row_data[3]),
    .xb_opd_valid       (opd_valid[3]),
    .xb_opd_data        (opd_data[3]),
    .l1_req_addr        (l1_req_addr[511:384]),
    .l1_req_data        (l1_req_data[511:384]),
    .l1_rsp_data        (l1_rsp_data[511:384])
  );

  // Crossbar partition
  operand_xbar u_xbar (
    .clk        (clk),
    .scan_en    (scan_en),
    .scan_in    (scan_in[17:16]),
    .scan_out   (scan_out[17:16]),
    .ctl_rst    (partition_rst),
    .ctl_valid  (xb_valid),
    .ctl_a_base (xb_a_base),
    .ctl_a_step (xb_a_step),
    .ctl_b_base (xb_b_base),
    .ctl_b_step (xb_b_step),
    .row0_valid (row_valid[0]),
    .row0_data  (row_data[0]),
    .row1_valid (row_valid[1]),
    .row1_data  (row_data[1]),
    .row2_valid (row_valid[2]),
    .row2_data  (row_data[2]),
    .row3_valid (row_valid[3]),
    .row3_data  (row_data[3]),
    .opd0_valid (opd_valid[0]),
    .opd0_data  (opd_data[0]),
    .opd1_valid (opd_valid[1]),
    .opd1_data  (opd_data[1]),
    .opd2_valid (opd_valid[2]),
    .opd2_data  (opd_data[2]),
    .opd3_valid (opd_valid[3]),
    .opd3_data  (opd_data[3])
  );

  // The top's own chains are stitched in the layout
  assign scan_out[19:18] = 2'b00;

endmodule
