// Cassette cluster engine
`include "evr_params.vh"

module evr_cassette (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [2:0]  cassette_id,

    input  wire        word_valid,
    output wire        word_ready,
    input  wire [63:0] word_data,

    input  wire        cfg_enable,
    input  wire [5:0]  cfg_window,
    input  wire [5:0]  cfg_longest,
    input  wire [31:0] join_time,
    input  wire        join_valid,
    input  wire        stop,
    input  wire        buffer_empty,
    output wire        discard,
    output reg         idle,

    output reg         record_valid,
    input  wire        record_ready,
    output reg  [75:0] record_data,

    output reg  [31:0] horizon,
    output reg         horizon_valid,
    output reg         horizon_inf,

    output reg         drop_slot,
    output reg         drop_store,
    output reg         drop_late,

    input  wire        phase,

    output reg         lo_offer_out_valid,
    output wire [76:0] lo_offer_out,
    input  wire        lo_offer_in_valid,
    input  wire [76:0] lo_offer_in,
    output reg         lo_reply_out_valid,
    output wire [5:0]  lo_reply_out,
    input  wire        lo_reply_in_valid,
    input  wire [5:0]  lo_reply_in,
    output reg         lo_open_out_valid,
    output wire [31:0] lo_open_out,
    input  wire        lo_open_in_valid,
    input  wire [31:0] lo_open_in,
    output wire [31:0] lo_time_out,
    output wire        lo_time_out_valid,
    output wire        lo_time_out_inf,
    input  wire [31:0] lo_time_in,
    input  wire        lo_time_in_valid,
    input  wire        lo_time_in_inf,

    output reg         hi_offer_out_valid,
    output wire [76:0] hi_offer_out,
    input  wire        hi_offer_in_valid,
    input  wire [76:0] hi_offer_in,
    output reg         hi_reply_out_valid,
    output wire [5:0]  hi_reply_out,
    input  wire        hi_reply_in_valid,
    input  wire [5:0]  hi_reply_in,
    output reg         hi_open_out_valid,
    output wire [31:0] hi_open_out,
    input  wire        hi_open_in_valid,
    input  wire [31:0] hi_open_in,
    output wire [31:0] hi_time_out,
    output wire        hi_time_out_valid,
    output wire        hi_time_out_inf,
    input  wire [31:0] hi_time_in,
    input  wire        hi_time_in_valid,
    input  wire        hi_time_in_inf
);

    localparam STORE = `EVR_STORE;
    localparam SLOTS = `EVR_SLOTS;

    localparam [1:0] REPLY_NONE  = 2'd0;
    localparam [1:0] REPLY_TAKEN = 2'd1;
    localparam [1:0] REPLY_BOUND = 2'd2;

    integer k;

    // entry outputs
    wire [STORE-1:0]    entry_keep;
    wire [STORE-1:0]    entry_touch;
    wire [STORE-1:0]    entry_lacks;
    wire [6*STORE-1:0]  entry_word_offset;
    wire [STORE-1:0]    entry_linked;
    wire [STORE-1:0]    entry_no_later;
    wire [9*STORE-1:0]  entry_offer_offset;
    wire [STORE-1:0]    entry_lo_edge;
    wire [STORE-1:0]    entry_hi_edge;
    wire [STORE-1:0]    entry_need_offer;
    wire [STORE-1:0]    entry_settled;
    wire [STORE-1:0]    entry_write;
    wire [2*STORE-1:0]  entry_state;
    wire [32*STORE-1:0] entry_start;
    wire [57*STORE-1:0] entry_own;
    wire [36*STORE-1:0] entry_foreign;
    wire [25*STORE-1:0] entry_tof;
    wire [STORE-1:0]    entry_tof_zero;
    wire [STORE-1:0]    entry_waiting;
    wire [STORE-1:0]    entry_due;
    wire [STORE-1:0]    entry_bound;
    wire [4*STORE-1:0]  entry_bind_index;

    wire [STORE-1:0] entry_open;
    wire [STORE-1:0] entry_closed;
    wire [STORE-1:0] entry_removed;

    // entry controls
    wire [STORE-1:0] entry_engine_write;
    wire [STORE-1:0] entry_allocate;
    wire [STORE-1:0] entry_close;
    wire [STORE-1:0] entry_remove;
    wire [STORE-1:0] entry_release;
    wire [STORE-1:0] entry_pulse;
    wire [STORE-1:0] entry_foreign_write;
    wire [STORE-1:0] entry_bound_merge;
    wire [STORE-1:0] entry_bind;
    wire [STORE-1:0] entry_offer_sent;
    wire [STORE-1:0] entry_reply_clear;
    wire [STORE-1:0] entry_reply_taken;
    wire [STORE-1:0] entry_reply_bound;

    // store pointers
    reg [3:0] head;
    reg [3:0] tail;
    reg [3:0] store_count;

    wire [STORE-1:0] head_onehot = decode(head);
    wire [STORE-1:0] tail_onehot = decode(tail);
    wire [STORE-1:0] from_head   = at_or_after(head);
    wire             store_empty = store_count == 4'd0;
    wire             store_full  = store_count == STORE;

    // time base and joining
    reg        enable_seen;
    reg        stop_seen;
    reg        join_active;
    reg        time_known;
    reg        flushed;
    reg [31:0] last_time;
    reg [31:0] t0_time;
    reg        t0_valid;

    // engine pipeline
    reg             plan_valid;
    reg [31:0]      engine_time;
    reg [1:0]       engine_kind;
    reg [5:0]       engine_channel;
    reg             apply_valid;
    reg             apply_first;
    reg [STORE-1:0] apply_target;
    reg [STORE-1:0] apply_source;
    reg [STORE-1:0] apply_rest;
    reg [STORE-1:0] apply_expire;
    reg             apply_allocate;
    reg             apply_hit;
    reg             apply_pulse;

    // An offer merge lands one cycle after its compare and holds the engine for that cycle.
    // A second copy of the flag marks the merge source valid, which keeps its load small.
    reg  pending_valid;
    reg  pending_merge;

    // A merge source is fetched through the target port a cycle before it is merged.
    reg  apply_fetched;

    // Flags and the read select of the next engine cycle are kept in registers, to shorten the merge path.
    reg             source_any;
    reg             rest_empty;
    reg [STORE-1:0] engine_pick;

    wire apply_last   = rest_empty;
    wire apply_go     = apply_valid & !pending_valid;
    wire has_source   = source_any;
    wire fetch_cycle  = has_source & !apply_fetched;
    wire merge_cycle  = apply_go & has_source & apply_fetched;
    wire update_cycle = apply_go & !fetch_cycle;
    wire apply_done   = update_cycle & apply_last;
    wire engine_busy  = plan_valid | apply_valid;

    assign word_ready = cfg_enable & !plan_valid & (!apply_valid | (apply_last & !pending_valid & !fetch_cycle));
    assign discard    = !cfg_enable;

    wire word_take = word_valid & word_ready;
    wire fresh     = cfg_enable & (!enable_seen | (stop_seen & !stop));
    wire flush_now = cfg_enable & stop & !word_valid & buffer_empty & !engine_busy;
    wire close_all = !engine_busy & (!cfg_enable | flush_now);

    // entries
    wire [10:0] offer_reach;
    wire [31:0] offer_start;
    wire [56:0] merged_own;
    wire [35:0] merged_foreign;
    wire [3:0]  offer_source;

    // Measure the time of flight at the opening. T0 moves only when a pulse word is planned,
    // and an opening is the last step of a hit word, so T0 stays that of the word.
    // The borrow of the low part and the range test are taken while the word is planned,
    // which keeps the carry chains of the opening short.
    wire [12:0] tof_low_part    = {1'b0, engine_time[11:0]} - {1'b0, t0_time[11:0]};
    wire        tof_mid_behind  = engine_time[23:12] < t0_time[23:12];
    wire        tof_mid_same    = engine_time[23:12] == t0_time[23:12];
    wire        tof_high_borrow = tof_mid_behind | (tof_mid_same & tof_low_part[12]);
    wire [7:0]  tof_high_part   = engine_time[31:24] - t0_time[31:24];

    reg tof_low_borrow;
    reg tof_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tof_low_borrow <= 1'b0;
            tof_valid      <= 1'b0;
        end else if (plan_valid) begin
            tof_low_borrow <= tof_low_part[12];
            tof_valid      <= t0_valid & (tof_high_part == {7'd0, tof_high_borrow});
        end
    end

    wire [11:0] tof_mid  = engine_time[23:12] - t0_time[23:12] - {11'd0, tof_low_borrow};
    wire [24:0] open_tof = {tof_valid, tof_mid, tof_low_part[11:0]};

    // share the neighbouring block numbers of the range tests
    wire [25:0] word_block_before  = engine_time[31:6] - 26'd1;
    wire [21:0] offer_block_before = offer_start[31:10] - 22'd1;
    wire [21:0] offer_block_after  = offer_start[31:10] + 22'd1;

    genvar i;
    generate
        for (i = 0; i < STORE; i = i + 1) begin : g_entry
            evr_cluster_entry u_entry (
                .clk(clk),
                .rst_n(rst_n),
                .scan_en(scan_en),
                .cfg_window(cfg_window),
                .cfg_longest(cfg_longest),
                .word_time(engine_time),
                .word_block_before(word_block_before),
                .word_strip(engine_kind == 2'd1),
                .word_channel(engine_channel),
                .keep(entry_keep[i]),
                .touch(entry_touch[i]),
                .lacks_kind(entry_lacks[i]),
                .word_offset(entry_word_offset[6*i +: 6]),
                .offer_start(offer_start),
                .offer_block_before(offer_block_before),
                .offer_block_after(offer_block_after),
                .offer_reach(offer_reach),
                .linked(entry_linked[i]),
                .no_later(entry_no_later[i]),
                .offer_offset(entry_offer_offset[9*i +: 9]),
                .lo_inf(lo_time_in_inf),
                .hi_inf(hi_time_in_inf),
                .lo_edge(entry_lo_edge[i]),
                .hi_edge(entry_hi_edge[i]),
                .need_offer(entry_need_offer[i]),
                .settled(entry_settled[i]),
                .engine_write(entry_engine_write[i]),
                .engine_own(merged_own),
                .engine_foreign(merged_foreign),
                .allocate(entry_allocate[i]),
                .allocate_tof(open_tof),
                .close(entry_close[i]),
                .remove(entry_remove[i]),
                .free(entry_release[i]),
                .pulse(entry_pulse[i]),
                .foreign_write(entry_foreign_write[i]),
                .bound_merge(entry_bound_merge[i]),
                .bind_offer(entry_bind[i]),
                .bind_source(offer_source),
                .offer_sent(entry_offer_sent[i]),
                .reply_clear(entry_reply_clear[i]),
                .reply_taken(entry_reply_taken[i]),
                .reply_bound(entry_reply_bound[i]),
                .write_enable(entry_write[i]),
                .state(entry_state[2*i +: 2]),
                .start(entry_start[32*i +: 32]),
                .own(entry_own[57*i +: 57]),
                .foreign(entry_foreign[36*i +: 36]),
                .tof(entry_tof[25*i +: 25]),
                .tof_zero(entry_tof_zero[i]),
                .waiting(entry_waiting[i]),
                .due(entry_due[i]),
                .bound(entry_bound[i]),
                .bind_index(entry_bind_index[4*i +: 4])
            );

            assign entry_open[i]    = entry_state[2*i +: 2] == 2'd1;
            assign entry_closed[i]  = entry_state[2*i +: 2] == 2'd2;
            assign entry_removed[i] = entry_state[2*i +: 2] == 2'd3;
        end
    endgenerate

    // plan the word
    wire engine_hit   = !engine_kind[1];
    wire engine_pulse = engine_kind == 2'd3;

    wire [31:0] join_distance = engine_time - last_time;
    wire        late          = join_active & join_distance[31];

    wire [STORE-1:0] plan_expire  = entry_open & ~entry_keep;
    wire [STORE-1:0] plan_touch   = entry_touch & {STORE{engine_hit}};
    wire [STORE-1:0] plan_lacks   = entry_lacks & {STORE{engine_hit}};
    wire             any_touch    = |plan_touch;
    wire             any_lacks    = |plan_lacks;
    wire [STORE-1:0] touch_oldest = oldest(plan_touch, from_head);
    wire [STORE-1:0] lacks_oldest = oldest(plan_lacks, from_head);
    wire [STORE-1:0] join_target  = any_touch ? touch_oldest : lacks_oldest;
    wire [STORE-1:0] plan_sources = any_touch ? (plan_touch & ~touch_oldest) : {STORE{1'b0}};
    wire [STORE-1:0] first_source = lowest(plan_sources);

    reg [3:0] open_count;

    always @* begin
        open_count = 4'd0;
        for (k = 0; k < STORE; k = k + 1) begin
            open_count = open_count + {3'd0, entry_keep[k]};
        end
    end

    // read select of the next engine cycle
    reg [STORE-1:0] engine_pick_next;

    always @* begin
        engine_pick_next = engine_pick;
        if (plan_valid & !late) begin
            engine_pick_next = (plan_sources != {STORE{1'b0}}) ? first_source :
                               (plan_join & !plan_allocate) ? join_target : {STORE{1'b0}};
        end else if (apply_done) begin
            engine_pick_next = engine_pick;
        end else if (merge_cycle) begin
            engine_pick_next = lowest(apply_rest);
        end else if (apply_go & fetch_cycle) begin
            engine_pick_next = apply_target;
        end else if (pending_valid & apply_fetched) begin
            // Point the read back at the source after an offer taken in its fetch cycle, which
            // overwrote the source registers. The registered flags keep offer_taken, which ends
            // the merge path across partitions, off this select.
            engine_pick_next = apply_source;
        end
    end

    wire slots_full      = open_count >= SLOTS;
    wire plan_join       = engine_hit & (any_touch | any_lacks);
    wire plan_allocate   = engine_hit & !plan_join & !slots_full & !store_full;
    wire plan_drop_slot  = engine_hit & !plan_join & slots_full;
    wire plan_drop_store = engine_hit & !plan_join & !slots_full & store_full;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            plan_valid     <= 1'b0;
            apply_valid    <= 1'b0;
            apply_first    <= 1'b0;
            apply_fetched  <= 1'b0;
            engine_pick    <= {STORE{1'b0}};
            drop_slot      <= 1'b0;
            drop_store     <= 1'b0;
            drop_late      <= 1'b0;
        end else begin
            plan_valid <= word_take;

            drop_slot  <= plan_valid & !late & plan_drop_slot;
            drop_store <= plan_valid & !late & plan_drop_store;
            drop_late  <= plan_valid & late;

            // hold the plan valid until its update
            if (plan_valid & !late) begin
                apply_valid <= 1'b1;
                apply_first <= 1'b1;
            end else if (apply_done) begin
                apply_valid <= 1'b0;
            end else if (apply_go) begin
                apply_first <= 1'b0;
            end
            engine_pick   <= engine_pick_next;
            apply_fetched <= apply_go & fetch_cycle;
        end
    end

    // The plan and the merge walk are read only while apply_valid is set. A late word loads
    // them too, but leaves apply_valid low.
    wire plan_clk;
    wire walk_clk;

    evr_clock_gate u_plan_gate (
        .clk(clk),
        .enable(plan_valid),
        .test_enable(scan_en),
        .gated_clk(plan_clk)
    );

    evr_clock_gate u_walk_gate (
        .clk(clk),
        .enable(plan_valid | merge_cycle),
        .test_enable(scan_en),
        .gated_clk(walk_clk)
    );

    // hold the plan
    always @(posedge plan_clk or negedge rst_n) begin
        if (!rst_n) begin
            apply_target   <= {STORE{1'b0}};
            apply_expire   <= {STORE{1'b0}};
            apply_allocate <= 1'b0;
            apply_hit      <= 1'b0;
            apply_pulse    <= 1'b0;
        end else begin
            apply_target   <= plan_allocate ? tail_onehot : plan_join ? join_target : {STORE{1'b0}};
            apply_expire   <= plan_expire;
            apply_allocate <= plan_allocate;
            apply_hit      <= plan_join | plan_allocate;
            apply_pulse    <= engine_pulse;
        end
    end

    // step through the merge sources
    always @(posedge walk_clk or negedge rst_n) begin
        if (!rst_n) begin
            apply_source <= {STORE{1'b0}};
            apply_rest   <= {STORE{1'b0}};
            source_any   <= 1'b0;
            rest_empty   <= 1'b1;
        end else if (plan_valid) begin
            apply_source <= first_source;
            apply_rest   <= plan_sources & ~first_source;
            source_any   <= plan_sources != {STORE{1'b0}};
            rest_empty   <= (plan_sources & ~first_source) == {STORE{1'b0}};
        end else begin
            apply_source <= lowest(apply_rest);
            apply_rest   <= apply_rest & ~lowest(apply_rest);
            source_any   <= 1'b1;
            rest_empty   <= (apply_rest & ~lowest(apply_rest)) == {STORE{1'b0}};
        end
    end

    // Wide registers that load on a condition sit behind clock gates, so they need no hold multiplexers.
    wire word_clk;

    evr_clock_gate u_word_gate (
        .clk(clk),
        .enable(word_take),
        .test_enable(scan_en),
        .gated_clk(word_clk)
    );

    always @(posedge word_clk or negedge rst_n) begin
        if (!rst_n) begin
            engine_time    <= 32'd0;
            engine_kind    <= 2'd0;
            engine_channel <= 6'd0;
        end else begin
            engine_time    <= word_data[31:0];
            engine_channel <= word_data[37:32];
            engine_kind    <= word_data[39:38];
        end
    end

    // read the offer merge target, else the target of the plan
    reg [STORE-1:0] pending_target;
    reg             pending_bound;

    wire [STORE-1:0] target_pick = pending_valid ? pending_target : engine_pick;

    reg [56:0] target_own;
    reg [35:0] target_foreign;
    reg [5:0]  target_offset;

    always @* begin
        target_own     = 57'd0;
        target_foreign = 36'd0;
        target_offset  = 6'd0;
        for (k = 0; k < STORE; k = k + 1) begin
            target_own     = target_own | (entry_own[57*k +: 57] & {57{target_pick[k]}});
            target_foreign = target_foreign | (entry_foreign[36*k +: 36] & {36{target_pick[k]}});
            target_offset  = target_offset | (entry_word_offset[6*k +: 6] & {6{target_pick[k]}});
        end
    end

    // Take the ages of the wire hits of the next engine read a cycle ahead, so the merge needs no
    // subtractor. The engine never reads an entry in the cycle after it wrote it, so they are current.
    // An offer merge reads another entry but uses no ages.
    reg [5:0] next_offset;
    reg [5:0] next_recent_time;
    reg [5:0] next_candidate_time;

    always @* begin
        next_offset         = 6'd0;
        next_recent_time    = 6'd0;
        next_candidate_time = 6'd0;
        for (k = 0; k < STORE; k = k + 1) begin
            next_offset         = next_offset | (entry_word_offset[6*k +: 6] & {6{engine_pick_next[k]}});
            next_recent_time    = next_recent_time | (entry_own[57*k + 13 +: 6] & {6{engine_pick_next[k]}});
            next_candidate_time = next_candidate_time | (entry_own[57*k +: 6] & {6{engine_pick_next[k]}});
        end
    end

    reg [5:0] target_recent_age;
    reg [5:0] target_candidate_age;

    // The ages and the engine's merge source are read only while apply_valid is set, and load
    // in the cycle before.
    wire operand_clk;

    evr_clock_gate u_operand_gate (
        .clk(clk),
        .enable(plan_valid | apply_valid),
        .test_enable(scan_en),
        .gated_clk(operand_clk)
    );

    always @(posedge operand_clk or negedge rst_n) begin
        if (!rst_n) begin
            target_recent_age    <= 6'd0;
            target_candidate_age <= 6'd0;
        end else begin
            target_recent_age    <= next_offset - next_recent_time;
            target_candidate_age <= next_offset - next_candidate_time;
        end
    end

    // measure the source start from the target start
    reg [5:0] plan_target_offset;

    always @* begin
        plan_target_offset = 6'd0;
        for (k = 0; k < STORE; k = k + 1) begin
            plan_target_offset = plan_target_offset | (entry_word_offset[6*k +: 6] & {6{apply_target[k]}});
        end
    end

    // The partition registers phase, which then holds the current phase.
    wire phase_now = phase;

    // serve the high edge while phase is 1 and the low edge while it is 0
    wire [76:0] offer_word    = phase_now ? hi_offer_in : lo_offer_in;
    wire        offer_present = phase_now ? hi_offer_in_valid : lo_offer_in_valid;
    wire [5:0]  reply_word    = phase_now ? hi_reply_in : lo_reply_in;
    wire        reply_present = phase_now ? hi_reply_in_valid : lo_reply_in_valid;
    wire [STORE-1:0] edge_entries = phase_now ? entry_hi_edge : entry_lo_edge;

    wire [7:0] offer_end   = offer_word[39:32];
    wire       offer_bound = offer_word[68];
    wire [3:0] offer_bind_index = offer_word[72:69];
    wire [8:0] offer_span  = {1'b0, offer_end} + {3'b000, cfg_window};

    // Both offer indices are store positions below STORE, so their top bits are always 0.
    assign offer_start   = offer_word[31:0];
    assign offer_source  = offer_word[76:73];
    assign offer_reach   = 11'd1024 - {2'b00, offer_span};

    wire [35:0] offer_foreign = {offer_end, offer_word[42:40], offer_word[59], offer_word[60], offer_word[50:43],
                                 offer_word[58:51], offer_word[67], offer_word[66:61]};

    // take the replies to this side's offers
    wire [STORE-1:0] waiting_here = entry_waiting & edge_entries;
    wire [STORE-1:0] reply_pick   = decode(reply_word[5:2]) & waiting_here & {STORE{reply_present}};

    assign entry_reply_clear = waiting_here;
    assign entry_reply_taken = (reply_word[1:0] == REPLY_TAKEN) ? reply_pick : {STORE{1'b0}};
    assign entry_reply_bound = (reply_word[1:0] == REPLY_BOUND) ? reply_pick : {STORE{1'b0}};

    // find a head that may leave in this cycle
    reg [STORE-1:0] settled_seen;
    reg [STORE-1:0] written_seen;
    reg             head_clear;
    reg             head_clear_fresh;

    wire             head_edge  = (head_onehot & (entry_lo_edge | entry_hi_edge)) != {STORE{1'b0}};
    wire             head_free  = !head_edge | (head_clear & head_clear_fresh);
    wire [STORE-1:0] head_ready = head_free ? (head_onehot & entry_closed & settled_seen & ~written_seen & ~pending_target) :
                                              {STORE{1'b0}};

    // compare the incoming offer
    wire [STORE-1:0] engine_entries = apply_valid ? (apply_target | apply_source) : {STORE{1'b0}};
    wire [STORE-1:0] excluded       = engine_entries | head_ready | entry_reply_taken | pending_target;
    wire [STORE-1:0] eligible       = (entry_open | entry_closed) & edge_entries & ~entry_bound & ~excluded;
    wire [STORE-1:0] link_mask      = eligible & entry_linked;
    wire [STORE-1:0] link_oldest    = oldest(link_mask, from_head);
    wire             plain_offer    = offer_present & !offer_bound;
    wire [STORE-1:0] bound_pick     = decode(offer_bind_index) & entry_closed & entry_due & edge_entries;

    // The oldest link is one-hot, so its own flags decide between merge and bind.
    wire [STORE-1:0] merge_pick = plain_offer ? (link_oldest & entry_no_later) :
                                  offer_present ? bound_pick : {STORE{1'b0}};

    assign entry_bind = plain_offer ? (link_oldest & ~entry_no_later & entry_closed) : {STORE{1'b0}};

    wire offer_taken = merge_pick != {STORE{1'b0}};
    wire offer_bind  = entry_bind != {STORE{1'b0}};

    reg [8:0] merge_offset;

    always @* begin
        merge_offset = 9'd0;
        for (k = 0; k < STORE; k = k + 1) begin
            merge_offset = merge_offset | (entry_offer_offset[9*k +: 9] & {9{merge_pick[k]}});
        end
    end

    // merge in the next cycle
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_valid  <= 1'b0;
            pending_merge  <= 1'b0;
            pending_target <= {STORE{1'b0}};
            pending_bound  <= 1'b0;
        end else begin
            pending_valid  <= offer_taken;
            pending_merge  <= offer_taken;
            pending_target <= merge_pick;
            if (offer_taken) begin
                pending_bound <= offer_bound;
            end
        end
    end

    // Hold the merge source, a taken offer or else the entry read in this cycle.
    // An offer merge holds the engine for its cycle, and a source fetched in the cycle of a
    // taken offer is fetched again, so both kinds share the foreign and shift registers.
    reg [56:0] source_own;
    reg [35:0] source_foreign;
    reg [5:0]  source_recent_age;
    reg [5:0]  source_candidate_age;
    reg [8:0]  source_shift;

    always @(posedge operand_clk or negedge rst_n) begin
        if (!rst_n) begin
            source_own           <= 57'd0;
            source_recent_age    <= 6'd0;
            source_candidate_age <= 6'd0;
        end else begin
            source_own           <= target_own;
            source_recent_age    <= target_recent_age;
            source_candidate_age <= target_candidate_age;
        end
    end

    // The offer valids open the shared registers, not offer_taken, which ends the merge path
    // across partitions.
    wire source_clk;

    evr_clock_gate u_source_gate (
        .clk(clk),
        .enable(apply_valid | lo_offer_in_valid | hi_offer_in_valid),
        .test_enable(scan_en),
        .gated_clk(source_clk)
    );

    always @(posedge source_clk or negedge rst_n) begin
        if (!rst_n) begin
            source_foreign <= 36'd0;
            source_shift   <= 9'd0;
        end else begin
            source_foreign <= offer_taken ? offer_foreign : target_foreign;
            source_shift   <= offer_taken ? merge_offset : {3'b000, plan_target_offset - target_offset};
        end
    end

    assign entry_foreign_write = pending_valid ? pending_target : {STORE{1'b0}};
    assign entry_bound_merge   = (pending_valid & pending_bound) ? pending_target : {STORE{1'b0}};

    reg [5:0] reply_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reply_data         <= 6'd0;
            lo_reply_out_valid <= 1'b0;
            hi_reply_out_valid <= 1'b0;
        end else begin
            lo_reply_out_valid <= !phase_now & offer_present;
            hi_reply_out_valid <= phase_now & offer_present;
            if (offer_present) begin
                reply_data <= {offer_source, offer_taken ? REPLY_TAKEN : offer_bind ? REPLY_BOUND : REPLY_NONE};
            end
        end
    end

    assign lo_reply_out = reply_data;
    assign hi_reply_out = reply_data;

    // read this side's next offer, else the head
    wire [STORE-1:0] offer_need   = entry_need_offer & edge_entries;
    wire [STORE-1:0] offer_pick   = oldest(offer_need, from_head);
    wire             offer_wanted = offer_need != {STORE{1'b0}};
    wire             head_read    = !offer_wanted;

    wire [STORE-1:0] read_pick = offer_wanted ? offer_pick : head_onehot;

    // An entry that takes a merge or a bind in this cycle keeps its offer for later.
    assign entry_offer_sent = offer_pick & ~(merge_pick | entry_bind | pending_target);

    wire offer_go = entry_offer_sent != {STORE{1'b0}};

    reg [31:0] read_start;
    reg [56:0] read_own;
    reg [35:0] read_foreign;
    reg [24:0] read_tof;
    reg        read_bound;
    reg [3:0]  read_bind_index;
    reg [3:0]  read_index;

    always @* begin
        read_start      = 32'd0;
        read_own        = 57'd0;
        read_foreign    = 36'd0;
        read_tof        = 25'd0;
        read_bound      = 1'b0;
        read_bind_index = 4'd0;
        read_index      = 4'd0;
        for (k = 0; k < STORE; k = k + 1) begin
            read_start      = read_start | (entry_start[32*k +: 32] & {32{read_pick[k]}});
            read_own        = read_own | (entry_own[57*k +: 57] & {57{read_pick[k]}});
            read_foreign    = read_foreign | (entry_foreign[36*k +: 36] & {36{read_pick[k]}});
            read_tof[24]    = read_tof[24] | (entry_tof[25*k + 24] & read_pick[k]);
            read_tof[23:0]  = read_tof[23:0] | (entry_tof[25*k +: 24] & {24{read_pick[k] & !entry_tof_zero[k]}});
            read_bound      = read_bound | (entry_bound[k] & read_pick[k]);
            read_bind_index = read_bind_index | (entry_bind_index[4*k +: 4] & {4{read_pick[k]}});
            read_index      = read_index | (k[3:0] & {4{read_pick[k]}});
        end
    end

    // merge into the target and add the hit
    evr_cluster_merge u_merge (
        .cfg_window(cfg_window),
        .target_offset(target_offset),
        .target_recent_age(target_recent_age),
        .target_candidate_age(target_candidate_age),
        .target_own(target_own),
        .target_foreign(target_foreign),
        .source_valid(merge_cycle),
        .source_recent_age(source_recent_age),
        .source_candidate_age(source_candidate_age),
        .source_own(source_own),
        .source_shift(source_shift),
        .source_foreign_valid(pending_merge | merge_cycle),
        .source_foreign(source_foreign),
        .hit_valid(apply_done & apply_hit),
        .hit_strip(engine_kind == 2'd1),
        .hit_channel(engine_channel),
        .merged_own(merged_own),
        .merged_foreign(merged_foreign)
    );

    wire allocate_now = apply_go & apply_allocate;

    assign entry_engine_write = update_cycle ? apply_target : {STORE{1'b0}};
    assign entry_allocate     = allocate_now ? apply_target : {STORE{1'b0}};
    assign entry_remove       = merge_cycle ? apply_source : {STORE{1'b0}};
    assign entry_close        = ((apply_go & apply_first) ? apply_expire : {STORE{1'b0}}) |
                                (close_all ? entry_open : {STORE{1'b0}});
    assign entry_pulse        = (apply_go & apply_pulse) ? (entry_open & ~apply_expire) : {STORE{1'b0}};

    // combine own and foreign fields
    wire [7:0] read_end;
    wire [2:0] read_hits;
    wire       read_candidate_valid;
    wire       read_paired;
    wire [7:0] read_candidate_wire;
    wire [7:0] read_candidate_time;
    wire       read_strip_valid;
    wire [5:0] read_strip;

    evr_cluster_result u_result (
        .cassette_id(cassette_id),
        .own(read_own),
        .foreign(read_foreign),
        .end_offset(read_end),
        .hits(read_hits),
        .candidate_valid(read_candidate_valid),
        .candidate_paired(read_paired),
        .candidate_wire(read_candidate_wire),
        .candidate_time(read_candidate_time),
        .strip_valid(read_strip_valid),
        .strip(read_strip)
    );

    reg [76:0] offer_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lo_offer_out_valid <= 1'b0;
            hi_offer_out_valid <= 1'b0;
        end else begin
            lo_offer_out_valid <= !phase_now & offer_go;
            hi_offer_out_valid <= phase_now & offer_go;
        end
    end

    wire offer_clk;

    evr_clock_gate u_offer_gate (
        .clk(clk),
        .enable(offer_wanted),
        .test_enable(scan_en),
        .gated_clk(offer_clk)
    );

    always @(posedge offer_clk or negedge rst_n) begin
        if (!rst_n) begin
            offer_data <= 77'd0;
        end else begin
            offer_data <= {read_index, read_bind_index, read_bound, read_strip_valid, read_strip,
                           read_paired, read_candidate_valid, read_candidate_time, read_candidate_wire,
                           read_hits, read_end, read_start};
        end
    end

    assign lo_offer_out = offer_data;
    assign hi_offer_out = offer_data;

    // The release test is used only after a cycle of head reads, so it reads the head alone.
    reg [31:0] head_start;
    reg [5:0]  head_last;
    reg [7:0]  head_foreign_end;

    always @* begin
        head_start       = 32'd0;
        head_last        = 6'd0;
        head_foreign_end = 8'd0;
        for (k = 0; k < STORE; k = k + 1) begin
            head_start       = head_start | (entry_start[32*k +: 32] & {32{head_onehot[k]}});
            head_last        = head_last | (entry_own[57*k + 51 +: 6] & {6{head_onehot[k]}});
            head_foreign_end = head_foreign_end | (entry_foreign[36*k + 28 +: 8] & {8{head_onehot[k]}});
        end
    end

    wire [7:0] head_end = ({2'b00, head_last} > head_foreign_end) ? {2'b00, head_last} : head_foreign_end;

    // release an edge head once the neighbour has passed its end plus the window
    wire        head_lo        = (head_onehot & entry_lo_edge) != {STORE{1'b0}};
    wire [31:0] side_time      = head_lo ? lo_time_in : hi_time_in;
    wire        side_valid     = head_lo ? lo_time_in_valid : hi_time_in_valid;
    wire        side_inf       = head_lo ? lo_time_in_inf : hi_time_in_inf;
    wire [31:0] side_open      = head_lo ? lo_open_in : hi_open_in;
    wire        side_open_valid = head_lo ? lo_open_in_valid : hi_open_in_valid;
    wire [8:0]  head_reach     = {1'b0, head_end} + {3'b000, cfg_window};
    wire [31:0] time_distance  = side_time - head_start;
    wire [31:0] open_distance  = side_open - head_start;
    wire        time_passed    = !time_distance[31] & ((time_distance[30:9] != 22'd0) | (time_distance[8:0] > head_reach));
    wire        open_passed    = !open_distance[31] & ((open_distance[30:9] != 22'd0) | (open_distance[8:0] > head_reach));

    wire release_go = (head_ready != {STORE{1'b0}}) & head_read & (!record_valid | record_ready);
    wire skip_go    = (head_onehot & entry_removed) != {STORE{1'b0}};
    wire free_now   = release_go | skip_go;

    assign entry_release = free_now ? head_onehot : {STORE{1'b0}};

    // Both sides report the earliest undecided edge start of either side, which can only hold a neighbour longer.
    wire [STORE-1:0] undecided  = entry_open | (entry_closed & (entry_need_offer | entry_waiting));
    wire [STORE-1:0] lo_pending = entry_lo_edge & undecided;
    wire [STORE-1:0] hi_pending = entry_hi_edge & undecided;
    wire [STORE-1:0] open_pick  = oldest(lo_pending | hi_pending, from_head);

    reg [31:0] open_start;
    reg [31:0] open_out;

    assign lo_open_out = open_out;
    assign hi_open_out = open_out;

    always @* begin
        open_start = 32'd0;
        for (k = 0; k < STORE; k = k + 1) begin
            open_start = open_start | (entry_start[32*k +: 32] & {32{open_pick[k]}});
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lo_open_out_valid <= 1'b0;
            hi_open_out_valid <= 1'b0;
            settled_seen      <= {STORE{1'b0}};
            written_seen      <= {STORE{1'b0}};
            head_clear        <= 1'b0;
            head_clear_fresh  <= 1'b0;
        end else begin
            lo_open_out_valid <= lo_pending != {STORE{1'b0}};
            hi_open_out_valid <= hi_pending != {STORE{1'b0}};
            settled_seen      <= entry_settled;
            written_seen      <= entry_write;
            head_clear        <= side_inf | (side_valid & time_passed & (!side_open_valid | open_passed));
            head_clear_fresh  <= head_read & !free_now;
        end
    end

    // The open start is read only behind the open valids, which need an edge entry in use.
    wire open_clk;

    evr_clock_gate u_open_gate (
        .clk(clk),
        .enable(|((entry_lo_edge | entry_hi_edge) & (entry_open | entry_closed))),
        .test_enable(scan_en),
        .gated_clk(open_clk)
    );

    always @(posedge open_clk or negedge rst_n) begin
        if (!rst_n) begin
            open_out <= 32'd0;
        end else begin
            open_out <= open_start;
        end
    end

    // send the released cluster
    wire [7:0] record_wire = read_candidate_valid ? read_candidate_wire : {cassette_id, 5'd0};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            record_valid <= 1'b0;
        end else begin
            if (release_go) begin
                record_valid <= 1'b1;
            end else if (record_ready) begin
                record_valid <= 1'b0;
            end
        end
    end

    wire record_clk;

    evr_clock_gate u_record_gate (
        .clk(clk),
        .enable(release_go),
        .test_enable(scan_en),
        .gated_clk(record_clk)
    );

    always @(posedge record_clk or negedge rst_n) begin
        if (!rst_n) begin
            record_data <= 76'd0;
        end else begin
            record_data <= {read_hits, read_strip_valid, read_strip, read_candidate_valid, record_wire,
                            read_tof[24], read_tof[23:0], read_start};
        end
    end

    // store pointers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head        <= 4'd0;
            tail        <= 4'd0;
            store_count <= 4'd0;
        end else begin
            if (free_now) begin
                head <= (head == STORE - 1) ? 4'd0 : head + 4'd1;
            end
            if (allocate_now) begin
                tail <= (tail == STORE - 1) ? 4'd0 : tail + 4'd1;
            end
            store_count <= store_count + {3'd0, allocate_now} - {3'd0, free_now};
        end
    end

    // time base, joining and flushing
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_seen <= 1'b0;
            stop_seen   <= 1'b0;
            join_active <= 1'b0;
            time_known  <= 1'b0;
            flushed     <= 1'b0;
        end else begin
            enable_seen <= cfg_enable;
            stop_seen   <= stop;
            if (fresh) begin
                join_active <= join_valid;
                time_known  <= join_valid;
                flushed     <= 1'b0;
            end else begin
                if (plan_valid & !late) begin
                    join_active <= 1'b0;
                end
                if (apply_done) begin
                    time_known <= 1'b1;
                end
                if (flush_now) begin
                    flushed <= 1'b1;
                end
            end
        end
    end

    // A join time loads at a fresh start, else the time of each finished word.
    wire last_time_load = fresh ? join_valid : apply_done;
    wire last_time_clk;

    evr_clock_gate u_last_time_gate (
        .clk(clk),
        .enable(last_time_load),
        .test_enable(scan_en),
        .gated_clk(last_time_clk)
    );

    always @(posedge last_time_clk or negedge rst_n) begin
        if (!rst_n) begin
            last_time <= 32'd0;
        end else begin
            last_time <= fresh ? join_time : engine_time;
        end
    end

    wire t0_load = plan_valid & !late & engine_pulse;
    wire t0_clk;

    evr_clock_gate u_t0_gate (
        .clk(clk),
        .enable(t0_load),
        .test_enable(scan_en),
        .gated_clk(t0_clk)
    );

    always @(posedge t0_clk or negedge rst_n) begin
        if (!rst_n) begin
            t0_time  <= 32'd0;
            t0_valid <= 1'b0;
        end else begin
            t0_time  <= engine_time;
            t0_valid <= 1'b1;
        end
    end

    // find the earliest time still to be processed
    reg [31:0] time_now;
    reg        time_now_valid;

    always @* begin
        time_now       = last_time;
        time_now_valid = time_known;
        if (join_active) begin
            time_now_valid = 1'b1;
        end else if (engine_busy) begin
            time_now       = engine_time;
            time_now_valid = 1'b1;
        end

        // Show no time in the cycle of a fresh start. last_time still holds the time from before the
        // disable, which can lie more than 2^31 ticks back or after the joining time.
        if (fresh) begin
            time_now_valid = 1'b0;
        end
    end

    reg [31:0] time_out;
    reg        time_out_valid;
    reg        lo_inf_out;
    reg        hi_inf_out;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            time_out_valid <= 1'b0;
            lo_inf_out     <= 1'b0;
            hi_inf_out     <= 1'b0;
            horizon_valid  <= 1'b0;
            horizon_inf    <= 1'b0;
            idle           <= 1'b0;
        end else begin
            time_out_valid <= time_now_valid;
            lo_inf_out     <= !cfg_enable | flushed;
            hi_inf_out     <= !cfg_enable | flushed;
            horizon_inf    <= (!cfg_enable | flushed) & store_empty & !engine_busy;
            horizon_valid  <= !((!cfg_enable | flushed) & store_empty & !engine_busy) & (!store_empty | time_now_valid);
            idle           <= stop & buffer_empty & !word_valid & store_empty & !engine_busy & !record_valid;
        end
    end

    // The time and the empty store's horizon can move only in a cycle after one of these events,
    // so the time and horizon gates stay closed while the cassette waits.
    reg time_moved;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            time_moved <= 1'b0;
        end else begin
            time_moved <= word_take | plan_valid | apply_valid | fresh | free_now;
        end
    end

    wire time_clk;

    evr_clock_gate u_time_gate (
        .clk(clk),
        .enable(time_moved),
        .test_enable(scan_en),
        .gated_clk(time_clk)
    );

    always @(posedge time_clk or negedge rst_n) begin
        if (!rst_n) begin
            time_out <= 32'd0;
        end else begin
            time_out <= time_now;
        end
    end

    // The horizon follows the time while the store is empty, else the start of the head.
    wire horizon_clk;

    evr_clock_gate u_horizon_gate (
        .clk(clk),
        .enable(store_empty ? time_moved : head_read),
        .test_enable(scan_en),
        .gated_clk(horizon_clk)
    );

    always @(posedge horizon_clk or negedge rst_n) begin
        if (!rst_n) begin
            horizon <= 32'd0;
        end else begin
            horizon <= store_empty ? time_now : read_start;
        end
    end

    assign lo_time_out       = time_out;
    assign lo_time_out_valid = time_out_valid;
    assign lo_time_out_inf   = lo_inf_out;
    assign hi_time_out       = time_out;
    assign hi_time_out_valid = time_out_valid;
    assign hi_time_out_inf   = hi_inf_out;

    // one-hot of a store position
    function [STORE-1:0] decode;
        input [3:0] index;
        integer n;
        begin
            for (n = 0; n < STORE; n = n + 1) begin
                decode[n] = {28'd0, index} == n;
            end
        end
    endfunction

    // positions from the head to the end of the array
    function [STORE-1:0] at_or_after;
        input [3:0] index;
        integer n;
        begin
            for (n = 0; n < STORE; n = n + 1) begin
                at_or_after[n] = n >= {28'd0, index};
            end
        end
    endfunction

    // lowest set position
    function [STORE-1:0] lowest;
        input [STORE-1:0] mask;
        integer n;
        reg [STORE-1:0] below;
        begin
            below = {STORE{1'b0}};
            for (n = 1; n < STORE; n = n + 1) begin
                below[n] = below[n-1] | mask[n-1];
            end
            lowest = mask & ~below;
        end
    endfunction

    // oldest set position, counting from the head
    // Each position tests the older ones directly, which keeps the late mask off a priority chain.
    function [STORE-1:0] oldest;
        input [STORE-1:0] mask;
        input [STORE-1:0] after_head;
        integer n;
        integer m;
        reg     older;
        reg     blocked;
        begin
            for (n = 0; n < STORE; n = n + 1) begin
                blocked = 1'b0;
                for (m = 0; m < STORE; m = m + 1) begin
                    older   = (after_head[m] & !after_head[n]) | ((after_head[m] == after_head[n]) & (m < n));
                    blocked = blocked | (mask[m] & older);
                end
                oldest[n] = mask[n] & !blocked;
            end
        end
    endfunction

endmodule
