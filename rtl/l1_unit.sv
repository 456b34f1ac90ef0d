// L1 request slot, load tags and response control
//
// A load or store dispatched by the centre's copy fills the single request slot: valid, write, mask and tag
// are registers here, while the slices hold the address and data shares. A load takes the lowest free tag,
// which records its entry and destination and stays bound to it until its response hits. The tag is
// outstanding at the port from the edge that takes its request. A response tag is registered at the port
// together with whether it was outstanding at that edge, and looked up in the next cycle, which either
// starts the load return in the copies (ctl_lr) or drops a response whose tag was not outstanding.
// l1_rsp_ready stays low from a taken response until its return write.

module l1_unit
  import cluster_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  rst_n,
  input  logic                  reset_any,

  // Allocation, one cycle after the decoder
  input  logic                  ctl_alloc_valid,
  input  logic [COLL_BITS-1:0]  ctl_alloc_coll,
  input  logic [15:0]           ctl_alloc_mask,
  input  logic [BANK_BITS-1:0]  ctl_alloc_wr_bank,
  input  logic [ROW_BITS-1:0]   ctl_alloc_wr_row,

  // Events of the copy
  input  logic                  ev_disp_valid,
  input  logic [COLL_BITS-1:0]  ev_disp_coll,
  input  logic [ENTRY_BITS-1:0] ev_disp_win,
  input  logic [2:0]            ev_disp_op,
  input  logic [2:0]            disp_warp,
  input  logic                  ev_lr_done,

  // L1 port
  output logic                  l1_req_valid,
  input  logic                  l1_req_ready,
  output logic                  l1_req_write,
  output logic [15:0]           l1_req_mask,
  output logic [2:0]            l1_req_tag,
  input  logic                  l1_rsp_valid,
  output logic                  l1_rsp_ready,
  input  logic [2:0]            l1_rsp_tag,

  // To the slices and the copy
  output logic                  ctl_l1_done,
  output logic                  ctl_lr_valid,
  output logic [BANK_BITS-1:0]  ctl_lr_bank,
  output logic [ROW_BITS-1:0]   ctl_lr_row,
  output logic [15:0]           ctl_lr_mask,
  output logic                  ctl_lr_rmw,
  output logic [ENTRY_BITS-1:0] ctl_lr_win,

  output logic                  slot_busy,
  output logic                  response_busy,
  output logic [7:0]            warp_storing
);

  // Records per collector
  // They are written from the ctl_alloc registers a cycle after the decoder, which is early enough because
  // a load or store dispatches three cycles after those registers at the earliest.
  logic [COLLECTORS-1:0][15:0]           coll_mask;
  logic [COLLECTORS-1:0][BANK_BITS-1:0]  coll_bank;
  logic [COLLECTORS-1:0][ROW_BITS-1:0]   coll_row;

  always_ff @(posedge clk) begin
    if (ctl_alloc_valid) begin
      coll_mask[ctl_alloc_coll] <= ctl_alloc_mask;
      coll_bank[ctl_alloc_coll] <= ctl_alloc_wr_bank;
      coll_row[ctl_alloc_coll]  <= ctl_alloc_wr_row;
    end
  end

  // Load tags
  // A tag is bound from the dispatch of its load until its response hits, and outstanding from the edge
  // that takes its request until that hit.
  logic [LOAD_TAGS-1:0]                  bound;
  logic [LOAD_TAGS-1:0]                  outstanding;
  logic [LOAD_TAGS-1:0][ENTRY_BITS-1:0]  tag_win;
  logic [LOAD_TAGS-1:0][BANK_BITS-1:0]   tag_bank;
  logic [LOAD_TAGS-1:0][ROW_BITS-1:0]    tag_row;
  logic [LOAD_TAGS-1:0][15:0]            tag_mask;
  logic [2:0]                            free_tag;

  always_comb begin
    free_tag = '0;
    for (int t = LOAD_TAGS - 1; t >= 0; t--) begin
      if (!bound[t]) begin
        free_tag = 3'(t);
      end
    end
  end

  // Request slot
  logic send_load;
  logic send_store;
  logic request_taken;
  logic [2:0] slot_warp;

  assign send_load     = ev_disp_valid & (ev_disp_op == OP_LD);
  assign send_store    = ev_disp_valid & (ev_disp_op == OP_ST);
  assign request_taken = l1_req_valid & l1_req_ready & rst_n;

  always_ff @(posedge clk) begin
    l1_req_valid <= ~reset_any & ((send_load | send_store) | (l1_req_valid & ~l1_req_ready));
  end

  // Request fields
  // These are cleared by reset too, so that no output of the port is unknown after a reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      l1_req_write <= 1'b0;
      l1_req_mask  <= '0;
      l1_req_tag   <= '0;
    end else if (send_load || send_store) begin
      l1_req_write <= send_store;
      l1_req_mask  <= coll_mask[ev_disp_coll];
      l1_req_tag   <= send_load ? free_tag : 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (send_load || send_store) begin
      slot_warp <= disp_warp;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ctl_l1_done <= 1'b0;
    end else begin
      ctl_l1_done <= request_taken;
    end
  end

  // Response port
  logic       response_taken;
  logic       response_check;
  logic [2:0] response_tag;
  logic       response_outstanding;
  logic       response_hit;
  logic       response_wait;

  assign response_taken = l1_rsp_valid & l1_rsp_ready & rst_n;

  always_ff @(posedge clk) begin
    if (response_taken) begin
      response_tag         <= l1_rsp_tag;
      response_outstanding <= outstanding[l1_rsp_tag];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      response_check <= 1'b0;
    end else begin
      response_check <= response_taken;
    end
  end

  assign response_hit = response_check & response_outstanding;

  // Bound and outstanding tags, both freed only by a hit
  always_ff @(posedge clk) begin
    if (rst) begin
      bound       <= '0;
      outstanding <= '0;
    end else begin
      if (response_hit) begin
        bound[response_tag]       <= 1'b0;
        outstanding[response_tag] <= 1'b0;
      end
      if (send_load) begin
        bound[free_tag] <= 1'b1;
      end
      if (request_taken && !l1_req_write) begin
        outstanding[l1_req_tag] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send_load) begin
      tag_win[free_tag]  <= ev_disp_win;
      tag_bank[free_tag] <= coll_bank[ev_disp_coll];
      tag_row[free_tag]  <= coll_row[ev_disp_coll];
      tag_mask[free_tag] <= coll_mask[ev_disp_coll];
    end
  end

  // Load return command
  logic [15:0] hit_mask;

  assign hit_mask = tag_mask[response_tag];

  always_ff @(posedge clk) begin
    if (rst) begin
      ctl_lr_valid <= 1'b0;
    end else begin
      ctl_lr_valid <= response_hit;
    end
  end

  // The copies read the fields only with ctl_lr_valid
  always_ff @(posedge clk) begin
    if (response_check) begin
      ctl_lr_bank <= tag_bank[response_tag];
      ctl_lr_row  <= tag_row[response_tag];
      ctl_lr_mask <= hit_mask;
      ctl_lr_win  <= tag_win[response_tag];
      ctl_lr_rmw  <= (hit_mask[3:0] != 4'h0 && hit_mask[3:0] != 4'hF)
                   | (hit_mask[7:4] != 4'h0 && hit_mask[7:4] != 4'hF)
                   | (hit_mask[11:8] != 4'h0 && hit_mask[11:8] != 4'hF)
                   | (hit_mask[15:12] != 4'h0 && hit_mask[15:12] != 4'hF);
    end
  end

  // Response ready
  // A response waits from the edge that takes it until its return is written, or until the lookup finds
  // that its tag is not outstanding.
  assign response_wait = response_busy & ~(response_check & ~response_hit) & ~ev_lr_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      response_busy <= 1'b0;
    end else begin
      response_busy <= response_taken | response_wait;
    end
  end

  always_ff @(posedge clk) begin
    l1_rsp_ready <= ~reset_any & ~response_wait & ~(l1_rsp_valid & l1_rsp_ready);
  end

  // Warps with a store in the slot
  always_comb begin
    warp_storing = '0;
    if (l1_req_valid && l1_req_write) begin
      warp_storing[slot_warp] = 1'b1;
    end
    if (send_store) begin
      warp_storing[disp_warp] = 1'b1;
    end
  end

  assign slot_busy = l1_req_valid;

  assert property (@(posedge clk) disable iff (rst) (send_load | send_store) |-> !l1_req_valid);
  assert property (@(posedge clk) disable iff (rst) send_load |-> !(&bound));
  assert property (@(posedge clk) disable iff (rst) request_taken && !l1_req_write |-> bound[l1_req_tag]);
  assert property (@(posedge clk) disable iff (rst) (outstanding & ~bound) == '0);

endmodule
