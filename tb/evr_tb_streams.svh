// Hit stream drivers and the case script

  logic [95:0] script_memory [SCRIPT_DEPTH];
  bit [CASSETTES-1:0] streams_ready;

  for (genvar c = 0; c < CASSETTES; c++) begin : stream
    logic [95:0] memory [STREAM_DEPTH];
    int position;
    int pause;
    bit presenting;
    bit leftover;
    bit done;

    function automatic bit pacing_allows(input logic [31:0] time_value);
      if (rate_ticks > 0 && time_difference(time_value, front_time) > 0) begin
        return 1'b0;
      end
      for (int d = 0; d < CASSETTES; d++) begin
        if (d != c && next_time_valid[d] && time_difference(time_value, next_time[d]) > skew_ticks) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    // skip to the next barrier
    task automatic skip_segment();
      while (memory[position][95:88] != STREAM_BARRIER && memory[position][95:88] != STREAM_END) begin
        position++;
      end
      pause = -1;
      next_time_valid[c] = 1'b0;
    endtask

    task automatic record_leftover(input logic [63:0] word);
      logic [63:0] expected;
      expected = '0;
      expected[31:0] = word[31:0];
      expected[44] = 1'b1;
      expected[63:61] = 3'd1;
      if (word[39:38] == 2'd0) begin
        expected[45] = 1'b1;
        expected[53:46] = {3'(c), word[36:32]};
        leftover_hit_words[c]++;
        leftover_expect.push_back(expected);
      end else if (word[39:38] == 2'd1) begin
        expected[53:46] = {3'(c), 5'd0};
        expected[59:54] = word[37:32];
        expected[60] = 1'b1;
        leftover_hit_words[c]++;
        leftover_expect.push_back(expected);
      end
    endtask

    initial begin
      position = 0;
      pause = -1;
      presenting = 1'b0;
      leftover = 1'b0;
      done = 1'b0;
      streams_ready[c] = 1'b0;
      wait (streams_loaded);
      for (int i = 0; i < STREAM_DEPTH; i++) begin
        memory[i] = '0;
      end
      $readmemh($sformatf("tests/cases/%s/stream%0d.hex", test_name, c), memory);
      streams_ready[c] = 1'b1;
      forever begin
        @(posedge core_clk);
        step();
      end
    end

    // note a transfer, then run operations until one waits
    task automatic step();
      if (reset_request[c]) begin
        reset_request[c] = 1'b0;
        driver_valid[c] <= 1'b0;
        presenting = 1'b0;
        leftover = 1'b0;
        abandon_request[c] = 1'b0;
        skip_segment();
        return;
      end
      if (presenting && hit_valid[c] === 1'b1 && hit_ready[c] === 1'b1) begin
        presenting = 1'b0;
        driver_valid[c] <= 1'b0;
        if (leftover) begin
          record_leftover(memory[position][63:0]);
          leftover = 1'b0;
          skip_segment();
        end else begin
          position++;
          pause = -1;
        end
      end
      if (abandon_request[c]) begin
        abandon_request[c] = 1'b0;
        if (presenting) begin
          leftover = 1'b1;
        end else begin
          skip_segment();
        end
      end
      while (!presenting && !done) begin
        logic [7:0] operation;
        operation = memory[position][95:88];
        if (operation == STREAM_SEND) begin
          if (pause < 0) begin
            pause = memory[position][87:64];
            next_time[c] = memory[position][31:0];
            next_time_valid[c] = 1'b1;
          end
          if (pause > 0) begin
            pause--;
            break;
          end
          if (!pacing_allows(memory[position][31:0])) begin
            break;
          end
          driver_data[c] <= memory[position][63:0];
          driver_valid[c] <= 1'b1;
          presenting = 1'b1;
        end else if (operation == STREAM_BARRIER) begin
          next_time_valid[c] = 1'b0;
          barrier_arrived[c][memory[position][68:64]] = 1'b1;
          stream_parked[c] = 1'b1;
          if (!barrier_go[memory[position][68:64]]) begin
            break;
          end
          stream_parked[c] = 1'b0;
          position++;
        end else if (operation == STREAM_WAIT_EVENTS) begin
          next_time_valid[c] = 1'b0;
          if (score_consumed < int'(memory[position][31:0])) begin
            break;
          end
          position++;
        end else begin
          next_time_valid[c] = 1'b0;
          stream_parked[c] = 1'b1;
          done = 1'b1;
        end
      end
    endtask
  end

  // run the case script

  task automatic run_script();
    int position;
    logic [7:0] operation;
    logic [23:0] argument;
    logic [31:0] mask;
    logic [31:0] value;
    longint unsigned limit;
    position = 0;
    forever begin
      operation = script_memory[position][95:88];
      argument = script_memory[position][87:64];
      mask = script_memory[position][63:32];
      value = script_memory[position][31:0];
      case (operation)
        SCRIPT_END: begin
          progress($sformatf("script finished after %0d operations", position));
          return;
        end
        SCRIPT_WRITE: axi_write(argument[15:0], value, mask[3:0]);
        SCRIPT_READ_CHECK: axi_read_check(argument[15:0], value, mask);
        SCRIPT_POLL: axi_poll(argument[15:0], value, mask);
        SCRIPT_WAIT_CYCLES: repeat (argument) @(posedge core_clk);
        SCRIPT_WAIT_ARRIVE: begin
          limit = cycle + 50000;
          while (!all_arrived(mask[CASSETTES-1:0], argument[4:0])) begin
            @(posedge core_clk);
            if (cycle > limit) begin
              fail($sformatf("streams %b never reached barrier %0d", mask[CASSETTES-1:0], argument));
              return;
            end
          end
        end
        SCRIPT_GO: begin
          barrier_go[argument[4:0]] = 1'b1;
          progress($sformatf("segment %0d started, %0d events so far", argument, score_consumed));
        end
        SCRIPT_WAIT_EVENTS: begin
          limit = cycle + 50000;
          while (score_consumed < int'(value)) begin
            @(posedge core_clk);
            if (cycle > limit) begin
              fail($sformatf("only %0d of %0d events arrived", score_consumed, value));
              return;
            end
          end
        end
        SCRIPT_WAIT_DONE: wait_done(mask[CASSETTES-1:0], value, argument);
        SCRIPT_SINK: begin
          sink_mode = argument;
          sink_parameter = value;
        end
        SCRIPT_SKEW: skew_ticks = value;
        SCRIPT_RATE: rate_ticks = value;
        SCRIPT_SCORE: set_score_mode(argument, value);
        SCRIPT_CHECK_COUNTS: check_counts(mask[CASSETTES-1:0]);
        SCRIPT_RESET_CORE: core_reset(argument);
        SCRIPT_WAIT_HIST_CLEAR: wait_hist_clear();
        SCRIPT_ABANDON: begin
          for (int k = 0; k < CASSETTES; k++) begin
            if (mask[k]) begin
              abandon_request[k] = 1'b1;
            end
          end
        end
        SCRIPT_CALL: run_call(argument, value);
        SCRIPT_WAIT_RANDOM: repeat ($urandom_range(argument, 1)) @(posedge core_clk);
        // Start the order check again after a gap of more than 2^31 ticks, which the sign rule cannot compare across.
        SCRIPT_ORDER_RESTART: begin
          have_last_start = 1'b0;
          progress("event order check restarted");
        end
        default: begin
          fail($sformatf("unknown script operation %h at %0d", operation, position));
          return;
        end
      endcase
      position++;
    end
  endtask

  function automatic bit all_arrived(input logic [CASSETTES-1:0] mask, input int barrier);
    for (int k = 0; k < CASSETTES; k++) begin
      if (mask[k] && !barrier_arrived[k][barrier]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // wait for the streams and the expected events, then for silence
  task automatic wait_done(input logic [CASSETTES-1:0] mask, input int expected, input int timeout);
    longint unsigned limit;
    limit = cycle + timeout;
    while (!((stream_parked & mask) == mask && score_consumed >= expected)) begin
      @(posedge core_clk);
      if (cycle > limit) begin
        fail($sformatf("segment did not finish: %0d of %0d events, streams parked %b of %b, next expected %s",
                       score_consumed, expected, stream_parked, mask,
                       score_pointer < expected_count ? describe_event(expected_word[score_pointer]) : "none"));
        return;
      end
    end
    repeat (200) @(posedge core_clk);
    progress($sformatf("segment complete: %0d events", score_consumed));
  endtask

  task automatic check_counts(input logic [CASSETTES-1:0] mask);
    logic [31:0] value;
    for (int k = 0; k < CASSETTES; k++) begin
      if (mask[k]) begin
        axi_read(16'h0040 + 16'(16 * k), value);
        if (value > accepted_words[k] || value + hits_uncertain[k] < accepted_words[k]) begin
          fail($sformatf("HITS of cassette %0d is %0d, %0d words were accepted", k, value, accepted_words[k]));
        end
      end
    end
    axi_read(ADDRESS_EVENTS, value);
    if (value != events_total) begin
      fail($sformatf("EVENTS is %0d, %0d events were sent", value, events_total));
    end
    axi_read(ADDRESS_UNBINNED, value);
    if (value != unbinned_total) begin
      fail($sformatf("UNBINNED is %0d, %0d unbinned events were sent", value, unbinned_total));
    end
  endtask

  // reset the core in the middle of traffic
  task automatic core_reset(input int length);
    @(negedge core_clk);
    rst_n = 1'b0;
    reset_request = '1;
    note_core_reset();
    repeat (length) @(posedge core_clk);
    @(negedge core_clk);
    rst_n = 1'b1;
    reset_release_cycle = cycle;
  endtask

  task automatic note_core_reset();
    reset_counts();
    shadow_clear_start();
    progress("core reset");
  endtask
