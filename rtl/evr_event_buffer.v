// Two-entry event buffer
module evr_event_buffer #(
    parameter WIDTH = 64
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,
    input  wire             push_offered,
    input  wire             push,
    input  wire [WIDTH-1:0] push_data,
    output wire             full,
    input  wire             pop,
    output reg              head_valid,
    output reg  [WIDTH-1:0] head_data
);

    reg             tail_valid;
    reg [WIDTH-1:0] tail_data;

    // Full depends on registers only, so that no ready path runs through
    // this buffer. Two entries still give one transfer per cycle.
    assign full = tail_valid;

    wire head_free = !head_valid | pop;

    // Push and pop come too late for the gates, which open on push_offered, a
    // register-driven superset of push. The data keep their hold conditions.
    wire head_clk;
    wire tail_clk;

    evr_clock_gate u_head_gate (
        .clk(clk),
        .enable(tail_valid | push_offered),
        .test_enable(scan_en),
        .gated_clk(head_clk)
    );

    evr_clock_gate u_tail_gate (
        .clk(clk),
        .enable(push_offered & !tail_valid),
        .test_enable(scan_en),
        .gated_clk(tail_clk)
    );

    // refill the head from the tail or the input
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
        end else if (head_free) begin
            head_valid <= tail_valid | push;
        end
    end

    always @(posedge head_clk or negedge rst_n) begin
        if (!rst_n) begin
            head_data <= {WIDTH{1'b0}};
        end else if (head_free) begin
            if (tail_valid) begin
                head_data <= tail_data;
            end else if (push) begin
                head_data <= push_data;
            end
        end
    end

    // park the input behind a waiting head
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tail_valid <= 1'b0;
        end else if (tail_valid) begin
            tail_valid <= !head_free;
        end else if (push & !head_free) begin
            tail_valid <= 1'b1;
        end
    end

    always @(posedge tail_clk or negedge rst_n) begin
        if (!rst_n) begin
            tail_data <= {WIDTH{1'b0}};
        end else if (!tail_valid & push & !head_free) begin
            tail_data <= push_data;
        end
    end

endmodule
