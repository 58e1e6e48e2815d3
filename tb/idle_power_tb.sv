// Idle power testbench
`timescale 1ns/1ps
`include "evr_params.vh"

module evr_idle_tb;

  localparam int CASSETTES = 8;
  localparam int SETTLE_CYCLES = 1000;
  localparam int WINDOW_CYCLES = 10000;
  localparam int QUIET_CYCLES = 12000;
  localparam int CLEAR_WAIT_CYCLES = 600;
  localparam int AXI_LIMIT_CYCLES = 20000;
  localparam longint RUN_LIMIT_CYCLES = 40000;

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
  localparam logic [15:0] ADDRESS_HITS = 16'h0040;
  localparam logic [15:0] ADDRESS_EVENTS = 16'h00C0;
  localparam logic [15:0] ADDRESS_UNBINNED = 16'h00C4;
  localparam string COUNTER_NAMES [4] = '{"HITS", "DROP_SLOT", "DROP_STORE", "DROP_LATE"};

  // Configure as the workload run of evr_tb does, so that idle and busy power compare.
  localparam int SLOTS = `EVR_SLOTS;
  localparam logic [31:0] WINDOW_TICKS = 2 * SLOTS + 4;
  localparam logic [31:0] LONGEST_TICKS = 4 * SLOTS - 1;
  localparam logic [31:0] ANGLE_DIV = 8;
  localparam logic [31:0] TOF_DIV = 9;
  localparam logic [31:0] ALL_ENABLED = 32'hFF;

  // Every cassette enabled and in the time order, no BIST result
  localparam logic [31:0] STATUS_IDLE = {8'h00, ALL_ENABLED[7:0], ALL_ENABLED[7:0], 8'h00};

  real core_period_ns;
  string fault;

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

  task automatic fail(input string message);
    errors++;
    $display("ERROR (cycle %0d): %s", cycle, message);
  endtask

  task automatic progress(input string message);
    $display("idle_power, cycle %0d: %s", cycle, message);
  endtask

  // run the core clock at the given period
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 7.6;
    end
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  // clear the hit words
  initial begin
    for (int c = 0; c < CASSETTES; c++) begin
      hit_data[c] = '0;
    end
  end

  // stop a run that hangs
  always @(posedge core_clk) begin
    cycle = cycle + 1;
    if (cycle > RUN_LIMIT_CYCLES) begin
      fail("watchdog: run limit reached");
      $display("BENCH FAIL");
      $error("bench failed");
      $finish;
    end
  end

  // count axi_clk edges, which come from the design
  int axi_edges = 0;

  always @(posedge axi_clk) begin
    axi_edges++;
  end

  task automatic wait_axi_edges(input int count);
    int first;
    longint unsigned limit;
    first = axi_edges;
    limit = cycle + 4 * count + 40;
    while (axi_edges - first < count) begin
      @(posedge core_clk);
      if (cycle > limit) begin
        fail($sformatf("axi_clk does not run (value %b)", axi_clk));
        $display("BENCH FAIL");
        $error("bench failed");
        $finish;
      end
    end
  endtask

  // Release rst_n first and assert it on a falling edge, so that the registers behind the closed
  // cassette clock gates see their reset edge even in a netlist that starts from a random state.
  // jtag_tck stands still, so the TAP stays in Test-Logic-Reset once jtag_trst_n is released.
  task automatic apply_resets();
    repeat (4) @(posedge core_clk);
    @(negedge core_clk);
    rst_n = 1'b0;
    repeat (20) @(posedge core_clk);
    jtag_trst_n = 1'b1;
    @(negedge core_clk);
    rst_n = 1'b1;
    wait_axi_edges(1);
    @(negedge axi_clk);
    axi_rst_n = 1'b1;
    wait_axi_edges(4);
  endtask

  // write one register and wait for its response
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data);
    bit address_done;
    bit data_done;
    longint unsigned limit;
    limit = cycle + longint'(AXI_LIMIT_CYCLES);
    @(negedge axi_clk);
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    while (!(address_done && data_done)) begin
      @(posedge axi_clk);
      address_done |= s_axi_awvalid && s_axi_awready === 1'b1;
      data_done |= s_axi_wvalid && s_axi_wready === 1'b1;
      @(negedge axi_clk);
      if (address_done) begin
        s_axi_awvalid = 1'b0;
      end
      if (data_done) begin
        s_axi_wvalid = 1'b0;
      end
      if (cycle > limit) begin
        fail($sformatf("AXI write to %h not accepted", address));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        return;
      end
    end
    while (s_axi_bvalid !== 1'b1) begin
      @(posedge axi_clk);
      if (cycle > limit) begin
        fail($sformatf("AXI write to %h got no response", address));
        return;
      end
    end
    if (s_axi_bresp !== 2'b00) begin
      fail($sformatf("AXI write to %h: response %b", address, s_axi_bresp));
    end
    @(negedge axi_clk);
  endtask

  // read one register
  task automatic axi_read(input logic [15:0] address, output logic [31:0] data);
    longint unsigned limit;
    limit = cycle + longint'(AXI_LIMIT_CYCLES);
    data = '0;
    @(negedge axi_clk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    do begin
      @(posedge axi_clk);
      if (cycle > limit) begin
        fail($sformatf("AXI read of %h: no address handshake", address));
        s_axi_arvalid = 1'b0;
        return;
      end
    end while (s_axi_arready !== 1'b1);
    @(negedge axi_clk);
    s_axi_arvalid = 1'b0;
    while (s_axi_rvalid !== 1'b1) begin
      @(posedge axi_clk);
      if (cycle > limit) begin
        fail($sformatf("AXI read of %h: no data", address));
        return;
      end
    end
    data = s_axi_rdata;
    if (s_axi_rresp !== 2'b00 || $isunknown(data)) begin
      fail($sformatf("AXI read of %h: response %b, data %h", address, s_axi_rresp, data));
    end
    @(negedge axi_clk);
  endtask

  task automatic axi_read_check(input logic [15:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    axi_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s reads %h, expected %h", name, data, expected));
    end
  endtask

  // wait for the histogram clear that follows the core reset
  task automatic wait_hist_clear();
    logic [31:0] value;
    longint unsigned limit;
    repeat (CLEAR_WAIT_CYCLES) @(posedge core_clk);
    limit = cycle + longint'(AXI_LIMIT_CYCLES);
    do begin
      axi_read(ADDRESS_HIST_CLEAR, value);
      if (cycle > limit) begin
        fail("histogram clear never ended");
        return;
      end
    end while (value[0] !== 1'b0);
  endtask

  // watch the outputs while every input is quiet
  bit quiet = 1'b0;
  bit window = 1'b0;
  longint unsigned window_cycles = 0;

  always @(posedge core_clk) begin
    if (quiet) begin
      if (event_valid !== 1'b0) begin
        fail($sformatf("event in the idle stretch: valid %b, data %h", event_valid, event_data));
      end
      if (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0) begin
        fail($sformatf("AXI response in the idle stretch: bvalid %b, rvalid %b", s_axi_bvalid, s_axi_rvalid));
      end
      if (hit_ready !== '1) begin
        fail($sformatf("hit ports not ready in the idle stretch: %b", hit_ready));
      end
    end
    if (window) begin
      window_cycles++;
    end
  end

  // offer one word on a hit port until it is taken
  task automatic send_word(input int cassette, input logic [63:0] word);
    @(negedge core_clk);
    hit_data[cassette] = word;
    hit_valid[cassette] = 1'b1;
    do begin
      @(posedge core_clk);
    end while (hit_ready[cassette] !== 1'b1);
    @(negedge core_clk);
    hit_valid[cassette] = 1'b0;
    hit_data[cassette] = '0;
  endtask

  // Send a neutron hit on cassette 3 and a time marker on every cassette 1024 ticks later, so that
  // the cluster closes and every cassette's horizon passes it.
  task automatic inject_hit();
    logic [63:0] hit;
    logic [63:0] marker;
    hit = {24'd0, 2'd0, 1'b0, 5'd7, 32'h0A00_0000};
    marker = {24'd0, 2'd2, 6'd0, 32'h0A00_0400};
    progress("fault: a hit on cassette 3, then a time marker on every cassette");
    send_word(3, hit);
    for (int c = 0; c < CASSETTES; c++) begin
      fork
        automatic int cassette = c;
        send_word(cassette, marker);
      join_none
    end
    wait fork;
  endtask

  // Read ID in mid-window, so that a response appears.
  task automatic inject_read();
    logic [31:0] value;
    progress("fault: an AXI read of ID");
    axi_read(ADDRESS_ID, value);
  endtask

  // wait until mid-window and apply the fault that +fault names
  task automatic inject_fault();
    repeat (WINDOW_CYCLES / 2) @(posedge core_clk);
    case (fault)
      "hit": inject_hit();
      "read": inject_read();
      default: fail($sformatf("unknown fault '%s'", fault));
    endcase
  endtask

  // hold every input quiet for QUIET_CYCLES and mark the window inside
  task automatic hold_quiet();
    quiet = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    window = 1'b1;
    $display("FIGURE idle_start_ns %0.3f", $realtime);
    progress("idle window starts");
    if (fault != "") begin
      fork
        inject_fault();
      join_none
    end
    repeat (WINDOW_CYCLES) @(posedge core_clk);
    window = 1'b0;
    $display("FIGURE idle_end_ns %0.3f", $realtime);
    progress($sformatf("idle window ends after %0d cycles", window_cycles));
    repeat (QUIET_CYCLES - SETTLE_CYCLES - WINDOW_CYCLES) @(posedge core_clk);
    quiet = 1'b0;
  endtask

  // check that nothing was taken, sent or dropped
  task automatic check_counters();
    axi_read_check(ADDRESS_STATUS, STATUS_IDLE, "STATUS");
    axi_read_check(ADDRESS_EVENTS, 0, "EVENTS");
    axi_read_check(ADDRESS_UNBINNED, 0, "UNBINNED");
    for (int c = 0; c < CASSETTES; c++) begin
      foreach (COUNTER_NAMES[k]) begin
        axi_read_check(ADDRESS_HITS + 16'(16 * c + 4 * k), 0, $sformatf("%s of cassette %0d", COUNTER_NAMES[k], c));
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("fault=%s", fault)) begin
      fault = "";
    end
    @(posedge core_clk);
    progress($sformatf("start, core period %0.3f ns", core_period_ns));

    apply_resets();
    progress("resets released");
    wait_hist_clear();
    progress("histogram cleared");

    // configure and enable every cassette
    axi_write(ADDRESS_WINDOW, WINDOW_TICKS);
    axi_write(ADDRESS_LONGEST, LONGEST_TICKS);
    axi_write(ADDRESS_ANGLE_DIV, ANGLE_DIV);
    axi_write(ADDRESS_ANGLE_MU, (1 << 16) / ANGLE_DIV);
    axi_write(ADDRESS_TOF_DIV, TOF_DIV);
    axi_write(ADDRESS_TOF_MU, (1 << 24) / TOF_DIV);
    axi_write(ADDRESS_ENABLE, ALL_ENABLED);
    axi_read_check(ADDRESS_ENABLE, ALL_ENABLED, "ENABLE");
    progress($sformatf("configured: WINDOW %0d, LONGEST %0d, ANGLE_DIV %0d, TOF_DIV %0d, ENABLE %h",
                       WINDOW_TICKS, LONGEST_TICKS, ANGLE_DIV, TOF_DIV, ALL_ENABLED));

    hold_quiet();
    progress("idle stretch ends");
    check_counters();

    if (errors == 0 && window_cycles >= longint'(WINDOW_CYCLES)) begin
      progress("done");
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, window of %0d cycles", errors, window_cycles);
      $error("bench failed");
    end
    $finish;
  end

endmodule
