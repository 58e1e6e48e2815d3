// Two clock domains whose resets cross
module crossed_resets (
    input  wire clk_a,
    input  wire rst_a_n,
    input  wire clk_b,
    input  wire rst_b_n,
    input  wire request,
    output wire ready_b,
    output reg  word_valid_a,
    output wire level_b
);

    reg [1:0] reset_a;
    reg [1:0] reset_b;
    reg       busy_a;
    reg       open_b;
    reg       taken_b;
    reg [1:0] level_sync_b;

    // reset synchronizers
    always @(posedge clk_a or negedge rst_a_n) begin
        if (!rst_a_n) begin
            reset_a <= 2'b00;
        end else begin
            reset_a <= {reset_a[0], 1'b1};
        end
    end

    always @(posedge clk_b or negedge rst_b_n) begin
        if (!rst_b_n) begin
            reset_b <= 2'b00;
        end else begin
            reset_b <= {reset_b[0], 1'b1};
        end
    end

    // domain A, with an event port whose partner is not reset with it
    always @(posedge clk_a or negedge reset_a[1]) begin
        if (!reset_a[1]) begin
            busy_a <= 1'b0;
            word_valid_a <= 1'b0;
        end else begin
            busy_a <= request;
            word_valid_a <= request;
        end
    end

    // domain B: a register reset by domain A, one that follows an
    // asynchronously reset register of A, and a proper synchronizer
    always @(posedge clk_b or negedge reset_a[1]) begin
        if (!reset_a[1]) begin
            open_b <= 1'b0;
        end else begin
            open_b <= 1'b1;
        end
    end

    always @(posedge clk_b or negedge reset_b[1]) begin
        if (!reset_b[1]) begin
            taken_b <= 1'b0;
            level_sync_b <= 2'b00;
        end else begin
            taken_b <= busy_a & open_b;
            level_sync_b <= {level_sync_b[0], busy_a};
        end
    end

    assign ready_b = open_b & ~taken_b;
    assign level_b = level_sync_b[1];

endmodule
