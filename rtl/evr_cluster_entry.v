// Cluster store entry
module evr_cluster_entry (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [5:0]  cfg_window,
    input  wire [5:0]  cfg_longest,

    input  wire [31:0] word_time,
    input  wire [25:0] word_block_before,
    input  wire        word_strip,
    input  wire [5:0]  word_channel,
    output wire        keep,
    output wire        touch,
    output wire        lacks_kind,
    output wire [5:0]  word_offset,

    input  wire [31:0] offer_start,
    input  wire [21:0] offer_block_before,
    input  wire [21:0] offer_block_after,
    input  wire [10:0] offer_reach,
    output wire        linked,
    output wire        no_later,
    output wire [8:0]  offer_offset,

    input  wire        lo_inf,
    input  wire        hi_inf,
    output wire        lo_edge,
    output wire        hi_edge,
    output wire        need_offer,
    output wire        settled,

    input  wire        engine_write,
    input  wire [56:0] engine_own,
    input  wire [35:0] engine_foreign,
    input  wire        allocate,
    input  wire [24:0] allocate_tof,
    input  wire        close,
    input  wire        remove,
    input  wire        free,
    input  wire        pulse,
    input  wire        foreign_write,
    input  wire        bound_merge,
    input  wire        bind_offer,
    input  wire [3:0]  bind_source,
    input  wire        offer_sent,
    input  wire        reply_clear,
    input  wire        reply_taken,
    input  wire        reply_bound,

    output wire        write_enable,
    output wire [1:0]  state,
    output wire [31:0] start,
    output wire [56:0] own,
    output wire [35:0] foreign,
    output wire [24:0] tof,
    output wire        tof_zero,
    output wire        waiting,
    output wire        due,
    output wire        bound,
    output wire [3:0]  bind_index
);

    localparam FREE    = 2'd0;
    localparam OPEN    = 2'd1;
    localparam CLOSED  = 2'd2;
    localparam REMOVED = 2'd3;

    reg [1:0]  state_q;
    reg [31:0] start_q;
    reg [56:0] own_q;
    reg [35:0] foreign_q;
    reg [23:0] tof_q;
    reg        tof_valid_q;
    reg        tof_moved_q;
    reg        tof_zero_q;
    reg        offered_q;
    reg        waiting_q;
    reg        due_q;
    reg        bound_q;
    reg [3:0]  bind_index_q;

    wire is_open   = state_q == OPEN;
    wire is_closed = state_q == CLOSED;

    // own fields used here
    wire [5:0] last        = own_q[56:51];
    wire       wire_valid  = own_q[50];
    wire [4:0] wire_low    = own_q[49:45];
    wire [4:0] wire_high   = own_q[44:40];
    wire       strip_valid = own_q[39];
    wire [5:0] strip_low   = own_q[38:33];
    wire [5:0] strip_high  = own_q[32:27];

    wire [7:0] foreign_end = foreign_q[35:28];

    // find the end of the cluster plus the window
    wire [7:0] end_offset = ({2'b00, last} > foreign_end) ? {2'b00, last} : foreign_end;
    wire [8:0] end_reach  = {1'b0, end_offset} + {3'b000, cfg_window};

    // Compare the word with the start in blocks of 64 ticks, which needs no subtractor over 32 bits.
    wire       same_block     = word_time[31:6] == start_q[31:6];
    wire       next_block     = word_block_before == start_q[31:6];
    wire       low_behind     = word_time[5:0] < start_q[5:0];
    wire [5:0] word_low_gap   = word_time[5:0] - start_q[5:0];
    wire       within_block   = (same_block & !low_behind) | (next_block & low_behind);
    wire       within_longest = within_block & (word_low_gap <= cfg_longest);
    // The low bits of the last hit time come from local registers, ahead of the word.
    wire [5:0] last_low       = start_q[5:0] + last;
    wire [5:0] word_gap       = word_time[5:0] - last_low;
    assign keep = is_open & within_longest & (word_gap <= cfg_window);

    assign word_offset = word_low_gap;

    // test whether the hit touches
    wire [5:0] wire_channel  = {1'b0, word_channel[4:0]};
    wire [6:0] strip_channel = {1'b0, word_channel};
    wire touch_wire  = wire_valid & (wire_channel + 6'd1 >= {1'b0, wire_low}) &
                       (wire_channel <= {1'b0, wire_high} + 6'd1);
    wire touch_strip = strip_valid & (strip_channel + 7'd1 >= {1'b0, strip_low}) &
                       (strip_channel <= {1'b0, strip_high} + 7'd1);
    assign touch      = keep & (word_strip ? touch_strip : touch_wire);
    assign lacks_kind = keep & !(word_strip ? strip_valid : wire_valid);

    // test the link to the offer in blocks of 1024 ticks
    wire        offer_same  = offer_start[31:10] == start_q[31:10];
    wire        offer_next  = offer_block_before == start_q[31:10];
    wire        offer_prior = offer_block_after == start_q[31:10];
    wire [10:0] offer_low   = {1'b0, offer_start[9:0]} - {1'b0, start_q[9:0]};
    wire        offer_after  = (offer_same & !offer_low[10]) | (offer_next & offer_low[10]);
    wire        offer_before = (offer_same & offer_low[10]) | (offer_prior & !offer_low[10]);
    assign linked   = (offer_after & (offer_low[9:0] <= {1'b0, end_reach})) |
                      (offer_before & ({1'b0, offer_low[9:0]} >= offer_reach));
    assign no_later     = offer_after;
    assign offer_offset = offer_low[8:0];

    // find the edge of the cluster
    assign lo_edge = wire_valid & (wire_low == 5'd0);
    assign hi_edge = wire_valid & (wire_high == 5'd31) & !lo_edge;
    wire on_edge = lo_edge | hi_edge;

    wire side_inf = lo_edge ? lo_inf : hi_inf;

    assign need_offer = is_closed & on_edge & !offered_q & !waiting_q & !due_q & (bound_q | !side_inf);
    assign settled    = is_closed & !waiting_q & !due_q & !need_offer;

    // Each group of fields that changes together has its own clock gate, so no group needs hold multiplexers.
    wire control_enable = allocate | (close & is_open) | remove | free | reply_taken |
                          bound_merge | bind_offer | offer_sent | reply_clear | reply_bound;
    wire data_enable    = engine_write | foreign_write;
    wire tof_enable     = allocate | pulse;

    assign write_enable = control_enable | data_enable | tof_enable;

    wire control_clk;
    wire data_clk;
    wire start_clk;
    wire tof_clk;

    evr_clock_gate u_control_gate (
        .clk(clk),
        .enable(control_enable),
        .test_enable(scan_en),
        .gated_clk(control_clk)
    );

    evr_clock_gate u_data_gate (
        .clk(clk),
        .enable(data_enable),
        .test_enable(scan_en),
        .gated_clk(data_clk)
    );

    evr_clock_gate u_start_gate (
        .clk(clk),
        .enable(allocate),
        .test_enable(scan_en),
        .gated_clk(start_clk)
    );

    evr_clock_gate u_tof_gate (
        .clk(clk),
        .enable(tof_enable),
        .test_enable(scan_en),
        .gated_clk(tof_clk)
    );

    // life cycle and link state
    always @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q      <= FREE;
            offered_q    <= 1'b0;
            waiting_q    <= 1'b0;
            due_q        <= 1'b0;
            bound_q      <= 1'b0;
            bind_index_q <= 4'd0;
        end else begin
            if (allocate) begin
                state_q <= OPEN;
            end else if (free) begin
                state_q <= FREE;
            end else if (remove | reply_taken) begin
                state_q <= REMOVED;
            end else if (close & is_open) begin
                state_q <= CLOSED;
            end

            if (allocate | free) begin
                offered_q    <= 1'b0;
                waiting_q    <= 1'b0;
                due_q        <= 1'b0;
                bound_q      <= 1'b0;
                bind_index_q <= 4'd0;
            end else begin
                if (offer_sent) begin
                    offered_q <= 1'b1;
                    waiting_q <= 1'b1;
                end
                if (reply_clear) begin
                    waiting_q <= 1'b0;
                end
                if (reply_bound) begin
                    due_q <= 1'b1;
                end
                if (bound_merge) begin
                    due_q <= 1'b0;
                end
                if (bind_offer) begin
                    bound_q      <= 1'b1;
                    offered_q    <= 1'b0;
                    bind_index_q <= bind_source;
                end
            end
        end
    end

    // The merge unit returns the own fields unchanged in a foreign-only write, so both groups load together.
    always @(posedge data_clk or negedge rst_n) begin
        if (!rst_n) begin
            own_q     <= 57'd0;
            foreign_q <= 36'd0;
        end else begin
            own_q     <= engine_own;
            foreign_q <= engine_foreign;
        end
    end

    always @(posedge start_clk or negedge rst_n) begin
        if (!rst_n) begin
            start_q <= 32'd0;
            tof_q   <= 24'd0;
        end else begin
            start_q <= word_time;
            tof_q   <= allocate_tof[23:0];
        end
    end

    // The time of flight is taken at opening and corrected by each pulse while open,
    // which gives the value of the rule at closing time.
    // A pulse at the start sets the zero flag instead of clearing the value, so the value
    // loads only at opening and needs no hold multiplexer.
    always @(posedge tof_clk or negedge rst_n) begin
        if (!rst_n) begin
            tof_valid_q <= 1'b0;
            tof_moved_q <= 1'b0;
            tof_zero_q  <= 1'b0;
        end else if (allocate) begin
            tof_valid_q <= allocate_tof[24];
            tof_moved_q <= 1'b0;
            tof_zero_q  <= 1'b0;
        end else if (word_offset == 6'd0) begin
            tof_zero_q  <= 1'b1;
            tof_valid_q <= 1'b1;
        end else if (tof_moved_q) begin
            tof_valid_q <= 1'b0;
        end else begin
            tof_moved_q <= 1'b1;
        end
    end

    assign state      = state_q;
    assign start      = start_q;
    assign own        = own_q;
    assign foreign    = foreign_q;
    assign tof        = {tof_valid_q, tof_q};
    assign tof_zero   = tof_zero_q;
    assign waiting    = waiting_q;
    assign due        = due_q;
    assign bound      = bound_q;
    assign bind_index = bind_index_q;

endmodule
