// Memory BIST from the test access port, judged at the ports alone
//
// The interface (section Memory BIST) makes ten accesses to each of the 512 words of an SRAM port,
// one a cycle, and tests the two ports of a histogram memory one after the other, so a run lasts at
// least 10,240 cycles. This bench starts the test from the TAP with no traffic, polls MBIST_STATUS,
// and requires done within the time-out, no failure, at least that length, every hit port stopped
// while it runs and open again after it. It reaches nothing inside the design, so it serves as an
// extra bench of sign-off at both levels and for both revisions.
`timescale 1ns/1ps

module evr_bist_ports_tb;

  localparam realtime CORE_PERIOD = 7.6;
  localparam realtime TCK_HALF_PERIOD = 50.0;
  localparam int RESET_CYCLES = 16;
  // The histogram clear after reset takes 512 cycles
  localparam int SETTLE_CYCLES = 800;
  // March C- over 512 words and both ports of a histogram memory
  localparam int MINIMUM_RUN_CYCLES = 10240;
  localparam int TIMEOUT_CYCLES = 40000;
  localparam int POLL_CYCLES = 200;

  localparam logic [3:0] IR_MBIST_START = 4'h8;
  localparam logic [3:0] IR_MBIST_STATUS = 4'h9;

  logic core_clk = 1'b0;
  logic jtag_tck = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic jtag_trst_n = 1'b0;
  logic jtag_tms = 1'b1;
  logic jtag_tdi = 1'b0;
  int errors = 0;
  longint core_cycles = 0;

  wire [7:0] hit_ready;
  wire [63:0] event_data;
  wire event_valid;
  wire axi_clk;
  wire s_axi_awready;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  wire jtag_tdo;
  wire [19:0] scan_out;

  // 131.6 MHz core clock, 10 MHz test clock
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(TCK_HALF_PERIOD) jtag_tck = ~jtag_tck;

  always @(posedge core_clk) begin
    core_cycles++;
  end

  // Design under test, with no traffic
  evr_top dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .hit0_data(64'd0), .hit0_valid(1'b0), .hit0_ready(hit_ready[0]),
    .hit1_data(64'd0), .hit1_valid(1'b0), .hit1_ready(hit_ready[1]),
    .hit2_data(64'd0), .hit2_valid(1'b0), .hit2_ready(hit_ready[2]),
    .hit3_data(64'd0), .hit3_valid(1'b0), .hit3_ready(hit_ready[3]),
    .hit4_data(64'd0), .hit4_valid(1'b0), .hit4_ready(hit_ready[4]),
    .hit5_data(64'd0), .hit5_valid(1'b0), .hit5_ready(hit_ready[5]),
    .hit6_data(64'd0), .hit6_valid(1'b0), .hit6_ready(hit_ready[6]),
    .hit7_data(64'd0), .hit7_valid(1'b0), .hit7_ready(hit_ready[7]),
    .event_data(event_data),
    .event_valid(event_valid),
    .event_ready(1'b1),
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
    .s_axi_awaddr(16'd0), .s_axi_awvalid(1'b0), .s_axi_awready(s_axi_awready),
    .s_axi_wdata(32'd0), .s_axi_wstrb(4'd0), .s_axi_wvalid(1'b0), .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp), .s_axi_bvalid(s_axi_bvalid), .s_axi_bready(1'b1),
    .s_axi_araddr(16'd0), .s_axi_arvalid(1'b0), .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata), .s_axi_rresp(s_axi_rresp), .s_axi_rvalid(s_axi_rvalid), .s_axi_rready(1'b1),
    .jtag_tck(jtag_tck),
    .jtag_tms(jtag_tms),
    .jtag_tdi(jtag_tdi),
    .jtag_tdo(jtag_tdo),
    .jtag_trst_n(jtag_trst_n),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(20'd0),
    .scan_out(scan_out)
  );

  task automatic fail(input string message);
    errors++;
    $display("BIST FAIL: %s", message);
  endtask

  // Drive on the falling test clock edge and sample on the rising one
  task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
    @(negedge jtag_tck);
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge jtag_tck);
    tdo = jtag_tdo;
  endtask

  // Each scan starts and ends in Run-Test/Idle
  task automatic tap_shift_ir(input logic [3:0] instruction);
    logic bit_out;
    logic [3:0] captured;
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    for (int index = 0; index < 4; index++) begin
      tap_step(index == 3, instruction[index], bit_out);
      captured[index] = bit_out;
    end
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    if (captured[1:0] !== 2'b01) begin
      fail($sformatf("the instruction register captured %b, where the low bits must be 01", captured));
    end
  endtask

  task automatic tap_shift_dr(input logic [31:0] data_in, input int length, output logic [31:0] data_out);
    logic bit_out;
    data_out = '0;
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    for (int index = 0; index < length; index++) begin
      tap_step(index == length - 1, data_in[index], bit_out);
      data_out[index] = bit_out;
    end
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
  endtask

  task automatic read_status(output logic [2:0] status);
    logic [31:0] value;
    tap_shift_dr(32'd0, 3, value);
    status = value[2:0];
  endtask

  initial begin
    logic [31:0] value;
    logic [2:0] status;
    logic ignored;
    longint start_cycle;
    longint done_cycle;
    longint last_running_cycle;
    int running_polls;
    logic [7:0] running_ready;
    longint running_ready_cycle;

    $timeformat(-9, 1, " ns", 0);

    // Reset from an unknown state with the clocks running
    repeat (RESET_CYCLES) @(negedge core_clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    @(negedge jtag_tck);
    jtag_trst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge core_clk);
    $display("bist: resets released, histogram clear done at %t", $realtime);

    // Leave Test-Logic-Reset once the release has passed its synchronizer
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);

    tap_shift_ir(IR_MBIST_STATUS);
    read_status(status);
    if (status !== 3'b000) begin
      fail($sformatf("MBIST_STATUS %b before the start, where 000 is expected", status));
    end
    if (hit_ready !== 8'hFF) begin
      fail($sformatf("hit ports %b before the start, where every disabled port is ready", hit_ready));
    end

    // Start the test from the TAP
    tap_shift_ir(IR_MBIST_START);
    tap_shift_dr(32'd1, 1, value);
    start_cycle = core_cycles;
    $display("bist: MBIST_START at %t", $realtime);

    // Poll the status until the test ends
    tap_shift_ir(IR_MBIST_STATUS);
    running_polls = 0;
    done_cycle = -1;
    last_running_cycle = -1;
    running_ready = 8'h00;
    while (core_cycles - start_cycle < TIMEOUT_CYCLES) begin
      read_status(status);
      if ($isunknown(status)) begin
        fail($sformatf("MBIST_STATUS %b is unknown at %t", status, $realtime));
        break;
      end
      // The status reaches the TAP through synchronizers and a scan, about 100 core cycles after the
      // core, so the last poll that reads it running may see the ports ready again. Judge the ports
      // of a running poll once the next poll still reads the test running.
      if (status[0]) begin
        running_polls++;
        if (running_polls > 1 && running_ready !== 8'h00) begin
          fail($sformatf("hit ports %b, %0d cycles after the start while the test runs, where every port is stopped",
                         running_ready, running_ready_cycle));
        end
        running_ready = hit_ready;
        running_ready_cycle = core_cycles - start_cycle;
      end
      if (status[1]) begin
        done_cycle = core_cycles;
        break;
      end
      last_running_cycle = core_cycles;
      if (running_polls % 10 == 1) begin
        $display("bist: MBIST_STATUS %b, %0d cycles after the start", status, core_cycles - start_cycle);
      end
      repeat (POLL_CYCLES) @(negedge core_clk);
    end

    // Judge the result
    if (done_cycle < 0) begin
      fail($sformatf("no result within %0d cycles, last MBIST_STATUS %b", TIMEOUT_CYCLES, status));
    end else begin
      $display("bist: MBIST_STATUS %b, %0d cycles after the start, last seen running after %0d cycles",
               status, done_cycle - start_cycle, last_running_cycle - start_cycle);
      // Running, done and failed cross through separate synchronizers, so the capture that
      // first shows done may still show running. Judge the failed bit of that capture alone.
      if (status[2] !== 1'b0) begin
        fail($sformatf("bit 2 (failed) is %b in the capture that shows done, MBIST_STATUS %b", status[2], status));
      end
      if (running_polls == 0) begin
        fail("MBIST_STATUS never showed the test running");
      end
      if (done_cycle - start_cycle < MINIMUM_RUN_CYCLES) begin
        fail($sformatf("the test ended %0d cycles after the start, shorter than March C- over every memory",
                       done_cycle - start_cycle));
      end
      repeat (16) @(negedge core_clk);
      if (hit_ready !== 8'hFF) begin
        fail($sformatf("hit ports %b after the test, where every disabled port is ready again", hit_ready));
      end
    end

    if (errors == 0) begin
      $display("bist: March C- started from the TAP passed in %0d cycles", done_cycle - start_cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("bench failed");
    end
    $finish;
  end

endmodule
