// Self-checking testbench for fma_pipe, reading vectors from fma_ref.py

module fma_pipe_tb;

  localparam int LATENCY = 5;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        in_valid = 1'b0;
  logic [31:0] in_a = '0, in_b = '0, in_c = '0;
  logic        out_valid;
  logic [31:0] out_d;

  fma_pipe dut (.*);

  always #5 clk = ~clk;

  // What was applied in each of the last eight cycles
  logic        applied_valid [8];
  logic [31:0] applied_a [8], applied_b [8], applied_c [8], applied_d [8];
  string       applied_kind [8];

  int    passed = 0;
  int    failed = 0;
  int    cycle = 0;
  int    reported = 0;
  string path;
  int    file;

  task automatic check_output();
    int slot;
    slot = (cycle - LATENCY) & 7;

    if (out_valid !== applied_valid[slot]) begin
      failed++;
      if (reported++ < 20)
        $display("cycle %0d: out_valid %b, expected %b", cycle, out_valid, applied_valid[slot]);
    end else if (applied_valid[slot]) begin
      if (out_d === applied_d[slot]) begin
        passed++;
      end else begin
        failed++;
        if (reported++ < 20)
          $display("%s: a %h b %h c %h gave %h, expected %h", applied_kind[slot], applied_a[slot],
                   applied_b[slot], applied_c[slot], out_d, applied_d[slot]);
      end
    end
  endtask

  // Drive and check on the falling edge, away from the registers
  task automatic step(logic valid, logic [31:0] a, logic [31:0] b, logic [31:0] c,
                      logic [31:0] d, string kind);
    @(negedge clk);
    check_output();
    in_valid = valid;
    in_a     = a;
    in_b     = b;
    in_c     = c;
    applied_valid[cycle & 7] = valid;
    applied_a[cycle & 7]     = a;
    applied_b[cycle & 7]     = b;
    applied_c[cycle & 7]     = c;
    applied_d[cycle & 7]     = d;
    applied_kind[cycle & 7]  = kind;
    cycle++;
  endtask

  initial begin
    logic [31:0] a, b, c, d;
    string       kind;
    int          fields;

    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "no +vectors=FILE given");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);

    // Inputs toggle under reset and must not leave a valid behind
    foreach (applied_valid[i]) applied_valid[i] = 1'b0;
    repeat (3) @(negedge clk) in_valid = 1'b1;
    @(negedge clk) begin
      rst      = 1'b0;
      in_valid = 1'b0;
    end

    while (!$feof(file)) begin
      fields = $fscanf(file, "%h %h %h %h %s\n", a, b, c, d, kind);
      if (fields != 5) break;

      // Idle cycles now and then exercise the valid pipeline
      if ($urandom_range(15) == 0) step(1'b0, $urandom, $urandom, $urandom, '0, "idle");
      step(1'b1, a, b, c, d, kind);
    end
    $fclose(file);

    repeat (LATENCY + 2) step(1'b0, '0, '0, '0, '0, "idle");
    $finish;
  end

  // The summary goes last, after the simulator's own $finish line
  final $display("%0d passed, %0d failed", passed, failed);

endmodule
