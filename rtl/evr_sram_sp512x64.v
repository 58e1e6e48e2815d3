// Single-port SRAM, 512 x 64
module evr_sram_sp512x64 (
    input  wire        clk,
    input  wire        enable,
    input  wire        write,
    input  wire [8:0]  addr,
    input  wire [63:0] write_data,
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

    // Capture the macro output in every cycle.
    // The output only changes after a read, so the register holds the last word read,
    // and no enable is placed in front of the slow read path.
    always @(posedge clk) begin
        read_data_reg <= macro_read_data;
    end

endmodule
