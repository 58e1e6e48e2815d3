// Event scoreboard and shadow histogram

  function automatic bit word_matches(input logic [63:0] got, input logic [63:0] expected, input logic [15:0] flags);
    logic [63:0] mask;
    logic [63:0] other;
    mask = '1;
    if (flags[0]) begin
      mask[59:54] = '0;
    end
    if (((got ^ expected) & mask) == 64'd0) begin
      return 1'b1;
    end
    // accept the other wire that a merging hit may pair with
    other = expected;
    other[53:46] = flags[15:8];
    return flags[2] && ((got ^ other) & mask) == 64'd0;
  endfunction

  function automatic string describe_event(input logic [63:0] word);
    return $sformatf("%h (start %h tof %0d angle %0d unbinned %0d wire %0d/%0d strip %0d/%0d hits %0d)",
                     word, word[31:0], word[38:32], word[43:39], word[44], word[45], word[53:46],
                     word[60], word[59:54], word[63:61]);
  endfunction

  // check the field rules of every event
  task automatic check_event_fields(input logic [63:0] word);
    if (word[44] && (word[38:32] != 0 || word[43:39] != 0)) begin
      fail({"unbinned event with nonzero bins: ", describe_event(word)});
    end
    if (!word[45] && (word[50:46] != 0 || !word[44])) begin
      fail({"event without wire must be unbinned and name its cassette: ", describe_event(word)});
    end
    if (word[63:61] == 0) begin
      fail({"event with no hits: ", describe_event(word)});
    end
  endtask

  longint unsigned last_binned_cycle;
  int last_binned_bin;

  task automatic observe_event(input logic [63:0] word);
    logic [31:0] start;
    start = word[31:0];
    events_total++;
    if (word[44]) begin
      unbinned_total++;
    end else begin
      shadow_event({word[43:39], word[38:32]});
      last_binned_cycle = cycle;
      last_binned_bin = {word[43:39], word[38:32]};
    end
    last_event_cycle = cycle;
    if (trace_events) begin
      $display("event %0d at cycle %0d: %s", events_total, cycle, describe_event(word));
    end
    check_event_fields(word);
    if (have_last_start && time_difference(start, last_start) < 0) begin
      fail($sformatf("event order: start %h after %h", start, last_start));
    end
    have_last_start = 1'b1;
    last_start = start;
    if (workload_mode) begin
      workload_event(word);
      return;
    end
    for (int i = 0; i < leftover_expect.size(); i++) begin
      if (word_matches(word, leftover_expect[i], {15'd0, ~leftover_expect[i][60]})) begin
        leftover_expect.delete(i);
        return;
      end
    end
    case (score_mode)
      SCORE_EXACT: score_exact(word);
      SCORE_PREFIX: score_prefix(word);
      default: ;
    endcase
  endtask

  task automatic consume(input int index);
    consumed[index] = 1'b1;
    score_consumed++;
    while (score_pointer < expected_count && consumed[score_pointer]) begin
      score_pointer++;
    end
  endtask

  // compare with the expected sequence
  // Events with equal starts that are marked free may come in any order.
  task automatic score_exact(input logic [63:0] word);
    int first;
    bit free_before;
    first = score_pointer;
    if (first >= expected_count) begin
      fail({"unexpected event after the expected sequence: ", describe_event(word)});
      return;
    end
    if (word_matches(word, expected_word[first], expected_flags[first])) begin
      consume(first);
      return;
    end
    free_before = expected_flags[first][1];
    for (int j = first + 1; j < expected_count && expected_word[j][31:0] == expected_word[first][31:0]; j++) begin
      if (consumed[j]) begin
        continue;
      end
      if ((free_before || expected_flags[j][1]) && word_matches(word, expected_word[j], expected_flags[j])) begin
        consume(j);
        return;
      end
      free_before = free_before && expected_flags[j][1];
    end
    // look ahead to tell missing events from an extra one
    for (int j = first + 1; j < expected_count && j < first + 64; j++) begin
      if (!consumed[j] && word_matches(word, expected_word[j], expected_flags[j])) begin
        fail({"event mismatch at expected index ", $sformatf("%0d", first), ": got ", describe_event(word),
              " expected ", describe_event(expected_word[first]),
              $sformatf("; it matches index %0d, the events between are missing", j)});
        for (int k = first; k <= j; k++) begin
          if (!consumed[k]) begin
            consume(k);
          end
        end
        return;
      end
    end
    fail({"unexpected event at expected index ", $sformatf("%0d", first), ": got ", describe_event(word),
          " expected ", describe_event(expected_word[first])});
  endtask

  // compare with the next expected event of the same cassette
  task automatic score_prefix(input logic [63:0] word);
    int cassette;
    int index;
    cassette = word[53:51];
    if (prefix_queue[cassette].size() == 0) begin
      fail({"prefix: no more expected events for the cassette of ", describe_event(word)});
      return;
    end
    index = prefix_queue[cassette][0];
    if (!word_matches(word, expected_word[index], expected_flags[index])) begin
      fail({"prefix: got ", describe_event(word), " expected ", describe_event(expected_word[index])});
    end
    void'(prefix_queue[cassette].pop_front());
    consume(index);
  endtask

  task automatic set_score_mode(input int mode, input int count);
    if (score_mode == SCORE_PREFIX && mode != SCORE_PREFIX) begin
      for (int c = 0; c < CASSETTES; c++) begin
        int matched;
        int accepted;
        matched = 0;
        for (int i = prefix_begin; i < prefix_end; i++) begin
          if (consumed[i] && expected_word[i][53:51] == c) begin
            matched++;
          end
        end
        accepted = accepted_hit_words[c] - prefix_hits_start[c] - leftover_hit_words[c];
        progress($sformatf("cassette %0d: %0d events for %0d hits accepted before the stop, %0d held over",
                           c, matched, accepted, leftover_hit_words[c]));
        if (matched != accepted) begin
          fail($sformatf("prefix: cassette %0d sent %0d events for %0d accepted hits", c, matched, accepted));
        end
        prefix_queue[c].delete();
      end
      // settle the events of words never accepted
      for (int i = prefix_begin; i < prefix_end; i++) begin
        if (!consumed[i]) begin
          consumed[i] = 1'b1;
          score_consumed++;
        end
      end
      score_pointer = prefix_end;
      while (score_pointer < expected_count && consumed[score_pointer]) begin
        score_pointer++;
      end
    end
    if (mode == SCORE_PREFIX) begin
      prefix_begin = score_pointer;
      prefix_end = score_pointer + count;
      for (int c = 0; c < CASSETTES; c++) begin
        prefix_queue[c].delete();
        prefix_hits_start[c] = accepted_hit_words[c];
        leftover_hit_words[c] = 0;
      end
      for (int i = score_pointer; i < prefix_end; i++) begin
        prefix_queue[expected_word[i][53:51]].push_back(i);
      end
    end
    if (mode == SCORE_EXACT && score_mode == SCORE_INVARIANT) begin
      have_last_start = 1'b0;
    end
    score_mode = mode;
  endtask

  // hold the event port until the transfer
  logic hold_valid;
  logic hold_ready;
  logic [63:0] hold_data;

  task automatic check_event_hold();
    if (rst_n === 1'b1 && hold_valid === 1'b1 && hold_ready === 1'b0) begin
      if (event_valid !== 1'b1) begin
        fail("event_valid fell before the transfer");
      end else if (event_data !== hold_data) begin
        fail("event_data changed before the transfer");
      end
    end
    hold_valid = event_valid;
    hold_ready = event_ready;
    hold_data = event_data;
    if (rst_n !== 1'b1) begin
      hold_valid = 1'b0;
    end
  endtask

  // track the range of counts that each bin may show

  task automatic shadow_clear_start();
    for (int b = 0; b < BINS; b++) begin
      shadow_base[b] = 0;
      shadow_optional[b] = 0;
    end
    recent_cycle.delete();
    recent_bin.delete();
    clear_active = 1'b1;
  endtask

  task automatic shadow_clear_end();
    clear_active = 1'b0;
  endtask

  task automatic shadow_event(input int bin);
    if (clear_active) begin
      shadow_optional[bin]++;
    end else begin
      recent_cycle.push_back(cycle);
      recent_bin.push_back(bin);
    end
    shadow_fold();
  endtask

  task automatic shadow_fold();
    longint unsigned limit;
    limit = hist_read_in_flight ? hist_read_ar_cycle : cycle;
    while (recent_cycle.size() > 0 && recent_cycle[0] + 8 <= limit) begin
      shadow_base[recent_bin[0]]++;
      void'(recent_cycle.pop_front());
      void'(recent_bin.pop_front());
    end
  endtask

  task automatic shadow_check(input int bin, input logic [31:0] value, input longint unsigned ar_cycle, input longint unsigned r_cycle);
    longint unsigned low;
    longint unsigned high;
    low = shadow_base[bin];
    high = shadow_base[bin] + shadow_optional[bin];
    for (int i = 0; i < recent_cycle.size(); i++) begin
      if (recent_bin[i] == bin) begin
        if (recent_cycle[i] + 8 <= ar_cycle) begin
          low++;
        end
        if (recent_cycle[i] <= r_cycle) begin
          high++;
        end
      end
    end
    if (value < low || value > high) begin
      fail($sformatf("bin %0d read %0d, expected %0d to %0d (address handshake cycle %0d, data cycle %0d)",
                     bin, value, low, high, ar_cycle, r_cycle));
    end
  endtask
