// Power workload: every cassette offered a word every cycle

  // Each cassette keeps one wire cluster open in every slot, one group of two neighbouring channels a slot
  // (1-2 and 17-18 with two slots). A group gets a hit every SLOTS ticks, so with WINDOW 8 and
  // LONGEST 3 * SLOTS each cluster takes four hits.
  localparam int WORKLOAD_GROUPS = `EVR_SLOTS;
  localparam int WORKLOAD_PITCH = 32 / WORKLOAD_GROUPS;
  localparam int WORKLOAD_LONGEST = 3 * WORKLOAD_GROUPS;
  localparam int WORKLOAD_WORDS = 7000;
  localparam int WORKLOAD_PULSE_PERIOD = 1000;
  localparam int WORKLOAD_TOF_DIV = 9;
  localparam int WORKLOAD_ANGLE_DIV = 8;
  localparam logic [31:0] WORKLOAD_BASE = 32'h0A00_0000;

  longint unsigned window_count [CASSETTES];
  longint unsigned window_start_cycle;
  longint unsigned window_end_cycle;
  bit window_open;
  bit workload_go;
  bit workload_have_last;
  logic [31:0] workload_last_start;
  logic [2:0] workload_last_cassette;
  bit [CASSETTES-1:0] workload_finished;
  longint unsigned workload_event_hits;
  longint unsigned workload_group_hits [CASSETTES][WORKLOAD_GROUPS];
  int unsigned workload_bad_events;

  function automatic logic [31:0] lfsr_next(input logic [31:0] state);
    return {state[30:0], 1'b0} ^ (state[31] ? 32'h0400_0007 : 32'h0);
  endfunction

  function automatic logic [63:0] workload_word(input int index, input logic [31:0] random);
    logic [63:0] word;
    int group;
    word = '0;
    word[31:0] = WORKLOAD_BASE + index;
    if (index == WORKLOAD_WORDS) begin
      word[31:0] = WORKLOAD_BASE + index + 200;
      word[39:38] = 2'd2;
    end else if (index % WORKLOAD_PULSE_PERIOD == 0) begin
      word[39:38] = 2'd3;
    end else begin
      group = index % WORKLOAD_GROUPS;
      word[36:32] = 5'(1 + WORKLOAD_PITCH * group + random[0]);
      word[39:38] = 2'd0;
      word[51:40] = random[12:1];
      word[63:52] = random[24:13];
    end
    return word;
  endfunction

  for (genvar c = 0; c < CASSETTES; c++) begin : workload_driver
    initial begin
      int index;
      logic [31:0] random;
      workload_finished[c] = 1'b0;
      wait (workload_go);
      index = 0;
      random = 32'h1234_5678 ^ (32'(c) << 20) ^ seed;
      forever begin
        @(posedge core_clk);
        if (hit_valid[c] === 1'b1 && hit_ready[c] === 1'b1) begin
          index++;
          random = lfsr_next(random);
        end
        if (index > WORKLOAD_WORDS) begin
          driver_valid[c] <= 1'b0;
          workload_finished[c] = 1'b1;
          break;
        end
        driver_data[c] <= workload_word(index, random);
        driver_valid[c] <= 1'b1;
      end
    end
  end

  // check each event against the pattern
  task automatic workload_event(input logic [63:0] word);
    logic [31:0] start;
    logic [31:0] offset;
    logic [31:0] tof;
    int wire_number;
    int channel;
    start = word[31:0];
    offset = start - WORKLOAD_BASE;
    tof = offset % WORKLOAD_PULSE_PERIOD;
    wire_number = word[53:46];
    channel = word[50:46];
    workload_event_hits += word[63:61];
    // Every cassette follows the same schedule, so equal starts must come in cassette order.
    if (workload_have_last && start == workload_last_start && word[53:51] <= workload_last_cassette) begin
      fail({"workload: equal starts out of cassette order: ", describe_event(word)});
    end
    workload_have_last = 1'b1;
    workload_last_start = start;
    workload_last_cassette = word[53:51];
    if (!word[45] || word[60] || word[44] || word[63:61] > 3'd4
        || (channel - 1) % WORKLOAD_PITCH > 1 || channel == 0 || channel == 31
        || word[43:39] != wire_number / WORKLOAD_ANGLE_DIV
        || word[38:32] != tof / WORKLOAD_TOF_DIV) begin
      workload_bad_events++;
      if (workload_bad_events <= 5) begin
        fail({"workload event breaks the pattern: ", describe_event(word)});
      end
    end else begin
      workload_group_hits[word[53:51]][(channel - 1) / WORKLOAD_PITCH] += word[63:61];
    end
  endtask

  // count the hits that the driver sends to one group
  function automatic longint unsigned workload_sent_hits(input int group);
    longint unsigned count;
    count = 0;
    for (int index = 1; index < WORKLOAD_WORDS; index++) begin
      if (index % WORKLOAD_PULSE_PERIOD != 0 && index % WORKLOAD_GROUPS == group) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic run_workload();
    logic [31:0] value;
    longint unsigned limit;
    longint unsigned lowest_rate;
    longint unsigned drops;
    longint unsigned accepted_hits;
    workload_mode = 1'b1;
    workload_have_last = 1'b0;
    workload_event_hits = 0;
    workload_bad_events = 0;
    for (int k = 0; k < CASSETTES; k++) begin
      for (int g = 0; g < WORKLOAD_GROUPS; g++) begin
        workload_group_hits[k][g] = 0;
      end
    end
    wait_hist_clear();
    axi_write(ADDRESS_WINDOW, 32'd8, 4'hF);
    axi_write(ADDRESS_LONGEST, WORKLOAD_LONGEST, 4'hF);
    axi_write(ADDRESS_ANGLE_DIV, WORKLOAD_ANGLE_DIV, 4'hF);
    axi_write(ADDRESS_ANGLE_MU, (1 << 16) / WORKLOAD_ANGLE_DIV, 4'hF);
    axi_write(ADDRESS_TOF_DIV, WORKLOAD_TOF_DIV, 4'hF);
    axi_write(ADDRESS_TOF_MU, (1 << 24) / WORKLOAD_TOF_DIV, 4'hF);
    axi_write(ADDRESS_ENABLE, 32'hFF, 4'hF);
    for (int k = 0; k < CASSETTES; k++) begin
      first_full_cycle[k] = 0;
    end
    progress("workload traffic");
    workload_go = 1'b1;

    // wait for the traffic to end
    limit = cycle + 40000;
    while (workload_finished != '1) begin
      @(posedge core_clk);
      if (cycle > limit) begin
        fail("workload traffic did not finish");
        break;
      end
    end
    for (int k = 0; k < CASSETTES; k++) begin
      if (first_full_cycle[k] == 0) begin
        fail($sformatf("hit buffer of cassette %0d never filled", k));
      end
    end

    // wait for silence
    limit = cycle + 20000;
    while (cycle < last_event_cycle + 300) begin
      @(posedge core_clk);
      if (cycle > limit) begin
        fail("workload events did not stop");
        break;
      end
    end

    drops = 0;
    accepted_hits = 0;
    for (int k = 0; k < CASSETTES; k++) begin
      axi_read(16'h0044 + 16'(16 * k), value);
      if (value != 0) begin
        fail($sformatf("workload: DROP_SLOT of cassette %0d is %0d", k, value));
      end
      drops += value;
      axi_read(16'h0048 + 16'(16 * k), value);
      if (value != 0) begin
        progress($sformatf("workload: cassette %0d dropped %0d hits with a full store", k, value));
      end
      drops += value;
      axi_read(16'h004C + 16'(16 * k), value);
      if (value != 0) begin
        fail($sformatf("workload: DROP_LATE of cassette %0d is %0d", k, value));
      end
      accepted_hits += accepted_hit_words[k];
    end
    check_counts('1);
    if (workload_event_hits + drops != accepted_hits) begin
      fail($sformatf("workload: %0d hits in events and %0d dropped, but %0d hits accepted",
                     workload_event_hits, drops, accepted_hits));
    end

    // check that every slot carried the hits of its own group
    if (drops == 0) begin
      for (int k = 0; k < CASSETTES; k++) begin
        for (int g = 0; g < WORKLOAD_GROUPS; g++) begin
          if (workload_group_hits[k][g] != workload_sent_hits(g)) begin
            fail($sformatf("workload: cassette %0d has %0d hits of group %0d in its events, %0d were sent",
                           k, workload_group_hits[k][g], g, workload_sent_hits(g)));
          end
        end
      end
    end
    if (unbinned_total != 0) begin
      fail($sformatf("workload: %0d unbinned events", unbinned_total));
    end
    for (int k = 0; k < 24; k++) begin
      int bin;
      bin = (k * 173 + 5) % BINS;
      axi_read(ADDRESS_BIN + 16'(4 * bin), value);
    end

    lowest_rate = 0;
    if (window_end_cycle > window_start_cycle) begin
      lowest_rate = 64'hFFFF_FFFF;
      for (int k = 0; k < CASSETTES; k++) begin
        longint unsigned rate;
        rate = (window_count[k] * 1000) / (window_end_cycle - window_start_cycle);
        if (rate < lowest_rate) begin
          lowest_rate = rate;
        end
      end
    end else begin
      fail("workload: no measuring window after the hit buffers filled");
    end
    progress($sformatf("workload: %0d events, %0d hits in them, window %0d to %0d",
                       events_total, workload_event_hits, window_start_cycle, window_end_cycle));
    $display("FIGURE cassette_hits_per_kcycle %0d", lowest_rate);
    $display("FIGURE cycles %0d", cycle);
    if (lowest_rate < 500) begin
      fail($sformatf("workload: %0d hits per 1000 cycles on the slowest cassette, below 500", lowest_rate));
    end
  endtask

  // count accepted words from the cycle every hit buffer has filled until the first cassette runs out
  always @(posedge core_clk) begin
    if (workload_go && !window_open && workload_finished == '0 && first_full_cycle_all()) begin
      window_open = 1'b1;
      window_start_cycle = cycle;
    end
    if (window_open && workload_finished == '0) begin
      window_end_cycle = cycle;
      for (int k = 0; k < CASSETTES; k++) begin
        if (hit_valid[k] === 1'b1 && hit_ready[k] === 1'b1) begin
          window_count[k]++;
        end
      end
    end
  end

  function automatic bit first_full_cycle_all();
    for (int k = 0; k < CASSETTES; k++) begin
      if (first_full_cycle[k] == 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction
