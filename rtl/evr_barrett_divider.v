// Barrett quotient pipeline
module evr_barrett_divider #(
    parameter WIDTH     = 24,
    parameter K         = 24,
    parameter BIN_WIDTH = 7
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,
    input  wire             stall,
    input  wire             in_valid,
    input  wire [WIDTH-1:0] in_x,
    input  wire [WIDTH-1:0] divisor,
    input  wire [K:0]       mu,
    output wire [4:0]       stage_valid,
    output wire                 out_valid,
    output reg  [BIN_WIDTH-1:0] out_bin,
    output reg                  out_over
);

    localparam MU_WIDTH        = K + 1;
    localparam MU_LOW          = (MU_WIDTH + 1) / 2;
    localparam MU_HIGH         = MU_WIDTH - MU_LOW;
    localparam DIVISOR_LOW     = WIDTH / 2;
    localparam BACK_HIGH_WIDTH = WIDTH - DIVISOR_LOW;
    localparam FRACTION_BITS   = K - MU_LOW;

    // Stages of fewer bits than this keep a hold multiplexer and no gate
    localparam GATE_BITS    = 8;
    localparam STAGE4_WIDTH = BIN_WIDTH + 2;
    localparam STAGE5_WIDTH = BIN_WIDTH + 1;

    reg [4:0] valid;

    reg [WIDTH-1:0]               product_low;
    reg [FRACTION_BITS+WIDTH-1:0] product_high;
    reg [WIDTH-1:0]               x_1;

    reg [WIDTH-1:0] estimate_2;
    reg [WIDTH-1:0] x_2;

    reg [WIDTH-1:0]           back_low;
    reg [BACK_HIGH_WIDTH-1:0] back_high;
    reg [BIN_WIDTH-1:0]       estimate_3;
    reg                       estimate_over_3;
    reg [WIDTH-1:0]           x_3;

    reg                       remainder_high_4;
    reg [BIN_WIDTH-1:0]       estimate_4;
    reg                       estimate_over_4;

    assign stage_valid = valid;
    assign out_valid   = valid[4];

    // load enables of the stages
    wire [4:0] stage_load = {5{!stall}} & {valid[3:0], in_valid};

    // advance the valid chain
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= 5'd0;
        end else if (!stall) begin
            valid <= {valid[3:0], in_valid};
        end
    end

    // Multiply x by the low and high halves of mu. The low MU_LOW bits of the
    // first product have nothing to add to, so they cannot carry and are not
    // kept. Neither is the top bit of the second, which only a mu above 2^K sets.
    wire [WIDTH+MU_LOW-1:0]  next_product_low  = in_x * mu[MU_LOW-1:0];
    wire [WIDTH+MU_HIGH-1:0] next_product_high = in_x * mu[MU_WIDTH-1:MU_LOW];

    wire stage1_clk;

    evr_clock_gate u_stage1_gate (
        .clk(clk),
        .enable(stage_load[0]),
        .test_enable(scan_en),
        .gated_clk(stage1_clk)
    );

    always @(posedge stage1_clk or negedge rst_n) begin
        if (!rst_n) begin
            product_low  <= {WIDTH{1'b0}};
            product_high <= {(FRACTION_BITS+WIDTH){1'b0}};
            x_1          <= {WIDTH{1'b0}};
        end else begin
            product_low  <= next_product_low[WIDTH+MU_LOW-1:MU_LOW];
            product_high <= next_product_high[FRACTION_BITS+WIDTH-1:0];
            x_1          <= in_x;
        end
    end

    // add the halves and shift down by K
    wire [FRACTION_BITS+WIDTH-1:0] product_sum   = {{FRACTION_BITS{1'b0}}, product_low} + product_high;
    wire [WIDTH-1:0]               next_estimate = product_sum[FRACTION_BITS+WIDTH-1:FRACTION_BITS];

    wire stage2_clk;

    evr_clock_gate u_stage2_gate (
        .clk(clk),
        .enable(stage_load[1]),
        .test_enable(scan_en),
        .gated_clk(stage2_clk)
    );

    always @(posedge stage2_clk or negedge rst_n) begin
        if (!rst_n) begin
            estimate_2 <= {WIDTH{1'b0}};
            x_2        <= {WIDTH{1'b0}};
        end else begin
            estimate_2 <= next_estimate;
            x_2        <= x_1;
        end
    end

    // Multiply the estimate back by the divisor, in two halves. Only the low
    // WIDTH bits are kept, because the remainder lies between 0 and x and is
    // therefore exact modulo 2^WIDTH.
    wire [WIDTH-1:0]           next_back_low  = estimate_2 * divisor[DIVISOR_LOW-1:0];
    wire [BACK_HIGH_WIDTH-1:0] next_back_high = estimate_2[BACK_HIGH_WIDTH-1:0] * divisor[WIDTH-1:DIVISOR_LOW];

    // The mapper uses only the bin bits of the quotient and whether it is
    // above them, so the estimate is carried on in that form.
    wire stage3_clk;

    evr_clock_gate u_stage3_gate (
        .clk(clk),
        .enable(stage_load[2]),
        .test_enable(scan_en),
        .gated_clk(stage3_clk)
    );

    always @(posedge stage3_clk or negedge rst_n) begin
        if (!rst_n) begin
            back_low        <= {WIDTH{1'b0}};
            back_high       <= {BACK_HIGH_WIDTH{1'b0}};
            estimate_3      <= {BIN_WIDTH{1'b0}};
            estimate_over_3 <= 1'b0;
            x_3             <= {WIDTH{1'b0}};
        end else begin
            back_low        <= next_back_low;
            back_high       <= next_back_high;
            estimate_3      <= estimate_2[BIN_WIDTH-1:0];
            estimate_over_3 <= |estimate_2[WIDTH-1:BIN_WIDTH];
            x_3             <= x_2;
        end
    end

    // subtract to get the remainder, and compare it with the divisor
    wire [WIDTH-1:0] back_high_wide = {back_high, {DIVISOR_LOW{1'b0}}};
    wire [WIDTH-1:0] next_remainder = x_3 - back_low - back_high_wide;

    wire next_remainder_high = next_remainder >= divisor;

    generate
        if (STAGE4_WIDTH >= GATE_BITS) begin : g_stage4_gated
            wire stage4_clk;

            evr_clock_gate u_stage4_gate (
                .clk(clk),
                .enable(stage_load[3]),
                .test_enable(scan_en),
                .gated_clk(stage4_clk)
            );

            always @(posedge stage4_clk or negedge rst_n) begin
                if (!rst_n) begin
                    remainder_high_4 <= 1'b0;
                    estimate_4       <= {BIN_WIDTH{1'b0}};
                    estimate_over_4  <= 1'b0;
                end else begin
                    remainder_high_4 <= next_remainder_high;
                    estimate_4       <= estimate_3;
                    estimate_over_4  <= estimate_over_3;
                end
            end
        end else begin : g_stage4_held
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    remainder_high_4 <= 1'b0;
                    estimate_4       <= {BIN_WIDTH{1'b0}};
                    estimate_over_4  <= 1'b0;
                end else if (stage_load[3]) begin
                    remainder_high_4 <= next_remainder_high;
                    estimate_4       <= estimate_3;
                    estimate_over_4  <= estimate_over_3;
                end
            end
        end
    endgenerate

    // Correct the estimate once. A carry out of the bin bits also puts the
    // quotient above them.
    wire [BIN_WIDTH:0] corrected = {1'b0, estimate_4} + {{BIN_WIDTH{1'b0}}, remainder_high_4};

    generate
        if (STAGE5_WIDTH >= GATE_BITS) begin : g_stage5_gated
            wire stage5_clk;

            evr_clock_gate u_stage5_gate (
                .clk(clk),
                .enable(stage_load[4]),
                .test_enable(scan_en),
                .gated_clk(stage5_clk)
            );

            always @(posedge stage5_clk or negedge rst_n) begin
                if (!rst_n) begin
                    out_bin  <= {BIN_WIDTH{1'b0}};
                    out_over <= 1'b0;
                end else begin
                    out_bin  <= corrected[BIN_WIDTH-1:0];
                    out_over <= estimate_over_4 | corrected[BIN_WIDTH];
                end
            end
        end else begin : g_stage5_held
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    out_bin  <= {BIN_WIDTH{1'b0}};
                    out_over <= 1'b0;
                end else if (stage_load[4]) begin
                    out_bin  <= corrected[BIN_WIDTH-1:0];
                    out_over <= estimate_over_4 | corrected[BIN_WIDTH];
                end
            end
        end
    endgenerate

endmodule
