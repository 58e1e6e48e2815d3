// Single-port SRAM, 512 x 64
module evr_sram_sp512x64 (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        enable,
    input  wire        write,
    input  wire [8:0]  addr,
    input  wire [63:0] write_data,
    input  wire        capture,
    output reg  [63:0] read_data_reg,
    input  wire        bist_enable,
    input  wire        bist_mem_enable,
    input  wire        bist_write,
    input  wire        bist_read,
    input  wire [8:0]  bist_addr,
    input  wire [63:0] bist_data
);

    wire [63:0] macro_read_data;

    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK(clk),
        .A_MEN(enable),
        .A_WEN(write),
        .A_REN(~write),
        .A_ADDR(addr),
        .A_DIN(write_data),
        .A_DLY(1'b1),
        .A_DOUT(macro_read_data),
        .A_BM({64{1'b1}}),
        .A_BIST_CLK(clk),
        .A_BIST_EN(bist_enable),
        .A_BIST_MEN(bist_mem_enable),
        .A_BIST_WEN(bist_write),
        .A_BIST_REN(bist_read),
        .A_BIST_ADDR(bist_addr),
        .A_BIST_DIN(bist_data),
        .A_BIST_BM({64{1'b1}})
    );

    // Capture the macro output, 16 bits a gate
    // The register loads in the cycle after a read that is not flushed and in every BIST cycle, and
    // its value is used only while the capture is marked full. The gates stand in front of the
    // register clock, not in front of the slow read path.
    genvar part;
    generate
        for (part = 0; part < 4; part = part + 1) begin : g_capture
            wire capture_clk;

            evr_clock_gate u_capture_gate (
                .clk(clk),
                .enable(capture | bist_enable),
                .test_enable(scan_en),
                .gated_clk(capture_clk)
            );

            always @(posedge capture_clk) begin
                read_data_reg[16*part +: 16] <= macro_read_data[16*part +: 16];
            end
        end
    endgenerate

endmodule
