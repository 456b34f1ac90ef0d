// Collector control: request tables, bank arbiters, dispatch and lane sequencing
//
// Every lane slice and the centre hold one copy. All copies see the same ctl_ inputs in the same
// cycle after the same reset, so they make the same grants, dispatches and lane starts without
// talking to each other. A slice drives its SRAMs, collectors and lanes from its copy, and the
// centre takes the events. The slice's own mask bits only gate write enables and lane updates.

module collector_ctrl
  import cluster_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,

  // Control from the centre. Each input reaches a register here through at most two gates.
  input  logic                                  ctl_alloc_valid,
  input  logic [2:0]                            ctl_alloc_coll,
  input  logic [3:0]                            ctl_alloc_win,
  input  logic [2:0]                            ctl_alloc_op,
  input  logic                                  ctl_alloc_released,
  input  logic [3:0]                            ctl_alloc_rd_valid,
  input  logic [7:0]                            ctl_alloc_rd_bank,
  input  logic [31:0]                           ctl_alloc_rd_row,
  input  logic [1:0]                            ctl_alloc_wr_bank,
  input  logic [7:0]                            ctl_alloc_wr_row,
  input  logic                                  ctl_alloc_aligned,
  input  logic [3:0]                            ctl_alloc_mask,
  input  logic                                  ctl_alloc_rmw,
  input  logic [1:0]                            ctl_alloc_tile,
  input  logic                                  ctl_alloc_clear,
  input  logic [15:0]                           ctl_alloc_imm,
  input  logic [7:0]                            ctl_release,
  input  logic                                  ctl_l1_done,
  input  logic                                  ctl_lr_valid,
  input  logic [1:0]                            ctl_lr_bank,
  input  logic [7:0]                            ctl_lr_row,
  input  logic [3:0]                            ctl_lr_mask,
  input  logic                                  ctl_lr_rmw,
  input  logic [3:0]                            ctl_lr_win,

  // Events for the centre
  // ev_disp_* are register outputs, high in the dispatch cycle D.
  // ev_mma_* are combinational in the grant cycle g, and ev_mma_valid settles only after the bank
  // arbitration of that cycle.
  // ev_done and ev_lr_done are combinational from registers, in the completion cycle and in the
  // cycle of the load return's write.
  output logic                                  ev_disp_valid,
  output logic [2:0]                            ev_disp_coll,
  output logic [3:0]                            ev_disp_win,
  output logic [2:0]                            ev_disp_op,
  output logic                                  ev_mma_valid,
  output logic [2:0]                            ev_mma_coll,
  output logic [3:0]                            ev_mma_win,
  output logic                                  ev_mma_row,
  output logic [15:0]                           ev_done,
  output logic                                  ev_lr_done,

  // Bank SRAMs in the access cycle
  output logic [BANKS-1:0]                      bank_enable,
  output logic [BANKS-1:0]                      bank_write,
  output logic [BANKS-1:0][ROW_BITS-1:0]        bank_row,
  output logic [BANKS-1:0][1:0]                 bank_source,

  // Read data in the cycle after the access
  output logic [COLLECTORS-1:0][SLOTS-1:0]      slot_load,
  output logic [COLLECTORS-1:0][SLOTS-1:0][BANK_BITS-1:0] slot_bank,
  output logic                                  row_load,
  output logic [BANK_BITS-1:0]                  row_bank,
  output logic                                  load_capture,
  output logic                                  load_merge,
  output logic [BANK_BITS-1:0]                  load_bank,
  output logic [LANES-1:0]                      load_mask,

  // Dispatch in cycle D
  output logic [COLLECTORS-1:0]                 disp_select,
  output logic                                  disp_memory,
  output logic                                  disp_store,
  output logic [15:0]                           disp_imm,

  // Lane stage 1, with one select bit for each source of the FMA inputs
  output logic                                  start_valid,
  output logic [2*MMA_CREDITS:0]                start_a_select,
  output logic [2*MMA_CREDITS:0]                start_b_select,
  output logic [2:0]                            start_c_select,
  output logic [TILES*4-1:0]                    start_acc_select,
  output logic                                  start_forward,

  // Lane write stage
  output logic                                  write_valid,
  output logic                                  write_acc,
  output logic [1:0]                            write_tile,
  output logic [1:0]                            write_k,
  output logic [LANES-1:0]                      write_mask,
  output logic                                  write_rmw,

  // MMA_READ write: the tile, and the accumulator k that each bank takes
  output logic [1:0]                            read_tile,
  output logic [BANKS-1:0][1:0]                 read_k,

  // Lane clock and crossbar operands
  output logic                                  lane_enable,
  output logic                                  opd_expect,
  output logic [1:0]                            opd_entry
);

  localparam int PAIRS       = SLOTS * (SLOTS - 1) / 2;
  localparam int WRITE_STAGE = FMA_STAGES + 1;

  function automatic int pair(input int low, input int high);
    pair = low * (2 * SLOTS - low - 1) / 2 + high - low - 1;
  endfunction

  function automatic logic [COLL_BITS-1:0] encode(input logic [COLLECTORS-1:0] onehot);
    encode = '0;
    for (int c = 0; c < COLLECTORS; c++) begin
      if (onehot[c]) begin
        encode = encode | COLL_BITS'(c);
      end
    end
  endfunction

  function automatic logic [BANKS-1:0] bank_decode(input logic [BANK_BITS-1:0] bank);
    bank_decode = '0;
    bank_decode[bank] = 1'b1;
  endfunction

  // Allocation input register
  // The target collector arrives decoded, one bit each, so that its first cycle starts at a register
  logic [COLLECTORS-1:0]           alloc_hit;
  logic [ENTRY_BITS-1:0]           alloc_win;
  logic [2:0]                      alloc_op;
  logic                            alloc_released;
  logic [SLOTS-1:0]                alloc_rd_valid;
  logic [SLOTS-1:0][BANK_BITS-1:0] alloc_rd_bank;
  logic [SLOTS-1:0][ROW_BITS-1:0]  alloc_rd_row;
  logic [BANK_BITS-1:0]            alloc_wr_bank;
  logic [ROW_BITS-1:0]             alloc_wr_row;
  logic                            alloc_aligned;
  logic [LANES-1:0]                alloc_mask;
  logic                            alloc_rmw;
  logic [1:0]                      alloc_tile;
  logic                            alloc_clear;
  logic [15:0]                     alloc_imm;

  always_ff @(posedge clk) begin
    for (int c = 0; c < COLLECTORS; c++) begin
      if (rst) begin
        alloc_hit[c] <= 1'b0;
      end else begin
        alloc_hit[c] <= ctl_alloc_valid & (ctl_alloc_coll == COLL_BITS'(c));
      end
    end
  end

  always_ff @(posedge clk) begin
    alloc_win      <= ctl_alloc_win;
    alloc_op       <= ctl_alloc_op;
    alloc_released <= ctl_alloc_released;
    alloc_rd_valid <= ctl_alloc_rd_valid;
    alloc_rd_bank  <= ctl_alloc_rd_bank;
    alloc_rd_row   <= ctl_alloc_rd_row;
    alloc_wr_bank  <= ctl_alloc_wr_bank;
    alloc_wr_row   <= ctl_alloc_wr_row;
    alloc_aligned  <= ctl_alloc_aligned;
    alloc_mask     <= ctl_alloc_mask;
    alloc_rmw      <= ctl_alloc_rmw;
    alloc_tile     <= ctl_alloc_tile;
    alloc_clear    <= ctl_alloc_clear;
    alloc_imm      <= ctl_alloc_imm;
  end

  // Decoded operation and slot banks
  logic                              alloc_fma;
  logic                              alloc_step;
  logic                              alloc_mma;
  logic                              alloc_memory;
  logic [SLOTS-1:0][BANKS-1:0]       alloc_on_bank;

  assign alloc_fma    = (alloc_op == OP_FMA);
  assign alloc_step   = (alloc_op == OP_MMA_STEP);
  assign alloc_mma    = (alloc_op == OP_MMA_STEP) | (alloc_op == OP_MMA_ZERO) | (alloc_op == OP_MMA_READ);
  assign alloc_memory = (alloc_op == OP_LD) | (alloc_op == OP_ST);

  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      alloc_on_bank[j] = bank_decode(alloc_rd_bank[j]);
    end
  end

  // Reads of one bank and row are served by one grant
  logic [PAIRS-1:0] alloc_dup;

  always_comb begin
    for (int low = 0; low < SLOTS; low++) begin
      for (int high = low + 1; high < SLOTS; high++) begin
        alloc_dup[pair(low, high)] = alloc_rd_valid[low] & alloc_rd_valid[high]
                                   & (alloc_rd_bank[low] == alloc_rd_bank[high])
                                   & (alloc_rd_row[low] == alloc_rd_row[high]);
      end
    end
  end

  // Collector table
  logic [COLLECTORS-1:0]           table_valid;
  logic [COLLECTORS-1:0]           table_released;
  logic [COLLECTORS-1:0]           table_fma;
  logic [COLLECTORS-1:0]           table_step;
  logic [COLLECTORS-1:0]           table_mma;
  logic [COLLECTORS-1:0]           table_memory;
  logic [2:0]                      table_op      [COLLECTORS];
  logic [ENTRY_BITS-1:0]           table_win     [COLLECTORS];
  logic [SLOTS-1:0]                table_pending [COLLECTORS];
  logic [SLOTS-1:0][BANKS-1:0]     table_on_bank [COLLECTORS];
  logic [SLOTS-1:0][BANK_BITS-1:0] table_bank    [COLLECTORS];
  logic [SLOTS-1:0][ROW_BITS-1:0]  table_row     [COLLECTORS];
  logic [PAIRS-1:0]                table_dup     [COLLECTORS];
  logic [BANK_BITS-1:0]            table_wr_bank [COLLECTORS];
  logic [ROW_BITS-1:0]             table_wr_row  [COLLECTORS];
  logic                            table_aligned [COLLECTORS];
  logic [LANES-1:0]                table_mask    [COLLECTORS];
  logic                            table_rmw     [COLLECTORS];
  logic [1:0]                      table_tile    [COLLECTORS];
  logic                            table_clear   [COLLECTORS];
  logic [15:0]                     table_imm     [COLLECTORS];
  logic [COLLECTORS-1:0]           table_older   [COLLECTORS];

  // A new allocation stands in for its table entry during its first cycle, so the collector can
  // win a bank in the cycle after the ctl_ port register. The centre only allocates free
  // collectors, so a hit never meets a valid entry.
  logic [COLLECTORS-1:0]           valid;
  logic [COLLECTORS-1:0]           released;
  logic [COLLECTORS-1:0]           is_step;
  logic [SLOTS-1:0]                pending       [COLLECTORS];
  logic [SLOTS-1:0][BANKS-1:0]     on_bank       [COLLECTORS];
  logic [SLOTS-1:0][ROW_BITS-1:0]  slot_row      [COLLECTORS];
  logic [PAIRS-1:0]                dup           [COLLECTORS];
  logic [COLLECTORS-1:0]           older         [COLLECTORS];

  always_comb begin
    for (int c = 0; c < COLLECTORS; c++) begin
      valid[c]    = table_valid[c] | alloc_hit[c];
      released[c] = alloc_hit[c] ? alloc_released : table_released[c];
      is_step[c]  = alloc_hit[c] ? alloc_step : table_step[c];
      pending[c]  = alloc_hit[c] ? alloc_rd_valid : table_pending[c];
      on_bank[c]  = alloc_hit[c] ? alloc_on_bank : table_on_bank[c];
      slot_row[c] = alloc_hit[c] ? alloc_rd_row : table_row[c];
      dup[c]      = alloc_hit[c] ? alloc_dup : table_dup[c];
    end
  end

  // A new entry is younger than every valid one
  always_comb begin
    for (int c = 0; c < COLLECTORS; c++) begin
      for (int j = 0; j < COLLECTORS; j++) begin
        if (j == c) begin
          older[c][j] = 1'b0;
        end else if (alloc_hit[c]) begin
          older[c][j] = table_valid[j];
        end else begin
          older[c][j] = table_older[c][j] & !alloc_hit[j];
        end
      end
    end
  end

  // Oldest MMA operation, and oldest memory operation of the table. A new MMA operation is the
  // oldest only while the table holds none.
  logic                  alloc_oldest;
  logic [COLLECTORS-1:0] table_oldest_mma;
  logic [COLLECTORS-1:0] oldest_mma;
  logic [COLLECTORS-1:0] oldest_memory;

  assign alloc_oldest = (alloc_hit != '0) & alloc_mma & ((table_valid & table_mma) == '0);

  always_comb begin
    for (int c = 0; c < COLLECTORS; c++) begin
      table_oldest_mma[c] = table_valid[c] & table_mma[c]
                          & ((table_valid & table_mma & table_older[c]) == '0);
      oldest_mma[c]       = table_oldest_mma[c] | (alloc_hit[c] & alloc_oldest);
      oldest_memory[c]    = table_valid[c] & table_memory[c]
                          & ((table_valid & table_memory & table_older[c]) == '0);
    end
  end

  // Bank requests
  logic                             credit_free;
  logic                             room;
  logic [COLLECTORS-1:0]            may_request;
  logic [SLOTS-1:0]                 first       [COLLECTORS][BANKS];
  logic [ROW_BITS-1:0]              request_row [COLLECTORS][BANKS];
  logic [BANKS-1:0][COLLECTORS-1:0] request;

  // An MMA_STEP asks for its row only as the oldest MMA operation with a credit and queue room
  always_comb begin
    for (int c = 0; c < COLLECTORS; c++) begin
      may_request[c] = valid[c] & released[c] & (!is_step[c] | (oldest_mma[c] & credit_free & room));
    end
  end

  // Lowest waiting slot of each collector on each bank
  always_comb begin
    for (int c = 0; c < COLLECTORS; c++) begin
      for (int b = 0; b < BANKS; b++) begin
        logic taken;
        taken = 1'b0;
        request_row[c][b] = '0;
        for (int j = 0; j < SLOTS; j++) begin
          first[c][b][j] = pending[c][j] & on_bank[c][j][b] & !taken;
          taken          = taken | (pending[c][j] & on_bank[c][j][b]);
          if (first[c][b][j]) begin
            request_row[c][b] = slot_row[c][j];
          end
        end
        request[b][c] = taken & may_request[c];
      end
    end
  end
  // Load return
  logic                  load_pending;
  logic                  load_read;
  logic                  load_wait;
  logic [ROW_BITS-1:0]   load_row;
  logic [ENTRY_BITS-1:0] load_win;
  logic [BANKS-1:0]      load_read_want;
  logic [BANKS-1:0]      load_write_want;
  logic [BANKS-1:0]      load_read_grant;
  logic [BANKS-1:0]      load_write_grant;

  // Fields come straight from the pins while ctl_lr_valid is high
  always_ff @(posedge clk) begin
    if (ctl_lr_valid) begin
      load_bank <= ctl_lr_bank;
      load_row  <= ctl_lr_row;
      load_mask <= ctl_lr_mask;
      load_win  <= ctl_lr_win;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      load_pending <= 1'b0;
      load_read    <= 1'b0;
      load_wait    <= 1'b0;
    end else if (ctl_lr_valid) begin
      load_pending <= 1'b1;
      load_read    <= ctl_lr_rmw;
      load_wait    <= 1'b0;
    end else begin
      load_pending <= load_pending & (load_write_grant == '0);
      load_read    <= load_read & (load_read_grant == '0);
      load_wait    <= (load_read_grant != '0);
    end
  end

  assign load_read_want  = (load_pending & load_read) ? bank_decode(load_bank) : '0;
  assign load_write_want = (load_pending & !load_read & !load_wait) ? bank_decode(load_bank) : '0;
  assign load_capture    = !load_pending;
  assign load_merge      = load_pending & load_wait;

  // Lane pipeline. Stage i holds the operation in FMA stage i, and the write stage follows stage 5.
  logic [WRITE_STAGE:1]                 stage_valid;
  logic [WRITE_STAGE:1]                 stage_acc;
  logic [FMA_STAGES:1]                  stage_last;
  logic [WRITE_STAGE:1][1:0]            stage_tile;
  logic [WRITE_STAGE:1][1:0]            stage_k;
  logic [WRITE_STAGE:1][BANK_BITS-1:0]  stage_bank;
  logic [WRITE_STAGE:1][ROW_BITS-1:0]   stage_row;
  logic [WRITE_STAGE:1][LANES-1:0]      stage_mask;
  logic [WRITE_STAGE:1]                 stage_rmw;
  logic [WRITE_STAGE:1][ENTRY_BITS-1:0] stage_win;

  // MMA_READ write cycle
  logic [BANKS-1:0]           read_write;
  logic [ROW_BITS-1:0]        read_write_row;
  logic                       read_write_last;
  logic [ENTRY_BITS-1:0]      read_write_win;

  // Bank arbitration
  logic [BANKS-1:0]                 fma_write;
  logic [BANKS-1:0]                 stage_write;
  logic [BANKS-1:0]                 blocked;
  logic [BANKS-1:0][COLLECTORS-1:0] grant;
  logic [BANKS-1:0]                 collector_grant;
  logic [ROW_BITS-1:0]              grant_row [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      fma_write[b]        = stage_valid[WRITE_STAGE] & !stage_acc[WRITE_STAGE] & (stage_bank[WRITE_STAGE] == BANK_BITS'(b));
      stage_write[b]      = fma_write[b] | read_write[b];
      blocked[b]          = stage_write[b] | load_read_want[b] | load_write_want[b];
      load_read_grant[b]  = load_read_want[b] & !stage_write[b];
      load_write_grant[b] = load_write_want[b] & !stage_write[b];
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : gen_arbiter
    bank_arbiter u_arbiter (
      .clk     (clk),
      .rst     (rst),
      .request (request[b]),
      .blocked (blocked[b]),
      .grant   (grant[b])
    );
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      collector_grant[b] = (grant[b] != '0);
      grant_row[b]       = '0;
      for (int c = 0; c < COLLECTORS; c++) begin
        if (grant[b][c]) begin
          grant_row[b] = grant_row[b] | request_row[c][b];
        end
      end
    end
  end

  // SRAM controls. A write whose mask is zero in this slice keeps its slot but leaves the macro idle.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_write[b]  = (fma_write[b] & (stage_mask[WRITE_STAGE] != '0))
                     | read_write[b]
                     | (load_write_grant[b] & (load_mask != '0));
      bank_enable[b] = bank_write[b] | load_read_grant[b] | collector_grant[b];
      if (fma_write[b]) begin
        bank_row[b]    = stage_row[WRITE_STAGE];
        bank_source[b] = WRITE_FMA;
      end else if (read_write[b]) begin
        bank_row[b]    = read_write_row;
        bank_source[b] = WRITE_READ;
      end else if (load_read_want[b] | load_write_want[b]) begin
        bank_row[b]    = load_row;
        bank_source[b] = WRITE_LOAD;
      end else begin
        bank_row[b]    = grant_row[b];
        bank_source[b] = WRITE_LOAD;
      end
    end
  end

  // Wait counters. Dispatch is decided a cycle ahead, so a bank is held from a count of WAIT_HOLD
  // (3): no write to it starts once a request has waited 4 cycles.
  logic [BANKS-1:0][1:0] wait_count;
  logic [BANKS-1:0]      held;

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (rst) begin
        wait_count[b] <= '0;
      end else if (load_read_grant[b] | load_write_grant[b] | collector_grant[b]) begin
        wait_count[b] <= '0;
      end else if (load_read_want[b] | load_write_want[b] | (request[b] != '0)) begin
        if (wait_count[b] != 2'(WAIT_HOLD)) begin
          wait_count[b] <= wait_count[b] + 2'd1;
        end
      end else begin
        wait_count[b] <= '0;
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      held[b] = (wait_count[b] == 2'(WAIT_HOLD));
    end
  end

  // Slots served by each grant
  logic [SLOTS-1:0] served [COLLECTORS];

  always_comb begin
    for (int c = 0; c < COLLECTORS; c++) begin
      served[c] = '0;
      for (int b = 0; b < BANKS; b++) begin
        if (grant[b][c]) begin
          for (int j = 0; j < SLOTS; j++) begin
            served[c][j] = served[c][j] | first[c][b][j];
            for (int i = 0; i < j; i++) begin
              served[c][j] = served[c][j] | (first[c][b][i] & dup[c][pair(i, j)]);
            end
          end
        end
      end
    end
  end

  // MMA grants
  logic [COLLECTORS-1:0] step_granted;
  logic [COLLECTORS-1:0] mma_grant;
  logic                  mma_any;

  always_comb begin
    for (int c = 0; c < COLLECTORS; c++) begin
      step_granted[c] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        step_granted[c] = step_granted[c] | grant[b][c];
      end
      step_granted[c] = step_granted[c] & is_step[c];
      mma_grant[c]    = oldest_mma[c] & (is_step[c] ? step_granted[c] : (released[c] & room));
    end
  end

  assign mma_any = (mma_grant != '0);

  // Fields of the oldest MMA operation
  logic [2:0]                      mma_op;
  logic [1:0]                      mma_tile;
  logic                            mma_clear;
  logic [LANES-1:0]                mma_mask;
  logic [ENTRY_BITS-1:0]           mma_win;
  logic                            mma_aligned;
  logic [SLOTS-1:0][BANK_BITS-1:0] mma_bank;
  logic [SLOTS-1:0][ROW_BITS-1:0]  mma_row;

  always_comb begin
    if (alloc_oldest) begin
      mma_op      = alloc_op;
      mma_tile    = alloc_tile;
      mma_clear   = alloc_clear;
      mma_mask    = alloc_mask;
      mma_win     = alloc_win;
      mma_aligned = alloc_aligned;
      mma_bank    = alloc_rd_bank;
      mma_row     = alloc_rd_row;
    end else begin
      mma_op      = '0;
      mma_tile    = '0;
      mma_clear   = '0;
      mma_mask    = '0;
      mma_win     = '0;
      mma_aligned = '0;
      mma_bank    = '0;
      mma_row     = '0;
      for (int c = 0; c < COLLECTORS; c++) begin
        if (table_oldest_mma[c]) begin
          mma_op      = mma_op | table_op[c];
          mma_tile    = mma_tile | table_tile[c];
          mma_clear   = mma_clear | table_clear[c];
          mma_mask    = mma_mask | table_mask[c];
          mma_win     = mma_win | table_win[c];
          mma_aligned = mma_aligned | table_aligned[c];
          mma_bank    = mma_bank | table_bank[c];
          mma_row     = mma_row | table_row[c];
        end
      end
    end
  end

  assign ev_mma_valid = mma_any;
  assign ev_mma_coll  = encode(oldest_mma);
  assign ev_mma_win   = mma_win;
  assign ev_mma_row   = (mma_op == OP_MMA_STEP);

  // Row of a granted MMA_STEP goes to the crossbar
  always_ff @(posedge clk) begin
    if (rst) begin
      row_load <= 1'b0;
    end else begin
      row_load <= (step_granted != '0);
    end
  end

  always_ff @(posedge clk) begin
    row_bank <= mma_bank[0];
  end

  // Dispatch of FMA, LD and ST, decided one cycle ahead. Only table entries take part, since a new
  // allocation still has its reads to do.
  logic                  disp_valid;
  logic                  disp_fma;
  logic [COLL_BITS-1:0]  disp_coll;
  logic [2:0]            disp_op;
  logic [ENTRY_BITS-1:0] disp_win;
  logic                  l1_busy;
  logic [3:0]            loads;
  logic [COLLECTORS-1:0] dispatching;
  logic [COLLECTORS-1:0] eligible;
  logic [COLLECTORS-1:0] pick;
  logic                  pick_memory;
  logic                  pick_load;
  logic [2:0]            pick_op;
  logic [ENTRY_BITS-1:0] pick_win;

  always_comb begin
    for (int c = 0; c < COLLECTORS; c++) begin
      logic reads_done;
      logic fma_ready;
      logic memory_ready;
      dispatching[c] = disp_valid & disp_select[c];
      reads_done     = (table_pending[c] == '0);
      fma_ready      = table_fma[c] & !held[table_wr_bank[c]];
      memory_ready   = oldest_memory[c] & !l1_busy & ((table_op[c] == OP_ST) | (loads < 4'(LOAD_TAGS)));
      eligible[c]    = table_valid[c] & table_released[c] & reads_done & !dispatching[c]
                     & (fma_ready | memory_ready);
    end
    for (int c = 0; c < COLLECTORS; c++) begin
      pick[c] = eligible[c] & ((eligible & table_older[c]) == '0);
    end
    pick_op  = '0;
    pick_win = '0;
    for (int c = 0; c < COLLECTORS; c++) begin
      if (pick[c]) begin
        pick_op  = pick_op | table_op[c];
        pick_win = pick_win | table_win[c];
      end
    end
    pick_memory = ((pick & table_memory) != '0);
    pick_load   = pick_memory & (pick_op == OP_LD);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      disp_valid <= 1'b0;
    end else begin
      disp_valid <= (pick != '0);
    end
  end

  always_ff @(posedge clk) begin
    disp_select <= pick;
    disp_coll   <= encode(pick);
    disp_op     <= pick_op;
    disp_win    <= pick_win;
  end

  assign ev_disp_valid = disp_valid;
  assign ev_disp_coll  = disp_coll;
  assign ev_disp_win   = disp_win;
  assign ev_disp_op    = disp_op;
  assign disp_fma      = disp_valid & (disp_op == OP_FMA);
  assign disp_memory   = disp_valid & ((disp_op == OP_LD) | (disp_op == OP_ST));
  assign disp_store    = (disp_op == OP_ST);

  // Fields of the dispatching collector
  logic [BANK_BITS-1:0] disp_wr_bank;
  logic [ROW_BITS-1:0]  disp_wr_row;
  logic [LANES-1:0]     disp_mask;
  logic                 disp_rmw;

  always_comb begin
    disp_wr_bank = '0;
    disp_wr_row  = '0;
    disp_mask    = '0;
    disp_rmw     = '0;
    disp_imm     = '0;
    for (int c = 0; c < COLLECTORS; c++) begin
      if (disp_select[c]) begin
        disp_wr_bank = disp_wr_bank | table_wr_bank[c];
        disp_wr_row  = disp_wr_row | table_wr_row[c];
        disp_mask    = disp_mask | table_mask[c];
        disp_rmw     = disp_rmw | table_rmw[c];
        disp_imm     = disp_imm | table_imm[c];
      end
    end
  end

  // L1 request slot and outstanding loads. The slot frees at the edge that takes ctl_l1_done.
  logic load_done;

  assign load_done = (load_write_grant != '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      l1_busy <= 1'b0;
      loads   <= '0;
    end else begin
      l1_busy <= (l1_busy & !ctl_l1_done) | pick_memory;
      loads   <= loads + 4'(pick_load) - 4'(load_done);
    end
  end

  // Table update
  always_ff @(posedge clk) begin
    for (int c = 0; c < COLLECTORS; c++) begin
      if (rst) begin
        table_valid[c] <= 1'b0;
      end else begin
        table_valid[c] <= valid[c] & !dispatching[c] & !mma_grant[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < COLLECTORS; c++) begin
      table_released[c] <= released[c] | ctl_release[c];
      table_pending[c]  <= pending[c] & ~served[c];
      table_older[c]    <= older[c];
      if (alloc_hit[c]) begin
        table_fma[c]     <= alloc_fma;
        table_step[c]    <= alloc_step;
        table_mma[c]     <= alloc_mma;
        table_memory[c]  <= alloc_memory;
        table_op[c]      <= alloc_op;
        table_win[c]     <= alloc_win;
        table_on_bank[c] <= alloc_on_bank;
        table_bank[c]    <= alloc_rd_bank;
        table_row[c]     <= alloc_rd_row;
        table_dup[c]     <= alloc_dup;
        table_wr_bank[c] <= alloc_wr_bank;
        table_wr_row[c]  <= alloc_wr_row;
        table_aligned[c] <= alloc_aligned;
        table_mask[c]    <= alloc_mask;
        table_rmw[c]     <= alloc_rmw;
        table_tile[c]    <= alloc_tile;
        table_clear[c]   <= alloc_clear;
        table_imm[c]     <= alloc_imm;
      end
    end
  end

  // Operand routing for the cycle after the grant
  always_ff @(posedge clk) begin
    for (int c = 0; c < COLLECTORS; c++) begin
      if (rst) begin
        slot_load[c] <= '0;
      end else begin
        slot_load[c] <= is_step[c] ? '0 : served[c];
      end
    end
  end

  always_comb begin
    for (int c = 0; c < COLLECTORS; c++) begin
      slot_bank[c] = table_bank[c];
    end
  end

  // MMA queue and sequencer
  logic                  acc_start;
  logic                  acc_zero;
  logic                  acc_clear;
  logic                  acc_last;
  logic [1:0]            acc_tile;
  logic [1:0]            acc_k;
  logic [1:0]            acc_entry;
  logic [LANES-1:0]      acc_mask;
  logic [ENTRY_BITS-1:0] acc_win;
  logic                  read_start;
  logic [1:0]            read_start_tile;
  logic [BANKS-1:0]      read_start_banks;
  logic [BANKS-1:0][1:0] read_start_k;
  logic [ROW_BITS-1:0]   read_start_row;
  logic                  read_start_last;
  logic [ENTRY_BITS-1:0] read_start_win;
  logic [BANKS-1:0]      write_soon;

  // Bank of an FMA that writes in the next cycle
  always_comb begin
    write_soon = '0;
    if (stage_valid[FMA_STAGES] & !stage_acc[FMA_STAGES]) begin
      write_soon = bank_decode(stage_bank[FMA_STAGES]);
    end
  end

  mma_queue_ctrl u_queue (
    .clk           (clk),
    .rst           (rst),
    .grant         (mma_any),
    .grant_op      (mma_op),
    .grant_tile    (mma_tile),
    .grant_clear   (mma_clear),
    .grant_mask    (mma_mask),
    .grant_win     (mma_win),
    .grant_aligned (mma_aligned),
    .grant_bank    (mma_bank),
    .grant_row     (mma_row),
    .credit_free   (credit_free),
    .room          (room),
    .fma_start     (disp_fma),
    .stage_acc     (stage_valid[FMA_STAGES:1] & stage_acc[FMA_STAGES:1]),
    .stage_tile    (stage_tile[FMA_STAGES:1]),
    .stage_k       (stage_k[FMA_STAGES:1]),
    .write_soon    (write_soon),
    .held          (held),
    .acc_start     (acc_start),
    .acc_zero      (acc_zero),
    .acc_clear     (acc_clear),
    .acc_last      (acc_last),
    .acc_tile      (acc_tile),
    .acc_k         (acc_k),
    .acc_entry     (acc_entry),
    .acc_mask      (acc_mask),
    .acc_win       (acc_win),
    .read_start    (read_start),
    .read_tile     (read_start_tile),
    .read_banks    (read_start_banks),
    .read_k        (read_start_k),
    .read_row      (read_start_row),
    .read_last     (read_start_last),
    .read_win      (read_start_win),
    .opd_expect    (opd_expect),
    .opd_entry     (opd_entry)
  );

  // Lane pipeline
  // Stage 1: an FMA from the lane input register has priority over the MMA queue
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid[1] <= 1'b0;
    end else begin
      stage_valid[1] <= disp_fma | acc_start;
    end
  end

  always_ff @(posedge clk) begin
    stage_acc[1]  <= !disp_fma;
    stage_last[1] <= disp_fma | acc_last;
    stage_bank[1] <= disp_wr_bank;
    stage_row[1]  <= disp_wr_row;
    stage_mask[1] <= disp_fma ? disp_mask : acc_mask;
    stage_rmw[1]  <= disp_rmw;
    stage_win[1]  <= disp_fma ? disp_win : acc_win;
    stage_tile[1] <= acc_tile;
    stage_k[1]    <= acc_k;
  end

  // Input selects: bit 0 takes the FMA operand register, bit 1 + 2e + i word i of row entry e.
  // The C input takes the FMA operand, the accumulator or -0, and nothing for MMA_ZERO (+0).
  logic [2*MMA_CREDITS:0] a_select;
  logic [2*MMA_CREDITS:0] b_select;
  logic [2:0]             c_select;
  logic [TILES*4-1:0]     acc_select;

  always_comb begin
    a_select   = '0;
    b_select   = '0;
    c_select   = '0;
    acc_select = '0;
    if (disp_fma) begin
      a_select[0] = 1'b1;
      b_select[0] = 1'b1;
      c_select[0] = 1'b1;
    end else if (acc_start & !acc_zero) begin
      a_select[1 + 2 * acc_entry + acc_k[1]] = 1'b1;
      b_select[1 + 2 * acc_entry + acc_k[0]] = 1'b1;
      c_select[1]                            = !acc_clear;
      c_select[2]                            = acc_clear;
    end
    acc_select[{acc_tile, acc_k}] = 1'b1;
  end

  always_ff @(posedge clk) begin
    start_a_select   <= a_select;
    start_b_select   <= b_select;
    start_c_select   <= c_select;
    start_acc_select <= acc_select;
    start_forward    <= stage_valid[FMA_STAGES] & stage_acc[FMA_STAGES]
                      & (stage_tile[FMA_STAGES] == acc_tile) & (stage_k[FMA_STAGES] == acc_k);
  end

  // Stages 2 to 5 and the write stage
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid[WRITE_STAGE:2] <= '0;
    end else begin
      stage_valid[WRITE_STAGE:2] <= stage_valid[FMA_STAGES:1];
    end
  end

  always_ff @(posedge clk) begin
    stage_acc[WRITE_STAGE:2]  <= stage_acc[FMA_STAGES:1];
    stage_last[FMA_STAGES:2]  <= stage_last[FMA_STAGES-1:1];
    stage_tile[WRITE_STAGE:2] <= stage_tile[FMA_STAGES:1];
    stage_k[WRITE_STAGE:2]    <= stage_k[FMA_STAGES:1];
    stage_bank[WRITE_STAGE:2] <= stage_bank[FMA_STAGES:1];
    stage_row[WRITE_STAGE:2]  <= stage_row[FMA_STAGES:1];
    stage_mask[WRITE_STAGE:2] <= stage_mask[FMA_STAGES:1];
    stage_rmw[WRITE_STAGE:2]  <= stage_rmw[FMA_STAGES:1];
    stage_win[WRITE_STAGE:2]  <= stage_win[FMA_STAGES:1];
  end

  assign start_valid = stage_valid[1];
  assign write_valid = stage_valid[WRITE_STAGE];
  assign write_acc   = stage_valid[WRITE_STAGE] & stage_acc[WRITE_STAGE];
  assign write_tile  = stage_tile[WRITE_STAGE];
  assign write_k     = stage_k[WRITE_STAGE];
  assign write_mask  = stage_mask[WRITE_STAGE];
  assign write_rmw   = stage_rmw[WRITE_STAGE];

  // MMA_READ write. The tile's accumulators are final by then and stay so, since nothing behind the
  // read starts on the tile, so the banks take them straight from the lanes.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_write <= '0;
    end else begin
      read_write <= read_start ? read_start_banks : '0;
    end
  end

  always_ff @(posedge clk) begin
    read_tile       <= read_start_tile;
    read_k          <= read_start_k;
    read_write_row  <= read_start_row;
    read_write_last <= read_start_last;
    read_write_win  <= read_start_win;
  end

  assign lane_enable = rst | disp_fma | (stage_valid != '0);

  // Completions
  logic [ENTRIES-1:0] completed;

  always_comb begin
    completed = '0;
    if (disp_valid & (disp_op == OP_ST)) begin
      completed[disp_win] = 1'b1;
    end
    if (stage_valid[WRITE_STAGE] & !stage_acc[WRITE_STAGE]) begin
      completed[stage_win[WRITE_STAGE]] = 1'b1;
    end
    if (stage_valid[FMA_STAGES] & stage_acc[FMA_STAGES] & stage_last[FMA_STAGES]) begin
      completed[stage_win[FMA_STAGES]] = 1'b1;
    end
    if ((read_write != '0) & read_write_last) begin
      completed[read_write_win] = 1'b1;
    end
    if (load_done) begin
      completed[load_win] = 1'b1;
    end
  end

  assign ev_done    = completed;
  assign ev_lr_done = load_done;

  // Invariants
  assert property (@(posedge clk) disable iff (rst) (table_valid & alloc_hit) == '0);
  assert property (@(posedge clk) disable iff (rst) ((alloc_hit != '0) & alloc_fma & alloc_rmw) |-> alloc_rd_valid[3]);
  assert property (@(posedge clk) disable iff (rst) ctl_lr_valid |-> !load_pending);
  assert property (@(posedge clk) disable iff (rst) load_done |-> loads != '0);
  assert property (@(posedge clk) disable iff (rst) $onehot0(pick));
  assert property (@(posedge clk) disable iff (rst) $onehot0(mma_grant));
  assert property (@(posedge clk) disable iff (rst) (fma_write & read_write) == '0);

endmodule
