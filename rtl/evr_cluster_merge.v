// Cluster merge and hit update
module evr_cluster_merge (
    input  wire [5:0]  cfg_window,
    input  wire [5:0]  target_offset,
    input  wire [5:0]  target_recent_age,
    input  wire [5:0]  target_candidate_age,
    input  wire [56:0] target_own,
    input  wire [35:0] target_foreign,
    input  wire        source_valid,
    input  wire [5:0]  source_recent_age,
    input  wire [5:0]  source_candidate_age,
    input  wire [56:0] source_own,
    input  wire [8:0]  source_shift,
    input  wire        source_foreign_valid,
    input  wire [35:0] source_foreign,
    input  wire        hit_valid,
    input  wire        hit_strip,
    input  wire [5:0]  hit_channel,
    output wire [56:0] merged_own,
    output wire [35:0] merged_foreign
);

    // target own fields, offsets from the target start
    wire [5:0] target_last;
    wire       target_wire_valid;
    wire [4:0] target_wire_low;
    wire [4:0] target_wire_high;
    wire       target_strip_valid;
    wire [5:0] target_strip_low;
    wire [5:0] target_strip_high;
    wire [2:0] target_hits;
    wire [4:0] target_recent_channel;
    wire [5:0] target_recent_time;
    wire       target_candidate_valid;
    wire       target_paired;
    wire [4:0] target_candidate_channel;
    wire [5:0] target_candidate_time;

    assign {target_last, target_wire_valid, target_wire_low, target_wire_high,
            target_strip_valid, target_strip_low, target_strip_high, target_hits,
            target_recent_channel, target_recent_time,
            target_candidate_valid, target_paired, target_candidate_channel, target_candidate_time} = target_own;

    // target foreign fields
    wire [7:0] target_foreign_end;
    wire [2:0] target_foreign_hits;
    wire       target_foreign_candidate_valid;
    wire       target_foreign_paired;
    wire [7:0] target_foreign_wire;
    wire [7:0] target_foreign_time;
    wire       target_foreign_strip_valid;
    wire [5:0] target_foreign_strip;

    assign {target_foreign_end, target_foreign_hits, target_foreign_candidate_valid, target_foreign_paired,
            target_foreign_wire, target_foreign_time, target_foreign_strip_valid, target_foreign_strip} = target_foreign;

    // source own fields, offsets from the source start
    wire [5:0] source_last;
    wire       source_wire_seen;
    wire [4:0] source_wire_low;
    wire [4:0] source_wire_high;
    wire       source_strip_seen;
    wire [5:0] source_strip_low;
    wire [5:0] source_strip_high;
    wire [2:0] source_hits_seen;
    wire [4:0] source_recent_channel;
    wire [5:0] source_recent_time;
    wire       source_candidate_seen;
    wire       source_paired;
    wire [4:0] source_candidate_channel;
    wire [5:0] source_candidate_time;

    assign {source_last, source_wire_seen, source_wire_low, source_wire_high,
            source_strip_seen, source_strip_low, source_strip_high, source_hits_seen,
            source_recent_channel, source_recent_time,
            source_candidate_seen, source_paired, source_candidate_channel, source_candidate_time} = source_own;

    // a missing source adds nothing
    wire       source_wire_valid      = source_valid & source_wire_seen;
    wire       source_strip_valid     = source_valid & source_strip_seen;
    wire [2:0] source_hits            = source_valid ? source_hits_seen : 3'd0;
    wire       source_candidate_valid = source_valid & source_candidate_seen;

    // source foreign fields
    wire [7:0] source_foreign_end;
    wire [2:0] source_foreign_hits_seen;
    wire       source_foreign_candidate_seen;
    wire       source_foreign_paired;
    wire [7:0] source_foreign_wire;
    wire [7:0] source_foreign_time;
    wire       source_foreign_strip_seen;
    wire [5:0] source_foreign_strip;

    assign {source_foreign_end, source_foreign_hits_seen, source_foreign_candidate_seen, source_foreign_paired,
            source_foreign_wire, source_foreign_time, source_foreign_strip_seen, source_foreign_strip} = source_foreign;

    wire [2:0] source_foreign_hits            = source_foreign_valid ? source_foreign_hits_seen : 3'd0;
    wire       source_foreign_candidate_valid = source_foreign_valid & source_foreign_candidate_seen;
    wire       source_foreign_strip_valid     = source_foreign_valid & source_foreign_strip_seen;

    // move source offsets to the target start
    wire [5:0] source_last_moved         = source_last + source_shift[5:0];
    wire [5:0] source_recent_moved       = source_recent_time + source_shift[5:0];
    wire [5:0] source_candidate_moved    = source_candidate_time + source_shift[5:0];
    wire [9:0] source_foreign_end_sum    = {2'b00, source_foreign_end} + {1'b0, source_shift};
    wire [9:0] source_foreign_time_sum   = {2'b00, source_foreign_time} + {1'b0, source_shift};
    wire [7:0] source_foreign_end_moved  = !source_foreign_valid ? 8'd0 :
                                           (source_foreign_end_sum[9:8] != 2'b00) ? 8'hFF : source_foreign_end_sum[7:0];
    wire [7:0] source_foreign_time_moved = (source_foreign_time_sum[9:8] != 2'b00) ? 8'hFF : source_foreign_time_sum[7:0];

    // merge the wire and strip ranges
    wire       joined_wire_valid  = target_wire_valid | source_wire_valid;
    wire [4:0] joined_wire_low    = !source_wire_valid ? target_wire_low :
                                    !target_wire_valid ? source_wire_low :
                                    (source_wire_low < target_wire_low) ? source_wire_low : target_wire_low;
    wire [4:0] joined_wire_high   = !source_wire_valid ? target_wire_high :
                                    !target_wire_valid ? source_wire_high :
                                    (source_wire_high > target_wire_high) ? source_wire_high : target_wire_high;

    wire       joined_strip_valid = target_strip_valid | source_strip_valid;
    wire [5:0] joined_strip_low   = !source_strip_valid ? target_strip_low :
                                    !target_strip_valid ? source_strip_low :
                                    (source_strip_low < target_strip_low) ? source_strip_low : target_strip_low;
    wire [5:0] joined_strip_high  = !source_strip_valid ? target_strip_high :
                                    !target_strip_valid ? source_strip_high :
                                    (source_strip_high > target_strip_high) ? source_strip_high : target_strip_high;

    wire [3:0] joined_hits_sum = {1'b0, target_hits} + {1'b0, source_hits};
    wire [2:0] joined_hits     = joined_hits_sum[3] ? 3'd7 : joined_hits_sum[2:0];
    wire [5:0] joined_last     = (source_valid & (source_last_moved > target_last)) ? source_last_moved : target_last;

    // Ages before the word come from the entries, so the comparisons need no shift.
    // keep the most recent wire hit, the lower channel on a tie
    wire source_recent_later = source_wire_valid &
                               (!target_wire_valid | (source_recent_age < target_recent_age) |
                                ((source_recent_age == target_recent_age) & (source_recent_channel < target_recent_channel)));

    wire [4:0] joined_recent_channel = source_recent_later ? source_recent_channel : target_recent_channel;
    wire [5:0] joined_recent_time    = source_recent_later ? source_recent_moved : target_recent_time;

    // keep the better own candidate
    wire target_candidate_wins = earlier(target_candidate_valid, target_paired, target_candidate_age, target_candidate_channel,
                                         source_candidate_valid, source_paired, source_candidate_age, source_candidate_channel);

    wire       joined_candidate_valid   = target_candidate_wins ? target_candidate_valid : source_candidate_valid;
    wire       joined_paired            = target_candidate_wins ? target_paired : source_paired;
    wire [4:0] joined_candidate_channel = target_candidate_wins ? target_candidate_channel : source_candidate_channel;
    wire [5:0] joined_candidate_time    = target_candidate_wins ? target_candidate_time : source_candidate_moved;

    // merge the foreign fields
    wire [7:0] foreign_end      = (source_foreign_end_moved > target_foreign_end) ?
                                  source_foreign_end_moved : target_foreign_end;
    wire [3:0] foreign_hits_sum = {1'b0, target_foreign_hits} + {1'b0, source_foreign_hits};
    wire [2:0] foreign_hits     = foreign_hits_sum[3] ? 3'd7 : foreign_hits_sum[2:0];

    wire target_foreign_wins = better(target_foreign_candidate_valid, target_foreign_paired,
                                      target_foreign_time, target_foreign_wire,
                                      source_foreign_candidate_valid, source_foreign_paired,
                                      source_foreign_time_moved, source_foreign_wire);

    wire       foreign_candidate_valid = target_foreign_wins ? target_foreign_candidate_valid : source_foreign_candidate_valid;
    wire       foreign_paired          = target_foreign_wins ? target_foreign_paired : source_foreign_paired;
    wire [7:0] foreign_wire            = target_foreign_wins ? target_foreign_wire : source_foreign_wire;
    wire [7:0] foreign_time            = target_foreign_wins ? target_foreign_time : source_foreign_time_moved;
    wire       foreign_strip_valid     = target_foreign_strip_valid | source_foreign_strip_valid;
    wire       target_strip_kept       = target_foreign_wins ? target_foreign_strip_valid : !source_foreign_strip_valid;
    wire [5:0] foreign_strip           = target_strip_kept ? target_foreign_strip : source_foreign_strip;

    // find a pair of neighbouring wires within the window
    wire       hit_wire      = hit_valid & !hit_strip;
    wire       hit_on_strip  = hit_valid & hit_strip;
    wire [4:0] wire_channel  = hit_channel[4:0];

    // Test both recent hits and both candidates at once and select afterwards, so no comparison waits for another.
    wire target_pair_near = neighbour(wire_channel, target_recent_channel) & (target_recent_age <= cfg_window);
    wire source_pair_near = neighbour(wire_channel, source_recent_channel) & (source_recent_age <= cfg_window);
    wire pair_found       = hit_wire & joined_wire_valid & (source_recent_later ? source_pair_near : target_pair_near);

    wire [4:0] target_pair_channel = ((target_recent_age == 6'd0) & (wire_channel < target_recent_channel)) ?
                                     wire_channel : target_recent_channel;
    wire [4:0] source_pair_channel = ((source_recent_age == 6'd0) & (wire_channel < source_recent_channel)) ?
                                     wire_channel : source_recent_channel;
    wire [4:0] pair_channel        = source_recent_later ? source_pair_channel : target_pair_channel;

    wire target_kept_by_target = earlier(target_candidate_valid, target_paired, target_candidate_age, target_candidate_channel,
                                         1'b1, 1'b1, target_recent_age, target_pair_channel);
    wire target_kept_by_source = earlier(target_candidate_valid, target_paired, target_candidate_age, target_candidate_channel,
                                         1'b1, 1'b1, source_recent_age, source_pair_channel);
    wire source_kept_by_target = earlier(source_candidate_valid, source_paired, source_candidate_age, source_candidate_channel,
                                         1'b1, 1'b1, target_recent_age, target_pair_channel);
    wire source_kept_by_source = earlier(source_candidate_valid, source_paired, source_candidate_age, source_candidate_channel,
                                         1'b1, 1'b1, source_recent_age, source_pair_channel);
    wire candidate_kept = target_candidate_wins ?
                          (source_recent_later ? target_kept_by_source : target_kept_by_target) :
                          (source_recent_later ? source_kept_by_source : source_kept_by_target);

    reg       candidate_valid;
    reg       paired;
    reg [4:0] candidate_channel;
    reg [5:0] candidate_time;

    always @* begin
        candidate_valid   = joined_candidate_valid;
        paired            = joined_paired;
        candidate_channel = joined_candidate_channel;
        candidate_time    = joined_candidate_time;
        if (pair_found & !candidate_kept) begin
            candidate_valid   = 1'b1;
            paired            = 1'b1;
            candidate_channel = pair_channel;
            candidate_time    = joined_recent_time;
        end else if (hit_wire & !joined_candidate_valid) begin
            candidate_valid   = 1'b1;
            paired            = 1'b0;
            candidate_channel = wire_channel;
            candidate_time    = target_offset;
        end
    end

    // add the hit
    wire [3:0] hits_sum = {1'b0, joined_hits} + {3'b000, hit_valid};
    wire [2:0] hits     = hits_sum[3] ? 3'd7 : hits_sum[2:0];
    wire [5:0] last     = hit_valid ? target_offset : joined_last;

    wire       wire_valid = joined_wire_valid | hit_wire;
    wire [4:0] wire_low   = (hit_wire & (!joined_wire_valid | (wire_channel < joined_wire_low))) ?
                            wire_channel : joined_wire_low;
    wire [4:0] wire_high  = (hit_wire & (!joined_wire_valid | (wire_channel > joined_wire_high))) ?
                            wire_channel : joined_wire_high;

    wire       strip_valid = joined_strip_valid | hit_on_strip;
    wire [5:0] strip_low   = (hit_on_strip & (!joined_strip_valid | (hit_channel < joined_strip_low))) ?
                             hit_channel : joined_strip_low;
    wire [5:0] strip_high  = (hit_on_strip & (!joined_strip_valid | (hit_channel > joined_strip_high))) ?
                             hit_channel : joined_strip_high;

    wire [4:0] recent_channel = hit_wire ? wire_channel : joined_recent_channel;
    wire [5:0] recent_time    = hit_wire ? target_offset : joined_recent_time;

    assign merged_own = {last, wire_valid, wire_low, wire_high, strip_valid, strip_low, strip_high, hits,
                         recent_channel, recent_time, candidate_valid, paired, candidate_channel, candidate_time};

    assign merged_foreign = {foreign_end, foreign_hits, foreign_candidate_valid, foreign_paired,
                             foreign_wire, foreign_time, foreign_strip_valid, foreign_strip};

    // channels one apart
    function neighbour;
        input [4:0] first;
        input [4:0] second;
        begin
            neighbour = ({1'b0, first} == {1'b0, second} + 6'd1) | ({1'b0, second} == {1'b0, first} + 6'd1);
        end
    endfunction

    // first own candidate wins: valid, then paired, then older, then lower channel
    function earlier;
        input       first_valid;
        input       first_paired;
        input [5:0] first_age;
        input [4:0] first_channel;
        input       second_valid;
        input       second_paired;
        input [5:0] second_age;
        input [4:0] second_channel;
        begin
            earlier = !second_valid |
                      (first_valid & ((first_paired & !second_paired) |
                                      ((first_paired == second_paired) &
                                       ((first_age > second_age) |
                                        ((first_age == second_age) & (first_channel <= second_channel))))));
        end
    endfunction

    // first foreign candidate wins: valid, then paired, then earlier, then lower wire
    function better;
        input       first_valid;
        input       first_paired;
        input [7:0] first_time;
        input [7:0] first_wire;
        input       second_valid;
        input       second_paired;
        input [7:0] second_time;
        input [7:0] second_wire;
        begin
            better = !second_valid |
                     (first_valid & ((first_paired & !second_paired) |
                                     ((first_paired == second_paired) &
                                      ((first_time < second_time) |
                                       ((first_time == second_time) & (first_wire <= second_wire))))));
        end
    endfunction

endmodule
