// Clock gating testbench
`timescale 1ns/1ps

module evr_gating_tb;

  localparam int CASSETTES = 8;
  localparam int SCRIPT_DEPTH = 1024;
  localparam int EVENT_DEPTH = 256;
  localparam int SEND_LIMIT_CYCLES = 1000;
  localparam int AXI_LIMIT_CYCLES = 20000;
  localparam int CLEAR_WAIT_CYCLES = 600;
  localparam int SETTLE_CYCLES = 200;
  localparam longint RUN_LIMIT_CYCLES = 200000;

  // script operations
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_SEND = 8'h01;
  localparam logic [7:0] OP_WAIT_EVENTS = 8'h02;
  localparam logic [7:0] OP_WRITE = 8'h03;
  localparam logic [7:0] OP_CHECK = 8'h04;
  localparam logic [7:0] OP_POLL = 8'h05;
  localparam logic [7:0] OP_PHASE = 8'h06;

  localparam logic [15:0] ADDRESS_HIST_CLEAR = 16'h0020;

  real core_period_ns;
  string folder;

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
  string phase_name = "reset";

  task automatic fail(input string message);
    errors++;
    $display("ERROR (%s, cycle %0d): %s", phase_name, cycle, message);
  endtask

  task automatic progress(input string message);
    $display("gating, cycle %0d: %s", cycle, message);
  endtask

  // End the run at once where everything after would only repeat the failure.
  task automatic abort(input string message);
    fail(message);
    $display("BENCH FAIL: %0d errors", errors);
    $error("bench failed");
    $finish;
  endtask

  // run the core clock at the given period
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

  // stop a run that hangs
  always @(posedge core_clk) begin
    cycle = cycle + 1;
    if (cycle > RUN_LIMIT_CYCLES) begin
      abort("watchdog: run limit reached");
    end
  end

  // check every event against the model's sequence
  logic [63:0] expected_event [EVENT_DEPTH];
  int expected_total = 0;
  int received = 0;
  bit checking = 1'b0;

  function automatic string describe(input logic [63:0] word);
    string text;
    text = $sformatf("start %h, hits %0d", word[31:0], word[63:61]);
    if (word[45]) begin
      text = {text, $sformatf(", wire %0d", word[53:46])};
    end else begin
      text = {text, $sformatf(", no wire (cassette %0d)", word[53:51])};
    end
    if (word[60]) begin
      text = {text, $sformatf(", strip %0d", word[59:54])};
    end
    if (word[44]) begin
      text = {text, ", unbinned"};
    end else begin
      text = {text, $sformatf(", angle bin %0d, tof bin %0d", word[43:39], word[38:32])};
    end
    return text;
  endfunction

  always @(posedge core_clk) begin
    if (checking && $isunknown(event_valid)) begin
      fail("event_valid is unknown");
    end
    if (checking && event_valid === 1'b1 && event_ready === 1'b1) begin
      if (received >= EVENT_DEPTH || received >= expected_total) begin
        fail({"unexpected event: ", describe(event_data)});
      end else if (event_data !== expected_event[received]) begin
        fail($sformatf("event %0d: got %s, expected %s", received, describe(event_data),
                       describe(expected_event[received])));
      end
      received++;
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
        abort($sformatf("AXI write to %h not accepted", address));
      end
    end
    while (s_axi_bvalid !== 1'b1) begin
      @(posedge axi_clk);
      if (cycle > limit) begin
        abort($sformatf("AXI write to %h got no response", address));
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
        abort($sformatf("AXI read of %h: no address handshake", address));
      end
    end while (s_axi_arready !== 1'b1);
    @(negedge axi_clk);
    s_axi_arvalid = 1'b0;
    while (s_axi_rvalid !== 1'b1) begin
      @(posedge axi_clk);
      if (cycle > limit) begin
        abort($sformatf("AXI read of %h: no data", address));
      end
    end
    data = s_axi_rdata;
    if (s_axi_rresp !== 2'b00 || $isunknown(data)) begin
      fail($sformatf("AXI read of %h: response %b, data %h", address, s_axi_rresp, data));
    end
    @(negedge axi_clk);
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
        abort("histogram clear never ended");
      end
    end while (value[0] !== 1'b0);
  endtask

  // offer one word on a hit port until it is taken
  task automatic send_word(input int cassette, input logic [63:0] word);
    longint unsigned limit;
    limit = cycle + longint'(SEND_LIMIT_CYCLES);
    @(negedge core_clk);
    hit_data[cassette] = word;
    hit_valid[cassette] = 1'b1;
    do begin
      @(posedge core_clk);
      if (cycle > limit) begin
        abort($sformatf("cassette %0d did not take word %h", cassette, word));
      end
    end while (hit_ready[cassette] !== 1'b1);
    @(negedge core_clk);
    hit_valid[cassette] = 1'b0;
    hit_data[cassette] = '0;
  endtask

  // Wait until the events so far have arrived. The specification lets each of them leave
  // with no further word, so a run past the limit is a failure, not a slow pass.
  task automatic wait_events(input int total, input int limit_cycles);
    longint unsigned first;
    first = cycle;
    while (received < total) begin
      @(posedge core_clk);
      if (cycle > first + longint'(limit_cycles)) begin
        abort($sformatf("%0d of %0d events after %0d cycles; next expected: %s", received, total, limit_cycles,
                        describe(expected_event[received])));
      end
    end
  endtask

  task automatic check_register(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] value;
    axi_read(address, value);
    if (((value ^ expected) & mask) != 0) begin
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, value, expected, mask));
    end
  endtask

  // read a register until it shows a value
  task automatic poll_register(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] value;
    longint unsigned limit;
    limit = cycle + longint'(AXI_LIMIT_CYCLES);
    forever begin
      axi_read(address, value);
      if (((value ^ expected) & mask) == 0) begin
        return;
      end
      if (cycle > limit) begin
        abort($sformatf("register %h still reads %h, expected %h (mask %h)", address, value, expected, mask));
      end
      repeat (10) @(posedge core_clk);
    end
  endtask

  // run the case script
  logic [95:0] script [SCRIPT_DEPTH];

  task automatic run_script();
    int position;
    int sent;
    logic [7:0] operation;
    logic [23:0] argument;
    logic [63:0] data;
    position = 0;
    sent = 0;
    forever begin
      if (position >= SCRIPT_DEPTH) begin
        abort("script has no end");
      end
      {operation, argument, data} = script[position];
      position++;
      case (operation)
        OP_END: begin
          if (data[31:0] != 32'(expected_total)) begin
            fail($sformatf("script ends at %0d events, the event file holds %0d", data[31:0], expected_total));
          end
          return;
        end
        OP_SEND: begin
          send_word(int'(argument), data);
          sent++;
        end
        OP_WAIT_EVENTS: begin
          wait_events(int'(argument), int'(data[31:0]));
        end
        OP_WRITE: begin
          axi_write(argument[15:0], data[31:0]);
        end
        OP_CHECK: begin
          check_register(argument[15:0], data[31:0], data[63:32]);
        end
        OP_POLL: begin
          poll_register(argument[15:0], data[31:0], data[63:32]);
        end
        OP_PHASE: begin
          phase_name = string'(data);
          progress($sformatf("phase %0d (%s) after %0d words, %0d events", argument, phase_name, sent, received));
        end
        default: begin
          abort($sformatf("unknown script operation %h at line %0d", operation, position - 1));
        end
      endcase
    end
  endtask

  task automatic load_case();
    for (int i = 0; i < SCRIPT_DEPTH; i++) begin
      script[i] = {OP_END, 88'd0};
    end
    for (int i = 0; i < EVENT_DEPTH; i++) begin
      expected_event[i] = '0;
    end
    $readmemh({folder, "/script.hex"}, script);
    $readmemh({folder, "/events.hex"}, expected_event);
    expected_total = 0;
    for (int i = 0; i < EVENT_DEPTH; i++) begin
      if (expected_event[i][63:61] != 3'd0) begin
        expected_total = i + 1;
      end
    end
    if (expected_total == 0 || script[0][95:88] == OP_END) begin
      abort({"no case in ", folder});
    end
    progress($sformatf("case loaded from %s: %0d expected events", folder, expected_total));
  endtask

  initial begin
    if (!$value$plusargs("case=%s", folder)) begin
      folder = "tests/cases/gating";
    end
    @(posedge core_clk);
    progress($sformatf("start, core period %0.3f ns", core_period_ns));
    load_case();

    apply_resets();
    checking = 1'b1;
    wait_hist_clear();
    progress("resets released, histogram cleared");

    run_script();

    // nothing more may leave once the script is done
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    if (received != expected_total) begin
      fail($sformatf("%0d events arrived, %0d expected", received, expected_total));
    end

    if (errors == 0) begin
      progress($sformatf("done: %0d events checked", received));
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("bench failed");
    end
    $finish;
  end

endmodule
