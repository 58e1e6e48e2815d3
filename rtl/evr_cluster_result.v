// Cluster result from own and foreign fields
module evr_cluster_result (
    input  wire [2:0]  cassette_id,
    input  wire [56:0] own,
    input  wire [35:0] foreign,
    output wire [7:0]  end_offset,
    output wire [2:0]  hits,
    output wire        candidate_valid,
    output wire        candidate_paired,
    output wire [7:0]  candidate_wire,
    output wire [7:0]  candidate_time,
    output wire        strip_valid,
    output wire [5:0]  strip
);

    // own fields used here
    wire [5:0] last                = own[56:51];
    wire       own_strip_valid     = own[39];
    wire [5:0] own_strip           = own[38:33];
    wire [2:0] own_hits            = own[26:24];
    wire       own_candidate_valid = own[12];
    wire       own_paired          = own[11];
    wire [4:0] own_channel         = own[10:6];
    wire [5:0] own_candidate_time  = own[5:0];

    // foreign fields
    wire [7:0] foreign_end             = foreign[35:28];
    wire [2:0] foreign_hits            = foreign[27:25];
    wire       foreign_candidate_valid = foreign[24];
    wire       foreign_paired          = foreign[23];
    wire [7:0] foreign_candidate_wire  = foreign[22:15];
    wire [7:0] foreign_candidate_time  = foreign[14:7];
    wire       foreign_strip_valid     = foreign[6];
    wire [5:0] foreign_strip           = foreign[5:0];

    wire [7:0] own_wire = {cassette_id, own_channel};

    assign end_offset = ({2'b00, last} > foreign_end) ? {2'b00, last} : foreign_end;

    wire [3:0] hits_sum = {1'b0, own_hits} + {1'b0, foreign_hits};
    assign hits = hits_sum[3] ? 3'd7 : hits_sum[2:0];

    // take the better candidate, the own one on a full tie
    wire own_keeps = better(own_candidate_valid, own_paired, {2'b00, own_candidate_time}, own_wire,
                            foreign_candidate_valid, foreign_paired, foreign_candidate_time, foreign_candidate_wire);

    assign candidate_valid  = own_keeps ? own_candidate_valid : foreign_candidate_valid;
    assign candidate_paired = own_keeps ? own_paired : foreign_paired;
    assign candidate_wire   = own_keeps ? own_wire : foreign_candidate_wire;
    assign candidate_time   = own_keeps ? {2'b00, own_candidate_time} : foreign_candidate_time;

    // take the strip of the winning side, else of the other side
    wire own_strip_first = own_keeps ? own_strip_valid : !foreign_strip_valid;
    assign strip_valid = own_strip_valid | foreign_strip_valid;
    assign strip       = own_strip_first ? own_strip : foreign_strip;

    // first candidate wins: valid, then paired, then earlier, then lower wire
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
