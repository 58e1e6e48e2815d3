// Event histogram of 4096 bins
module evr_histogram (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        update_valid,
    input  wire [11:0] update_bin,
    input  wire        clear_start,
    output wire        clear_busy,
    input  wire        read_valid,
    output wire        read_ready,
    input  wire [11:0] read_bin,
    output reg         read_data_valid,
    output reg  [31:0] read_data,
    output reg         hold,
    input  wire        bist_run,
    output wire        bist_done,
    output wire        bist_fail,
    output wire        idle
);

    wire [7:0]   bank_clear_busy;
    wire [7:0]   bank_clear_stalled;
    wire [7:0]   bank_read_issue;
    wire [255:0] bank_read_data;
    wire [7:0]   bank_idle;
    wire [255:0] bank_bist_read_data;

    wire       bist_enable;
    wire       bist_port_b;
    wire       bist_mem_enable;
    wire       bist_write;
    wire       bist_read;
    wire [8:0] bist_addr;
    wire [31:0] bist_data;

    // read request state
    reg        read_pending;
    reg [2:0]  read_bank;
    reg [8:0]  read_addr;
    reg [2:0]  read_wait;
    reg        read_access;
    reg        read_capture;

    assign clear_busy = |bank_clear_busy;

    wire read_busy  = read_pending | read_access | read_capture;
    wire read_issue = |bank_read_issue;

    assign read_ready = !read_busy & !clear_busy & !bist_run;
    assign idle       = (&bank_idle) & !read_busy;

    // Reads wait while a clear runs.
    wire read_allowed = read_pending & !clear_busy;

    // spread the bins over eight banks by their low three bits
    genvar bank;

    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
            evr_histogram_bank u_bank (
                .clk(clk),
                .rst_n(rst_n),
                .scan_en(scan_en),
                .update_valid(update_valid & (update_bin[2:0] == bank)),
                .update_addr(update_bin[11:3]),
                .clear_start(clear_start),
                .clear_busy(bank_clear_busy[bank]),
                .clear_stalled(bank_clear_stalled[bank]),
                .read_enable(read_allowed & (read_bank == bank)),
                .read_addr(read_addr),
                .read_issue(bank_read_issue[bank]),
                .read_data(bank_read_data[32*bank +: 32]),
                .idle(bank_idle[bank]),
                .bist_enable(bist_enable),
                .bist_port_b(bist_port_b),
                .bist_mem_enable(bist_mem_enable),
                .bist_write(bist_write),
                .bist_read(bist_read),
                .bist_addr(bist_addr),
                .bist_data(bist_data),
                .bist_read_data(bank_bist_read_data[32*bank +: 32])
            );
        end
    endgenerate

    // accept a read and wait for a free port A cycle
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
            read_wait    <= 3'd0;
        end else if (read_valid & read_ready) begin
            read_pending <= 1'b1;
            read_wait    <= 3'd0;
        end else if (read_issue) begin
            read_pending <= 1'b0;
        end else if (read_allowed & (read_wait != 3'd7)) begin
            read_wait <= read_wait + 3'd1;
        end
    end

    // With no read in flight the bin is used only once the read is accepted,
    // so a bin that a clear or a test then refuses does no harm.
    wire read_request_clk;

    evr_clock_gate u_read_request_gate (
        .clk(clk),
        .enable(read_valid & !read_busy),
        .test_enable(scan_en),
        .gated_clk(read_request_clk)
    );

    always @(posedge read_request_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_bank <= 3'd0;
            read_addr <= 9'd0;
        end else begin
            read_bank <= read_bin[2:0];
            read_addr <= read_bin[11:3];
        end
    end

    // After eight cycles of waiting, hold back new events so that a cycle
    // without an update to the bank comes within a few cycles. A presented
    // event still goes out, and hold stays up until the read is issued or the
    // clear moves on.
    wire read_stalled = read_allowed & !read_issue & (read_wait == 3'd7);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold <= 1'b0;
        end else begin
            hold <= read_stalled | (|bank_clear_stalled);
        end
    end

    // collect the read data two cycles after the read
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_access     <= 1'b0;
            read_capture    <= 1'b0;
            read_data_valid <= 1'b0;
        end else begin
            read_access     <= read_issue;
            read_capture    <= read_access;
            read_data_valid <= read_capture;
        end
    end

    wire read_data_clk;

    evr_clock_gate u_read_data_gate (
        .clk(clk),
        .enable(read_capture),
        .test_enable(scan_en),
        .gated_clk(read_data_clk)
    );

    always @(posedge read_data_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_data <= 32'd0;
        end else begin
            read_data <= bank_read_data[32*read_bank +: 32];
        end
    end

    // test every bank in parallel
    evr_mbist_engine #(
        .DATA_WIDTH(32),
        .MEMORIES(8),
        .TWO_PORT(1)
    ) u_mbist (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .run(bist_run),
        .done(bist_done),
        .fail(bist_fail),
        .bist_enable(bist_enable),
        .bist_port_b(bist_port_b),
        .bist_mem_enable(bist_mem_enable),
        .bist_write(bist_write),
        .bist_read(bist_read),
        .bist_addr(bist_addr),
        .bist_data(bist_data),
        .bist_read_data(bank_bist_read_data)
    );

endmodule
