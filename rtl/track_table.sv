// Tracking entries, dependency vectors and collector release
//
// Every allocated instruction holds one of 16 tracking entries until it completes, and one of 8 collectors
// until it dispatches. At allocation the new entry records which older entries of its warp it must wait
// for: dep_w on a writer until that writer completes (RAW, WAW), dep_r on a reader until that reader has
// dispatched (WAR). L1 requests keep issue order without an entry here, because the copies dispatch loads
// and stores oldest first. A collector is released to the copies once both vectors of its entry are zero.

module track_table
  import cluster_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  // Allocation
  input  logic                  alloc,
  input  logic [2:0]            alloc_warp,
  input  logic [2:0][6:0]       alloc_read_reg,
  input  logic [2:0]            alloc_read_valid,
  input  logic [6:0]            alloc_write_reg,
  input  logic                  alloc_write_valid,
  input  logic                  alloc_write_quad,

  // Free resources
  output logic                  coll_free,
  output logic [COLL_BITS-1:0]  coll_index,
  output logic                  entry_free,
  output logic [ENTRY_BITS-1:0] entry_index,
  output logic                  deps_clear,

  // Events of the copy
  input  logic                  ev_disp_valid,
  input  logic [COLL_BITS-1:0]  ev_disp_coll,
  input  logic [ENTRY_BITS-1:0] ev_disp_win,
  input  logic                  ev_mma_valid,
  input  logic [COLL_BITS-1:0]  ev_mma_coll,
  input  logic [ENTRY_BITS-1:0] ev_mma_win,
  input  logic [ENTRIES-1:0]    ev_done,

  output logic [2:0]            disp_warp,
  output logic [COLLECTORS-1:0] ctl_release,
  output logic                  entries_empty,
  output logic [7:0]            warp_live
);

  // Register r lies in the write set that starts at first: one register, or four when quad. The row after
  // the first one (first[6:2] + 1) comes precomputed, so the test is a few equality compares.
  function automatic logic in_write_set(logic [6:0] register, logic [6:0] first, logic [4:0] first_next,
                                        logic quad);
    logic same_row;
    logic next_row;
    same_row = register[6:2] == first[6:2];
    next_row = register[6:2] == first_next;
    return (same_row && (register[1:0] == first[1:0] || (quad && register[1:0] > first[1:0])))
        || (quad && next_row && register[1:0] < first[1:0]);
  endfunction

  // Entries
  logic [ENTRIES-1:0]                  valid;
  logic [ENTRIES-1:0][2:0]             warp;
  logic [ENTRIES-1:0][2:0][6:0]        read_reg;
  logic [ENTRIES-1:0][2:0]             read_valid;
  logic [ENTRIES-1:0][6:0]             write_reg;
  logic [ENTRIES-1:0][4:0]             write_next;
  logic [ENTRIES-1:0]                  write_valid;
  logic [ENTRIES-1:0]                  write_quad;
  logic [ENTRIES-1:0][COLL_BITS-1:0]   collector;
  logic [ENTRIES-1:0]                  dispatched;
  logic [ENTRIES-1:0]                  waiting;
  logic [ENTRIES-1:0][ENTRIES-1:0]     dep_w;
  logic [ENTRIES-1:0][ENTRIES-1:0]     dep_r;
  logic [COLLECTORS-1:0]               coll_busy;

  // Events as entry and collector vectors
  logic [ENTRIES-1:0]    dispatch_now;
  logic [COLLECTORS-1:0] coll_done;

  always_comb begin
    dispatch_now = '0;
    coll_done    = '0;
    if (ev_disp_valid) begin
      dispatch_now[ev_disp_win] = 1'b1;
      coll_done[ev_disp_coll]   = 1'b1;
    end
    if (ev_mma_valid) begin
      dispatch_now[ev_mma_win] = 1'b1;
      coll_done[ev_mma_coll]   = 1'b1;
    end
  end

  // Lowest free collector and entry
  always_comb begin
    coll_index = '0;
    for (int c = COLLECTORS - 1; c >= 0; c--) begin
      if (!coll_busy[c]) begin
        coll_index = COLL_BITS'(c);
      end
    end
    entry_index = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!valid[e]) begin
        entry_index = ENTRY_BITS'(e);
      end
    end
  end

  assign coll_free  = ~&coll_busy;
  assign entry_free = ~&valid;

  // Dependencies of the new instruction
  logic [4:0]         alloc_write_next;
  logic [ENTRIES-1:0] live;
  logic [ENTRIES-1:0] new_dep_w;
  logic [ENTRIES-1:0] new_dep_r;

  assign alloc_write_next = alloc_write_reg[6:2] + 5'd1;
  assign live             = valid & ~ev_done;

  for (genvar j = 0; j < ENTRIES; j++) begin : g_dep
    logic same_warp;
    logic read_after_write;
    logic write_after_write;
    logic write_after_read;

    assign same_warp = warp[j] == alloc_warp;

    always_comb begin
      read_after_write = 1'b0;
      write_after_read = 1'b0;
      for (int k = 0; k < 3; k++) begin
        if (alloc_read_valid[k] && write_valid[j]
            && in_write_set(alloc_read_reg[k], write_reg[j], write_next[j], write_quad[j])) begin
          read_after_write = 1'b1;
        end
        if (read_valid[j][k] && alloc_write_valid
            && in_write_set(read_reg[j][k], alloc_write_reg, alloc_write_next, alloc_write_quad)) begin
          write_after_read = 1'b1;
        end
      end
    end

    // Two write ranges overlap when either one starts inside the other
    assign write_after_write = alloc_write_valid & write_valid[j]
                             & (in_write_set(alloc_write_reg, write_reg[j], write_next[j], write_quad[j])
                              | in_write_set(write_reg[j], alloc_write_reg, alloc_write_next, alloc_write_quad));

    assign new_dep_w[j] = live[j] & same_warp & (read_after_write | write_after_write);
    assign new_dep_r[j] = live[j] & ~dispatched[j] & ~dispatch_now[j]
                        & same_warp & write_after_read;
  end

  assign deps_clear = ~|new_dep_w & ~|new_dep_r;

  // Release
  logic [ENTRIES-1:0]    release_now;
  logic [COLLECTORS-1:0] release_coll;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_release
    assign release_now[e] = valid[e] & waiting[e] & ~|dep_w[e] & ~|dep_r[e];
  end

  always_comb begin
    release_coll = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (release_now[e]) begin
        release_coll[collector[e]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ctl_release <= '0;
    end else begin
      ctl_release <= release_coll;
    end
  end

  // Entry state
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= live;
      if (alloc) begin
        valid[entry_index] <= 1'b1;
      end
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    always_ff @(posedge clk) begin
      if (alloc && entry_index == ENTRY_BITS'(e)) begin
        warp[e]        <= alloc_warp;
        read_reg[e]    <= alloc_read_reg;
        read_valid[e]  <= alloc_read_valid;
        write_reg[e]   <= alloc_write_reg;
        write_next[e]  <= alloc_write_next;
        write_valid[e] <= alloc_write_valid;
        write_quad[e]  <= alloc_write_quad;
        collector[e]   <= coll_index;
        dispatched[e]  <= 1'b0;
        waiting[e]     <= ~deps_clear;
        dep_w[e]       <= new_dep_w;
        dep_r[e]       <= new_dep_r;
      end else begin
        dispatched[e] <= dispatched[e] | dispatch_now[e];
        waiting[e]    <= waiting[e] & ~release_now[e];
        dep_w[e]      <= dep_w[e] & ~ev_done;
        dep_r[e]      <= dep_r[e] & ~dispatch_now;
      end
    end
  end

  // Collector occupancy
  always_ff @(posedge clk) begin
    if (rst) begin
      coll_busy <= '0;
    end else begin
      coll_busy <= coll_busy & ~coll_done;
      if (alloc) begin
        coll_busy[coll_index] <= 1'b1;
      end
    end
  end

  // Warps with a live entry
  always_comb begin
    warp_live = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (live[e]) begin
        warp_live[warp[e]] = 1'b1;
      end
    end
  end

  assign entries_empty = ~|valid;
  assign disp_warp     = warp[ev_disp_win];

endmodule
