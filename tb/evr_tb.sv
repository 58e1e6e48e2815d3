// Salalah-EVR top-level testbench
`timescale 1ns/1ps
`include "evr_params.vh"
`include "evr_tb_memories.svh"

module evr_tb;

  localparam int CASSETTES = 8;
  localparam int STREAM_DEPTH = 16384;
  localparam int SCRIPT_DEPTH = 8192;
  localparam int EVENT_DEPTH = 16384;
  localparam int BINS = 4096;
  localparam int BARRIERS = 32;
  localparam longint RUN_LIMIT_CYCLES = 100000;

  localparam logic [31:0] ID_VALUE = 32'h4556_5201;
  localparam logic [31:0] IDCODE_VALUE = 32'h1E7A_0001;

  // stream operations
  localparam logic [7:0] STREAM_END = 8'h00;
  localparam logic [7:0] STREAM_SEND = 8'h01;
  localparam logic [7:0] STREAM_BARRIER = 8'h02;
  localparam logic [7:0] STREAM_WAIT_EVENTS = 8'h03;

  // script operations
  localparam logic [7:0] SCRIPT_END = 8'h00;
  localparam logic [7:0] SCRIPT_WRITE = 8'h01;
  localparam logic [7:0] SCRIPT_READ_CHECK = 8'h02;
  localparam logic [7:0] SCRIPT_WAIT_CYCLES = 8'h03;
  localparam logic [7:0] SCRIPT_WAIT_ARRIVE = 8'h04;
  localparam logic [7:0] SCRIPT_GO = 8'h05;
  localparam logic [7:0] SCRIPT_WAIT_EVENTS = 8'h06;
  localparam logic [7:0] SCRIPT_WAIT_DONE = 8'h07;
  localparam logic [7:0] SCRIPT_SINK = 8'h08;
  localparam logic [7:0] SCRIPT_SKEW = 8'h09;
  localparam logic [7:0] SCRIPT_SCORE = 8'h0A;
  localparam logic [7:0] SCRIPT_CHECK_COUNTS = 8'h0B;
  localparam logic [7:0] SCRIPT_RESET_CORE = 8'h0C;
  localparam logic [7:0] SCRIPT_WAIT_HIST_CLEAR = 8'h0D;
  localparam logic [7:0] SCRIPT_ABANDON = 8'h0E;
  localparam logic [7:0] SCRIPT_CALL = 8'h0F;
  localparam logic [7:0] SCRIPT_WAIT_RANDOM = 8'h10;
  localparam logic [7:0] SCRIPT_RATE = 8'h12;
  localparam logic [7:0] SCRIPT_ORDER_RESTART = 8'h13;
  localparam logic [7:0] SCRIPT_POLL = 8'h14;

  localparam int SCORE_EXACT = 0;
  localparam int SCORE_INVARIANT = 1;
  localparam int SCORE_PREFIX = 2;

  // registers
  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_ENABLE = 16'h0004;
  localparam logic [15:0] ADDRESS_WINDOW = 16'h0008;
  localparam logic [15:0] ADDRESS_LONGEST = 16'h000C;
  localparam logic [15:0] ADDRESS_ANGLE_DIV = 16'h0010;
  localparam logic [15:0] ADDRESS_ANGLE_MU = 16'h0014;
  localparam logic [15:0] ADDRESS_TOF_DIV = 16'h0018;
  localparam logic [15:0] ADDRESS_TOF_MU = 16'h001C;
  localparam logic [15:0] ADDRESS_HIST_CLEAR = 16'h0020;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0024;
  localparam logic [15:0] ADDRESS_EVENTS = 16'h00C0;
  localparam logic [15:0] ADDRESS_UNBINNED = 16'h00C4;
  localparam logic [15:0] ADDRESS_BIN = 16'h4000;

  // run options
  string test_name;
  int unsigned seed;
  real core_period_ns;
  real tck_period_ns;

  // clocks and resets
  logic core_clk;
  logic jtag_tck;
  logic rst_n;
  logic axi_rst_n;
  logic jtag_trst_n;

  // hit ports
  logic [63:0] hit_data [CASSETTES];
  logic [CASSETTES-1:0] hit_valid;
  wire [CASSETTES-1:0] hit_ready;
  logic [63:0] driver_data [CASSETTES];
  logic [CASSETTES-1:0] driver_valid;
  logic override_active;
  logic [63:0] override_data;
  logic override_valid;

  // event port
  wire [63:0] event_data;
  wire event_valid;
  logic event_ready;

  // AXI port
  wire axi_clk;
  logic [15:0] s_axi_awaddr;
  logic s_axi_awvalid;
  wire s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  logic s_axi_bready;
  logic [15:0] s_axi_araddr;
  logic s_axi_arvalid;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  logic s_axi_rready;

  // TAP and scan
  logic jtag_tms;
  logic jtag_tdi;
  wire jtag_tdo;
  logic scan_en;
  logic scan_mode;
  logic [19:0] scan_in;
  wire [19:0] scan_out;

  evr_top dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .hit0_data(hit_data[0]),
    .hit0_valid(hit_valid[0]),
    .hit0_ready(hit_ready[0]),
    .hit1_data(hit_data[1]),
    .hit1_valid(hit_valid[1]),
    .hit1_ready(hit_ready[1]),
    .hit2_data(hit_data[2]),
    .hit2_valid(hit_valid[2]),
    .hit2_ready(hit_ready[2]),
    .hit3_data(hit_data[3]),
    .hit3_valid(hit_valid[3]),
    .hit3_ready(hit_ready[3]),
    .hit4_data(hit_data[4]),
    .hit4_valid(hit_valid[4]),
    .hit4_ready(hit_ready[4]),
    .hit5_data(hit_data[5]),
    .hit5_valid(hit_valid[5]),
    .hit5_ready(hit_ready[5]),
    .hit6_data(hit_data[6]),
    .hit6_valid(hit_valid[6]),
    .hit6_ready(hit_ready[6]),
    .hit7_data(hit_data[7]),
    .hit7_valid(hit_valid[7]),
    .hit7_ready(hit_ready[7]),
    .event_data(event_data),
    .event_valid(event_valid),
    .event_ready(event_ready),
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .jtag_tck(jtag_tck),
    .jtag_tms(jtag_tms),
    .jtag_tdi(jtag_tdi),
    .jtag_tdo(jtag_tdo),
    .jtag_trst_n(jtag_trst_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // let reset checks drive cassette 0
  always_comb begin
    for (int c = 0; c < CASSETTES; c++) begin
      hit_data[c] = driver_data[c];
      hit_valid[c] = driver_valid[c];
    end
    if (override_active) begin
      hit_data[0] = override_data;
      hit_valid[0] = override_valid;
    end
  end

  // report failures and progress

  int errors;
  longint unsigned cycle;
  bit checks_armed = 1'b0;
  bit trace_events = 1'b0;
  int error_limit = 20;

  task automatic fail(input string message);
    errors++;
    $display("ERROR (%s, cycle %0d): %s", test_name, cycle, message);
    if (errors >= error_limit) begin
      $display("BENCH FAIL: too many errors");
      $error("bench failed");
      $finish;
    end
  endtask

  task automatic progress(input string message);
    $display("%s, cycle %0d: %s", test_name, cycle, message);
  endtask

  function automatic int signed time_difference(input logic [31:0] a, input logic [31:0] b);
    return $signed(a - b);
  endfunction

  // generate the clocks

  initial begin
    core_clk = 1'b0;
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  // run the TAP clock only where the TAP is used
  bit tck_running = 1'b0;

  initial begin
    jtag_tck = 1'b0;
    forever begin
      wait (tck_running);
      #(tck_period_ns / 2.0) jtag_tck = ~jtag_tck;
    end
  end

  // shared by drivers, scoreboard and script

  int skew_ticks;
  int rate_ticks;
  logic [31:0] front_time;
  bit front_synced;
  bit [BARRIERS-1:0] barrier_go;
  bit [BARRIERS-1:0] barrier_arrived [CASSETTES];
  bit [CASSETTES-1:0] stream_parked;
  bit [CASSETTES-1:0] next_time_valid;
  logic [31:0] next_time [CASSETTES];
  bit [CASSETTES-1:0] abandon_request;
  bit [CASSETTES-1:0] reset_request;
  bit streams_loaded;
  bit workload_mode;

  int unsigned accepted_words [CASSETTES];
  int unsigned accepted_hit_words [CASSETTES];
  int unsigned leftover_hit_words [CASSETTES];
  int unsigned hits_uncertain [CASSETTES];
  longint unsigned last_accept_cycle [CASSETTES];
  longint unsigned first_full_cycle [CASSETTES];

  // scoreboard state
  logic [63:0] expected_word [EVENT_DEPTH];
  logic [15:0] expected_flags [EVENT_DEPTH];
  bit consumed [EVENT_DEPTH];
  int expected_count;
  int score_pointer;
  int score_consumed;
  int score_mode;
  int prefix_begin;
  int prefix_end;
  int prefix_queue [CASSETTES][$];
  int unsigned prefix_hits_start [CASSETTES];
  logic [63:0] leftover_expect [$];
  int unsigned events_total;
  int unsigned unbinned_total;
  bit have_last_start;
  logic [31:0] last_start;
  longint unsigned last_event_cycle;
  logic [63:0] last_event_word;

  // shadow histogram
  int unsigned shadow_base [BINS];
  int unsigned shadow_optional [BINS];
  longint unsigned recent_cycle [$];
  int recent_bin [$];
  bit clear_active;
  bit hist_read_in_flight;
  longint unsigned hist_read_ar_cycle;
  longint unsigned reset_release_cycle;

  // linked pairs that may leave as one event or as two
  localparam int EVENT_SPLIT_FREE = 8;
  localparam int EVENT_SPLIT_PART = 16;
  logic [63:0] split_low [int];
  logic [63:0] split_high [int];
  logic [63:0] split_waiting [$];
  int split_joined;
  int split_apart;

  // event sink
  int sink_mode;
  int sink_parameter;
  int stall_left;

  `include "evr_tb_scoreboard.svh"
  `include "evr_tb_axi.svh"
  `include "evr_tb_jtag.svh"
  `include "evr_tb_streams.svh"
  `include "evr_tb_calls.svh"
  `include "evr_tb_workload.svh"
  `include "evr_tb_march.svh"

  // Take a pair that leaves apart as its expected event, and expect the other half later.
  task automatic observe_split(input logic [63:0] word);
    if (score_mode != SCORE_EXACT) begin
      return;
    end
    for (int i = 0; i < split_waiting.size(); i++) begin
      if (word_matches(word, split_waiting[i], {15'd0, ~split_waiting[i][60]})) begin
        split_waiting.delete(i);
        return;
      end
    end
    foreach (split_low[i]) begin
      if (consumed[i]) begin
        continue;
      end
      if (word_matches(word, expected_word[i], expected_flags[i])) begin
        split_joined++;
        progress($sformatf("linked pair at start %h, held by cassette %0d, left as one event", expected_word[i][31:0],
                           expected_word[i][53:51]));
        return;
      end
      if (word_matches(word, split_low[i], {15'd0, ~split_low[i][60]}) ||
          word_matches(word, split_high[i], {15'd0, ~split_high[i][60]})) begin
        split_apart++;
        progress($sformatf("linked pair at start %h, held by cassette %0d, left as two events", expected_word[i][31:0],
                           expected_word[i][53:51]));
        consume(i);
        leftover_expect.push_back(split_low[i]);
        leftover_expect.push_back(split_high[i]);
        if (word_matches(word, split_low[i], {15'd0, ~split_low[i][60]})) begin
          split_waiting.push_back(split_high[i]);
        end else begin
          split_waiting.push_back(split_low[i]);
        end
        return;
      end
    end
  endtask

  // count cycles and transfers

  always @(posedge core_clk) begin
    cycle = cycle + 1;
    if (cycle > RUN_LIMIT_CYCLES) begin
      fail("watchdog: run limit reached");
      $display("BENCH FAIL");
      $finish;
    end
    for (int c = 0; c < CASSETTES; c++) begin
      if (hit_valid[c] === 1'b1 && hit_ready[c] === 1'b1) begin
        accepted_words[c]++;
        last_accept_cycle[c] = cycle;
        if (hit_data[c][39:38] == 2'd0 || hit_data[c][39:38] == 2'd1) begin
          accepted_hit_words[c]++;
        end
      end
      if (hit_valid[c] === 1'b1 && hit_ready[c] === 1'b0 && first_full_cycle[c] == 0) begin
        first_full_cycle[c] = cycle;
      end
    end
    if (checks_armed) begin
      if ($isunknown(event_valid)) begin
        fail("event_valid is unknown");
      end
      if ($isunknown(hit_ready)) begin
        fail($sformatf("hit_ready is unknown: %b", hit_ready));
      end
      if (event_valid === 1'b1 && $isunknown(event_data)) begin
        fail("event_data is unknown while valid");
      end
    end
    // Judge the event port only once the first reset has acted, because a
    // netlist can start from any state.
    if (checks_armed && event_valid === 1'b1 && event_ready === 1'b1) begin
      observe_split(event_data);
      observe_event(event_data);
    end
    check_event_hold();
    advance_front_time();
    if (trace_events && cycle % 100 == 0) begin
      $display("status at cycle %0d: front %h, last event start %h, events %0d, ready %b, valid %b",
               cycle, front_time, last_start, events_total, hit_ready, hit_valid);
    end
  end

  // advance the front-end time
  // A word is released no earlier than its own time. The time jumps over gaps in which every stream waits.
  task automatic advance_front_time();
    bit any;
    logic [31:0] earliest;
    any = 1'b0;
    earliest = '0;
    for (int c = 0; c < CASSETTES; c++) begin
      if (next_time_valid[c] && (!any || time_difference(next_time[c], earliest) < 0)) begin
        earliest = next_time[c];
        any = 1'b1;
      end
    end
    if (!any) begin
      front_synced = 1'b0;
      return;
    end
    front_time = front_time + rate_ticks;
    if (!front_synced || time_difference(earliest, front_time) > 0) begin
      front_time = earliest;
      front_synced = 1'b1;
    end
  endtask

  // apply event back-pressure
  always @(posedge core_clk) begin
    case (sink_mode)
      0: event_ready <= 1'b1;
      1: event_ready <= ($urandom % 256) < sink_parameter;
      default: begin
        if (stall_left > 0) begin
          stall_left--;
          event_ready <= 1'b0;
        end else if (($urandom % 1000) == 0) begin
          stall_left = sink_parameter;
          event_ready <= 1'b0;
        end else begin
          event_ready <= ($urandom % 2) == 0;
        end
      end
    endcase
  end

  // check that jtag_tdo changes only while jtag_tck is low
  always @(jtag_tdo) begin
    if (checks_armed && jtag_tck === 1'b1 && jtag_trst_n === 1'b1) begin
      fail("jtag_tdo changed while jtag_tck was high");
    end
  end

  always @(posedge jtag_tck) begin
    if (checks_armed && jtag_trst_n === 1'b1 && $isunknown(jtag_tdo)) begin
      fail("jtag_tdo is unknown");
    end
  end

  // run the selected test

  initial begin
    errors = 0;
    cycle = 0;
    checks_armed = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "smoke";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 7.843;
    end
    tck_period_ns = 50.0;
    trace_events = $test$plusargs("trace");
    void'($value$plusargs("error_limit=%d", error_limit));
    void'($urandom(seed));
    tck_running = test_name == "smoke" || test_name == "bist" || test_name == "bist_march" || test_name == "resets";
    initialise_bench();
    progress($sformatf("start, core period %0.3f ns, seed %0d", core_period_ns, seed));

    apply_initial_reset();
    checks_armed = 1'b1;

    if (test_name == "workload") begin
      run_workload();
    end else if (test_name == "bist_march") begin
      run_bist_march();
    end else begin
      load_case();
      run_script();
      finish_case();
    end

    if (errors == 0) begin
      progress($sformatf("done after %0d cycles", cycle));
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("bench failed");
    end
    $finish;
  end

  task automatic initialise_bench();
    rst_n = 1'b1;
    axi_rst_n = 1'b0;
    jtag_trst_n = 1'b0;
    jtag_tms = 1'b1;
    jtag_tdi = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    event_ready = 1'b1;
    override_active = 1'b0;
    override_valid = 1'b0;
    override_data = '0;
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    sink_mode = 0;
    sink_parameter = 0;
    stall_left = 0;
    skew_ticks = 64;
    rate_ticks = 4;
    front_time = '0;
    front_synced = 1'b0;
    barrier_go = '0;
    stream_parked = '0;
    next_time_valid = '0;
    abandon_request = '0;
    reset_request = '0;
    streams_loaded = 1'b0;
    workload_mode = 1'b0;
    axi_busy = 1'b0;
    for (int c = 0; c < CASSETTES; c++) begin
      barrier_arrived[c] = '0;
      next_time[c] = '0;
      driver_valid[c] = 1'b0;
      driver_data[c] = '0;
      hits_uncertain[c] = 0;
      first_full_cycle[c] = 0;
      last_accept_cycle[c] = 0;
      leftover_hit_words[c] = 0;
    end
    reset_counts();
    score_mode = SCORE_EXACT;
    score_pointer = 0;
    score_consumed = 0;
    expected_count = 0;
    hist_read_in_flight = 1'b0;
    reset_release_cycle = 0;
    shadow_clear_start();
    last_binned_cycle = 0;
    last_binned_bin = 0;
    last_event_cycle = 0;
    enable_shadow = 0;
    hold_valid = 1'b0;
    hold_ready = 1'b0;
    hold_data = '0;
    probes_active = 1'b0;
    probes_running = 1'b0;
    workload_go = 1'b0;
    window_open = 1'b0;
    window_start_cycle = 0;
    window_end_cycle = 0;
    for (int c = 0; c < CASSETTES; c++) begin
      window_count[c] = 0;
    end
    axi_last_ar_cycle = 0;
    axi_last_r_cycle = 0;
    ports_stopped_cycle = 0;
  endtask

  // Start with the core reset released and assert it after four cycles, when
  // its synchronized copy is high. The registers behind clock gates see no
  // clock edge in reset, so only that falling edge resets them in a simulation
  // from a random start state.
  task automatic apply_initial_reset();
    repeat (4) @(posedge core_clk);
    @(negedge core_clk);
    rst_n = 1'b0;
    repeat (20) @(posedge core_clk);
    if (tck_running) begin
      @(negedge jtag_tck);
    end
    jtag_trst_n = 1'b1;
    tap_idle = 1'b0;
    @(negedge core_clk);
    rst_n = 1'b1;
    reset_release_cycle = cycle;
    wait_axi_edges(1, "after the core reset");
    @(negedge axi_clk);
    axi_rst_n = 1'b1;
    wait_axi_edges(4, "after the AXI reset");
  endtask

  // count every axi_clk edge
  int axi_edges_total = 0;

  always @(posedge axi_clk) begin
    axi_edges_total++;
  end

  // wait for axi_clk edges with a limit, because the clock comes from the design
  task automatic wait_axi_edges(input int count, input string where);
    int seen;
    int first;
    longint unsigned limit;
    first = axi_edges_total;
    seen = 0;
    limit = cycle + 40 * count + 40;
    while (seen < count && cycle <= limit) begin
      @(posedge core_clk);
      seen = axi_edges_total - first;
    end
    if (seen < count) begin
      fail($sformatf("axi_clk does not run %s (value %b)", where, axi_clk));
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  task automatic reset_counts();
    for (int c = 0; c < CASSETTES; c++) begin
      accepted_words[c] = 0;
      accepted_hit_words[c] = 0;
      hits_uncertain[c] = 0;
    end
    events_total = 0;
    unbinned_total = 0;
    have_last_start = 1'b0;
  endtask

  task automatic load_case();
    string folder;
    logic [79:0] event_lines [EVENT_DEPTH];
    int place;
    folder = $sformatf("tests/cases/%s", test_name);
    for (int i = 0; i < SCRIPT_DEPTH; i++) begin
      script_memory[i] = '0;
    end
    for (int i = 0; i < EVENT_DEPTH; i++) begin
      event_lines[i] = '0;
      consumed[i] = 1'b0;
    end
    $readmemh({folder, "/script.hex"}, script_memory);
    $readmemh({folder, "/events.hex"}, event_lines);
    expected_count = 0;
    split_low.delete();
    split_high.delete();
    split_waiting.delete();
    split_joined = 0;
    split_apart = 0;
    // The two halves of a pair follow it in the file, low side first, and are not expected on their own.
    place = 0;
    for (int i = 0; i < EVENT_DEPTH; i++) begin
      if (event_lines[i][68] && place > 0 && expected_flags[place - 1][3]) begin
        if (split_low.exists(place - 1)) begin
          split_high[place - 1] = event_lines[i][63:0];
        end else begin
          split_low[place - 1] = event_lines[i][63:0];
        end
        continue;
      end
      expected_word[place] = event_lines[i][63:0];
      expected_flags[place] = event_lines[i][79:64];
      if (event_lines[i][63:61] != 3'd0) begin
        expected_count = place + 1;
      end
      place++;
    end
    streams_loaded = 1'b1;
    wait (streams_ready == {CASSETTES{1'b1}});
    progress($sformatf("case loaded from %s: %0d expected events", folder, expected_count));
  endtask

  task automatic finish_case();
    if (score_mode == SCORE_EXACT) begin
      for (int i = 0; i < expected_count; i++) begin
        if (!consumed[i]) begin
          fail($sformatf("expected event %0d never arrived: %h", i, expected_word[i]));
          break;
        end
      end
    end
    if (split_low.size() > 0) begin
      progress($sformatf("linked pairs next to a disabled cassette: %0d left as one event, %0d as two",
                         split_joined, split_apart));
    end
    foreach (split_waiting[i]) begin
      fail({"second event of a linked pair never arrived: ", describe_event(split_waiting[i])});
    end
  endtask

endmodule
