// Event output port
module evr_event_out (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        in_valid,
    output wire        in_ready,
    input  wire [63:0] in_event,
    input  wire        hold,
    output reg         event_valid,
    input  wire        event_ready,
    output reg  [63:0] event_data,
    output wire        accepted,
    output wire [63:0] accepted_event,
    output wire        idle
);

    reg        spare_valid;
    reg [63:0] spare_event;

    assign in_ready = !spare_valid;

    wire push     = in_valid & !spare_valid;
    wire transfer = event_valid & event_ready;

    assign accepted       = transfer;
    assign accepted_event = event_data;
    assign idle           = !event_valid & !spare_valid;

    // A presented event stays until it is taken. Hold therefore only stops
    // the next one from being presented.
    wire port_free = !event_valid | transfer;
    wire load      = port_free & !hold & (spare_valid | push);

    // Present the oldest waiting event. The link block is not reset with this
    // domain, so the port clears at a clock edge and its word stays whole.
    always @(posedge clk) begin
        if (!rst_n) begin
            event_valid <= 1'b0;
        end else if (port_free) begin
            event_valid <= load;
        end
    end

    // The load depends on event_ready, which comes too late for the gate, so
    // the port register keeps its hold behind a gate on a waiting event. The
    // reset opens the gate for the clear.
    wire event_clk;

    evr_clock_gate u_event_gate (
        .clk(clk),
        .enable(in_valid | spare_valid | !rst_n),
        .test_enable(scan_en),
        .gated_clk(event_clk)
    );

    always @(posedge event_clk) begin
        if (!rst_n) begin
            event_data <= 64'd0;
        end else if (load) begin
            event_data <= spare_valid ? spare_event : in_event;
        end
    end

    // keep an event that cannot be presented yet
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            spare_valid <= 1'b0;
        end else if (spare_valid) begin
            spare_valid <= !load;
        end else if (push & !load) begin
            spare_valid <= 1'b1;
        end
    end

    // The spare is read only while spare_valid is set, so it takes every push.
    wire spare_clk;

    evr_clock_gate u_spare_gate (
        .clk(clk),
        .enable(push),
        .test_enable(scan_en),
        .gated_clk(spare_clk)
    );

    always @(posedge spare_clk or negedge rst_n) begin
        if (!rst_n) begin
            spare_event <= 64'd0;
        end else begin
            spare_event <= in_event;
        end
    end

endmodule
