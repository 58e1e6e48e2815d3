// Scan shift through every chain of a final netlist
`timescale 1ns/1ps

module scan_shift_tb;

`ifdef TOP_LEVEL
  localparam int CHAINS = 20;
`else
  localparam int CHAINS = 4;
`endif
  localparam int MARKER_LENGTH = 6;
  localparam int MARGIN = 64;
  localparam realtime HALF_PERIOD = 20.0;

  logic core_clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  int expected_length[CHAINS];
  int marker_start[CHAINS];
  int errors = 0;

  // 25 MHz shift clock
  always #(HALF_PERIOD) core_clk = ~core_clk;

  // Design under test, functional inputs held at zero
`ifdef TOP_LEVEL
  wire [63:0] event_data;
  wire event_valid;
  wire axi_clk;
  wire [7:0] hit_ready;
  wire s_axi_awready;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  wire jtag_tdo;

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
    .axi_rst_n(1'b1),
    .s_axi_awaddr(16'd0), .s_axi_awvalid(1'b0), .s_axi_awready(s_axi_awready),
    .s_axi_wdata(32'd0), .s_axi_wstrb(4'd0), .s_axi_wvalid(1'b0), .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp), .s_axi_bvalid(s_axi_bvalid), .s_axi_bready(1'b0),
    .s_axi_araddr(16'd0), .s_axi_arvalid(1'b0), .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata), .s_axi_rresp(s_axi_rresp), .s_axi_rvalid(s_axi_rvalid), .s_axi_rready(1'b0),
    .jtag_tck(1'b0),
    .jtag_tms(1'b1),
    .jtag_tdi(1'b0),
    .jtag_tdo(jtag_tdo),
    .jtag_trst_n(1'b1),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Partition chain ends as the top's netlist connects them
  wire [15:0] partition_scan_in = {dut.u_partition3.scan_in, dut.u_partition2.scan_in,
                                   dut.u_partition1.scan_in, dut.u_partition0.scan_in};
  wire [15:0] partition_scan_out = {dut.u_partition3.scan_out, dut.u_partition2.scan_out,
                                    dut.u_partition1.scan_out, dut.u_partition0.scan_out};
`else
  evr_partition dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .partition_id(2'd0),
    .phase(1'b0),
    .hit0_data(64'd0), .hit0_valid(1'b0), .hit0_ready(),
    .hit1_data(64'd0), .hit1_valid(1'b0), .hit1_ready(),
    .cfg_enable(2'd0),
    .cfg_window(6'd8),
    .cfg_longest(6'd32),
    .join_time(32'd0),
    .join_valid(1'b0),
    .stop(1'b0),
    .idle(),
    .bist_run(1'b0),
    .bist_done(),
    .bist_fail(),
    .ev0_valid(), .ev0_ready(1'b0), .ev0_data(),
    .ev1_valid(), .ev1_ready(1'b0), .ev1_data(),
    .horizon0(), .horizon0_valid(), .horizon0_inf(),
    .horizon1(), .horizon1_valid(), .horizon1_inf(),
    .count0(),
    .count1(),
    .lo_offer_out_valid(), .lo_offer_out(),
    .lo_offer_in_valid(1'b0), .lo_offer_in(77'd0),
    .lo_reply_out_valid(), .lo_reply_out(),
    .lo_reply_in_valid(1'b0), .lo_reply_in(6'd0),
    .lo_open_out_valid(), .lo_open_out(),
    .lo_open_in_valid(1'b0), .lo_open_in(32'd0),
    .lo_time_out(), .lo_time_out_valid(), .lo_time_out_inf(),
    .lo_time_in(32'd0), .lo_time_in_valid(1'b1), .lo_time_in_inf(1'b1),
    .hi_offer_out_valid(), .hi_offer_out(),
    .hi_offer_in_valid(1'b0), .hi_offer_in(77'd0),
    .hi_reply_out_valid(), .hi_reply_out(),
    .hi_reply_in_valid(1'b0), .hi_reply_in(6'd0),
    .hi_open_out_valid(), .hi_open_out(),
    .hi_open_in_valid(1'b0), .hi_open_in(32'd0),
    .hi_time_out(), .hi_time_out_valid(), .hi_time_out_inf(),
    .hi_time_in(32'd0), .hi_time_in_valid(1'b1), .hi_time_in_inf(1'b1)
  );
`endif

  task automatic fail(input string message);
    errors++;
    $display("SCAN FAIL: %s", message);
  endtask

  // Read the chains of a layout report: "chain N: scan_in[A] -> scan_out[B], L registers"
  task automatic read_report(input string plusarg, input int first_port, input int stride, input int copies);
    string path;
    string line;
    int file;
    int chain;
    int port_in;
    int port_out;
    int length;
    int found;
    found = 0;
    if (!$value$plusargs({plusarg, "=%s"}, path)) begin
      $fatal(1, "SCAN FAIL: +%s=FILE names no chain report", plusarg);
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "SCAN FAIL: cannot read %s", path);
    end
    while ($fgets(line, file)) begin
      if ($sscanf(line, "chain %d: scan_in[%d] -> scan_out[%d], %d registers", chain, port_in, port_out, length) != 4) begin
        continue;
      end
      if (port_in != port_out) begin
        fail($sformatf("%s chain %0d runs from scan_in[%0d] to scan_out[%0d]", path, chain, port_in, port_out));
      end
      for (int copy = 0; copy < copies; copy++) begin
        int port;
        port = first_port + copy * stride + port_in;
        if (port >= CHAINS) begin
          $fatal(1, "SCAN FAIL: %s names scan_in[%0d], which this level does not have", path, port_in);
        end
        expected_length[port] = length;
      end
      found++;
    end
    $fclose(file);
    $display("scan: %s lists %0d chains", path, found);
  endtask

  // 0011 repeated, a different phase on each chain, and a run of ones as the marker
  function automatic logic pattern(input int chain, input int index);
    if (index == marker_start[chain] - 1 || index == marker_start[chain] + MARKER_LENGTH) begin
      return 1'b0;
    end
    if (index >= marker_start[chain] && index < marker_start[chain] + MARKER_LENGTH) begin
      return 1'b1;
    end
    return ((index + chain) >> 1) & 1;
  endfunction

  logic captured[CHAINS][];
  int cycles;
  int wiring_errors = 0;

  initial begin
    int longest;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      expected_length[chain] = -1;
      marker_start[chain] = 8 + 4 * chain;
    end

    // Expected lengths from the layout reports
`ifdef TOP_LEVEL
    read_report("partition_chains", 0, 4, 4);
    read_report("chains", 0, 0, 1);
`else
    read_report("chains", 0, 0, 1);
`endif
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (expected_length[chain] < 0) begin
        $fatal(1, "SCAN FAIL: no report gives the length of the chain at scan_in[%0d]", chain);
      end
      longest = expected_length[chain] > longest ? expected_length[chain] : longest;
    end

    // Shift twice the longest chain, so that a whole chain of pattern bits comes out
    cycles = 2 * longest + marker_start[CHAINS - 1] + MARKER_LENGTH + MARGIN;
    for (int chain = 0; chain < CHAINS; chain++) begin
      captured[chain] = new[cycles];
    end
    $display("scan: shifting %0d chains for %0d cycles at 25 MHz", CHAINS, cycles);

    // Sample the outputs and drive the next bit while the clock is low
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        captured[chain][cycle] = scan_out[chain];
        scan_in[chain] = pattern(chain, cycle);
      end
`ifdef TOP_LEVEL
      #1;
      if (partition_scan_in !== scan_in[15:0] || partition_scan_out !== scan_out[15:0]) begin
        wiring_errors++;
        if (wiring_errors <= 5) begin
          fail($sformatf("cycle %0d: the partitions' scan_in is %h where the top drives %h, their scan_out %h where the top shows %h",
                         cycle, partition_scan_in, scan_in[15:0], partition_scan_out, scan_out[15:0]));
        end
      end
`endif
      if (cycle % 500 == 0) begin
        $display("scan: cycle %0d", cycle);
      end
    end
    if (wiring_errors > 0) begin
      fail($sformatf("the partition chain ends differ from the top's scan ports in %0d cycles", wiring_errors));
    end

    // Find each marker and compare what came out with what went in
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int unknown;
      int wrong;
      length = -1;
      unknown = 0;
      wrong = 0;
      for (int cycle = 1; cycle + MARKER_LENGTH <= cycles && length < 0; cycle++) begin
        logic run;
        run = captured[chain][cycle - 1] === 1'b0;
        for (int offset = 0; offset < MARKER_LENGTH; offset++) begin
          run &= captured[chain][cycle + offset] === 1'b1;
        end
        if (run) begin
          length = cycle - marker_start[chain];
        end
      end
      if (length < 0) begin
        fail($sformatf("chain at scan_in[%0d]: the marker never reached scan_out[%0d]", chain, chain));
        continue;
      end
      for (int cycle = length; cycle < cycles; cycle++) begin
        if ($isunknown(captured[chain][cycle])) begin
          unknown++;
        end else if (captured[chain][cycle] !== pattern(chain, cycle - length)) begin
          wrong++;
        end
      end
      if (length != expected_length[chain]) begin
        fail($sformatf("chain at scan_in[%0d]: measured length %0d, the layout report gives %0d",
                       chain, length, expected_length[chain]));
      end
      if (unknown > 0 || wrong > 0) begin
        fail($sformatf("chain at scan_in[%0d]: %0d unknown and %0d wrong bits after %0d cycles",
                       chain, unknown, wrong, length));
      end
      $display("scan: chain at scan_in[%0d] -> scan_out[%0d], %0d registers, %0d bits compared",
               chain, chain, length, cycles - length);
    end

    if (errors == 0) begin
      $display("SCAN PASS: %0d chains shifted with the lengths of the layout report and no unknown bit", CHAINS);
    end else begin
      $error("SCAN FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
