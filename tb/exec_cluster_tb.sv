// Self-checking testbench of exec_cluster, driven by the case files of tests/cases
`timescale 1ns / 100fs

module exec_cluster_tb;

  localparam int MEMORY_WORDS = 65536;
  localparam int ISSUE_LINES = 16384;
  localparam int REQUEST_LINES = 8192;
  localparam int TAGS = 8;
  localparam int INITIAL_RESET = 10;
  localparam int PROGRESS_LIMIT = 4000;
  localparam int REPORT_LIMIT = 40;
  localparam int RESPONSE_READY_BOUND = 26;
  localparam int END_QUIET = 8;

  // Control bits above the instruction word in an issue line
  localparam int GAP = 96;
  localparam int WAIT_IDLE = 102;
  localparam int WAIT_WARP = 103;
  localparam int QUIET = 104;
  localparam int STALL_COUNTER = 105;
  localparam int TIMER = 108;
  localparam int TIMER_START = 110;
  localparam int TIMER_STOP_TAKE = 111;
  localparam int TIMER_STOP_IDLE = 112;
  localparam int RESET = 113;
  localparam int RESET_DELAY = 114;
  localparam int RESET_LENGTH = 119;
  localparam int END = 123;
  localparam int SEGMENT_START = 124;
  localparam int FIRST_TAKE = 125;
  localparam int STALE = 126;
  localparam int SLOW = 127;
  localparam int RESET_ON_RESPONSE = 128;
  localparam int EARLY_RESPONSE = 129;
  localparam int SLOW_LATENCY = 64;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;
  logic issue_valid = 1'b0;
  logic [95:0] issue_data = '0;
  logic issue_ready;
  logic [7:0] issue_warp_busy;
  logic l1_req_valid;
  logic l1_req_ready = 1'b0;
  logic l1_req_write;
  logic [15:0] l1_req_mask;
  logic [2:0] l1_req_tag;
  logic [511:0] l1_req_addr;
  logic [511:0] l1_req_data;
  logic l1_rsp_valid = 1'b0;
  logic l1_rsp_ready;
  logic [2:0] l1_rsp_tag = '0;
  logic [511:0] l1_rsp_data = '0;

  exec_cluster dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .issue_valid(issue_valid),
    .issue_data(issue_data),
    .issue_ready(issue_ready),
    .issue_warp_busy(issue_warp_busy),
    .l1_req_valid(l1_req_valid),
    .l1_req_ready(l1_req_ready),
    .l1_req_write(l1_req_write),
    .l1_req_mask(l1_req_mask),
    .l1_req_tag(l1_req_tag),
    .l1_req_addr(l1_req_addr),
    .l1_req_data(l1_req_data),
    .l1_rsp_valid(l1_rsp_valid),
    .l1_rsp_ready(l1_rsp_ready),
    .l1_rsp_tag(l1_rsp_tag),
    .l1_rsp_data(l1_rsp_data)
  );

  // Header of a line of the request file, above the data and addresses of the 16 threads
  typedef struct packed {
    logic [15:0] instruction;
    logic [15:0] known;
    logic [3:0] unused_high;
    logic [3:0] segment;
    logic [1:0] unused_low;
    logic present;
    logic last_of_warp;
    logic [2:0] warp;
    logic write;
    logic [15:0] mask;
  } request_header_t;

  // Case data
  logic [159:0] issue_lines [ISSUE_LINES];
  logic [1087:0] request_lines [REQUEST_LINES];
  logic [31:0] memory [MEMORY_WORDS];
  logic [35:0] expected [MEMORY_WORDS];

  string test_name;
  string case_prefix;
  int seed;
  real period_ns;
  int max_cycles;
  int trace_from;
  int trace_to;
  int ready_percent;
  int response_percent;
  int latency_min;
  int latency_max;

  // Run state
  int cycle;
  int errors;
  logic started = 1'b0;
  int quiet_edges;
  int last_progress;

  // Reset
  logic in_reset;
  int reset_first_edge;
  int release_edge;
  int reset_drive_low_at;
  int reset_drive_high_at;
  logic reset_stale;
  logic next_stale;
  logic reset_waits_for_load;
  logic reset_waits_for_response;
  logic response_reset_armed;
  logic [2:0] response_reset_tag;
  int reset_delay;
  int reset_length;
  int segment;

  // Issue
  int line_index;
  logic offering;
  int gap_left;
  int last_take;
  logic issuing_done;

  // L1 requests
  int request_index;
  logic previous_pending;
  logic previous_write;
  logic [15:0] previous_mask;
  logic [2:0] previous_tag;
  logic [511:0] previous_addr;
  logic [511:0] previous_data;

  // L1 responses
  logic [TAGS-1:0] tag_pending;
  logic [TAGS-1:0] tag_stale;
  logic [511:0] tag_data [TAGS];
  int tag_ready_at [TAGS];
  logic responding;
  int response_take_edge;
  logic response_bound_armed;
  int response_rise_max;
  int stale_dropped;
  logic stale_seen;

  // Early responses, on the tag of a load request that the L1 holds
  logic early_responding;
  logic early_taken;
  int early_take_edge;
  int early_loads;
  int early_dropped;

  // The warp of a load with an early response stays busy until its own answer is taken
  logic answer_watch;
  int answer_warp;
  int answer_from;
  int answer_tag;

  // Busy checks, by edge modulo 16
  logic [7:0] busy_high_due [16];
  logic [7:0] busy_low_due [16];
  logic [7:0] previous_busy;

  // Figures
  int timer_begin [4];
  logic timer_running [4];
  logic timer_idle_armed [4];
  int timer_idle_warp [4];
  int timer_idle_from [4];
  int timer_max [4];
  int timer_count [4];
  int stalls [8];

  function automatic logic [31:0] word_of(logic [511:0] bus, int thread);
    return bus[32*thread +: 32];
  endfunction

  function automatic request_header_t header_of(int index);
    if (index >= REQUEST_LINES)
      return '0;
    return request_header_t'(request_lines[index][1024 +: 64]);
  endfunction

  // The next request in order is a load that is to get an early response
  function automatic logic early_request_next();
    request_header_t header;
    header = header_of(request_index);
    return header.present && int'(header.segment) == segment && !header.write &&
           issue_lines[header.instruction][EARLY_RESPONSE];
  endfunction

  task automatic report(string message);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endtask

  task automatic abort(string message);
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    $display("BENCH FAIL");
    $finish;
  endtask

  function automatic logic file_exists(string name);
    int fd;
    fd = $fopen(name, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  // Design assertions
  // They hold once the first reset has passed the three reset registers into every partition; before that
  // the partitions' reset registers may start in any state.
  initial begin
    $assertoff;
    repeat (5) @(posedge clk);
    $asserton;
  end

  // Setup
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.833;
    if (!$value$plusargs("max_cycles=%d", max_cycles))
      max_cycles = 200000;
    if (!$value$plusargs("trace_from=%d", trace_from))
      trace_from = -1;
    if (!$value$plusargs("trace_to=%d", trace_to))
      trace_to = trace_from + 100;
    void'($urandom(seed + 1));

    // L1 timing, quick and steady without a seed
    ready_percent = (seed == 0) ? 95 : 30 + int'($urandom_range(70));
    response_percent = (seed == 0) ? 100 : 40 + int'($urandom_range(60));
    latency_min = (seed == 0) ? 12 : 1 + int'($urandom_range(5));
    latency_max = (seed == 0) ? 24 : latency_min + 4 + int'($urandom_range(50));
    void'($value$plusargs("l1_ready_percent=%d", ready_percent));
    void'($value$plusargs("l1_response_percent=%d", response_percent));
    void'($value$plusargs("l1_latency_min=%d", latency_min));
    void'($value$plusargs("l1_latency_max=%d", latency_max));

    case_prefix = $sformatf("tests/cases/%s_%0d", test_name, seed);
    if (!file_exists({case_prefix, ".issue.hex"}))
      case_prefix = {"tests/cases/", test_name};
    if (!file_exists({case_prefix, ".issue.hex"}))
      abort({"no case files for ", case_prefix});
    $display("test %s, case %s, seed %0d, period %0.3f ns, L1 ready %0d%%, latency %0d to %0d", test_name,
             case_prefix, seed, period_ns, ready_percent, latency_min, latency_max);

    for (int i = 0; i < ISSUE_LINES; i++)
      issue_lines[i] = '0;
    for (int i = 0; i < REQUEST_LINES; i++)
      request_lines[i] = '0;
    for (int i = 0; i < MEMORY_WORDS; i++) begin
      memory[i] = '0;
      expected[i] = {4'h1, 32'h0};
    end
    $readmemh({case_prefix, ".issue.hex"}, issue_lines);
    $readmemh({case_prefix, ".requests.hex"}, request_lines);
    $readmemh({case_prefix, ".memory.hex"}, memory);
    $readmemh({case_prefix, ".expect.hex"}, expected);

    cycle = 0;
    errors = 0;
    quiet_edges = 0;
    last_progress = 0;
    in_reset = 1'b0;
    reset_first_edge = 0;
    release_edge = -100;
    reset_drive_low_at = -1;
    reset_drive_high_at = INITIAL_RESET;
    reset_stale = 1'b0;
    next_stale = 1'b0;
    reset_waits_for_load = 1'b0;
    reset_waits_for_response = 1'b0;
    response_reset_armed = 1'b0;
    response_reset_tag = '0;
    reset_delay = 0;
    reset_length = 0;
    segment = 0;
    line_index = 0;
    offering = 1'b0;
    gap_left = -1;
    last_take = -100;
    issuing_done = 1'b0;
    request_index = 0;
    previous_pending = 1'b0;
    previous_write = 1'b0;
    previous_mask = '0;
    previous_tag = '0;
    previous_addr = '0;
    previous_data = '0;
    tag_pending = '0;
    tag_stale = '0;
    for (int t = 0; t < TAGS; t++) begin
      tag_data[t] = '0;
      tag_ready_at[t] = 0;
    end
    responding = 1'b0;
    response_take_edge = 0;
    response_bound_armed = 1'b0;
    response_rise_max = 0;
    stale_dropped = 0;
    stale_seen = 1'b0;
    early_responding = 1'b0;
    early_taken = 1'b0;
    early_take_edge = 0;
    early_loads = 0;
    early_dropped = 0;
    answer_watch = 1'b0;
    answer_warp = 0;
    answer_from = 0;
    answer_tag = -1;
    for (int i = 0; i < 16; i++) begin
      busy_high_due[i] = '0;
      busy_low_due[i] = '0;
    end
    previous_busy = '0;
    for (int k = 0; k < 4; k++) begin
      timer_begin[k] = 0;
      timer_running[k] = 1'b0;
      timer_idle_armed[k] = 1'b0;
      timer_idle_warp[k] = 0;
      timer_idle_from[k] = 0;
      timer_max[k] = -1;
      timer_count[k] = 0;
    end
    for (int k = 0; k < 8; k++)
      stalls[k] = 0;
    started = 1'b1;

    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none
  end

  // Reset of the cluster: abandon the segment and everything outstanding
  task automatic start_reset();
    in_reset = 1'b1;
    reset_first_edge = cycle;
    last_progress = cycle;
    if (cycle <= 1)
      return;
    segment++;
    offering = 1'b0;
    gap_left = -1;
    while (!issue_lines[line_index][END] && !issue_lines[line_index][SEGMENT_START])
      line_index++;
    while (header_of(request_index).present && int'(header_of(request_index).segment) < segment)
      request_index++;
    for (int t = 0; t < TAGS; t++) begin
      if (tag_pending[t] && !tag_stale[t] && reset_stale) begin
        stale_seen = 1'b1;
        tag_stale[t] = 1'b1;
        tag_ready_at[t] = cycle;
        for (int thread = 0; thread < 16; thread++)
          tag_data[t][32*thread +: 32] = 32'hDEAD0000 | 32'(t << 8) | 32'(thread);
      end else if (!tag_stale[t]) begin
        tag_pending[t] = 1'b0;
      end
    end
    responding = 1'b0;
    early_responding = 1'b0;
    early_taken = 1'b0;
    answer_watch = 1'b0;
    response_bound_armed = 1'b0;
    response_reset_armed = 1'b0;
    reset_waits_for_response = 1'b0;
    previous_pending = 1'b0;
    for (int i = 0; i < 16; i++) begin
      busy_high_due[i] = '0;
      busy_low_due[i] = '0;
    end
    for (int k = 0; k < 4; k++) begin
      timer_running[k] = 1'b0;
      timer_idle_armed[k] = 1'b0;
    end
  endtask

  task automatic record_timer(int k, int value);
    if (value > timer_max[k])
      timer_max[k] = value;
    timer_count[k]++;
    timer_running[k] = 1'b0;
  endtask

  // A word taken at this edge
  task automatic take_word();
    logic [159:0] line;
    int warp;
    int opcode;
    int k;
    line = issue_lines[line_index];
    warp = int'(line[6:4]);
    opcode = int'(line[3:0]);
    k = int'(line[TIMER +: 2]);
    last_take = cycle;
    last_progress = cycle;

    if (opcode >= 2 && opcode <= 7)
      busy_high_due[(cycle + 2) % 16][warp] = 1'b1;
    if (line[QUIET])
      for (int i = 1; i <= 4; i++)
        busy_low_due[(cycle + i) % 16][warp] = 1'b1;

    if (line[EARLY_RESPONSE]) begin
      early_loads++;
      answer_watch = 1'b1;
      answer_warp = warp;
      answer_from = cycle + 2;
      answer_tag = -1;
    end

    if (k != 0) begin
      if (line[TIMER_STOP_TAKE] && timer_running[k])
        record_timer(k, cycle - timer_begin[k]);
      if (line[TIMER_START]) begin
        timer_begin[k] = cycle;
        timer_running[k] = 1'b1;
      end
      if (line[TIMER_STOP_IDLE]) begin
        timer_idle_armed[k] = 1'b1;
        timer_idle_warp[k] = warp;
        timer_idle_from[k] = cycle + 2;
      end
    end

    // A reset that is to leave old responses behind waits until a load is outstanding, and one timed
    // from a response waits for the response of this word's load
    if (line[RESET]) begin
      reset_delay = int'(line[RESET_DELAY +: 5]);
      reset_length = int'(line[RESET_LENGTH +: 4]);
      next_stale = line[STALE];
      reset_waits_for_load = line[STALE];
      reset_waits_for_response = line[RESET_ON_RESPONSE];
      if (!line[STALE] && !line[RESET_ON_RESPONSE]) begin
        reset_drive_low_at = cycle + reset_delay;
        reset_drive_high_at = reset_drive_low_at + reset_length;
      end
    end

    line_index++;
    offering = 1'b0;
    gap_left = -1;
  endtask

  // An L1 request taken at this edge
  task automatic take_request();
    logic [1087:0] entry;
    request_header_t header;
    logic matched;
    logic [15:0] mask;
    logic [15:0] known;
    int tag;
    int address;
    int latency;
    last_progress = cycle;
    tag = int'(l1_req_tag);

    // Match against the model's request stream, which may list requests without active threads
    matched = 1'b0;
    while (!matched) begin
      entry = (request_index < REQUEST_LINES) ? request_lines[request_index] : '0;
      header = header_of(request_index);
      if (!header.present || int'(header.segment) != segment) begin
        report($sformatf("unexpected L1 request: write %0d mask %04h addr0 %08h", l1_req_write, l1_req_mask,
                         word_of(l1_req_addr, 0)));
        break;
      end
      if (header.mask == 16'h0 && (l1_req_mask != 16'h0 || l1_req_write != header.write)) begin
        request_index++;
        continue;
      end
      matched = 1'b1;
    end
    if (!matched)
      return;
    request_index++;
    mask = header.mask;
    known = header.known;
    if (l1_req_write != header.write || l1_req_mask != mask) begin
      report($sformatf("L1 request %0d (instruction %0d, warp %0d): expected write %0d mask %04h, seen write %0d mask %04h",
                       request_index - 1, header.instruction, header.warp, header.write, mask, l1_req_write,
                       l1_req_mask));
      return;
    end
    for (int t = 0; t < 16; t++) begin
      if (!mask[t])
        continue;
      if (word_of(l1_req_addr, t) != entry[32*t +: 32])
        report($sformatf("L1 request %0d (instruction %0d, warp %0d) thread %0d: expected address %08h, seen %08h",
                         request_index - 1, header.instruction, header.warp, t, entry[32*t +: 32],
                         word_of(l1_req_addr, t)));
      if (header.write && known[t] && word_of(l1_req_data, t) != entry[512 + 32*t +: 32])
        report($sformatf("L1 request %0d (instruction %0d, warp %0d) thread %0d: expected store data %08h, seen %08h",
                         request_index - 1, header.instruction, header.warp, t, entry[512 + 32*t +: 32],
                         word_of(l1_req_data, t)));
      if (!header.write && word_of(l1_req_data, t) != 32'h0)
        report($sformatf("L1 load request %0d thread %0d: data %08h, expected 0", request_index - 1, t,
                         word_of(l1_req_data, t)));
    end

    if (l1_req_write) begin
      if (l1_req_tag != 3'h0)
        report($sformatf("store request with tag %0d", l1_req_tag));
      for (int t = 0; t < 16; t++) begin
        if (!mask[t])
          continue;
        if (word_of(l1_req_addr, t) >= 32'(MEMORY_WORDS)) begin
          report($sformatf("store address %08h out of range", word_of(l1_req_addr, t)));
          continue;
        end
        address = int'(word_of(l1_req_addr, t));
        memory[address] = word_of(l1_req_data, t);
      end
      if (header.last_of_warp) begin
        busy_high_due[(cycle + 1) % 16][header.warp] = 1'b1;
        busy_low_due[(cycle + 2) % 16][header.warp] = 1'b1;
      end
    end else begin
      if (tag_pending[tag] && !tag_stale[tag]) begin
        report($sformatf("load tag %0d reused while outstanding", tag));
        return;
      end
      if (tag_stale[tag] && responding && int'(l1_rsp_tag) == tag)
        abort($sformatf("testbench fault: old response on tag %0d still offered when the tag was reused", tag));
      tag_stale[tag] = 1'b0;
      tag_pending[tag] = 1'b1;
      if (issue_lines[header.instruction][EARLY_RESPONSE]) begin
        early_taken = 1'b0;
        answer_tag = tag;
      end
      for (int t = 0; t < 16; t++) begin
        if (mask[t] && word_of(l1_req_addr, t) < 32'(MEMORY_WORDS))
          tag_data[tag][32*t +: 32] = memory[int'(word_of(l1_req_addr, t))];
        else
          tag_data[tag][32*t +: 32] = $urandom;
      end
      latency = latency_min + int'($urandom_range(latency_max - latency_min));
      if (issue_lines[header.instruction][SLOW])
        latency += SLOW_LATENCY;
      tag_ready_at[tag] = cycle + latency;
      if (reset_waits_for_response && issue_lines[header.instruction][RESET_ON_RESPONSE]) begin
        response_reset_armed = 1'b1;
        response_reset_tag = 3'(tag);
      end
    end
  endtask

  // Per-edge work
  always @(posedge clk) begin
    logic sampled_reset;
    logic issue_take;
    logic request_take;
    logic response_take;
    logic checking;
    logic [7:0] due_high;
    logic [7:0] due_low;
    logic [159:0] line;
    logic offer_now;
    int candidates [TAGS];
    int candidate_count;
    int pick;
    logic request_ready;
    logic [511:0] early_data;

    if (started) begin
      cycle++;
      sampled_reset = !rst_n;
      checking = cycle > 1;
      if (trace_from >= 0 && cycle >= trace_from && cycle <= trace_to)
        $display("trace %0d: rst_n %b issue %b/%b line %0d busy %02h req %b/%b write %b tag %0d rsp %b/%b tag %0d",
                 cycle, rst_n, issue_valid, issue_ready, line_index, issue_warp_busy, l1_req_valid, l1_req_ready,
                 l1_req_write, l1_req_tag, l1_rsp_valid, l1_rsp_ready, l1_rsp_tag);

      // Reset entry and release
      if (sampled_reset && !in_reset)
        start_reset();
      if (!sampled_reset && in_reset) begin
        in_reset = 1'b0;
        release_edge = cycle;
      end

      // Outputs low from the edge after the first low sample to the third edge after release. These
      // are register outputs, so at the first low edge they may still be high, and no transfer
      // happens at that edge whatever they show.
      if (checking && cycle > reset_first_edge && (in_reset || cycle <= release_edge + 3)) begin
        if (issue_ready)
          report("issue_ready high during reset");
        if (l1_rsp_ready)
          report("l1_rsp_ready high during reset");
        if (l1_req_valid)
          report("l1_req_valid high during reset");
      end
      if (cycle == release_edge + 4) begin
        if (!issue_ready)
          report("issue_ready not high at the fourth edge after reset");
        if (!l1_rsp_ready)
          report("l1_rsp_ready not high at the fourth edge after reset");
        if (issue_warp_busy != 8'h0)
          report($sformatf("issue_warp_busy %02h after reset", issue_warp_busy));
      end

      issue_take = !sampled_reset && issue_valid && issue_ready;
      request_take = !sampled_reset && l1_req_valid && l1_req_ready;
      response_take = !sampled_reset && l1_rsp_valid && l1_rsp_ready;

      // Stall counters
      if (!sampled_reset && issue_valid && !issue_ready && offering) begin
        stalls[issue_lines[line_index][STALL_COUNTER +: 3]]++;
      end

      if (issue_take)
        take_word();

      // L1 request fields hold until taken
      if (previous_pending && !sampled_reset) begin
        if (!l1_req_valid)
          report("l1_req_valid withdrawn before the request was taken");
        else if (l1_req_write != previous_write || l1_req_mask != previous_mask || l1_req_tag != previous_tag)
          report("L1 request changed before it was taken");
        else
          for (int t = 0; t < 16; t++)
            if (previous_mask[t] && (word_of(l1_req_addr, t) != word_of(previous_addr, t) ||
                                     word_of(l1_req_data, t) != word_of(previous_data, t)))
              report($sformatf("L1 request thread %0d changed before it was taken", t));
      end
      previous_pending = !sampled_reset && l1_req_valid && !l1_req_ready;
      previous_write = l1_req_write;
      previous_mask = l1_req_mask;
      previous_tag = l1_req_tag;
      previous_addr = l1_req_addr;
      previous_data = l1_req_data;

      if (request_take)
        take_request();

      // L1 responses and the ready bound
      if (response_bound_armed && l1_rsp_ready && !sampled_reset) begin
        response_bound_armed = 1'b0;
        if (cycle - 1 - response_take_edge > response_rise_max)
          response_rise_max = cycle - 1 - response_take_edge;
      end
      if (response_take && early_responding) begin
        early_responding = 1'b0;
        early_taken = 1'b1;
        early_take_edge = cycle;
        early_dropped++;
        responding = 1'b0;
        response_take_edge = cycle;
        response_bound_armed = 1'b1;
        last_progress = cycle;
      end else if (response_take) begin
        if (answer_watch && int'(l1_rsp_tag) == answer_tag)
          answer_watch = 1'b0;
        if (response_reset_armed && l1_rsp_tag == response_reset_tag) begin
          response_reset_armed = 1'b0;
          reset_waits_for_response = 1'b0;
          reset_drive_low_at = cycle + reset_delay;
          reset_drive_high_at = reset_drive_low_at + reset_length;
        end
        if (tag_stale[l1_rsp_tag])
          stale_dropped++;
        tag_pending[l1_rsp_tag] = 1'b0;
        tag_stale[l1_rsp_tag] = 1'b0;
        responding = 1'b0;
        response_take_edge = cycle;
        response_bound_armed = 1'b1;
        last_progress = cycle;
      end
      if (response_bound_armed && cycle - response_take_edge > RESPONSE_READY_BOUND) begin
        report($sformatf("l1_rsp_ready still low at edge %0d after the response taken at edge %0d",
                         cycle, response_take_edge));
        response_bound_armed = 1'b0;
        response_rise_max = cycle - response_take_edge;
      end

      // Busy checks due at this edge
      due_high = busy_high_due[cycle % 16];
      due_low = busy_low_due[cycle % 16];
      busy_high_due[cycle % 16] = '0;
      busy_low_due[cycle % 16] = '0;
      if (!in_reset) begin
        if ((due_high & ~issue_warp_busy) != 8'h0)
          report($sformatf("issue_warp_busy %02h, expected bits %02h high", issue_warp_busy, due_high));
        if ((due_low & issue_warp_busy) != 8'h0)
          report($sformatf("issue_warp_busy %02h, expected bits %02h low", issue_warp_busy, due_low));
      end
      if (answer_watch && cycle >= answer_from && !in_reset && !issue_warp_busy[answer_warp]) begin
        report($sformatf("issue_warp_busy[%0d] low before the answer to its load was taken", answer_warp));
        answer_watch = 1'b0;
      end
      if (issue_warp_busy != previous_busy)
        last_progress = cycle;
      previous_busy = issue_warp_busy;

      // Timers that stop when a warp goes idle
      for (int k = 1; k < 4; k++)
        if (timer_idle_armed[k] && cycle >= timer_idle_from[k] && !issue_warp_busy[timer_idle_warp[k]]) begin
          timer_idle_armed[k] = 1'b0;
          record_timer(k, cycle - timer_begin[k]);
        end

      // Next reset level
      if (reset_waits_for_load && (tag_pending & ~tag_stale) != '0) begin
        reset_waits_for_load = 1'b0;
        reset_drive_low_at = cycle + reset_delay;
        reset_drive_high_at = reset_drive_low_at + reset_length;
      end
      if (cycle == reset_drive_low_at) begin
        rst_n <= 1'b0;
        reset_stale = next_stale;
      end
      if (cycle == reset_drive_high_at)
        rst_n <= 1'b1;

      // Next word
      if (!offering && !issuing_done) begin
        line = issue_lines[line_index];
        offer_now = 1'b0;
        if (line[END]) begin
          issuing_done = 1'b1;
        end else if (line[FIRST_TAKE] && (in_reset || cycle < release_edge + 4)) begin
          offer_now = 1'b1;
        end else if (!in_reset) begin
          if (gap_left < 0)
            gap_left = int'(line[GAP +: 6]);
          if (gap_left > 0) begin
            gap_left--;
          end else begin
            offer_now = 1'b1;
            // A word taken at the last edge shows in issue_warp_busy only two edges later
            if ((line[WAIT_IDLE] || line[WAIT_WARP]) && cycle < last_take + 2)
              offer_now = 1'b0;
            if (line[WAIT_IDLE] && (issue_warp_busy != 8'h0 || tag_stale != '0))
              offer_now = 1'b0;
            if (line[WAIT_WARP] && issue_warp_busy[line[6:4]])
              offer_now = 1'b0;
            // Nothing more of a warp that a timer is watching go idle
            for (int k = 1; k < 4; k++)
              if (timer_idle_armed[k] && timer_idle_warp[k] == int'(line[6:4]))
                offer_now = 1'b0;
          end
        end
        if (offer_now) begin
          offering = 1'b1;
          issue_data <= line[95:0];
        end
      end
      issue_valid <= offering;

      // Next L1 request ready. The request of a load marked for an early response is held, and its tag
      // is answered as soon as the request shows. The request is then taken two edges after that answer.
      request_ready = int'($urandom_range(99)) < ready_percent;
      if (early_request_next()) begin
        request_ready = early_taken && cycle > early_take_edge;
        if (!early_taken && !early_responding && !responding && !sampled_reset && l1_req_valid &&
            !l1_req_write) begin
          responding = 1'b1;
          early_responding = 1'b1;
          l1_rsp_tag <= l1_req_tag;
          for (int t = 0; t < 16; t++)
            if (word_of(l1_req_addr, t) < 32'(MEMORY_WORDS))
              early_data[32*t +: 32] = ~memory[int'(word_of(l1_req_addr, t))];
            else
              early_data[32*t +: 32] = $urandom;
          l1_rsp_data <= early_data;
        end
      end
      l1_req_ready <= request_ready;

      // Next L1 response
      if (!responding && int'($urandom_range(99)) < response_percent) begin
        candidate_count = 0;
        for (int t = 0; t < TAGS; t++)
          if (tag_pending[t] && tag_ready_at[t] <= cycle && (tag_stale[t] || !in_reset))
            candidates[candidate_count++] = t;
        if (candidate_count > 0) begin
          pick = candidates[$urandom_range(candidate_count - 1)];
          responding = 1'b1;
          l1_rsp_tag <= 3'(pick);
          l1_rsp_data <= tag_data[pick];
        end
      end
      l1_rsp_valid <= responding;

      // Watchdog
      if (cycle - last_progress > PROGRESS_LIMIT)
        abort($sformatf("no progress for %0d cycles: issue line %0d, busy %02h, loads pending %02h",
                        PROGRESS_LIMIT, line_index, issue_warp_busy, tag_pending));
      if (cycle > max_cycles)
        abort($sformatf("run longer than %0d cycles", max_cycles));

      // End of the run once everything has drained
      if (issuing_done && !in_reset && cycle > release_edge + 4 && cycle >= last_take + 3 &&
          issue_warp_busy == 8'h0 && tag_pending == '0 && !l1_req_valid && !responding) begin
        quiet_edges++;
        if (quiet_edges >= END_QUIET)
          finish_run();
      end else begin
        quiet_edges = 0;
      end
    end
  end

  // Final checks and figures
  task automatic finish_run();
    int fd;
    int mismatches;
    string text;
    string kind;
    string name;
    int number;
    int limit;
    int divisor;
    int value;

    while (header_of(request_index).present) begin
      if (header_of(request_index).mask != 16'h0)
        report($sformatf("L1 request %0d (instruction %0d) never seen", request_index,
                         header_of(request_index).instruction));
      request_index++;
    end

    mismatches = 0;
    for (int address = 0; address < MEMORY_WORDS; address++) begin
      if (expected[address][32] && memory[address] != expected[address][31:0]) begin
        mismatches++;
        report($sformatf("memory word %05h: expected %08h, seen %08h", address, expected[address][31:0],
                         memory[address]));
      end
    end
    if (mismatches > 0)
      $display("%0d memory words differ", mismatches);

    $display("FIGURE cycles %0d", cycle);
    $display("FIGURE l1_rsp_ready_rise_max %0d", response_rise_max);
    if (stale_seen)
      $display("FIGURE stale_responses %0d", stale_dropped);
    else if (next_stale)
      report("no load was outstanding at the reset that was to leave old responses behind");
    if (reset_waits_for_response)
      report("the load that was to time a reset got no response");
    if (early_loads > 0)
      $display("FIGURE early_responses %0d", early_dropped);
    if (early_dropped != early_loads)
      report($sformatf("%0d early responses taken for %0d loads", early_dropped, early_loads));
    fd = $fopen({case_prefix, ".figures"}, "r");
    if (fd != 0) begin
      while ($fgets(text, fd) != 0) begin
        if ($sscanf(text, "%s %d %s %d %d", kind, number, name, limit, divisor) != 5)
          continue;
        if (kind == "stalls")
          value = stalls[number];
        else if (kind == "timer") begin
          value = timer_max[number];
          if (timer_count[number] == 0)
            report($sformatf("figure %s never measured", name));
        end else
          continue;
        if (divisor > 1)
          $display("FIGURE %s %0.2f", name, real'(value) / real'(divisor));
        else
          $display("FIGURE %s %0d", name, value);
        if (limit >= 0 && value > limit)
          report($sformatf("%s is %0d, over its limit of %0d", name, value, limit));
      end
      $fclose(fd);
    end

    if (errors > 0)
      $display("BENCH FAIL: %0d errors", errors);
    else
      $display("BENCH PASS");
    $finish;
  endtask

endmodule
