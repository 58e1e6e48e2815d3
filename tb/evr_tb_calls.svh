// Test steps reached from case scripts

  localparam int CALL_JTAG_BASIC = 1;
  localparam int CALL_BIST_START = 2;
  localparam int CALL_BIST_FINISH = 3;
  localparam int CALL_AXI_RESET_SWEEP = 4;
  localparam int CALL_HIST_PROBES_ON = 5;
  localparam int CALL_HIST_PROBES_OFF = 6;
  localparam int CALL_CORE_RESET_ALONE = 7;
  localparam int CALL_AXI_RESET_ALONE = 8;
  localparam int CALL_TAP_RESET_ALONE = 9;
  localparam int CALL_ALL_RESETS = 10;
  localparam int CALL_RESET_VALUES = 11;
  localparam int CALL_WAIT_PORTS_STOPPED = 12;
  localparam int CALL_HIST_CLEAR_NOW = 13;

  longint unsigned ports_stopped_cycle;
  bit probes_active;
  bit probes_running;

  // count axi_clk edges in the core reset
  int axi_edges_in_reset = 0;

  always @(posedge axi_clk) begin
    if (rst_n === 1'b0) begin
      axi_edges_in_reset++;
    end
  end

  task automatic check_axi_clock_ran(input int edges_at_start);
    if (axi_edges_in_reset - edges_at_start < 2) begin
      fail($sformatf("axi_clk gave %0d rising edges during a core reset of 4 cycles", axi_edges_in_reset - edges_at_start));
    end
  endtask

  // axi_clk stops while both the core and the AXI reset are asserted
  // The resets are asserted while axi_clk is low, so a rising edge at the assertion counts too.
  task automatic check_axi_clock_stopped(input int edges_at_start);
    if (axi_edges_in_reset - edges_at_start > 0) begin
      fail($sformatf("axi_clk gave %0d rising edges while both resets were asserted", axi_edges_in_reset - edges_at_start));
    end
  endtask

  // axi_clk starts again within four core_clk edges after a reset release
  task automatic check_axi_clock_restart();
    int first;
    first = axi_edges_total;
    for (int edge_number = 1; edge_number <= 4; edge_number++) begin
      @(posedge core_clk);
      @(negedge core_clk);
      if (axi_edges_total != first) begin
        if (trace_events) begin
          $display("axi_clk restarted on core edge %0d after the core reset release", edge_number);
        end
        return;
      end
    end
    fail("axi_clk did not start again within four core_clk edges after the core reset release");
  endtask


  task automatic run_call(input int task_id, input logic [31:0] argument);
    case (task_id)
      CALL_JTAG_BASIC: jtag_basic();
      CALL_BIST_START: bist_start();
      CALL_BIST_FINISH: bist_finish();
      CALL_AXI_RESET_SWEEP: axi_reset_sweep();
      CALL_HIST_PROBES_ON: hist_probes_on();
      CALL_HIST_PROBES_OFF: hist_probes_off();
      CALL_CORE_RESET_ALONE: core_reset_alone();
      CALL_AXI_RESET_ALONE: axi_reset_alone();
      CALL_TAP_RESET_ALONE: tap_reset_alone();
      CALL_ALL_RESETS: all_resets();
      CALL_RESET_VALUES: check_reset_values();
      CALL_WAIT_PORTS_STOPPED: wait_ports_stopped();
      CALL_HIST_CLEAR_NOW: hist_clear_now();
      default: fail($sformatf("unknown bench step %0d", task_id));
    endcase
  endtask

  // check IDCODE, instruction capture and BYPASS
  task automatic jtag_basic();
    progress("TAP: IDCODE and BYPASS");
    tap_reset();
    tap_check_idcode("after Test-Logic-Reset");
    tap_check_bypass(IR_BYPASS);
    tap_check_bypass(4'h5);
    tap_check_bypass(4'h0);
    tap_instruction(IR_IDCODE);
    tap_check_idcode("after loading IDCODE");
  endtask

  // start memory BIST

  // March C- makes ten passes over the 512 words, one operation a cycle at most.
  localparam int MARCH_CYCLES = 10 * 512;
  longint unsigned bist_start_cycle;

  task automatic bist_start();
    progress("memory BIST start from the TAP");
    tap_instruction(IR_MBIST_START);
    // The test cannot start before the shift, so counting from here gives a safe lower bound.
    bist_start_cycle = cycle;
    begin
      logic [63:0] ignored;
      tap_shift_dr(64'h1, 1, ignored);
    end
    // Flushed events are cleared by the histogram clear after the test, so they count as optional.
    shadow_clear_start();
  endtask

  task automatic wait_ports_stopped();
    longint unsigned limit;
    int quiet;
    limit = cycle + 20000;
    quiet = 0;
    while (quiet < 4) begin
      @(posedge core_clk);
      quiet = (hit_ready == '0) ? quiet + 1 : 0;
      if (cycle > limit) begin
        fail($sformatf("hit ports did not stop after the BIST start: %b", hit_ready));
        return;
      end
    end
    ports_stopped_cycle = cycle;
    ports_stopped = 1'b1;
    progress("hit ports stopped");
  endtask

  // note the end of the test
  // The cassettes join the time order anew when the hit ports open, so the order check starts again there.
  bit ports_stopped = 1'b0;
  longint unsigned ports_open_cycle;

  always @(posedge core_clk) begin
    if (ports_stopped && hit_ready === '1) begin
      ports_stopped = 1'b0;
      ports_open_cycle = cycle;
      have_last_start = 1'b0;
      shadow_clear_end();
    end
  end

  task automatic bist_finish();
    logic [2:0] status;
    logic [31:0] value;
    longint unsigned limit;
    longint unsigned reopen_cycle;
    bit read_done;
    bit saw_running;
    longint unsigned last_running_cycle;
    read_done = 1'b0;
    // read ID while the test holds the AXI port
    fork
      begin
        axi_read(ADDRESS_ID, value);
        if (value !== ID_VALUE) begin
          fail($sformatf("ID read during BIST returned %h", value));
        end
        read_done = 1'b1;
      end
    join_none
    tap_instruction(IR_IDCODE);
    tap_check_idcode("during memory BIST");
    // reset the TAP during the test
    @(negedge jtag_tck);
    jtag_trst_n = 1'b0;
    tap_idle = 1'b0;
    repeat (2) @(posedge jtag_tck);
    @(negedge jtag_tck);
    jtag_trst_n = 1'b1;
    tap_leave_reset();
    tap_check_idcode("after a TAP reset during memory BIST");
    // start again while the test runs
    tap_mbist_start();
    tap_instruction(IR_MBIST_STATUS);
    limit = cycle + 60000;
    saw_running = 1'b0;
    last_running_cycle = 0;
    forever begin
      longint unsigned poll_cycle;
      poll_cycle = cycle;
      tap_mbist_status(status);
      if (status[0]) begin
        saw_running = 1'b1;
        last_running_cycle = poll_cycle;
      end
      if (status[1]) begin
        break;
      end
      if (cycle > limit) begin
        fail($sformatf("memory BIST did not finish, status %b", status));
        return;
      end
    end
    if (!saw_running) begin
      fail("MBIST_STATUS never showed the test running");
    end
    // Running, done and failed cross through separate synchronizers, so the capture that first
    // shows done may still show running. Judge the failed bit of that capture.
    if (status[2:1] !== 2'b01) begin
      fail($sformatf("MBIST_STATUS after the test is %b, expected done and bit 2 (failed) clear", status));
    end
    if (cycle < bist_start_cycle + MARCH_CYCLES) begin
      fail($sformatf("MBIST_STATUS showed done %0d cycles after the start, shorter than one March C- pass",
                     cycle - bist_start_cycle));
    end
    progress($sformatf("memory BIST passed, %0d cycles after the ports stopped and %0d after the start",
                       cycle - ports_stopped_cycle, cycle - bist_start_cycle));
    limit = cycle + 20000;
    while (ports_stopped) begin
      @(posedge core_clk);
      if (cycle > limit) begin
        fail($sformatf("hit ports did not open again: %b", hit_ready));
        return;
      end
    end
    reopen_cycle = ports_open_cycle;
    limit = cycle + 20000;
    while (!read_done) begin
      @(posedge core_clk);
      if (cycle > limit) begin
        fail("AXI read held by the BIST never finished");
        return;
      end
    end
    // The last poll that saw the test running captured after its start cycle, so an earlier handshake is a fault.
    if (axi_last_ar_cycle <= last_running_cycle) begin
      fail($sformatf("AXI address handshake at cycle %0d while memory BIST was still running (seen at %0d)",
                     axi_last_ar_cycle, last_running_cycle));
    end
    progress($sformatf("AXI port open again at cycle %0d, hit ports at %0d", axi_last_ar_cycle, reopen_cycle));
  endtask

  // reset the AXI port in every cycle of a write to ENABLE
  // The writes toggle cassette 7, which carries only time markers, so either value leaves the event stream unchanged.
  task automatic axi_reset_sweep();
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    int edges;
    int answered;
    bit address_done;
    bit data_done;
    bit response_done;
    old_value = enable_shadow;
    answered = 0;
    progress("AXI reset during register writes");
    for (int pattern = 0; pattern < 3; pattern++) begin
      for (int offset = 0; offset < 9; offset++) begin
        new_value = old_value ^ 32'h80;
        axi_lock();
        address_done = 1'b0;
        data_done = 1'b0;
        response_done = 1'b0;
        @(negedge axi_clk);
        for (int step = 0; step <= offset; step++) begin
          if (step == offset) begin
            axi_rst_n = 1'b0;
            s_axi_awvalid = 1'b0;
            s_axi_wvalid = 1'b0;
            break;
          end
          if (!address_done && (pattern != 2 || step >= 1)) begin
            s_axi_awaddr = ADDRESS_ENABLE;
            s_axi_awvalid = 1'b1;
          end
          if (!data_done && (pattern != 1 || step >= 1)) begin
            s_axi_wdata = new_value;
            s_axi_wstrb = 4'hF;
            s_axi_wvalid = 1'b1;
          end
          @(posedge axi_clk);
          if (s_axi_awvalid && s_axi_awready === 1'b1) begin
            address_done = 1'b1;
          end
          if (s_axi_wvalid && s_axi_wready === 1'b1) begin
            data_done = 1'b1;
          end
          if (s_axi_bvalid === 1'b1) begin
            response_done = 1'b1;
          end
          @(negedge axi_clk);
          if (address_done) begin
            s_axi_awvalid = 1'b0;
          end
          if (data_done) begin
            s_axi_wvalid = 1'b0;
          end
        end
        repeat (4) @(posedge axi_clk);
        @(negedge axi_clk);
        axi_rst_n = 1'b1;
        axi_first_read_task(ADDRESS_ENABLE, value, edges);
        if (edges < 3) begin
          fail($sformatf("AXI address handshake on edge %0d after the AXI reset", edges));
        end
        if (response_done) begin
          answered++;
          if (value !== new_value) begin
            fail($sformatf("ENABLE is %h after an answered write of %h", value, new_value));
          end
        end else if (value !== old_value && value !== new_value) begin
          fail($sformatf("ENABLE after a reset in write cycle %0d is %h, neither old %h nor new %h",
                         offset, value, old_value, new_value));
        end
        old_value = value;
        enable_shadow = value;
        axi_unlock();
        repeat (10) @(posedge axi_clk);
      end
    end
    progress($sformatf("AXI reset sweep: %0d of 27 writes answered before the reset", answered));
  endtask

  // read right after a reset release and count edges to the address handshake
  task automatic axi_first_read_task(input logic [15:0] address, output logic [31:0] data, output int edges);
    longint unsigned limit;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    edges = 0;
    limit = cycle + 20000;
    forever begin
      @(posedge axi_clk);
      edges++;
      if (s_axi_arready === 1'b1) begin
        break;
      end
      if (cycle > limit) begin
        fail("no address handshake after reset");
        s_axi_arvalid = 1'b0;
        data = '0;
        return;
      end
    end
    axi_last_ar_cycle = cycle;
    @(negedge axi_clk);
    s_axi_arvalid = 1'b0;
    while (s_axi_rvalid !== 1'b1) begin
      @(posedge axi_clk);
      if (cycle > limit) begin
        fail("no read data after reset");
        data = '0;
        return;
      end
    end
    axi_last_r_cycle = cycle;
    data = s_axi_rdata;
    @(negedge axi_clk);
  endtask

  task automatic axi_reset_alone();
    logic [31:0] value;
    int edges;
    longint unsigned limit;
    progress("AXI reset alone, with read data waiting for rready");
    axi_lock();
    // leave the read data of ID unaccepted
    @(negedge axi_clk);
    s_axi_rready = 1'b0;
    s_axi_araddr = ADDRESS_ID;
    s_axi_arvalid = 1'b1;
    limit = cycle + 2000;
    forever begin
      @(posedge axi_clk);
      if (s_axi_arready === 1'b1 || cycle > limit) begin
        break;
      end
    end
    @(negedge axi_clk);
    s_axi_arvalid = 1'b0;
    while (s_axi_rvalid !== 1'b1 && cycle <= limit) begin
      @(posedge axi_clk);
    end
    if (s_axi_rvalid !== 1'b1) begin
      fail("no read data before the AXI reset");
    end
    @(negedge axi_clk);
    axi_rst_n = 1'b0;
    repeat (4) begin
      @(posedge axi_clk);
      if (s_axi_rvalid !== 1'b0) begin
        fail("s_axi_rvalid stays high during the AXI reset");
      end
    end
    @(negedge axi_clk);
    axi_rst_n = 1'b1;
    s_axi_rready = 1'b1;
    // The abandoned read gives no response. No new handshake comes before the third edge.
    fork
      repeat (2) begin
        @(posedge axi_clk);
        if (s_axi_rvalid !== 1'b0) begin
          fail("s_axi_rvalid high after the AXI reset without a read");
        end
      end
    join_none
    axi_first_read_task(ADDRESS_ID, value, edges);
    if (edges < 3) begin
      fail($sformatf("AXI address handshake on edge %0d after the AXI reset", edges));
    end
    progress($sformatf("first address handshake on edge %0d after the AXI reset", edges));
    if (value !== ID_VALUE) begin
      fail($sformatf("ID after the AXI reset read %h", value));
    end
    axi_unlock();
    axi_read_check(ADDRESS_ENABLE, enable_shadow, 32'hFFFF_FFFF);
  endtask

  task automatic tap_reset_alone();
    logic bit_out;
    logic [31:0] shifted;
    progress("TAP reset alone");
    tap_instruction(IR_BYPASS);
    @(negedge jtag_tck);
    jtag_trst_n = 1'b0;
    jtag_tms = 1'b1;
    tap_idle = 1'b0;
    repeat (2) @(posedge jtag_tck);
    @(negedge jtag_tck);
    jtag_trst_n = 1'b1;
    // A TAP that left reset on the first edge would reach Shift-DR here and show its IDCODE.
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    for (int i = 0; i < 32; i++) begin
      tap_step(1'b0, 1'b0, bit_out);
      shifted[i] = bit_out;
    end
    if (shifted === IDCODE_VALUE) begin
      fail("TAP left Test-Logic-Reset within two edges of the TAP reset release");
    end
    tap_idle = 1'b0;
    tap_check_idcode("after the TAP reset");
  endtask

  // reset the core alone and access every port right after release
  task automatic core_reset_alone();
    int edges_before;
    progress("core reset alone");
    axi_lock();
    @(negedge core_clk);
    rst_n = 1'b0;
    reset_request = '1;
    note_core_reset();
    override_data = {24'd0, 2'd0, 1'b0, 5'd9, 32'h0000_1234};
    override_valid = 1'b1;
    override_active = 1'b1;
    edges_before = axi_edges_in_reset;
    repeat (4) begin
      @(posedge core_clk);
      check_in_reset();
    end
    @(negedge core_clk);
    check_axi_clock_ran(edges_before);
    rst_n = 1'b1;
    reset_release_cycle = cycle;
    fork
      first_hit_after_reset();
      first_axi_after_core_reset();
      first_tap_after_reset(1'b0);
    join
    axi_unlock();
  endtask

  task automatic check_in_reset();
    if (hit_ready !== '0) begin
      fail($sformatf("hit_ready %b during the core reset", hit_ready));
    end
    if (event_valid !== 1'b0) begin
      fail("event_valid high during the core reset");
    end
  endtask

  // offer a hit from the first cycle after release
  task automatic first_hit_after_reset();
    for (int edge_number = 1; edge_number <= 4; edge_number++) begin
      @(posedge core_clk);
      if (trace_events) begin
        $display("edge %0d after the core reset: hit_ready %b", edge_number, hit_ready);
      end
      if (edge_number < 4 && hit_ready[0] !== 1'b0) begin
        fail($sformatf("hit accepted on edge %0d after the core reset", edge_number));
      end
      if (edge_number == 4 && hit_ready[0] !== 1'b1) begin
        fail("hit not accepted on the fourth edge after the core reset");
      end
    end
    @(negedge core_clk);
    override_valid = 1'b0;
    override_active = 1'b0;
    // A word taken by a disabled cassette may or may not count in HITS.
    hits_uncertain[0] = 1;
  endtask

  task automatic first_axi_after_core_reset();
    logic [31:0] value;
    int edges;
    @(negedge axi_clk);
    axi_first_read_task(ADDRESS_ID, value, edges);
    if (value !== ID_VALUE) begin
      fail($sformatf("ID after the core reset read %h", value));
    end
    if (axi_last_ar_cycle < reset_release_cycle + 3) begin
      fail($sformatf("AXI address handshake %0d cycles after the core reset release",
                     axi_last_ar_cycle - reset_release_cycle));
    end
    // read a bin during the automatic clear
    axi_first_read_task(ADDRESS_BIN + 16'd8, value, edges);
    if (value !== 32'd0) begin
      fail($sformatf("bin 2 after the core reset read %h", value));
    end
    if (axi_last_r_cycle < reset_release_cycle + 512) begin
      fail($sformatf("bin read answered %0d cycles after the core reset, before the clear could end",
                     axi_last_r_cycle - reset_release_cycle));
    end
  endtask

  task automatic first_tap_after_reset(input bit after_tap_reset);
    if (!after_tap_reset) begin
      tap_instruction(IR_IDCODE);
    end
    tap_check_idcode("after reset");
  endtask

  // assert all three resets together at their minimum lengths
  task automatic all_resets();
    int edges_before;
    progress("all resets together");
    axi_lock();
    // assert the resets in the low half of axi_clk
    @(negedge axi_clk);
    @(negedge core_clk);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    jtag_trst_n = 1'b0;
    reset_request = '1;
    note_core_reset();
    override_data = {24'd0, 2'd0, 1'b0, 5'd17, 32'h0000_4321};
    override_valid = 1'b1;
    override_active = 1'b1;
    edges_before = axi_edges_in_reset;
    fork
      begin
        repeat (4) begin
          @(posedge core_clk);
          check_in_reset();
        end
        @(negedge core_clk);
        check_axi_clock_stopped(edges_before);
        rst_n = 1'b1;
        reset_release_cycle = cycle;
        fork
          check_axi_clock_restart();
        join_none
        first_hit_after_reset();
      end
      begin
        logic [31:0] value;
        int edges;
        repeat (4) @(posedge axi_clk);
        @(negedge axi_clk);
        axi_rst_n = 1'b1;
        axi_first_read_task(ADDRESS_ID, value, edges);
        if (edges < 3) begin
          fail($sformatf("AXI address handshake on edge %0d after the AXI reset", edges));
        end
        if (value !== ID_VALUE) begin
          fail($sformatf("ID after all resets read %h", value));
        end
        if (axi_last_ar_cycle < reset_release_cycle + 3) begin
          fail("AXI address handshake before the core left reset");
        end
      end
      begin
        tap_idle = 1'b0;
        repeat (2) @(posedge jtag_tck);
        @(negedge jtag_tck);
        jtag_trst_n = 1'b1;
        tap_leave_reset();
        first_tap_after_reset(1'b1);
      end
    join
    axi_unlock();
  endtask

  task automatic check_reset_values();
    logic [31:0] value;
    progress("register reset values");
    axi_read_check(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF);
    axi_read_check(ADDRESS_ENABLE, 32'h0, 32'hFFFF_FFFF);
    axi_read_check(ADDRESS_WINDOW, 32'd8, 32'hFFFF_FFFF);
    axi_read_check(ADDRESS_LONGEST, 32'd32, 32'hFFFF_FFFF);
    axi_read_check(ADDRESS_ANGLE_DIV, 32'd8, 32'hFFFF_FFFF);
    axi_read_check(ADDRESS_ANGLE_MU, 32'h2000, 32'hFFFF_FFFF);
    axi_read_check(ADDRESS_TOF_DIV, 32'h1_0000, 32'hFFFF_FFFF);
    axi_read_check(ADDRESS_TOF_MU, 32'h100, 32'hFFFF_FFFF);
    axi_read_check(ADDRESS_HIST_CLEAR, 32'h0, 32'hFFFF_FFFF);
    axi_read_check(ADDRESS_STATUS, 32'h0, 32'hFFFF_FFFF);
    for (int k = 0; k < CASSETTES; k++) begin
      axi_read(16'h0040 + 16'(16 * k), value);
      if (value > hits_uncertain[k]) begin
        fail($sformatf("HITS of cassette %0d is %0d after reset", k, value));
      end
      axi_read_check(16'h0044 + 16'(16 * k), 32'h0, 32'hFFFF_FFFF);
      axi_read_check(16'h0048 + 16'(16 * k), 32'h0, 32'hFFFF_FFFF);
      axi_read_check(16'h004C + 16'(16 * k), 32'h0, 32'hFFFF_FFFF);
    end
    axi_read_check(ADDRESS_EVENTS, 32'h0, 32'hFFFF_FFFF);
    axi_read_check(ADDRESS_UNBINNED, 32'h0, 32'hFFFF_FFFF);
    enable_shadow = 32'h0;
  endtask

  // read fresh bins 8 cycles after their event, and the busiest bin

  task automatic hist_probes_on();
    probes_active = 1'b1;
    probes_running = 1'b1;
    fork
      hist_probe_loop();
    join_none
  endtask

  task automatic hist_probes_off();
    probes_active = 1'b0;
    while (probes_running) begin
      @(posedge core_clk);
    end
  endtask

  task automatic hist_probe_loop();
    logic [31:0] value;
    int count;
    count = 0;
    while (probes_active) begin
      longint unsigned seen;
      int bin;
      seen = last_binned_cycle;
      while (probes_active && last_binned_cycle == seen) begin
        @(posedge core_clk);
      end
      if (!probes_active) begin
        break;
      end
      seen = last_binned_cycle;
      bin = last_binned_bin;
      while (cycle < seen + 8) begin
        @(posedge core_clk);
      end
      axi_read(ADDRESS_BIN + 16'(4 * bin), value);
      count++;
      if (count % 3 == 0) begin
        axi_read(ADDRESS_BIN, value);
      end
    end
    progress($sformatf("histogram probes: %0d reads after events", count));
    probes_running = 1'b0;
  endtask

  task automatic hist_clear_now();
    logic [31:0] value;
    progress("histogram clear");
    axi_write(ADDRESS_HIST_CLEAR, 32'h1, 4'hF);
    axi_read(ADDRESS_HIST_CLEAR, value);
    if (value[0] !== 1'b1) begin
      fail("HIST_CLEAR bit 0 read 0 right after the clear started");
    end
    wait_hist_clear();
  endtask
