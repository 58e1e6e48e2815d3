// Cluster record to event mapper
module evr_mapper (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [2:0]  in_cassette,
    input  wire        in_valid,
    output wire        in_ready,
    input  wire [75:0] in_record,
    input  wire [7:0]  cfg_angle_div,
    input  wire [16:0] cfg_angle_mu,
    input  wire [23:0] cfg_tof_div,
    input  wire [24:0] cfg_tof_mu,
    output wire        out_valid,
    input  wire        out_ready,
    output wire [63:0] out_event,
    output wire        idle
);

    localparam SIDE_WIDTH = 52;

    // split the cluster record
    wire [31:0] record_start      = in_record[31:0];
    wire [23:0] record_tof        = in_record[55:32];
    wire        record_tof_valid  = in_record[56];
    wire [7:0]  record_wire       = in_record[64:57];
    wire        record_wire_valid = in_record[65];
    wire [5:0]  record_strip      = in_record[71:66];
    wire        record_strip_valid = in_record[72];
    wire [2:0]  record_hits       = in_record[75:73];

    // A record without a wire carries 32 times its cassette as the wire.
    wire [7:0] wire_field  = record_wire_valid ? record_wire : {in_cassette, 5'd0};
    wire       no_binning  = !record_wire_valid | !record_tof_valid;

    wire [SIDE_WIDTH-1:0] side_in = {record_hits, record_strip_valid, record_strip, wire_field,
                                     record_wire_valid, no_binning, record_start};

    // Stall the whole pipeline only when the output buffer is full, which
    // keeps the stall on a register.
    wire buffer_full;
    wire stall = buffer_full;

    assign in_ready = !stall;

    wire accept = in_valid & !stall;

    // divide the wire by ANGLE_DIV
    wire [4:0] stage_valid;
    wire       angle_valid;
    wire [4:0] angle_quotient;
    wire       angle_over;

    evr_barrett_divider #(
        .WIDTH(8),
        .K(16),
        .BIN_WIDTH(5)
    ) u_angle_divider (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .stall(stall),
        .in_valid(accept),
        .in_x(record_wire),
        .divisor(cfg_angle_div),
        .mu(cfg_angle_mu),
        .stage_valid(stage_valid),
        .out_valid(angle_valid),
        .out_bin(angle_quotient),
        .out_over(angle_over)
    );

    // divide the time of flight by TOF_DIV
    wire [6:0] tof_quotient;
    wire       tof_over;

    evr_barrett_divider #(
        .WIDTH(24),
        .K(24),
        .BIN_WIDTH(7)
    ) u_tof_divider (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .stall(stall),
        .in_valid(accept),
        .in_x(record_tof),
        .divisor(cfg_tof_div),
        .mu(cfg_tof_mu),
        .stage_valid(),
        .out_valid(),
        .out_bin(tof_quotient),
        .out_over(tof_over)
    );

    // carry the other fields beside the dividers, each stage loading with theirs
    reg [SIDE_WIDTH-1:0] side_1;
    reg [SIDE_WIDTH-1:0] side_2;
    reg [SIDE_WIDTH-1:0] side_3;
    reg [SIDE_WIDTH-1:0] side_4;
    reg [SIDE_WIDTH-1:0] side_5;

    wire side1_clk;
    wire side2_clk;
    wire side3_clk;
    wire side4_clk;
    wire side5_clk;

    evr_clock_gate u_side1_gate (
        .clk(clk),
        .enable(accept),
        .test_enable(scan_en),
        .gated_clk(side1_clk)
    );

    evr_clock_gate u_side2_gate (
        .clk(clk),
        .enable(!stall & stage_valid[0]),
        .test_enable(scan_en),
        .gated_clk(side2_clk)
    );

    evr_clock_gate u_side3_gate (
        .clk(clk),
        .enable(!stall & stage_valid[1]),
        .test_enable(scan_en),
        .gated_clk(side3_clk)
    );

    evr_clock_gate u_side4_gate (
        .clk(clk),
        .enable(!stall & stage_valid[2]),
        .test_enable(scan_en),
        .gated_clk(side4_clk)
    );

    evr_clock_gate u_side5_gate (
        .clk(clk),
        .enable(!stall & stage_valid[3]),
        .test_enable(scan_en),
        .gated_clk(side5_clk)
    );

    always @(posedge side1_clk or negedge rst_n) begin
        if (!rst_n) begin
            side_1 <= {SIDE_WIDTH{1'b0}};
        end else begin
            side_1 <= side_in;
        end
    end

    always @(posedge side2_clk or negedge rst_n) begin
        if (!rst_n) begin
            side_2 <= {SIDE_WIDTH{1'b0}};
        end else begin
            side_2 <= side_1;
        end
    end

    always @(posedge side3_clk or negedge rst_n) begin
        if (!rst_n) begin
            side_3 <= {SIDE_WIDTH{1'b0}};
        end else begin
            side_3 <= side_2;
        end
    end

    always @(posedge side4_clk or negedge rst_n) begin
        if (!rst_n) begin
            side_4 <= {SIDE_WIDTH{1'b0}};
        end else begin
            side_4 <= side_3;
        end
    end

    always @(posedge side5_clk or negedge rst_n) begin
        if (!rst_n) begin
            side_5 <= {SIDE_WIDTH{1'b0}};
        end else begin
            side_5 <= side_4;
        end
    end

    // apply the unbinned rule
    wire unbinned = side_5[32] | angle_over | tof_over;

    wire [4:0] angle_bin = unbinned ? 5'd0 : angle_quotient;
    wire [6:0] tof_bin   = unbinned ? 7'd0 : tof_quotient;

    wire [63:0] mapped_event = {side_5[51:33], unbinned, angle_bin, tof_bin, side_5[31:0]};

    // queue the mapped events
    wire head_valid;

    evr_event_buffer #(
        .WIDTH(64)
    ) u_output_buffer (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .push_offered(angle_valid),
        .push(angle_valid & !stall),
        .push_data(mapped_event),
        .full(buffer_full),
        .pop(out_ready),
        .head_valid(head_valid),
        .head_data(out_event)
    );

    assign out_valid = head_valid;
    assign idle      = !head_valid & !(|stage_valid);

endmodule
