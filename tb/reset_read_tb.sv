// Reads across a core reset
`timescale 1ns/1ps

module evr_reset_read_tb;

  localparam int CASSETTES = 8;
  localparam longint RUN_LIMIT_CYCLES = 100000;
  localparam int SEND_LIMIT_CYCLES = 1000;
  localparam int RESET_CYCLES = 6;
  localparam int ASSERT_STEP = 40;
  localparam int LEAST_RESET_ANSWERS = 19;
  localparam int IDLE_RESET_CYCLES = 16;
  localparam logic [31:0] STATUS_ALL_JOINED = 32'h00FF_FF00;
  localparam logic [31:0] MARKER_BASE = 32'h0200_0000;

  // registers
  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_ENABLE = 16'h0004;
  localparam logic [15:0] ADDRESS_HIST_CLEAR = 16'h0020;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0024;
  localparam logic [15:0] ADDRESS_BIN = 16'h4000;

  real core_period_ns;

  logic core_clk = 1'b0;
  logic rst_n = 1'b1;
  logic axi_rst_n = 1'b0;
  logic jtag_tck = 1'b0;
  logic jtag_trst_n = 1'b0;
  logic jtag_tms = 1'b1;
  logic jtag_tdi = 1'b0;
  wire jtag_tdo;

  logic [63:0] hit_data [CASSETTES];
  logic [CASSETTES-1:0] hit_valid = '0;
  wire [CASSETTES-1:0] hit_ready;

  wire [63:0] event_data;
  wire event_valid;
  logic event_ready = 1'b1;

  wire axi_clk;
  logic [15:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  logic s_axi_bready = 1'b1;
  logic [15:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  logic s_axi_rready = 1'b1;

  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [19:0] scan_in = '0;
  wire [19:0] scan_out;

  evr_top dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .hit0_data(hit_data[0]), .hit0_valid(hit_valid[0]), .hit0_ready(hit_ready[0]),
    .hit1_data(hit_data[1]), .hit1_valid(hit_valid[1]), .hit1_ready(hit_ready[1]),
    .hit2_data(hit_data[2]), .hit2_valid(hit_valid[2]), .hit2_ready(hit_ready[2]),
    .hit3_data(hit_data[3]), .hit3_valid(hit_valid[3]), .hit3_ready(hit_ready[3]),
    .hit4_data(hit_data[4]), .hit4_valid(hit_valid[4]), .hit4_ready(hit_ready[4]),
    .hit5_data(hit_data[5]), .hit5_valid(hit_valid[5]), .hit5_ready(hit_ready[5]),
    .hit6_data(hit_data[6]), .hit6_valid(hit_valid[6]), .hit6_ready(hit_ready[6]),
    .hit7_data(hit_data[7]), .hit7_valid(hit_valid[7]), .hit7_ready(hit_ready[7]),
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

  int errors = 0;
  longint unsigned cycle = 0;
  bit checks_armed = 1'b0;
  bit trace_events = 1'b0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR (reset_read, cycle %0d): %s", cycle, message);
  endtask

  task automatic progress(input string message);
    $display("reset_read, cycle %0d: %s", cycle, message);
  endtask

  task automatic abort(input string message);
    fail(message);
    $display("BENCH FAIL: %0d errors", errors);
    $error("bench failed");
    $finish;
  endtask

  // run the core clock
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 7.6;
    end
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    for (int c = 0; c < CASSETTES; c++) begin
      hit_data[c] = '0;
    end
  end

  // count cycles and stop a run that hangs
  always @(posedge core_clk) begin
    cycle = cycle + 1;
    if (cycle > RUN_LIMIT_CYCLES) begin
      abort("watchdog: run limit reached");
    end
  end

  // Markers make no event, so none may leave.
  always @(posedge core_clk) begin
    if (checks_armed && $isunknown(event_valid)) begin
      fail("event_valid is unknown");
    end
    if (checks_armed && event_valid === 1'b1 && event_ready === 1'b1) begin
      fail($sformatf("unexpected event %h", event_data));
    end
  end

  // Histogram state for the AXI master. No event is sent, so every bin reads 0, during a
  // clear too.
  bit clear_active = 1'b0;
  bit hist_read_in_flight = 1'b0;
  longint unsigned hist_read_ar_cycle = 0;
  longint unsigned reset_release_cycle = 0;

  task automatic shadow_clear_start();
    clear_active = 1'b1;
  endtask

  task automatic shadow_clear_end();
    clear_active = 1'b0;
  endtask

  task automatic shadow_check(input int bin, input logic [31:0] value, input longint unsigned ar_cycle,
                              input longint unsigned r_cycle);
    if (value !== 32'd0) begin
      fail($sformatf("bin %0d read %h, expected 0 (address handshake cycle %0d, data cycle %0d)",
                     bin, value, ar_cycle, r_cycle));
    end
  endtask

  `include "evr_tb_axi.svh"

  // count axi_clk edges, which come from the design
  int axi_edges = 0;

  always @(posedge axi_clk) begin
    axi_edges++;
  end

  task automatic wait_axi_edges(input int count);
    int first;
    longint unsigned limit;
    first = axi_edges;
    limit = cycle + 40 * count + 40;
    while (axi_edges - first < count) begin
      @(posedge core_clk);
      if (cycle > limit) begin
        abort($sformatf("axi_clk does not run (value %b)", axi_clk));
      end
    end
  endtask

  // Release rst_n first and assert it on a falling edge, so that the registers behind the closed
  // cassette clock gates see their reset edge.
  task automatic apply_resets();
    repeat (4) @(posedge core_clk);
    @(negedge core_clk);
    rst_n = 1'b0;
    repeat (20) @(posedge core_clk);
    jtag_trst_n = 1'b1;
    @(negedge core_clk);
    rst_n = 1'b1;
    reset_release_cycle = cycle;
    wait_axi_edges(1);
    @(negedge axi_clk);
    axi_rst_n = 1'b1;
    wait_axi_edges(4);
  endtask

  // Port closing after a core reset (Interface, section Resets): an address handshake can happen
  // at the first two axi_clk edges after rst_n falls, and from the third edge until the core is out
  // of reset both address ready outputs are low. The value seen at a falling edge of axi_clk is the
  // one that the next rising edge samples.
  int edges_in_core_reset = 0;
  int closed_samples = 0;
  int idle_closed_samples = 0;
  bit axi_idle_reset = 1'b0;

  always @(posedge axi_clk) begin
    if (rst_n === 1'b0) begin
      edges_in_core_reset++;
    end
  end

  always @(negedge rst_n) begin
    edges_in_core_reset = 0;
  end

  always @(negedge axi_clk) begin
    if (rst_n === 1'b0 && axi_rst_n === 1'b1 && edges_in_core_reset >= 2) begin
      closed_samples++;
      if (axi_idle_reset) begin
        idle_closed_samples++;
      end
      if (s_axi_arready !== 1'b0 || s_axi_awready !== 1'b0) begin
        fail($sformatf("address ready (AR %b, AW %b) after %0d axi_clk edges of a core reset, low from the third",
                       s_axi_arready, s_axi_awready, edges_in_core_reset));
      end
    end
  end

  // Hold the core in reset with the AXI slave idle, then read ID once the core is out of reset
  task automatic idle_core_reset(input int core_cycles);
    logic [31:0] id_value;
    logic [31:0] value;
    axi_read(ADDRESS_ID, id_value);
    axi_lock();
    @(negedge core_clk);
    axi_idle_reset = 1'b1;
    rst_n = 1'b0;
    shadow_clear_start();
    progress($sformatf("core reset of %0d cycles with the AXI slave idle", core_cycles));
    repeat (core_cycles) @(negedge core_clk);
    rst_n = 1'b1;
    reset_release_cycle = cycle;
    axi_idle_reset = 1'b0;
    axi_unlock();
    axi_read(ADDRESS_ID, value);
    if (value !== id_value) begin
      fail($sformatf("ID read %h after a core reset with the AXI slave idle, expected %h", value, id_value));
    end
  endtask

  // send a marker on every hit port
  task automatic send_markers(input logic [31:0] time_value);
    logic [CASSETTES-1:0] waiting;
    longint unsigned limit;
    limit = cycle + longint'(SEND_LIMIT_CYCLES);
    @(negedge core_clk);
    for (int c = 0; c < CASSETTES; c++) begin
      hit_data[c] = {24'd0, 2'd2, 6'd0, time_value};
    end
    waiting = '1;
    hit_valid = waiting;
    while (waiting != '0) begin
      @(posedge core_clk);
      for (int c = 0; c < CASSETTES; c++) begin
        if (hit_valid[c] && hit_ready[c] === 1'b1) begin
          waiting[c] = 1'b0;
        end
      end
      @(negedge core_clk);
      hit_valid = waiting;
      if (cycle > limit) begin
        abort($sformatf("cassettes %b did not take the marker at %h", waiting, time_value));
      end
    end
  endtask

  // reads, each with the cycles from the assertion of rst_n to ARVALID
  typedef struct {
    logic [15:0] address;
    int lead;
    bit high_half;
    bit clear_first;
  } reset_read_t;

  reset_read_t reads [$];

  // The first is an ID read whose address the slave takes at the second axi_clk edge after the
  // assertion. A bin read after a clear started waits for it.
  task automatic plan_reads();
    reads.push_back('{ADDRESS_ID, 1, 1'b0, 1'b0});
    for (int high = 0; high < 2; high++) begin
      for (int lead = -3; lead <= 4; lead++) begin
        if (lead != 1 || high != 0) begin
          reads.push_back('{ADDRESS_ID, lead, 1'(high), 1'b0});
        end
      end
    end
    reads.push_back('{ADDRESS_ENABLE, 2, 1'b0, 1'b0});
    reads.push_back('{ADDRESS_ENABLE, 0, 1'b1, 1'b0});
    reads.push_back('{ADDRESS_ENABLE, 3, 1'b1, 1'b0});
    reads.push_back('{ADDRESS_BIN + 16'd8, -20, 1'b0, 1'b1});
    reads.push_back('{ADDRESS_BIN + 16'd8, -13, 1'b1, 1'b1});
    reads.push_back('{ADDRESS_BIN + 16'd8, -4, 1'b0, 1'b1});
    reads.push_back('{ADDRESS_BIN + 16'd8, -1, 1'b0, 1'b0});
    reads.push_back('{ADDRESS_BIN + 16'd8, -2, 1'b1, 1'b0});
    reads.push_back('{ADDRESS_BIN + 16'd8, 0, 1'b1, 1'b0});
  endtask

  int reset_answers = 0;

  // read an address across a core reset, with the data of STATUS left in the slave
  task automatic read_in_core_reset(input reset_read_t read);
    logic [31:0] value_before;
    logic [31:0] stale;
    logic [31:0] data;
    logic [31:0] value_after;
    logic [1:0] response;
    int assert_step;
    bit bin_read;
    bit by_reset;
    bit got_data;
    string half;
    string answer;
    longint unsigned assert_cycle;
    longint unsigned ar_cycle;
    longint unsigned r_cycle;
    assert_step = ASSERT_STEP + int'(read.high_half);
    bin_read = read.address >= ADDRESS_BIN;

    // read the value before the reset, then leave the data of STATUS in the slave
    value_before = '0;
    if (!bin_read) begin
      axi_read(read.address, value_before);
    end
    axi_read(ADDRESS_STATUS, stale);
    if (read.clear_first) begin
      axi_write(ADDRESS_HIST_CLEAR, 32'h1, 4'hF);
    end
    half = "low";
    if (read.high_half) begin
      half = "high";
    end
    progress($sformatf("read of %h with ARVALID %0d cycles after rst_n falls in the %s half of axi_clk",
                       read.address, read.lead, half));

    // Count steps from a falling edge of core_clk in the low half of axi_clk, so that the
    // assertion and ARVALID keep their phase to axi_clk.
    axi_lock();
    @(negedge axi_clk);
    @(negedge core_clk);
    got_data = 1'b0;
    assert_cycle = 0;
    ar_cycle = 0;
    r_cycle = 0;
    data = '0;
    response = '0;
    fork
      begin
        for (int step_number = 0; step_number < assert_step + RESET_CYCLES; step_number++) begin
          if (step_number == assert_step) begin
            rst_n = 1'b0;
            shadow_clear_start();
            assert_cycle = cycle;
            progress("core reset");
          end
          @(negedge core_clk);
        end
        rst_n = 1'b1;
        reset_release_cycle = cycle;
      end
      begin
        longint unsigned limit;
        repeat (assert_step + read.lead) @(negedge core_clk);
        s_axi_araddr = read.address;
        s_axi_arvalid = 1'b1;
        limit = cycle + 20000;
        while (s_axi_arvalid) begin
          @(posedge axi_clk);
          if (s_axi_arready === 1'b1) begin
            ar_cycle = cycle;
            @(negedge axi_clk);
            s_axi_arvalid = 1'b0;
          end else if (cycle > limit) begin
            fail($sformatf("read of %h across a core reset: no address handshake", read.address));
            s_axi_arvalid = 1'b0;
          end
        end
        while (ar_cycle != 0 && !got_data && cycle <= limit) begin
          @(posedge axi_clk);
          if (s_axi_rvalid === 1'b1) begin
            got_data = 1'b1;
            r_cycle = cycle;
            data = s_axi_rdata;
            response = s_axi_rresp;
            @(negedge axi_clk);
          end
        end
      end
    join
    axi_unlock();

    // An address taken at the edge before the assertion reaches the core in reset, and so does
    // every later one before the release. A bin read waiting for a clear is answered by it too.
    by_reset = (ar_cycle >= assert_cycle && ar_cycle < reset_release_cycle) ||
               (read.clear_first && ar_cycle < assert_cycle && r_cycle > assert_cycle);
    if (by_reset) begin
      reset_answers++;
    end
    answer = by_reset ? ", answered by the reset" : "";
    progress($sformatf("read of %h: address taken %0d and data %0d cycles after rst_n fell%s: %h",
                       read.address, longint'(ar_cycle - assert_cycle), longint'(r_cycle - assert_cycle), answer,
                       data));

    // check the data against the values before and after
    if (!got_data) begin
      fail($sformatf("read of %h across a core reset: no data", read.address));
      return;
    end
    if (response !== 2'b00) begin
      fail($sformatf("read of %h across a core reset: response %b", read.address, response));
    end
    if (bin_read) begin
      shadow_check(int'(read.address[13:2]), data, ar_cycle, r_cycle);
      if (stale == 32'd0) begin
        fail("STATUS reads 0 like the bin, so a stale answer would pass");
      end
    end else begin
      axi_read(read.address, value_after);
      if (data !== value_before && data !== value_after) begin
        fail($sformatf("read of %h across a core reset returned %h, neither %h before nor %h after",
                       read.address, data, value_before, value_after));
      end
      if (stale === value_before || stale === value_after) begin
        fail($sformatf("STATUS reads %h like %h, so a stale answer would pass", stale, read.address));
      end
    end
  endtask

  initial begin
    @(posedge core_clk);
    progress($sformatf("start, core period %0.3f ns", core_period_ns));
    plan_reads();
    apply_resets();
    checks_armed = 1'b1;

    foreach (reads[index]) begin
      // bring every cassette into the time order, so that STATUS reads 0x00FF_FF00
      wait_hist_clear();
      axi_write(ADDRESS_ENABLE, 32'hFF, 4'hF);
      send_markers(MARKER_BASE + 32'(1000 * index));
      axi_poll(ADDRESS_STATUS, STATUS_ALL_JOINED, '1);

      read_in_core_reset(reads[index]);
    end

    // A core reset with nothing in flight, in which only the port-closing rule keeps the address
    // ready outputs low
    idle_core_reset(IDLE_RESET_CYCLES);
    progress($sformatf("%0d samples of closed address ports in core resets, %0d with the AXI slave idle",
                       closed_samples, idle_closed_samples));
    if (idle_closed_samples < IDLE_RESET_CYCLES / 2 - 3) begin
      fail($sformatf("only %0d samples of closed address ports with the AXI slave idle", idle_closed_samples));
    end

    // Every address taken from the last core_clk edge before the assertion until the release is
    // answered by the reset, and so is every bin read that waits for the clear.
    progress($sformatf("%0d of %0d reads answered by the core reset", reset_answers, reads.size()));
    if (reset_answers < LEAST_RESET_ANSWERS) begin
      fail($sformatf("only %0d reads were answered by the core reset, at least %0d expected", reset_answers,
                     LEAST_RESET_ANSWERS));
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

endmodule
