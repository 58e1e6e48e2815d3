// Reset from an unknown state on a final netlist
`timescale 1ns/1ps

module reset_check_tb;

  localparam realtime CORE_HALF_PERIOD = 3.8;
  localparam realtime TCK_HALF_PERIOD = 50.0;
  localparam int RESET_CYCLES = 16;
  // Run past the histogram clear that follows the core reset
  localparam int RUN_CYCLES = 800;

  logic core_clk = 1'b0;
  logic jtag_tck = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic jtag_trst_n = 1'b0;
  bit in_reset = 1'b1;
  int errors = 0;
  int unknown_registers = 0;
  int checked_registers = 0;

  // 131.6 MHz core clock, 10 MHz test clock
  always #(CORE_HALF_PERIOD) core_clk = ~core_clk;
  always #(TCK_HALF_PERIOD) jtag_tck = ~jtag_tck;

`ifdef TOP_LEVEL
  localparam int CONTROLS = 15;
  localparam string CONTROL_NAMES[CONTROLS] = '{
    "hit0_ready", "hit1_ready", "hit2_ready", "hit3_ready", "hit4_ready", "hit5_ready", "hit6_ready",
    "hit7_ready", "event_valid", "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_arready",
    "s_axi_rvalid", "jtag_tdo"};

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

  // Design under test, idle at every port, with no sink or master ready, so that a flag without reset holds its unknown value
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
    .event_ready(1'b0),
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
    .s_axi_awaddr(16'd0), .s_axi_awvalid(1'b0), .s_axi_awready(s_axi_awready),
    .s_axi_wdata(32'd0), .s_axi_wstrb(4'd0), .s_axi_wvalid(1'b0), .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp), .s_axi_bvalid(s_axi_bvalid), .s_axi_bready(1'b0),
    .s_axi_araddr(16'd0), .s_axi_arvalid(1'b0), .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata), .s_axi_rresp(s_axi_rresp), .s_axi_rvalid(s_axi_rvalid), .s_axi_rready(1'b0),
    .jtag_tck(jtag_tck),
    .jtag_tms(1'b1),
    .jtag_tdi(1'b0),
    .jtag_tdo(jtag_tdo),
    .jtag_trst_n(jtag_trst_n),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(20'd0),
    .scan_out(scan_out)
  );

  wire [CONTROLS-1:0] controls = {jtag_tdo, s_axi_rvalid, s_axi_arready, s_axi_bvalid, s_axi_wready,
                                  s_axi_awready, event_valid, hit_ready};
`else
  localparam int CONTROLS = 24;
  localparam string CONTROL_NAMES[CONTROLS] = '{
    "hit0_ready", "hit1_ready", "ev0_valid", "ev1_valid", "horizon0_valid", "horizon0_inf",
    "horizon1_valid", "horizon1_inf", "idle[0]", "idle[1]", "bist_done", "bist_fail",
    "lo_offer_out_valid", "lo_reply_out_valid", "lo_open_out_valid", "lo_time_out_valid",
    "lo_time_out_inf", "hi_offer_out_valid", "hi_reply_out_valid", "hi_open_out_valid",
    "hi_time_out_valid", "hi_time_out_inf", "count0", "count1"};

  logic phase = 1'b0;
  logic [1:0] cfg_enable = 2'b00;
  wire [1:0] hit_ready;
  wire [1:0] ev_valid;
  wire [1:0] horizon_valid;
  wire [1:0] horizon_inf;
  wire [1:0] idle;
  wire bist_done;
  wire bist_fail;
  wire [4:0] lo_valid;
  wire [4:0] hi_valid;
  wire [3:0] count0;
  wire [3:0] count1;
  wire [3:0] scan_out;

  // Offer phase as the top drives it
  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // Design under test, with no traffic and idle neighbours
  evr_partition dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(4'd0),
    .scan_out(scan_out),
    .partition_id(2'd1),
    .phase(phase),
    .hit0_data(64'd0), .hit0_valid(1'b0), .hit0_ready(hit_ready[0]),
    .hit1_data(64'd0), .hit1_valid(1'b0), .hit1_ready(hit_ready[1]),
    .cfg_enable(cfg_enable),
    .cfg_window(6'd8),
    .cfg_longest(6'd32),
    .join_time(32'd0),
    .join_valid(1'b0),
    .stop(1'b0),
    .idle(idle),
    .bist_run(1'b0),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .ev0_valid(ev_valid[0]), .ev0_ready(1'b0), .ev0_data(),
    .ev1_valid(ev_valid[1]), .ev1_ready(1'b0), .ev1_data(),
    .horizon0(), .horizon0_valid(horizon_valid[0]), .horizon0_inf(horizon_inf[0]),
    .horizon1(), .horizon1_valid(horizon_valid[1]), .horizon1_inf(horizon_inf[1]),
    .count0(count0),
    .count1(count1),
    .lo_offer_out_valid(lo_valid[0]), .lo_offer_out(),
    .lo_offer_in_valid(1'b0), .lo_offer_in(77'd0),
    .lo_reply_out_valid(lo_valid[1]), .lo_reply_out(),
    .lo_reply_in_valid(1'b0), .lo_reply_in(6'd0),
    .lo_open_out_valid(lo_valid[2]), .lo_open_out(),
    .lo_open_in_valid(1'b0), .lo_open_in(32'd0),
    .lo_time_out(), .lo_time_out_valid(lo_valid[3]), .lo_time_out_inf(lo_valid[4]),
    .lo_time_in(32'd0), .lo_time_in_valid(1'b1), .lo_time_in_inf(1'b1),
    .hi_offer_out_valid(hi_valid[0]), .hi_offer_out(),
    .hi_offer_in_valid(1'b0), .hi_offer_in(77'd0),
    .hi_reply_out_valid(hi_valid[1]), .hi_reply_out(),
    .hi_reply_in_valid(1'b0), .hi_reply_in(6'd0),
    .hi_open_out_valid(hi_valid[2]), .hi_open_out(),
    .hi_open_in_valid(1'b0), .hi_open_in(32'd0),
    .hi_time_out(), .hi_time_out_valid(hi_valid[3]), .hi_time_out_inf(hi_valid[4]),
    .hi_time_in(32'd0), .hi_time_in_valid(1'b1), .hi_time_in_inf(1'b1)
  );

  wire [CONTROLS-1:0] controls = {^count1, ^count0, hi_valid, lo_valid, bist_fail, bist_done, idle,
                                  horizon_inf[1], horizon_valid[1], horizon_inf[0], horizon_valid[0],
                                  ev_valid, hit_ready};
`endif

  task automatic check_register(input string name, input logic value);
    checked_registers++;
    if ($isunknown(value)) begin
      unknown_registers++;
      if (unknown_registers <= 20) begin
        $display("RESET FAIL: register %s is unknown after reset", name);
      end
    end
  endtask

  task automatic check_registers();
`include "registers.svh"
  endtask

  // Watch the control outputs on every falling core clock edge from the second reset cycle on
  bit reported[CONTROLS];

  initial begin
    repeat (2) @(negedge core_clk);
    forever begin
      @(negedge core_clk);
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(controls[index]) && !reported[index]) begin
          reported[index] = 1'b1;
          errors++;
          $display("RESET FAIL: %s is unknown at %t, %s", CONTROL_NAMES[index], $realtime,
                   in_reset ? "before every reset is released" : "after the resets");
        end
      end
    end
  end

  initial begin
    $timeformat(-9, 1, " ns", 0);
    $display("reset: every register starts unknown, resets asserted with the clocks running");
    repeat (RESET_CYCLES) @(negedge core_clk);

    // Release the resets, each in its own clock's low phase
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    @(negedge jtag_tck);
    jtag_trst_n = 1'b1;
    in_reset = 1'b0;
    $display("reset: every reset released at %t", $realtime);
`ifndef TOP_LEVEL
    repeat (2) @(negedge core_clk);
    cfg_enable = 2'b11;
`endif

    repeat (RUN_CYCLES) @(negedge core_clk);
    check_registers();
    $display("reset: %0d registers checked %0d cycles after release, %0d unknown",
             checked_registers, RUN_CYCLES, unknown_registers);
    if (checked_registers == 0) begin
      $display("RESET FAIL: no register was checked");
      errors++;
    end
    errors += unknown_registers;

    if (errors == 0) begin
      $display("RESET PASS: %0d control outputs and %0d registers known from reset on",
               CONTROLS, checked_registers);
    end else begin
      $error("RESET FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
