// Issue head register and skid buffer
//
// The decoder works on the head register, which holds the oldest word. A word taken from the link goes
// straight into the head register when it is free, and into a two-entry skid buffer behind it when the
// head stalls. issue_ready is a register computed from the fill level after this edge: it is high only while
// one more word would still fit if the head stalled from now on.

module issue_buffer #(
  parameter int WIDTH = 85
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             rst_n,
  input  logic             reset_any,

  input  logic             issue_valid,
  input  logic [WIDTH-1:0] issue_word,
  output logic             issue_ready,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_word,
  input  logic             head_take,

  output logic [7:0]       warp_held
);

  localparam logic [3:0] OPCODE_NOP = 4'd0;

  logic             word_taken;
  logic             head_free;
  logic             skid_empty;
  logic [1:0]       skid_count;
  logic [WIDTH-1:0] skid_first;
  logic [WIDTH-1:0] skid_second;
  logic [1:0]       count_next;
  logic [1:0]       held_after;

  assign word_taken = issue_valid & issue_ready & rst_n;
  assign head_free  = ~head_valid | head_take;
  assign skid_empty = skid_count == 2'd0;

  // Head register
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= ~head_free | ~skid_empty | word_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      head_word <= skid_empty ? issue_word : skid_first;
    end
  end

  // Skid buffer, oldest first
  assign count_next = skid_count - {1'b0, head_free & ~skid_empty} + {1'b0, word_taken & ~(head_free & skid_empty)};

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count <= 2'd0;
    end else begin
      skid_count <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free && skid_count == 2'd2) begin
      skid_first <= skid_second;
    end else if ((head_free && skid_count == 2'd1) || (!head_free && skid_empty)) begin
      skid_first <= issue_word;
    end
  end

  always_ff @(posedge clk) begin
    if ((head_free && skid_count == 2'd2) || (!head_free && skid_count == 2'd1)) begin
      skid_second <= issue_word;
    end
  end

  // Ready for the next cycle
  // Three words fit, so a word may be taken next cycle while at most two are held after this edge.
  assign held_after = {1'b0, head_valid & ~head_take} + skid_count;

  always_ff @(posedge clk) begin
    issue_ready <= ~reset_any & ((held_after < 2'd2) | ((held_after == 2'd2) & ~word_taken));
  end

  // Warps with a word held here
  always_comb begin
    warp_held = '0;
    if (head_valid && head_word[3:0] != OPCODE_NOP && !head_word[3]) begin
      warp_held[head_word[6:4]] = 1'b1;
    end
    if (!skid_empty && skid_first[3:0] != OPCODE_NOP && !skid_first[3]) begin
      warp_held[skid_first[6:4]] = 1'b1;
    end
    if (skid_count == 2'd2 && skid_second[3:0] != OPCODE_NOP && !skid_second[3]) begin
      warp_held[skid_second[6:4]] = 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (rst) skid_count != 2'd3);
  assert property (@(posedge clk) disable iff (rst) !skid_empty |-> head_valid);

endmodule
