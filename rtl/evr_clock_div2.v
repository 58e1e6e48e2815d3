// Clock divider by two
module evr_clock_div2 (
    input  wire clk,
    input  wire rst_n,
    output wire clk_out
);

    reg toggle;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            toggle <= 1'b0;
        end else begin
            toggle <= ~toggle;
        end
    end

    // The generated clock is defined on this buffer's output pin
    sg13g2_buf_1 u_clock_buffer (
        .A(toggle),
        .X(clk_out)
    );

endmodule
