// Crossbar partition bench at its own ports
`timescale 1ns / 100fs

// Random rows and patterns, with the pattern valid only now and then, against a model of the crossbar's
// registers as the microarchitecture states them: the pattern takes one register and the word indices a
// second one that loads only on a valid pattern; rows and operands take one register each. Every output is
// compared in every cycle after the first reset, with or without a row, the operand data once a pattern has
// loaded the word indices, and resets come at random.

module operand_xbar_tb;

  localparam int WORD = 32;
  localparam int CYCLES = 4000;

  logic clk = 1'b0;
  logic ctl_rst = 1'b1;
  logic ctl_valid = 1'b0;
  logic [3:0] ctl_a_base = '0;
  logic [3:0] ctl_a_step = '0;
  logic [3:0] ctl_b_base = '0;
  logic [3:0] ctl_b_step = '0;
  logic [3:0] row_valid_in = '0;
  logic [3:0][127:0] row_data_in = '0;
  logic [3:0] opd_valid_out;
  logic [3:0][511:0] opd_data_out;
  logic [1:0] scan_out;

  real period_ns;
  int seed;
  int errors = 0;
  int checked = 0;

  operand_xbar dut (
    .clk        (clk),
    .scan_en    (1'b0),
    .scan_in    (2'b00),
    .scan_out   (scan_out),
    .ctl_rst    (ctl_rst),
    .ctl_valid  (ctl_valid),
    .ctl_a_base (ctl_a_base),
    .ctl_a_step (ctl_a_step),
    .ctl_b_base (ctl_b_base),
    .ctl_b_step (ctl_b_step),
    .row0_valid (row_valid_in[0]),
    .row0_data  (row_data_in[0]),
    .row1_valid (row_valid_in[1]),
    .row1_data  (row_data_in[1]),
    .row2_valid (row_valid_in[2]),
    .row2_data  (row_data_in[2]),
    .row3_valid (row_valid_in[3]),
    .row3_data  (row_data_in[3]),
    .opd0_valid (opd_valid_out[0]),
    .opd0_data  (opd_data_out[0]),
    .opd1_valid (opd_valid_out[1]),
    .opd1_data  (opd_data_out[1]),
    .opd2_valid (opd_valid_out[2]),
    .opd2_data  (opd_data_out[2]),
    .opd3_valid (opd_valid_out[3]),
    .opd3_data  (opd_data_out[3])
  );

  // Model state
  logic model_rst = 1'b1;
  logic model_pattern_valid = 1'b0;
  logic [15:0] model_pattern;
  logic [3:0][1:0][3:0] model_a_index;
  logic [3:0][1:0][3:0] model_b_index;
  logic [3:0] model_row_valid;
  logic [15:0][WORD-1:0] model_words;
  logic [3:0] model_opd_valid;
  logic [3:0][511:0] model_opd_data;
  logic model_index_known = 1'b0;
  logic model_data_known = 1'b0;

  function automatic logic [3:0] index(logic [3:0] base, logic [3:0] step, int n);
    return base + 4'(step * 4'(n));
  endfunction

  // The design's assertions hold once the first reset has reached its registers
  initial begin
    $assertoff;
    repeat (3) @(posedge clk);
    $asserton;
  end

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.833;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Stimulus and model
  // Inputs change at the falling edge and the model takes each rising edge in turn, so that the outputs are
  // compared half a cycle after the edge that made them.
  initial begin
    int quiet;
    int reset_left;
    logic [3:0][1:0][3:0] next_a_index;
    logic [3:0][1:0][3:0] next_b_index;
    logic [3:0][511:0] next_opd_data;

    quiet = 0;
    reset_left = 0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);

      // Model: the registers as the last rising edge loaded them, from the inputs it saw
      for (int p = 0; p < 4; p++) begin
        for (int j = 0; j < 2; j++) begin
          next_a_index[p][j] = model_pattern_valid
                             ? index(model_pattern[3:0], model_pattern[7:4], 2 * p + j) : model_a_index[p][j];
          next_b_index[p][j] = model_pattern_valid
                             ? index(model_pattern[11:8], model_pattern[15:12], 2 * p + j) : model_b_index[p][j];
        end
      end
      for (int p = 0; p < 4; p++) begin
        for (int q = 0; q < 4; q++) begin
          next_opd_data[p][128*q +: 128] = {model_words[model_b_index[q][1]], model_words[model_b_index[q][0]],
                                            model_words[model_a_index[p][1]], model_words[model_a_index[p][0]]};
        end
      end
      model_opd_data = next_opd_data;
      model_data_known = model_index_known;
      model_opd_valid = model_rst ? 4'b0 : model_row_valid;
      model_row_valid = model_rst ? 4'b0 : row_valid_in;
      model_words = row_data_in;
      model_a_index = next_a_index;
      model_b_index = next_b_index;
      model_index_known = model_index_known || model_pattern_valid;
      model_pattern_valid = model_rst ? 1'b0 : ctl_valid;
      model_pattern = {ctl_b_step, ctl_b_base, ctl_a_step, ctl_a_base};
      model_rst = ctl_rst;

      // Compared from the first reset on
      if (cycle >= 4) begin
        checked++;
        if (opd_valid_out !== model_opd_valid) begin
          errors++;
          if (errors < 10)
            $display("cycle %0d: opd valid %b, expected %b", cycle, opd_valid_out, model_opd_valid);
        end
        // The word index registers have no reset, so operand data is known only once a pattern has loaded them
        for (int p = 0; p < 4; p++) begin
          if (model_data_known && opd_data_out[p] !== model_opd_data[p]) begin
            errors++;
            if (errors < 10)
              $display("cycle %0d: opd%0d data %h, expected %h", cycle, p, opd_data_out[p], model_opd_data[p]);
          end
        end
      end

      // Next inputs: resets now and then, with no pattern in flight, a valid pattern at times, its rows one
      // cycle behind it as the slices send them, and patterns and rows that change while their valid is low.
      // A pattern may also come during a reset, which must drop it from the reset's second cycle on, so later
      // resets last two or three cycles.
      quiet = (ctl_valid || ctl_rst) ? 0 : quiet + 1;
      row_valid_in = (ctl_valid && !ctl_rst) ? 4'hf : 4'h0;
      if (reset_left == 0 && quiet > 4 && $urandom_range(99) == 0)
        reset_left = 2 + $urandom_range(1);
      ctl_rst = (cycle < 3) || reset_left > 0;
      if (reset_left > 0)
        reset_left--;
      ctl_valid = ctl_rst ? (cycle >= 1 && $urandom_range(1) == 0) : (quiet > 2 && $urandom_range(3) == 0);
      {ctl_b_step, ctl_b_base, ctl_a_step, ctl_a_base} = 16'($urandom);
      for (int p = 0; p < 4; p++)
        row_data_in[p] = {$urandom, $urandom, $urandom, $urandom};
    end

    if (checked < CYCLES / 2)
      $display("BENCH FAIL: only %0d cycles compared", checked);
    else if (errors != 0)
      $display("BENCH FAIL: %0d mismatches in %0d cycles", errors, checked);
    else
      $display("BENCH PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #1;
    #(period_ns * (CYCLES + 100));
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
