// Sizes and codes shared by every level of the cluster

package cluster_pkg;

  // Sizes
  localparam int LANES       = 4;
  localparam int COLLECTORS  = 8;
  localparam int ENTRIES     = 16;
  localparam int BANKS       = 4;
  localparam int ROW_BITS    = 8;
  localparam int FMA_STAGES  = 5;
  localparam int SLOTS       = 4;
  localparam int TILES       = 4;
  localparam int WORD_BITS   = 32;
  localparam int SHARE_BITS  = LANES * WORD_BITS;
  localparam int OPERAND_BITS = LANES * 4 * WORD_BITS;

  localparam int COLL_BITS  = $clog2(COLLECTORS);
  localparam int ENTRY_BITS = $clog2(ENTRIES);
  localparam int BANK_BITS  = $clog2(BANKS);

  // MMA queue and L1 limits
  localparam int MMA_TRANSIT = 4;
  localparam int MMA_QUEUE   = 8;
  localparam int MMA_CREDITS = 3;
  localparam int LOAD_TAGS   = 8;

  // A bank is held once a requester has been refused this many cycles in a row
  localparam int WAIT_HOLD = 3;

  // Operation codes of ctl_alloc_op and ev_disp_op
  localparam logic [2:0] OP_FMA      = 3'd0;
  localparam logic [2:0] OP_LD       = 3'd1;
  localparam logic [2:0] OP_ST       = 3'd2;
  localparam logic [2:0] OP_MMA_STEP = 3'd3;
  localparam logic [2:0] OP_MMA_ZERO = 3'd4;
  localparam logic [2:0] OP_MMA_READ = 3'd5;

  // Bank write sources
  localparam logic [1:0] WRITE_FMA  = 2'd0;
  localparam logic [1:0] WRITE_READ = 2'd1;
  localparam logic [1:0] WRITE_LOAD = 2'd2;

endpackage
