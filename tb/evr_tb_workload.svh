// Power workload: every cassette offered a word every cycle

  // Each cassette keeps one wire cluster open in every slot, one group of two neighbouring channels a slot
  // (1-2 and 11-12 with two slots). A group gets a hit every SLOTS ticks. With LONGEST at 4 * SLOTS - 1 a
  // cluster takes four hits, and the group's next hit closes it and opens the next one in the same word,
  // so the slot is never free between words.
  localparam int WORKLOAD_GROUPS = `EVR_SLOTS;
  localparam int WORKLOAD_PITCH = 32 / (WORKLOAD_GROUPS + 1);
  localparam int WORKLOAD_SPREAD = WORKLOAD_PITCH >= 3 ? 2 : 1;
  localparam int WORKLOAD_WINDOW = 2 * WORKLOAD_GROUPS + 4;
  localparam int WORKLOAD_LONGEST = 4 * WORKLOAD_GROUPS - 1;
  localparam int WORKLOAD_WORDS = 7000;
  localparam int WORKLOAD_PULSE_PERIOD = 1000;
  localparam int WORKLOAD_TOF_DIV = 9;
  localparam int WORKLOAD_ANGLE_DIV = 8;
  localparam logic [31:0] WORKLOAD_BASE = 32'h0A00_0000;

  // A probe is a wire hit on a channel that touches no group, sent at the time of the word before it. It
  // is dropped in DROP_SLOT exactly when every slot is open after that word, and otherwise opens a
  // cluster that leaves as an event of one hit. The spacing is one more than a multiple of the cluster
  // period, so successive probes look at every phase of the pattern.
  localparam int WORKLOAD_PROBE_SPACING = 32 * WORKLOAD_GROUPS + 1;
  localparam int WORKLOAD_PROBE_CHANNEL = 1 + WORKLOAD_PITCH * WORKLOAD_GROUPS;

  // bars of the workload figures
  localparam int WORKLOAD_MIN_HITS_PER_KCYCLE = 500;
  localparam int WORKLOAD_MIN_ALL_SLOTS_OPEN_PERCENT = 95;
  localparam int WORKLOAD_MIN_UPDATES_PER_KCYCLE = 950;

  longint unsigned window_count [CASSETTES];
  longint unsigned window_start_cycle;
  longint unsigned window_end_cycle;
  longint unsigned window_updates;
  bit window_open;
  bit workload_go;
  bit workload_have_last;
  logic [31:0] workload_last_start;
  logic [2:0] workload_last_cassette;
  bit [CASSETTES-1:0] workload_finished;
  longint unsigned workload_event_hits;
  longint unsigned workload_group_hits [CASSETTES][WORKLOAD_GROUPS];
  int unsigned workload_bad_events;
  int unsigned probes_sent [CASSETTES];
  int unsigned probes_opened [CASSETTES];
  int unsigned window_probes [CASSETTES];
  int unsigned window_probes_opened [CASSETTES];
  bit window_probe_time [CASSETTES][logic [31:0]];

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
      word[36:32] = 5'(1 + WORKLOAD_PITCH * group + (WORKLOAD_SPREAD == 2 ? int'(random[0]) : 0));
      word[39:38] = 2'd0;
      word[51:40] = random[12:1];
      word[63:52] = random[24:13];
    end
    return word;
  endfunction

  function automatic logic [63:0] workload_probe(input int index, input logic [31:0] random);
    logic [63:0] word;
    word = '0;
    word[31:0] = WORKLOAD_BASE + index;
    word[36:32] = 5'(WORKLOAD_PROBE_CHANNEL);
    word[51:40] = random[12:1];
    return word;
  endfunction

  function automatic bit is_probe(input logic [63:0] word);
    return word[39:38] == 2'd0 && word[36:32] == 5'(WORKLOAD_PROBE_CHANNEL);
  endfunction

  for (genvar c = 0; c < CASSETTES; c++) begin : workload_driver
    initial begin
      int index;
      bit probing;
      logic [31:0] random;
      workload_finished[c] = 1'b0;
      wait (workload_go);
      index = 0;
      probing = 1'b0;
      random = 32'h1234_5678 ^ (32'(c) << 20) ^ seed;
      forever begin
        @(posedge core_clk);
        if (hit_valid[c] === 1'b1 && hit_ready[c] === 1'b1) begin
          if (!probing && (index + 1) % WORKLOAD_PROBE_SPACING == 0 && index < WORKLOAD_WORDS) begin
            probing = 1'b1;
          end else begin
            probing = 1'b0;
            index++;
          end
          random = lfsr_next(random);
        end
        if (index > WORKLOAD_WORDS) begin
          driver_valid[c] <= 1'b0;
          workload_finished[c] = 1'b1;
          break;
        end
        driver_data[c] <= probing ? workload_probe(index, random) : workload_word(index, random);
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
    int cassette;
    start = word[31:0];
    offset = start - WORKLOAD_BASE;
    tof = offset % WORKLOAD_PULSE_PERIOD;
    wire_number = word[53:46];
    channel = word[50:46];
    cassette = word[53:51];
    workload_event_hits += word[63:61];
    // Every cassette follows the same schedule, so equal starts must come in cassette order.
    if (workload_have_last && start == workload_last_start && word[53:51] <= workload_last_cassette) begin
      fail({"workload: equal starts out of cassette order: ", describe_event(word)});
    end
    workload_have_last = 1'b1;
    workload_last_start = start;
    workload_last_cassette = word[53:51];
    if (!word[45] || word[60] || word[44] || word[43:39] != wire_number / WORKLOAD_ANGLE_DIV
        || word[38:32] != tof / WORKLOAD_TOF_DIV) begin
      workload_bad_event(word);
    end else if (channel == WORKLOAD_PROBE_CHANNEL && word[63:61] == 3'd1) begin
      probes_opened[cassette]++;
      if (window_probe_time[cassette].exists(start)) begin
        window_probes_opened[cassette]++;
      end
    end else if (word[63:61] > 3'd4 || channel == 0 || (channel - 1) % WORKLOAD_PITCH >= WORKLOAD_SPREAD
                 || (channel - 1) / WORKLOAD_PITCH >= WORKLOAD_GROUPS) begin
      workload_bad_event(word);
    end else begin
      workload_group_hits[cassette][(channel - 1) / WORKLOAD_PITCH] += word[63:61];
    end
  endtask

  task automatic workload_bad_event(input logic [63:0] word);
    workload_bad_events++;
    if (workload_bad_events <= 5) begin
      fail({"workload event breaks the pattern: ", describe_event(word)});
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
    longint unsigned updates_rate;
    longint unsigned drops;
    longint unsigned store_drops;
    longint unsigned store_drops_of [CASSETTES];
    longint unsigned accepted_hits;
    longint unsigned shortfall;
    longint unsigned open_percent;
    workload_mode = 1'b1;
    workload_have_last = 1'b0;
    workload_event_hits = 0;
    workload_bad_events = 0;
    window_updates = 0;
    for (int k = 0; k < CASSETTES; k++) begin
      for (int g = 0; g < WORKLOAD_GROUPS; g++) begin
        workload_group_hits[k][g] = 0;
      end
      probes_sent[k] = 0;
      probes_opened[k] = 0;
      window_probes[k] = 0;
      window_probes_opened[k] = 0;
      window_probe_time[k].delete();
    end
    wait_hist_clear();
    axi_write(ADDRESS_WINDOW, WORKLOAD_WINDOW, 4'hF);
    axi_write(ADDRESS_LONGEST, WORKLOAD_LONGEST, 4'hF);
    axi_write(ADDRESS_ANGLE_DIV, WORKLOAD_ANGLE_DIV, 4'hF);
    axi_write(ADDRESS_ANGLE_MU, (1 << 16) / WORKLOAD_ANGLE_DIV, 4'hF);
    axi_write(ADDRESS_TOF_DIV, WORKLOAD_TOF_DIV, 4'hF);
    axi_write(ADDRESS_TOF_MU, (1 << 24) / WORKLOAD_TOF_DIV, 4'hF);
    axi_write(ADDRESS_ENABLE, 32'hFF, 4'hF);
    for (int k = 0; k < CASSETTES; k++) begin
      first_full_cycle[k] = 0;
    end
    progress($sformatf("workload traffic: WINDOW %0d, LONGEST %0d, a probe every %0d words on channel %0d",
                       WORKLOAD_WINDOW, WORKLOAD_LONGEST, WORKLOAD_PROBE_SPACING + 1, WORKLOAD_PROBE_CHANNEL));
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

    // Every probe that left no event must count in DROP_SLOT, and no group hit may.
    drops = 0;
    store_drops = 0;
    accepted_hits = 0;
    for (int k = 0; k < CASSETTES; k++) begin
      axi_read(16'h0044 + 16'(16 * k), value);
      drops += value;
      if (value + probes_opened[k] != probes_sent[k]) begin
        fail($sformatf("workload: DROP_SLOT of cassette %0d is %0d, with %0d probes sent and %0d left as events",
                       k, value, probes_sent[k], probes_opened[k]));
      end
      axi_read(16'h0048 + 16'(16 * k), value);
      store_drops_of[k] = value;
      if (value != 0) begin
        progress($sformatf("workload: cassette %0d dropped %0d hits with a full store", k, value));
      end
      drops += value;
      store_drops += value;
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
    if (store_drops == 0) begin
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

    // rates over the window
    lowest_rate = 0;
    updates_rate = 0;
    if (window_end_cycle > window_start_cycle) begin
      lowest_rate = 64'hFFFF_FFFF;
      for (int k = 0; k < CASSETTES; k++) begin
        longint unsigned rate;
        rate = (window_count[k] * 1000) / (window_end_cycle - window_start_cycle);
        if (rate < lowest_rate) begin
          lowest_rate = rate;
        end
      end
      updates_rate = (window_updates * 1000) / (window_end_cycle - window_start_cycle);
    end else begin
      fail("workload: no measuring window after the hit buffers filled");
    end

    // A probe dropped with a full store found a free slot, and DROP_STORE cannot tell which, so each of
    // those drops counts against the window. The cassettes are not sampled together, so the share with
    // every cassette full at once is bounded from below by taking their shortfalls as if they never overlapped.
    shortfall = 0;
    for (int k = 0; k < CASSETTES; k++) begin
      longint unsigned missed;
      if (window_probes[k] == 0) begin
        fail($sformatf("workload: no probe of cassette %0d in the window", k));
        shortfall = 100;
        continue;
      end
      missed = window_probes_opened[k] + store_drops_of[k];
      if (missed > window_probes[k]) begin
        missed = window_probes[k];
      end
      shortfall += (100 * missed + window_probes[k] - 1) / window_probes[k];
      progress($sformatf("workload: cassette %0d found every slot open at %0d of %0d probes in the window",
                         k, window_probes[k] - missed, window_probes[k]));
    end
    open_percent = shortfall >= 100 ? 0 : 100 - shortfall;

    progress($sformatf("workload: %0d events, %0d hits in them, window %0d to %0d, %0d binned events in it",
                       events_total, workload_event_hits, window_start_cycle, window_end_cycle, window_updates));
    $display("FIGURE cassette_hits_per_kcycle %0d", lowest_rate);
    $display("FIGURE all_slots_open_percent %0d", open_percent);
    $display("FIGURE histogram_updates_per_kcycle %0d", updates_rate);
    $display("FIGURE cycles %0d", cycle);
    if (lowest_rate < WORKLOAD_MIN_HITS_PER_KCYCLE) begin
      fail($sformatf("workload: %0d hits per 1000 cycles on the slowest cassette, below %0d",
                     lowest_rate, WORKLOAD_MIN_HITS_PER_KCYCLE));
    end
    if (open_percent < WORKLOAD_MIN_ALL_SLOTS_OPEN_PERCENT) begin
      fail($sformatf("workload: every slot of every cassette open in %0d%% of the cycles, below %0d%%",
                     open_percent, WORKLOAD_MIN_ALL_SLOTS_OPEN_PERCENT));
    end
    if (updates_rate < WORKLOAD_MIN_UPDATES_PER_KCYCLE) begin
      fail($sformatf("workload: %0d histogram updates per 1000 cycles, below %0d",
                     updates_rate, WORKLOAD_MIN_UPDATES_PER_KCYCLE));
    end
  endtask

  // count accepted words, probes and binned events from the cycle every hit buffer has filled until the
  // first cassette runs out
  always @(posedge core_clk) begin
    for (int k = 0; k < CASSETTES; k++) begin
      if (workload_go && hit_valid[k] === 1'b1 && hit_ready[k] === 1'b1 && is_probe(hit_data[k])) begin
        probes_sent[k]++;
      end
    end
    if (workload_go && !window_open && workload_finished == '0 && first_full_cycle_all()) begin
      window_open = 1'b1;
      window_start_cycle = cycle;
    end
    if (window_open && workload_finished == '0) begin
      window_end_cycle = cycle;
      for (int k = 0; k < CASSETTES; k++) begin
        if (hit_valid[k] === 1'b1 && hit_ready[k] === 1'b1) begin
          window_count[k]++;
          if (is_probe(hit_data[k])) begin
            window_probes[k]++;
            window_probe_time[k][hit_data[k][31:0]] = 1'b1;
          end
        end
      end
      if (event_valid === 1'b1 && event_ready === 1'b1 && event_data[44] === 1'b0) begin
        window_updates++;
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
