// Two-port SRAM, 512 x 32
module evr_sram_tp512x32 (
    input  wire        clk,
    input  wire        a_enable,
    input  wire [8:0]  a_addr,
    output reg  [31:0] a_read_data_reg,
    input  wire        b_enable,
    input  wire [8:0]  b_addr,
    input  wire [31:0] b_write_data,
    input  wire        a_capture,
    input  wire        scan_en,
    input  wire        bist_enable,
    input  wire        bist_port_b,
    input  wire        bist_mem_enable,
    input  wire        bist_write,
    input  wire        bist_read,
    input  wire [8:0]  bist_addr,
    input  wire [31:0] bist_data,
    output wire [31:0] bist_read_data
);

    wire [31:0] macro_read_data_a;
    wire [31:0] macro_read_data_b;
    reg  [31:0] b_read_data_reg;

    // Port A reads and port B writes in functional use.
    // In BIST either port performs the whole test, selected by bist_port_b.
    RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
        .A_CLK(clk),
        .A_MEN(a_enable),
        .A_WEN(1'b0),
        .A_REN(1'b1),
        .A_ADDR(a_addr),
        .A_DIN({32{1'b0}}),
        .A_DLY(1'b1),
        .A_DOUT(macro_read_data_a),
        .A_BM({32{1'b1}}),
        .A_BIST_CLK(clk),
        .A_BIST_EN(bist_enable),
        .A_BIST_MEN(bist_mem_enable & ~bist_port_b),
        .A_BIST_WEN(bist_write),
        .A_BIST_REN(bist_read),
        .A_BIST_ADDR(bist_addr),
        .A_BIST_DIN(bist_data),
        .A_BIST_BM({32{1'b1}}),
        .B_CLK(clk),
        .B_MEN(b_enable),
        .B_WEN(1'b1),
        .B_REN(1'b0),
        .B_ADDR(b_addr),
        .B_DIN(b_write_data),
        .B_DLY(1'b1),
        .B_DOUT(macro_read_data_b),
        .B_BM({32{1'b1}}),
        .B_BIST_CLK(clk),
        .B_BIST_EN(bist_enable),
        .B_BIST_MEN(bist_mem_enable & bist_port_b),
        .B_BIST_WEN(bist_write),
        .B_BIST_REN(bist_read),
        .B_BIST_ADDR(bist_addr),
        .B_BIST_DIN(bist_data),
        .B_BIST_BM({32{1'b1}})
    );

    // Port A's output changes only after a read, so its registers load in the
    // cycle after one and in every BIST cycle. Port B reads only in BIST. The
    // gates clock the registers alone, never the macro.
    genvar slice;

    generate
        for (slice = 0; slice < 2; slice = slice + 1) begin : g_port_a
            wire capture_clk;

            evr_clock_gate u_capture_gate (
                .clk(clk),
                .enable(a_capture | bist_enable),
                .test_enable(scan_en),
                .gated_clk(capture_clk)
            );

            always @(posedge capture_clk) begin
                a_read_data_reg[16*slice +: 16] <= macro_read_data_a[16*slice +: 16];
            end
        end

        for (slice = 0; slice < 2; slice = slice + 1) begin : g_port_b
            wire capture_clk;

            evr_clock_gate u_capture_gate (
                .clk(clk),
                .enable(bist_enable & bist_port_b),
                .test_enable(scan_en),
                .gated_clk(capture_clk)
            );

            always @(posedge capture_clk) begin
                b_read_data_reg[16*slice +: 16] <= macro_read_data_b[16*slice +: 16];
            end
        end
    endgenerate

    // Select the port under test for the compare
    assign bist_read_data = bist_port_b ? b_read_data_reg : a_read_data_reg;

endmodule
