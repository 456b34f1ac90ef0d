// Control outputs after a one-cycle reset from an unknown start, with idle inputs

`timescale 1ns/1ps

module reset_x_tb;

  // The pin's reset reaches every register through three stages
  localparam int RESET_STAGES = 3;
  localparam int CYCLES       = 64;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         scan_en = 1'b0;
  logic [19:0]  scan_in;
  wire  [19:0]  scan_out;
  logic         issue_valid = 1'b0;
  logic [95:0]  issue_data;
  wire          issue_ready;
  wire  [7:0]   issue_warp_busy;
  wire          l1_req_valid;
  logic         l1_req_ready = 1'b1;
  wire          l1_req_write;
  wire  [15:0]  l1_req_mask;
  wire  [2:0]   l1_req_tag;
  wire  [511:0] l1_req_addr;
  wire  [511:0] l1_req_data;
  logic         l1_rsp_valid = 1'b0;
  wire          l1_rsp_ready;
  logic [2:0]   l1_rsp_tag;
  logic [511:0] l1_rsp_data;

  exec_cluster dut (.*);

  always #0.4165 clk = ~clk;

  // Control outputs of the partitions
  wire [7:0] partition_control = {dut.u_slice0.xb_row_valid, dut.u_slice1.xb_row_valid,
                                  dut.u_slice2.xb_row_valid, dut.u_slice3.xb_row_valid,
                                  dut.u_xbar.opd0_valid, dut.u_xbar.opd1_valid,
                                  dut.u_xbar.opd2_valid, dut.u_xbar.opd3_valid};

  // Outputs that the interface holds low from the first low sample of rst_n
  wire [2:0] held_low = {issue_ready, l1_req_valid, l1_rsp_ready};

  int unknown_cycles;
  int checked;
  bit unknown;

  task automatic sample(input string name, input logic [63:0] value, input int cycle);
    if ($isunknown(value)) begin
      if (unknown_cycles < 4) begin
        $display("%s unknown %0d cycles after the reset acted", name, cycle);
      end
      unknown = 1'b1;
    end
  endtask

  // The design's assertions are held off until the reset has acted, since their disable condition
  // is unknown before that.
  initial begin
    $assertoff(0, dut);
    rst_n       = 1'bx;
    scan_in     = 'x;
    issue_data  = 'x;
    l1_rsp_tag  = 'x;
    l1_rsp_data = 'x;
    repeat (4) @(negedge clk);

    // One low sample of rst_n
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    for (int cycle = 1; cycle <= RESET_STAGES; cycle++) begin
      checked++;
      if (held_low !== '0) begin
        $display("issue_ready, l1_req_valid, l1_rsp_ready are %b %0d cycles after the low sample", held_low, cycle);
        unknown_cycles++;
      end
      @(negedge clk);
    end
    $asserton(0, dut);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      checked++;
      unknown = 1'b0;
      sample("issue_ready", issue_ready, cycle);
      sample("issue_warp_busy", issue_warp_busy, cycle);
      sample("l1_req_valid", l1_req_valid, cycle);
      sample("l1_req_write", l1_req_write, cycle);
      sample("l1_req_mask", l1_req_mask, cycle);
      sample("l1_req_tag", l1_req_tag, cycle);
      sample("l1_rsp_ready", l1_rsp_ready, cycle);
      sample("a partition valid", partition_control, cycle);
      unknown_cycles += unknown;
      @(negedge clk);
    end

    $display("RESET %s %0d of %0d cycles after a 1-cycle reset with a control output unknown",
             unknown_cycles ? "FAIL" : "PASS", unknown_cycles, checked);
    $finish;
  end

endmodule
