// Memory BIST controller
module evr_bist_ctrl (
    input  wire       clk,
    input  wire       rst_n,

    input  wire       start_request,

    input  wire [7:0] partition_idle,
    input  wire       pipeline_idle,
    input  wire       histogram_quiet,

    output reg        stop,
    output reg        histogram_locked,
    output reg        bist_run,
    input  wire [4:0] bist_done,
    input  wire [4:0] bist_fail,

    output reg        clear_request,
    input  wire       clear_running,

    output reg        status_done,
    output reg        status_failed
);

    localparam [2:0] STATE_IDLE = 3'd0;
    localparam [2:0] STATE_DRAIN = 3'd1;
    localparam [2:0] STATE_RUN = 3'd2;
    localparam [2:0] STATE_REST = 3'd3;
    localparam [2:0] STATE_CLEAR = 3'd4;
    localparam [2:0] STATE_CLEAR_WAIT = 3'd5;

    reg  [2:0] state;
    reg        start_previous;
    reg  [1:0] settle_cycles;
    reg        quiet;
    wire       start_synced;

    // start pulse from the TAP
    evr_sync u_start_sync (
        .clk(clk),
        .rst_n(rst_n),
        .data_in(start_request),
        .data_out(start_synced)
    );

    // The start level can outlast a core reset while tck is stopped. Arm
    // the edge detector only once the synchronizer shows the true level.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_previous <= 1'b0;
            settle_cycles <= 2'd0;
        end else begin
            start_previous <= start_synced;
            if (settle_cycles != 2'd3) begin
                settle_cycles <= settle_cycles + 2'd1;
            end
        end
    end

    wire start = (settle_cycles == 2'd3) & start_synced & ~start_previous;

    // Run only after a second empty cycle, so that every SRAM has been idle
    // for one cycle before its test.
    wire empty = (&partition_idle) & pipeline_idle & histogram_quiet;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            quiet <= 1'b0;
        end else begin
            quiet <= (state == STATE_DRAIN) & empty;
        end
    end

    // The AXI slave samples stop without a synchronizer, so it clears at a
    // clock edge in reset.
    always @(posedge clk) begin
        if (!rst_n) begin
            stop <= 1'b0;
        end else if ((state == STATE_IDLE) & start) begin
            stop <= 1'b1;
        end else if ((state == STATE_CLEAR_WAIT) & !clear_running) begin
            stop <= 1'b0;
        end
    end

    // sequence
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            histogram_locked <= 1'b0;
            bist_run <= 1'b0;
            clear_request <= 1'b0;
            status_done <= 1'b0;
            status_failed <= 1'b0;
        end else begin
            clear_request <= 1'b0;
            case (state)
                STATE_IDLE: begin
                    if (start) begin
                        state <= STATE_DRAIN;
                        histogram_locked <= 1'b1;
                        status_done <= 1'b0;
                        status_failed <= 1'b0;
                    end
                end
                STATE_DRAIN: begin
                    if (empty & quiet) begin
                        state <= STATE_RUN;
                        bist_run <= 1'b1;
                    end
                end
                STATE_RUN: begin
                    if (&bist_done) begin
                        state <= STATE_REST;
                        bist_run <= 1'b0;
                        status_failed <= |bist_fail;
                    end
                end
                STATE_REST: begin
                    state <= STATE_CLEAR;
                    histogram_locked <= 1'b0;
                    clear_request <= 1'b1;
                end
                STATE_CLEAR: begin
                    state <= STATE_CLEAR_WAIT;
                end
                // clear wait
                default: begin
                    if (!clear_running) begin
                        state <= STATE_IDLE;
                        status_done <= 1'b1;
                    end
                end
            endcase
        end
    end

endmodule
