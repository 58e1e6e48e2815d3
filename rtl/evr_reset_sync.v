// Reset synchronizer
module evr_reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    input  wire scan_mode,
    output wire rst_n_out
);

    reg sync_stage1;
    reg sync_stage2;

    // Assert at once, release after two edges
    always @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            sync_stage1 <= 1'b0;
            sync_stage2 <= 1'b0;
        end else begin
            sync_stage1 <= 1'b1;
            sync_stage2 <= sync_stage1;
        end
    end

    // Hand the reset pin straight through in scan mode.
    // A kit cell is used so that the bypass survives synthesis and can be constrained.
    sg13g2_mux2_1 u_scan_mux (
        .A0(sync_stage2),
        .A1(rst_n_in),
        .S(scan_mode),
        .X(rst_n_out)
    );

endmodule
