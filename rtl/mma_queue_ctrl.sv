// MMA queue and lane sequencer of the collector control
//
// A granted MMA operation enters an eight-entry queue at once, but the head may start it only
// after four transit stages, when its row has crossed the crossbar. Each cycle the sequencer
// decides what the head starts in the next cycle: one accumulator sub-operation k of MMA_STEP or
// MMA_ZERO, or a register write of MMA_READ. The decision looks at the lane pipeline as it stands:
// a sub-operation waits while an earlier update of its accumulator is in stages 1 to 4, and an
// MMA_READ while any update of its tile is in stages 1 to 5.

module mma_queue_ctrl
  import cluster_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,

  // Oldest MMA operation, and its grant late in the cycle
  input  logic                               grant,
  input  logic [2:0]                         grant_op,
  input  logic [1:0]                         grant_tile,
  input  logic                               grant_clear,
  input  logic [LANES-1:0]                   grant_mask,
  input  logic [ENTRY_BITS-1:0]              grant_win,
  input  logic                               grant_aligned,
  input  logic [SLOTS-1:0][BANK_BITS-1:0]    grant_bank,
  input  logic [SLOTS-1:0][ROW_BITS-1:0]     grant_row,
  output logic                               credit_free,
  output logic                               room,

  // Lane pipeline as it stands
  input  logic                               fma_start,
  input  logic [FMA_STAGES:1]                stage_acc,
  input  logic [FMA_STAGES:1][1:0]           stage_tile,
  input  logic [FMA_STAGES:1][1:0]           stage_k,
  input  logic [BANKS-1:0]                   write_soon,
  input  logic [BANKS-1:0]                   held,

  // Accumulator sub-operation for stage 1
  output logic                               acc_start,
  output logic                               acc_zero,
  output logic                               acc_clear,
  output logic                               acc_last,
  output logic [1:0]                         acc_tile,
  output logic [1:0]                         acc_k,
  output logic [1:0]                         acc_entry,
  output logic [LANES-1:0]                   acc_mask,
  output logic [ENTRY_BITS-1:0]              acc_win,

  // MMA_READ register write in the next cycle
  output logic                               read_start,
  output logic [1:0]                         read_tile,
  output logic [BANKS-1:0]                   read_banks,
  output logic [BANKS-1:0][1:0]              read_k,
  output logic [ROW_BITS-1:0]                read_row,
  output logic                               read_last,
  output logic [ENTRY_BITS-1:0]              read_win,

  // Crossbar operands arriving this cycle
  output logic                               opd_expect,
  output logic [1:0]                         opd_entry
);

  localparam int QUEUE_BITS = $clog2(MMA_QUEUE);

  // Transit pipe
  logic [MMA_TRANSIT:1] transit_valid;
  logic [MMA_TRANSIT:1] transit_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      transit_valid <= '0;
      transit_row   <= '0;
    end else begin
      transit_valid <= {transit_valid[MMA_TRANSIT-1:1], grant};
      transit_row   <= {transit_row[MMA_TRANSIT-1:1], grant & (grant_op == OP_MMA_STEP)};
    end
  end

  // Queue entries. The free entry at the write pointer takes the oldest MMA operation every cycle,
  // and the pointer moves on at its grant, which keeps the late grant off the entries' enables.
  logic [2:0]                      queue_op      [MMA_QUEUE];
  logic [1:0]                      queue_tile    [MMA_QUEUE];
  logic                            queue_clear   [MMA_QUEUE];
  logic [LANES-1:0]                queue_mask    [MMA_QUEUE];
  logic [ENTRY_BITS-1:0]           queue_win     [MMA_QUEUE];
  logic                            queue_aligned [MMA_QUEUE];
  logic [SLOTS-1:0][BANK_BITS-1:0] queue_bank    [MMA_QUEUE];
  logic [SLOTS-1:0][ROW_BITS-1:0]  queue_row     [MMA_QUEUE];

  logic [QUEUE_BITS-1:0] write_pointer;
  logic [QUEUE_BITS-1:0] read_pointer;

  always_ff @(posedge clk) begin
    if (room) begin
      queue_op[write_pointer]      <= grant_op;
      queue_tile[write_pointer]    <= grant_tile;
      queue_clear[write_pointer]   <= grant_clear;
      queue_mask[write_pointer]    <= grant_mask;
      queue_win[write_pointer]     <= grant_win;
      queue_aligned[write_pointer] <= grant_aligned;
      queue_bank[write_pointer]    <= grant_bank;
      queue_row[write_pointer]     <= grant_row;
    end
  end

  // Head of the queue
  logic [3:0]                      arrived;
  logic                            head_ready;
  logic [2:0]                      head_op;
  logic [1:0]                      head_tile;
  logic                            head_aligned;
  logic [SLOTS-1:0][BANK_BITS-1:0] head_bank;
  logic [SLOTS-1:0][ROW_BITS-1:0]  head_row;
  logic                            head_step;
  logic                            head_read;
  logic [1:0]                      sub_k;

  assign head_ready   = (arrived != '0) | transit_valid[MMA_TRANSIT];
  assign head_op      = queue_op[read_pointer];
  assign head_tile    = queue_tile[read_pointer];
  assign head_aligned = queue_aligned[read_pointer];
  assign head_bank    = queue_bank[read_pointer];
  assign head_row     = queue_row[read_pointer];
  assign head_step    = (head_op == OP_MMA_STEP);
  assign head_read    = (head_op == OP_MMA_READ);

  // Interlock. A sub-operation in stage 1 takes a result still in the write stage by forwarding,
  // while MMA_READ takes the accumulators only once written.
  logic acc_conflict;
  logic tile_conflict;

  always_comb begin
    acc_conflict  = 1'b0;
    tile_conflict = 1'b0;
    for (int i = 1; i <= FMA_STAGES; i++) begin
      if (stage_acc[i] && stage_tile[i] == head_tile) begin
        tile_conflict = 1'b1;
        if (stage_k[i] == sub_k && i < FMA_STAGES) begin
          acc_conflict = 1'b1;
        end
      end
    end
  end

  // Accumulator sub-operation
  logic acc_go;

  assign acc_go     = head_ready & !head_read & !fma_start & !acc_conflict;
  assign acc_start  = acc_go;
  assign acc_zero   = (head_op == OP_MMA_ZERO);
  assign acc_clear  = queue_clear[read_pointer];
  assign acc_last   = (sub_k == 2'd3);
  assign acc_tile   = head_tile;
  assign acc_k      = sub_k;
  assign acc_mask   = queue_mask[read_pointer];
  assign acc_win    = queue_win[read_pointer];

  // MMA_READ writes. An aligned read writes all four banks at once, the others one register a cycle.
  logic [BANK_BITS-1:0] sub_bank;
  logic                 read_go;

  assign sub_bank = head_bank[sub_k];

  always_comb begin
    read_banks = '0;
    read_k     = '0;
    if (head_aligned) begin
      read_banks = '1;
      for (int k = 0; k < SLOTS; k++) begin
        read_k[head_bank[k]] = 2'(k);
      end
    end else begin
      read_banks[sub_bank] = 1'b1;
      read_k[sub_bank]     = sub_k;
    end
  end

  assign read_go       = head_ready & head_read & !tile_conflict & ((read_banks & (write_soon | held)) == '0);
  assign read_start    = read_go;
  assign read_tile     = head_tile;
  assign read_row      = head_aligned ? head_row[0] : head_row[sub_k];
  assign read_last     = head_aligned | (sub_k == 2'd3);
  assign read_win      = queue_win[read_pointer];

  // Head leaves after its last start
  logic pop;
  logic pop_step;

  assign pop      = (acc_go & acc_last) | (read_go & read_last);
  assign pop_step = pop & head_step;

  always_ff @(posedge clk) begin
    if (rst) begin
      sub_k <= '0;
    end else if (pop) begin
      sub_k <= '0;
    end else if (acc_go | read_go) begin
      sub_k <= sub_k + 2'd1;
    end
  end

  // Occupancy and data credits. The grant comes late, so it only chooses between two sums.
  logic [3:0] occupancy;
  logic [3:0] occupancy_kept;
  logic [1:0] credits_used;
  logic [1:0] credits_kept;
  logic       grant_step;

  assign grant_step     = grant & (grant_op == OP_MMA_STEP);
  assign room           = (occupancy < 4'(MMA_QUEUE));
  assign credit_free    = (credits_used < 2'(MMA_CREDITS));
  assign occupancy_kept = occupancy - 4'(pop);
  assign credits_kept   = credits_used - 2'(pop_step);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      occupancy     <= '0;
      arrived       <= '0;
      credits_used  <= '0;
    end else begin
      write_pointer <= grant ? write_pointer + QUEUE_BITS'(1) : write_pointer;
      read_pointer  <= read_pointer + QUEUE_BITS'(pop);
      occupancy     <= grant ? occupancy_kept + 4'd1 : occupancy_kept;
      arrived       <= arrived + 4'(transit_valid[MMA_TRANSIT]) - 4'(pop);
      credits_used  <= grant_step ? credits_kept + 2'd1 : credits_kept;
    end
  end

  // Row data entries, filled as rows arrive and freed with their MMA_STEP
  logic [1:0] data_write;
  logic [1:0] data_read;

  function automatic logic [1:0] next_entry(input logic [1:0] entry);
    next_entry = (entry == 2'(MMA_CREDITS - 1)) ? 2'd0 : entry + 2'd1;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      data_write <= '0;
      data_read  <= '0;
    end else begin
      if (transit_row[MMA_TRANSIT]) begin
        data_write <= next_entry(data_write);
      end
      if (pop_step) begin
        data_read <= next_entry(data_read);
      end
    end
  end

  assign acc_entry  = data_read;
  assign opd_expect = transit_row[MMA_TRANSIT];
  assign opd_entry  = data_write;

  // Invariants
  assert property (@(posedge clk) disable iff (rst) grant |-> room);
  assert property (@(posedge clk) disable iff (rst) grant_step |-> credit_free);
  assert property (@(posedge clk) disable iff (rst) pop |-> head_ready);

endmodule
