// AXI4-Lite master on axi_clk

  bit axi_busy;
  longint unsigned write_start_cycle;
  longint unsigned axi_last_ar_cycle;
  longint unsigned axi_last_r_cycle;
  logic [31:0] enable_shadow;

  task automatic axi_lock();
    while (axi_busy) begin
      @(posedge axi_clk);
    end
    axi_busy = 1'b1;
  endtask

  task automatic axi_unlock();
    axi_busy = 1'b0;
  endtask

  // write one register
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe);
    bit address_done;
    bit data_done;
    longint unsigned limit;
    axi_lock();
    @(negedge axi_clk);
    write_start_cycle = cycle;
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_wvalid = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    limit = cycle + 20000;
    while (!(address_done && data_done)) begin
      @(posedge axi_clk);
      if (s_axi_awvalid && s_axi_awready === 1'b1) begin
        address_done = 1'b1;
      end
      if (s_axi_wvalid && s_axi_wready === 1'b1) begin
        data_done = 1'b1;
      end
      if (address_done && data_done && address == ADDRESS_HIST_CLEAR && data[0]) begin
        shadow_clear_start();
      end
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
        axi_unlock();
        return;
      end
    end
    while (s_axi_bvalid !== 1'b1) begin
      @(posedge axi_clk);
      if (cycle > limit) begin
        fail($sformatf("AXI write to %h got no response", address));
        axi_unlock();
        return;
      end
    end
    if (s_axi_bresp !== 2'b00) begin
      fail($sformatf("AXI write to %h: response %b", address, s_axi_bresp));
    end
    if (trace_events) begin
      $display("write %h: response %0d cycles after the start", address, cycle - write_start_cycle);
    end
    if (address == ADDRESS_ENABLE) begin
      enable_shadow = data;
    end
    @(negedge axi_clk);
    axi_unlock();
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data);
    longint unsigned limit;
    bit bin_read;
    axi_lock();
    bin_read = address >= ADDRESS_BIN;
    @(negedge axi_clk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    limit = cycle + 20000;
    forever begin
      @(posedge axi_clk);
      if (s_axi_arready === 1'b1) begin
        break;
      end
      if (cycle > limit) begin
        fail($sformatf("AXI read of %h: no address handshake", address));
        s_axi_arvalid = 1'b0;
        hist_read_in_flight = 1'b0;
        data = '0;
        axi_unlock();
        return;
      end
    end
    axi_last_ar_cycle = cycle;
    if (bin_read) begin
      hist_read_ar_cycle = cycle;
      hist_read_in_flight = 1'b1;
    end
    @(negedge axi_clk);
    s_axi_arvalid = 1'b0;
    while (s_axi_rvalid !== 1'b1) begin
      @(posedge axi_clk);
      if (cycle > limit) begin
        fail($sformatf("AXI read of %h: no data", address));
        hist_read_in_flight = 1'b0;
        data = '0;
        axi_unlock();
        return;
      end
    end
    axi_last_r_cycle = cycle;
    data = s_axi_rdata;
    if (s_axi_rresp !== 2'b00) begin
      fail($sformatf("AXI read of %h: response %b", address, s_axi_rresp));
    end
    if ($isunknown(data)) begin
      fail($sformatf("AXI read of %h: unknown data %h", address, data));
    end
    if (bin_read) begin
      shadow_check((address - ADDRESS_BIN) >> 2, data, axi_last_ar_cycle, axi_last_r_cycle);
      hist_read_in_flight = 1'b0;
    end
    if (address == ADDRESS_HIST_CLEAR && data[0] == 1'b0 && clear_active && cycle >= reset_release_cycle + 600) begin
      shadow_clear_end();
    end
    @(negedge axi_clk);
    axi_unlock();
  endtask

  task automatic axi_read_check(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    axi_read(address, data);
    if (((data ^ expected) & mask) != 0) begin
      fail($sformatf("register %h read %h, expected %h (mask %h)", address, data, expected, mask));
    end
  endtask

  // read a register until it shows a value
  task automatic axi_poll(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    longint unsigned first;
    longint unsigned limit;
    first = cycle;
    limit = cycle + 20000;
    forever begin
      axi_read(address, data);
      if (((data ^ expected) & mask) == 0) begin
        progress($sformatf("register %h read %h after %0d cycles", address, data, cycle - first));
        return;
      end
      if (cycle > limit) begin
        fail($sformatf("register %h still reads %h after %0d cycles, expected %h (mask %h)",
                       address, data, cycle - first, expected, mask));
        return;
      end
      repeat (10) @(posedge core_clk);
    end
  endtask

  // check the slave's handshake outputs for unknowns
  always @(posedge axi_clk) begin
    if (checks_armed && axi_rst_n === 1'b1) begin
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid})) begin
        fail("AXI handshake output is unknown");
      end
    end
  end

  // wait for the end of a clear
  // After a core reset the automatic clear may not show in HIST_CLEAR, so give it its full length first.
  task automatic wait_hist_clear();
    logic [31:0] value;
    longint unsigned limit;
    while (cycle < reset_release_cycle + 600) begin
      @(posedge core_clk);
    end
    limit = cycle + 50000;
    forever begin
      axi_read(ADDRESS_HIST_CLEAR, value);
      if (value[0] == 1'b0) begin
        break;
      end
      if (cycle > limit) begin
        fail("histogram clear never ended");
        break;
      end
    end
    shadow_clear_end();
  endtask
