// Instruction decode, register mapping and allocation
//
// The decoder works on the oldest word of the issue buffer. A word that needs a collector is allocated when
// a collector and a tracking entry are free: its registers are mapped to bank and row through the warp's
// base and interleave mode, and the allocation is loaded into the ctl_alloc registers that fan out to the
// slices and to the centre's collector control copy. CFG waits here until the cluster is idle.

module instr_decode
  import cluster_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,

  // Oldest word
  input  logic                       head_valid,
  input  logic [84:0]                head_word,
  output logic                       head_take,

  // Free resources
  input  logic                       coll_free,
  input  logic [COLL_BITS-1:0]       coll_index,
  input  logic                       entry_free,
  input  logic [ENTRY_BITS-1:0]      entry_index,
  input  logic                       cluster_idle,
  input  logic                       deps_clear,

  // Allocation
  output logic                       alloc,
  output logic [2:0]                 alloc_warp,
  output logic [2:0][6:0]            alloc_read_reg,
  output logic [2:0]                 alloc_read_valid,
  output logic [6:0]                 alloc_write_reg,
  output logic                       alloc_write_valid,
  output logic                       alloc_write_quad,
  output logic [15:0]                alloc_pattern,

  // To the slices and the copy
  output logic                       ctl_alloc_valid,
  output logic [COLL_BITS-1:0]       ctl_alloc_coll,
  output logic [ENTRY_BITS-1:0]      ctl_alloc_win,
  output logic [2:0]                 ctl_alloc_op,
  output logic                       ctl_alloc_released,
  output logic [SLOTS-1:0]           ctl_alloc_rd_valid,
  output logic [SLOTS*BANK_BITS-1:0] ctl_alloc_rd_bank,
  output logic [SLOTS*ROW_BITS-1:0]  ctl_alloc_rd_row,
  output logic [BANK_BITS-1:0]       ctl_alloc_wr_bank,
  output logic [ROW_BITS-1:0]        ctl_alloc_wr_row,
  output logic                       ctl_alloc_aligned,
  output logic [15:0]                ctl_alloc_mask,
  output logic                       ctl_alloc_rmw,
  output logic [1:0]                 ctl_alloc_tile,
  output logic                       ctl_alloc_clear,
  output logic [15:0]                ctl_alloc_imm
);

  // Opcodes of the issue link
  localparam logic [3:0] OPCODE_CFG      = 4'd1;
  localparam logic [3:0] OPCODE_FMA      = 4'd2;
  localparam logic [3:0] OPCODE_MMA_ZERO = 4'd3;
  localparam logic [3:0] OPCODE_MMA_STEP = 4'd4;
  localparam logic [3:0] OPCODE_MMA_READ = 4'd5;
  localparam logic [3:0] OPCODE_LD       = 4'd6;
  localparam logic [3:0] OPCODE_ST       = 4'd7;

  logic [3:0]  opcode;
  logic [2:0]  warp;
  logic [15:0] mask;
  logic [6:0]  dst;
  logic [6:0]  src_a;
  logic [6:0]  src_b;
  logic [6:0]  src_c;
  logic [1:0]  tile;
  logic [15:0] pattern;
  logic [15:0] imm;

  assign opcode  = head_word[3:0];
  assign warp    = head_word[6:4];
  assign mask    = head_word[22:7];
  assign dst     = head_word[29:23];
  assign src_a   = head_word[36:30];
  assign src_b   = head_word[43:37];
  assign src_c   = head_word[50:44];
  assign tile    = head_word[52:51];
  assign pattern = head_word[68:53];
  assign imm     = head_word[84:69];

  logic is_cfg;
  logic is_fma;
  logic is_mma_zero;
  logic is_mma_step;
  logic is_mma_read;
  logic is_ld;
  logic is_st;
  logic needs_collector;
  logic config_write;

  assign is_cfg      = opcode == OPCODE_CFG;
  assign is_fma      = opcode == OPCODE_FMA;
  assign is_mma_zero = opcode == OPCODE_MMA_ZERO;
  assign is_mma_step = opcode == OPCODE_MMA_STEP;
  assign is_mma_read = opcode == OPCODE_MMA_READ;
  assign is_ld       = opcode == OPCODE_LD;
  assign is_st       = opcode == OPCODE_ST;

  assign needs_collector = is_fma | is_mma_zero | is_mma_step | is_mma_read | is_ld | is_st;

  // Take, allocate or wait
  assign alloc        = head_valid & needs_collector & coll_free & entry_free;
  assign config_write = head_valid & is_cfg & cluster_idle;
  assign head_take    = alloc | config_write | (head_valid & ~needs_collector & ~is_cfg);

  // Configuration per warp
  logic [7:0][ROW_BITS-1:0] base_row;
  logic [7:0]               interleave;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int w = 0; w < 8; w++) begin
        base_row[w]   <= ROW_BITS'(32 * w);
        interleave[w] <= 1'b0;
      end
    end else if (config_write) begin
      base_row[warp]   <= imm[9:2];
      interleave[warp] <= imm[10];
    end
  end

  // Slot registers
  // MMA_READ carries its four write addresses d+0 to d+3 in the slots, wrapping inside the warp's 128.
  logic [SLOTS-1:0][6:0] slot_reg;

  assign slot_reg[0] = is_mma_read ? dst : src_a;
  assign slot_reg[1] = is_mma_read ? dst + 7'd1 : src_b;
  assign slot_reg[2] = is_mma_read ? dst + 7'd2 : src_c;
  assign slot_reg[3] = is_mma_read ? dst + 7'd3 : dst;

  // Bank and row of each slot
  logic [SLOTS-1:0][ROW_BITS-1:0]  slot_row;
  logic [SLOTS-1:0][BANK_BITS-1:0] slot_bank;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    assign slot_row[s]  = base_row[warp] + {3'b000, slot_reg[s][6:2]};
    assign slot_bank[s] = slot_reg[s][1:0] ^ (interleave[warp] ? slot_row[s][1:0] : 2'b00);
  end

  // Partial write
  // A slice whose four mask bits are mixed must merge the old word, so the whole FMA reads it.
  logic mixed_mask;

  assign mixed_mask = (mask[3:0] != 4'h0 && mask[3:0] != 4'hF)
                    | (mask[7:4] != 4'h0 && mask[7:4] != 4'hF)
                    | (mask[11:8] != 4'h0 && mask[11:8] != 4'hF)
                    | (mask[15:12] != 4'h0 && mask[15:12] != 4'hF);

  // Reads and operation code
  logic [SLOTS-1:0] rd_valid;
  logic [2:0]       operation;

  always_comb begin
    rd_valid  = 4'b0000;
    operation = OP_MMA_ZERO;
    if (is_fma) begin
      rd_valid  = {mixed_mask, 3'b111};
      operation = OP_FMA;
    end
    if (is_ld) begin
      rd_valid  = 4'b0001;
      operation = OP_LD;
    end
    if (is_st) begin
      rd_valid  = 4'b0011;
      operation = OP_ST;
    end
    if (is_mma_step) begin
      rd_valid  = 4'b0001;
      operation = OP_MMA_STEP;
    end
    if (is_mma_read) begin
      operation = OP_MMA_READ;
    end
  end

  // Allocation for the tables
  assign alloc_warp        = warp;
  assign alloc_read_reg    = {src_c, src_b, src_a};
  assign alloc_read_valid  = {is_fma, is_fma | is_st, is_fma | is_ld | is_st | is_mma_step};
  assign alloc_write_reg   = dst;
  assign alloc_write_valid = is_fma | is_ld | is_mma_read;
  assign alloc_write_quad  = is_mma_read;
  assign alloc_pattern     = pattern;

  // Allocation registers
  always_ff @(posedge clk) begin
    if (rst) begin
      ctl_alloc_valid <= 1'b0;
    end else begin
      ctl_alloc_valid <= alloc;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc) begin
      ctl_alloc_coll     <= coll_index;
      ctl_alloc_win      <= entry_index;
      ctl_alloc_op       <= operation;
      ctl_alloc_released <= deps_clear;
      ctl_alloc_rd_valid <= rd_valid;
      ctl_alloc_rd_bank  <= slot_bank;
      ctl_alloc_rd_row   <= slot_row;
      ctl_alloc_wr_bank  <= is_mma_read ? slot_bank[0] : slot_bank[3];
      ctl_alloc_wr_row   <= is_mma_read ? slot_row[0] : slot_row[3];
      ctl_alloc_aligned  <= dst[1:0] == 2'b00;
      ctl_alloc_mask     <= mask;
      ctl_alloc_rmw      <= is_fma & mixed_mask;
      ctl_alloc_tile     <= tile;
      ctl_alloc_clear    <= imm[0];
      ctl_alloc_imm      <= imm;
    end
  end

endmodule
