// Eight-stream time order
module evr_time_order #(
    parameter WIDTH = 79
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [7:0]   in_valid,
    output wire [7:0]   in_ready,
    input  wire [8*WIDTH-1:0] in_event,
    input  wire [255:0] in_horizon,
    input  wire [7:0]   in_horizon_valid,
    input  wire [7:0]   in_horizon_inf,
    input  wire [7:0]   enable_next,
    input  wire         stop,
    output wire         out_valid,
    input  wire         out_ready,
    output wire [WIDTH-1:0] out_event,
    output reg  [31:0]  join_time,
    output reg          join_valid,
    output wire [7:0]   drained,
    output wire         idle
);

    wire [3:0]   pair_valid;
    wire [3:0]   pair_ready;
    wire [4*WIDTH-1:0] pair_event;
    wire [127:0] pair_horizon;
    wire [3:0]   pair_horizon_valid;
    wire [3:0]   pair_horizon_inf;
    wire [3:0]   pair_idle;

    wire [1:0]   half_valid;
    wire [1:0]   half_ready;
    wire [2*WIDTH-1:0] half_event;
    wire [63:0]  half_horizon;
    wire [1:0]   half_horizon_valid;
    wire [1:0]   half_horizon_inf;
    wire [1:0]   half_idle;

    wire [31:0] root_horizon;
    wire root_horizon_valid;
    wire root_horizon_inf;
    wire root_idle;

    wire [7:0]   holding;

    reg [7:0]    offered;
    reg [7:0]    taken;
    reg          sent;
    reg [2:0]    sent_cassette;

    genvar i;

    // A cassette whose enable takes effect at the next edge holds its pair node
    // from this cycle on, three cycles before its own horizon would, so that no
    // record of its neighbour passes that the registered joining time misses.
    wire [7:0] order_inf = in_horizon_inf & ~(enable_next & {8{!stop}});

    // merge cassette pairs
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_pair
            evr_merge_node #(
                .WIDTH(WIDTH)
            ) u_node (
                .clk(clk),
                .rst_n(rst_n),
                .scan_en(scan_en),
                .left_valid(in_valid[2*i]),
                .left_ready(in_ready[2*i]),
                .left_event(in_event[2*WIDTH*i +: WIDTH]),
                .left_horizon(in_horizon[64*i +: 32]),
                .left_horizon_valid(in_horizon_valid[2*i]),
                .left_horizon_inf(order_inf[2*i]),
                .right_valid(in_valid[2*i+1]),
                .right_ready(in_ready[2*i+1]),
                .right_event(in_event[2*WIDTH*i+WIDTH +: WIDTH]),
                .right_horizon(in_horizon[64*i+32 +: 32]),
                .right_horizon_valid(in_horizon_valid[2*i+1]),
                .right_horizon_inf(order_inf[2*i+1]),
                .out_valid(pair_valid[i]),
                .out_ready(pair_ready[i]),
                .out_event(pair_event[WIDTH*i +: WIDTH]),
                .out_horizon(pair_horizon[32*i +: 32]),
                .out_horizon_valid(pair_horizon_valid[i]),
                .out_horizon_inf(pair_horizon_inf[i]),
                .idle(pair_idle[i])
            );
        end
    endgenerate

    // merge pairs into halves
    generate
        for (i = 0; i < 2; i = i + 1) begin : g_half
            evr_merge_node #(
                .WIDTH(WIDTH)
            ) u_node (
                .clk(clk),
                .rst_n(rst_n),
                .scan_en(scan_en),
                .left_valid(pair_valid[2*i]),
                .left_ready(pair_ready[2*i]),
                .left_event(pair_event[2*WIDTH*i +: WIDTH]),
                .left_horizon(pair_horizon[64*i +: 32]),
                .left_horizon_valid(pair_horizon_valid[2*i]),
                .left_horizon_inf(pair_horizon_inf[2*i]),
                .right_valid(pair_valid[2*i+1]),
                .right_ready(pair_ready[2*i+1]),
                .right_event(pair_event[2*WIDTH*i+WIDTH +: WIDTH]),
                .right_horizon(pair_horizon[64*i+32 +: 32]),
                .right_horizon_valid(pair_horizon_valid[2*i+1]),
                .right_horizon_inf(pair_horizon_inf[2*i+1]),
                .out_valid(half_valid[i]),
                .out_ready(half_ready[i]),
                .out_event(half_event[WIDTH*i +: WIDTH]),
                .out_horizon(half_horizon[32*i +: 32]),
                .out_horizon_valid(half_horizon_valid[i]),
                .out_horizon_inf(half_horizon_inf[i]),
                .idle(half_idle[i])
            );
        end
    endgenerate

    // merge the halves
    evr_merge_node #(
        .WIDTH(WIDTH)
    ) u_root (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .left_valid(half_valid[0]),
        .left_ready(half_ready[0]),
        .left_event(half_event[WIDTH-1:0]),
        .left_horizon(half_horizon[31:0]),
        .left_horizon_valid(half_horizon_valid[0]),
        .left_horizon_inf(half_horizon_inf[0]),
        .right_valid(half_valid[1]),
        .right_ready(half_ready[1]),
        .right_event(half_event[2*WIDTH-1:WIDTH]),
        .right_horizon(half_horizon[63:32]),
        .right_horizon_valid(half_horizon_valid[1]),
        .right_horizon_inf(half_horizon_inf[1]),
        .out_valid(out_valid),
        .out_ready(out_ready),
        .out_event(out_event),
        .out_horizon(root_horizon),
        .out_horizon_valid(root_horizon_valid),
        .out_horizon_inf(root_horizon_inf),
        .idle(root_idle)
    );

    assign idle = (&pair_idle) & (&half_idle) & root_idle;

    // Register the ports and handshakes first, so that the counters put no
    // more than a register's load on the valid and ready paths.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            offered       <= 8'd0;
            taken         <= 8'd0;
            sent          <= 1'b0;
            sent_cassette <= 3'd0;
        end else begin
            offered       <= in_valid;
            taken         <= in_ready;
            sent          <= out_valid & out_ready;
            sent_cassette <= out_event[WIDTH-1 -: 3];
        end
    end

    // count each cassette's records inside the tree
    // The top three bits of a record name its cassette. The three buffers on
    // a cassette's path hold six records at most.
    generate
        for (i = 0; i < 8; i = i + 1) begin : g_held
            localparam [2:0] CASSETTE = i;

            reg [2:0] held;
            wire      sent_here = sent & (sent_cassette == CASSETTE);

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    held <= 3'd0;
                end else if (taken[i] & !sent_here) begin
                    held <= held + 3'd1;
                end else if (sent_here & !taken[i]) begin
                    held <= held - 3'd1;
                end
            end

            // flag a cassette that has left the order with no record at its port or inside
            assign drained[i] = in_horizon_inf[i] & !offered[i] & !taken[i] & (held == 3'd0);

            assign holding[i] = taken[i] | (held != 3'd0);
        end
    endgenerate

    // note the start of the latest record that each pair node took
    // A pair node takes its records in start order, and they leave the tree in
    // that order, so the last one stays inside while any of the pair's do.
    wire [127:0] pair_latest;

    generate
        for (i = 0; i < 4; i = i + 1) begin : g_latest
            wire       take_left  = in_ready[2*i];
            wire       take_right = in_ready[2*i+1];
            wire       latest_clk;
            reg [31:0] latest;

            evr_clock_gate u_latest_gate (
                .clk(clk),
                .enable(in_valid[2*i] | in_valid[2*i+1]),
                .test_enable(scan_en),
                .gated_clk(latest_clk)
            );

            always @(posedge latest_clk or negedge rst_n) begin
                if (!rst_n) begin
                    latest <= 32'd0;
                end else if (take_left | take_right) begin
                    latest <= take_left ? in_event[2*WIDTH*i +: 32] : in_event[2*WIDTH*i+WIDTH +: 32];
                end
            end

            assign pair_latest[32*i +: 32] = latest;
        end
    endgenerate

    // join at the latest of the output horizon and the records held
    // An infinite root horizon means that no cassette takes part and gives no
    // bound. Every two candidates are compared in parallel, so that one
    // subtraction lies between these registers and the joining time.
    wire [159:0] candidate       = {pair_latest, root_horizon};
    wire [4:0]   candidate_valid = {holding[7] | holding[6], holding[5] | holding[4],
                                    holding[3] | holding[2], holding[1] | holding[0],
                                    root_horizon_valid & !root_horizon_inf};
    wire [24:0]  not_earlier;
    wire [4:0]   chosen;
    reg  [31:0]  latest_candidate;

    genvar j;

    generate
        for (i = 0; i < 5; i = i + 1) begin : g_candidate
            for (j = 0; j < 5; j = j + 1) begin : g_rival
                if (j > i) begin : g_compare
                    wire [31:0] difference = candidate[32*i +: 32] - candidate[32*j +: 32];
                    assign not_earlier[5*i+j] = !difference[31];
                end else if (j < i) begin : g_mirror
                    assign not_earlier[5*i+j] = !not_earlier[5*j+i];
                end else begin : g_self
                    assign not_earlier[5*i+j] = 1'b1;
                end
            end
        end

        // the lower candidate wins a tie, so exactly one is chosen
        for (i = 0; i < 5; i = i + 1) begin : g_choose
            wire [4:0] beaten;

            for (j = 0; j < 5; j = j + 1) begin : g_rival
                assign beaten[j] = candidate_valid[j] & !not_earlier[5*i+j];
            end

            assign chosen[i] = candidate_valid[i] & !(|beaten);
        end
    endgenerate

    integer n;

    always @* begin
        latest_candidate = 32'd0;
        for (n = 0; n < 5; n = n + 1) begin
            latest_candidate = latest_candidate | (candidate[32*n +: 32] & {32{chosen[n]}});
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            join_time  <= 32'd0;
            join_valid <= 1'b0;
        end else begin
            join_time  <= latest_candidate;
            join_valid <= |candidate_valid;
        end
    end

endmodule
