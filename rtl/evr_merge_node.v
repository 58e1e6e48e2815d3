// Two-way time order merge
module evr_merge_node #(
    parameter WIDTH = 79
) (
    input  wire             clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        left_valid,
    output wire        left_ready,
    input  wire [WIDTH-1:0] left_event,
    input  wire [31:0] left_horizon,
    input  wire        left_horizon_valid,
    input  wire        left_horizon_inf,
    input  wire        right_valid,
    output wire        right_ready,
    input  wire [WIDTH-1:0] right_event,
    input  wire [31:0] right_horizon,
    input  wire        right_horizon_valid,
    input  wire        right_horizon_inf,
    output wire        out_valid,
    input  wire        out_ready,
    output wire [WIDTH-1:0] out_event,
    output reg  [31:0] out_horizon,
    output reg         out_horizon_valid,
    output reg         out_horizon_inf,
    output wire        idle
);

    // bound each side by its head, else by its horizon
    wire [31:0] left_bound       = left_valid ? left_event[31:0] : left_horizon;
    wire        left_bound_valid = left_valid | left_horizon_valid;
    wire        left_bound_inf   = !left_valid & left_horizon_inf;

    wire [31:0] right_bound       = right_valid ? right_event[31:0] : right_horizon;
    wire        right_bound_valid = right_valid | right_horizon_valid;
    wire        right_bound_inf   = !right_valid & right_horizon_inf;

    // compare by the sign of the difference
    wire left_first = $signed(right_bound - left_bound) >= 0;

    // The left side holds the lower cassettes and wins a tie.
    wire left_clear  = right_bound_inf | (right_bound_valid & left_first);
    wire right_clear = left_bound_inf | (left_bound_valid & !left_first);

    wire buffer_full;
    wire take_left  = left_valid & left_clear & !buffer_full;
    wire take_right = right_valid & right_clear & !buffer_full;

    assign left_ready  = take_left;
    assign right_ready = take_right;

    // queue the chosen head
    wire head_valid;

    evr_event_buffer #(
        .WIDTH(WIDTH)
    ) u_output_buffer (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .push_offered(left_valid | right_valid),
        .push(take_left | take_right),
        .push_data(take_left ? left_event : right_event),
        .full(buffer_full),
        .pop(out_ready),
        .head_valid(head_valid),
        .head_data(out_event)
    );

    assign out_valid = head_valid;
    assign idle      = !head_valid;

    // pass on the earlier of the two bounds
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_horizon       <= 32'd0;
            out_horizon_valid <= 1'b0;
            out_horizon_inf   <= 1'b0;
        end else if (left_bound_inf) begin
            out_horizon       <= right_bound;
            out_horizon_valid <= right_bound_valid;
            out_horizon_inf   <= right_bound_inf;
        end else if (right_bound_inf) begin
            out_horizon       <= left_bound;
            out_horizon_valid <= left_bound_valid;
            out_horizon_inf   <= 1'b0;
        end else begin
            out_horizon       <= left_first ? left_bound : right_bound;
            out_horizon_valid <= left_bound_valid & right_bound_valid;
            out_horizon_inf   <= 1'b0;
        end
    end

endmodule
