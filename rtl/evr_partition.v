// Partition of two cassettes
module evr_partition (
    input  wire         core_clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         scan_mode,
    input  wire [3:0]   scan_in,
    output wire [3:0]   scan_out,
    input  wire [1:0]   partition_id,
    input  wire         phase,
    input  wire [63:0]  hit0_data,
    input  wire         hit0_valid,
    output wire         hit0_ready,
    input  wire [63:0]  hit1_data,
    input  wire         hit1_valid,
    output wire         hit1_ready,
    input  wire [1:0]   cfg_enable,
    input  wire [5:0]   cfg_window,
    input  wire [5:0]   cfg_longest,
    input  wire [31:0]  join_time,
    input  wire         join_valid,
    input  wire         stop,
    output wire [1:0]   idle,
    input  wire         bist_run,
    output wire         bist_done,
    output wire         bist_fail,
    output wire         ev0_valid,
    input  wire         ev0_ready,
    output wire [75:0]  ev0_data,
    output wire [31:0]  horizon0,
    output wire         horizon0_valid,
    output wire         horizon0_inf,
    output wire         ev1_valid,
    input  wire         ev1_ready,
    output wire [75:0]  ev1_data,
    output wire [31:0]  horizon1,
    output wire         horizon1_valid,
    output wire         horizon1_inf,
    output wire [3:0]   count0,
    output wire [3:0]   count1,
    output wire         lo_offer_out_valid,
    output wire [76:0]  lo_offer_out,
    input  wire         lo_offer_in_valid,
    input  wire [76:0]  lo_offer_in,
    output wire         lo_reply_out_valid,
    output wire [5:0]   lo_reply_out,
    input  wire         lo_reply_in_valid,
    input  wire [5:0]   lo_reply_in,
    output wire         lo_open_out_valid,
    output wire [31:0]  lo_open_out,
    input  wire         lo_open_in_valid,
    input  wire [31:0]  lo_open_in,
    output wire [31:0]  lo_time_out,
    output wire         lo_time_out_valid,
    output wire         lo_time_out_inf,
    input  wire [31:0]  lo_time_in,
    input  wire         lo_time_in_valid,
    input  wire         lo_time_in_inf,
    output wire         hi_offer_out_valid,
    output wire [76:0]  hi_offer_out,
    input  wire         hi_offer_in_valid,
    input  wire [76:0]  hi_offer_in,
    output wire         hi_reply_out_valid,
    output wire [5:0]   hi_reply_out,
    input  wire         hi_reply_in_valid,
    input  wire [5:0]   hi_reply_in,
    output wire         hi_open_out_valid,
    output wire [31:0]  hi_open_out,
    input  wire         hi_open_in_valid,
    input  wire [31:0]  hi_open_in,
    output wire [31:0]  hi_time_out,
    output wire         hi_time_out_valid,
    output wire         hi_time_out_inf,
    input  wire [31:0]  hi_time_in,
    input  wire         hi_time_in_valid,
    input  wire         hi_time_in_inf
);

    // Local links and BIST signals
    wire        bist_enable;
    wire        bist_mem_enable;
    wire        bist_write;
    wire        bist_read;
    wire [8:0]  bist_addr;
    wire [63:0] bist_data;
    wire [63:0] bist_read_data0;
    wire [63:0] bist_read_data1;

    wire        word_valid0;
    wire        word_ready0;
    wire [63:0] word_data0;
    wire        word_accepted0;
    wire        buffer_empty0;
    wire        discard0;
    wire        drop_slot0;
    wire        drop_store0;
    wire        drop_late0;

    wire        word_valid1;
    wire        word_ready1;
    wire [63:0] word_data1;
    wire        word_accepted1;
    wire        buffer_empty1;
    wire        discard1;
    wire        drop_slot1;
    wire        drop_store1;
    wire        drop_late1;

    // Boundary between local cassettes 0 and 1, carried from 0 to 1 (up) and from 1 to 0 (down)
    wire         up_offer_valid;
    wire         down_offer_valid;
    wire [76:0]  up_offer;
    wire [76:0]  down_offer;
    wire         up_reply_valid;
    wire         down_reply_valid;
    wire [5:0]   up_reply;
    wire [5:0]   down_reply;
    wire         up_open_valid;
    wire         down_open_valid;
    wire [31:0]  up_open;
    wire [31:0]  down_open;
    wire [31:0]  up_time;
    wire [31:0]  down_time;
    wire         up_time_valid;
    wire         down_time_valid;
    wire         up_time_inf;
    wire         down_time_inf;

    // Scan chains are stitched after placement
    assign scan_out = 4'd0;

    // Register the slow shared inputs at the boundary.
    // Every partition delays them alike, so both sides of a boundary keep the same phase.
    reg        phase_now;
    reg [1:0]  enable_q;
    reg [5:0]  window_q;
    reg [5:0]  longest_q;
    reg [31:0] join_time_q;
    reg        join_valid_q;
    reg        stop_q;

    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_now    <= 1'b0;
            enable_q     <= 2'd0;
            window_q     <= 6'd0;
            longest_q    <= 6'd0;
            join_valid_q <= 1'b0;
            stop_q       <= 1'b0;
        end else begin
            phase_now    <= !phase;
            enable_q     <= cfg_enable;
            window_q     <= cfg_window;
            longest_q    <= cfg_longest;
            join_valid_q <= join_valid;
            stop_q       <= stop;
        end
    end

    // A cassette reads the join time only at a fresh start, which the enable foresees a cycle ahead.
    wire join_clk;

    evr_clock_gate u_join_gate (
        .clk(core_clk),
        .enable(join_valid & (|(cfg_enable & ~enable_q) | (stop_q & ~stop))),
        .test_enable(scan_en),
        .gated_clk(join_clk)
    );

    always @(posedge join_clk or negedge rst_n) begin
        if (!rst_n) begin
            join_time_q <= 32'd0;
        end else begin
            join_time_q <= join_time;
        end
    end

    // Local cassette 0
    evr_hit_buffer u_hit_buffer0 (
        .clk(core_clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .hit_data(hit0_data),
        .hit_valid(hit0_valid),
        .hit_ready(hit0_ready),
        .word_accepted(word_accepted0),
        .stop(stop_q),
        .discard(discard0),
        .clear(discard0),
        .word_valid(word_valid0),
        .word_ready(word_ready0),
        .word_data(word_data0),
        .buffer_empty(buffer_empty0),
        .bist_run(bist_run),
        .bist_enable(bist_enable),
        .bist_mem_enable(bist_mem_enable),
        .bist_write(bist_write),
        .bist_read(bist_read),
        .bist_addr(bist_addr),
        .bist_data(bist_data),
        .bist_read_data(bist_read_data0)
    );

    evr_cassette u_cassette0 (
        .clk(core_clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .cassette_id({partition_id, 1'b0}),
        .word_valid(word_valid0),
        .word_ready(word_ready0),
        .word_data(word_data0),
        .cfg_enable(enable_q[0]),
        .cfg_window(window_q),
        .cfg_longest(longest_q),
        .join_time(join_time_q),
        .join_valid(join_valid_q),
        .stop(stop_q),
        .buffer_empty(buffer_empty0),
        .discard(discard0),
        .idle(idle[0]),
        .record_valid(ev0_valid),
        .record_ready(ev0_ready),
        .record_data(ev0_data),
        .horizon(horizon0),
        .horizon_valid(horizon0_valid),
        .horizon_inf(horizon0_inf),
        .drop_slot(drop_slot0),
        .drop_store(drop_store0),
        .drop_late(drop_late0),
        .phase(phase_now),
        .lo_offer_out_valid(lo_offer_out_valid),
        .lo_offer_out(lo_offer_out),
        .lo_offer_in_valid(lo_offer_in_valid),
        .lo_offer_in(lo_offer_in),
        .lo_reply_out_valid(lo_reply_out_valid),
        .lo_reply_out(lo_reply_out),
        .lo_reply_in_valid(lo_reply_in_valid),
        .lo_reply_in(lo_reply_in),
        .lo_open_out_valid(lo_open_out_valid),
        .lo_open_out(lo_open_out),
        .lo_open_in_valid(lo_open_in_valid),
        .lo_open_in(lo_open_in),
        .lo_time_out(lo_time_out),
        .lo_time_out_valid(lo_time_out_valid),
        .lo_time_out_inf(lo_time_out_inf),
        .lo_time_in(lo_time_in),
        .lo_time_in_valid(lo_time_in_valid),
        .lo_time_in_inf(lo_time_in_inf),
        .hi_offer_out_valid(up_offer_valid),
        .hi_offer_out(up_offer),
        .hi_offer_in_valid(down_offer_valid),
        .hi_offer_in(down_offer),
        .hi_reply_out_valid(up_reply_valid),
        .hi_reply_out(up_reply),
        .hi_reply_in_valid(down_reply_valid),
        .hi_reply_in(down_reply),
        .hi_open_out_valid(up_open_valid),
        .hi_open_out(up_open),
        .hi_open_in_valid(down_open_valid),
        .hi_open_in(down_open),
        .hi_time_out(up_time),
        .hi_time_out_valid(up_time_valid),
        .hi_time_out_inf(up_time_inf),
        .hi_time_in(down_time),
        .hi_time_in_valid(down_time_valid),
        .hi_time_in_inf(down_time_inf)
    );

    assign count0 = {drop_late0, drop_store0, drop_slot0, word_accepted0};

    // Local cassette 1
    evr_hit_buffer u_hit_buffer1 (
        .clk(core_clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .hit_data(hit1_data),
        .hit_valid(hit1_valid),
        .hit_ready(hit1_ready),
        .word_accepted(word_accepted1),
        .stop(stop_q),
        .discard(discard1),
        .clear(discard1),
        .word_valid(word_valid1),
        .word_ready(word_ready1),
        .word_data(word_data1),
        .buffer_empty(buffer_empty1),
        .bist_run(bist_run),
        .bist_enable(bist_enable),
        .bist_mem_enable(bist_mem_enable),
        .bist_write(bist_write),
        .bist_read(bist_read),
        .bist_addr(bist_addr),
        .bist_data(bist_data),
        .bist_read_data(bist_read_data1)
    );

    evr_cassette u_cassette1 (
        .clk(core_clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .cassette_id({partition_id, 1'b1}),
        .word_valid(word_valid1),
        .word_ready(word_ready1),
        .word_data(word_data1),
        .cfg_enable(enable_q[1]),
        .cfg_window(window_q),
        .cfg_longest(longest_q),
        .join_time(join_time_q),
        .join_valid(join_valid_q),
        .stop(stop_q),
        .buffer_empty(buffer_empty1),
        .discard(discard1),
        .idle(idle[1]),
        .record_valid(ev1_valid),
        .record_ready(ev1_ready),
        .record_data(ev1_data),
        .horizon(horizon1),
        .horizon_valid(horizon1_valid),
        .horizon_inf(horizon1_inf),
        .drop_slot(drop_slot1),
        .drop_store(drop_store1),
        .drop_late(drop_late1),
        .phase(phase_now),
        .lo_offer_out_valid(down_offer_valid),
        .lo_offer_out(down_offer),
        .lo_offer_in_valid(up_offer_valid),
        .lo_offer_in(up_offer),
        .lo_reply_out_valid(down_reply_valid),
        .lo_reply_out(down_reply),
        .lo_reply_in_valid(up_reply_valid),
        .lo_reply_in(up_reply),
        .lo_open_out_valid(down_open_valid),
        .lo_open_out(down_open),
        .lo_open_in_valid(up_open_valid),
        .lo_open_in(up_open),
        .lo_time_out(down_time),
        .lo_time_out_valid(down_time_valid),
        .lo_time_out_inf(down_time_inf),
        .lo_time_in(up_time),
        .lo_time_in_valid(up_time_valid),
        .lo_time_in_inf(up_time_inf),
        .hi_offer_out_valid(hi_offer_out_valid),
        .hi_offer_out(hi_offer_out),
        .hi_offer_in_valid(hi_offer_in_valid),
        .hi_offer_in(hi_offer_in),
        .hi_reply_out_valid(hi_reply_out_valid),
        .hi_reply_out(hi_reply_out),
        .hi_reply_in_valid(hi_reply_in_valid),
        .hi_reply_in(hi_reply_in),
        .hi_open_out_valid(hi_open_out_valid),
        .hi_open_out(hi_open_out),
        .hi_open_in_valid(hi_open_in_valid),
        .hi_open_in(hi_open_in),
        .hi_time_out(hi_time_out),
        .hi_time_out_valid(hi_time_out_valid),
        .hi_time_out_inf(hi_time_out_inf),
        .hi_time_in(hi_time_in),
        .hi_time_in_valid(hi_time_in_valid),
        .hi_time_in_inf(hi_time_in_inf)
    );

    assign count1 = {drop_late1, drop_store1, drop_slot1, word_accepted1};

    // Memory test of both hit buffers
    evr_mbist_engine #(
        .DATA_WIDTH(64),
        .MEMORIES(2),
        .TWO_PORT(0)
    ) u_mbist (
        .clk(core_clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .run(bist_run),
        .done(bist_done),
        .fail(bist_fail),
        .bist_enable(bist_enable),
        .bist_port_b(),
        .bist_mem_enable(bist_mem_enable),
        .bist_write(bist_write),
        .bist_read(bist_read),
        .bist_addr(bist_addr),
        .bist_data(bist_data),
        .bist_read_data({bist_read_data1, bist_read_data0})
    );

endmodule
