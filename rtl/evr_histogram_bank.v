// Histogram bank of 512 bins
module evr_histogram_bank (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        update_valid,
    input  wire [8:0]  update_addr,
    input  wire        clear_start,
    output wire        clear_busy,
    output wire        clear_stalled,
    input  wire        read_enable,
    input  wire [8:0]  read_addr,
    output wire        read_issue,
    output wire [31:0] read_data,
    output wire        idle,
    input  wire        bist_enable,
    input  wire        bist_port_b,
    input  wire        bist_mem_enable,
    input  wire        bist_write,
    input  wire        bist_read,
    input  wire [8:0]  bist_addr,
    input  wire [31:0] bist_data,
    output wire [31:0] bist_read_data
);

    // clear sequencer
    reg       clearing;
    reg [8:0] clear_addr;
    reg [2:0] clear_wait;

    // transport stage
    reg       transport_valid;
    reg       transport_clear;
    reg [8:0] transport_addr;

    // access stage, while the SRAM reads
    reg       access_valid;
    reg       access_clear;
    reg [8:0] access_addr;
    reg       access_from_written;

    // capture stage, with the read data in the wrapper's register
    reg       capture_valid;
    reg       capture_clear;
    reg [8:0] capture_addr;
    reg       capture_from_write;
    reg       capture_from_written;
    reg       capture_from_older;

    // write stage and the two writes before it
    reg        write_valid;
    reg [8:0]  write_addr;
    reg [31:0] write_data;
    reg        written_valid;
    reg [31:0] written_data;
    reg [31:0] older_data;

    // port A read landing in the capture register
    reg        a_capture;

    wire [31:0] sram_read_data;

    // take an update, else the next clear address
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            transport_valid <= 1'b0;
            transport_clear <= 1'b0;
            transport_addr  <= 9'd0;
        end else begin
            transport_valid <= update_valid | clearing;
            transport_clear <= !update_valid;
            if (update_valid) begin
                transport_addr <= update_addr;
            end else if (clearing) begin
                transport_addr <= clear_addr;
            end
        end
    end

    // An update to this bank delays the clear by one cycle.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clearing <= 1'b0;
        end else if (clear_start) begin
            clearing <= 1'b1;
        end else if (clearing & !update_valid) begin
            clearing <= clear_addr != 9'd511;
        end
    end

    // The update that holds the clear comes too late for the gate, so the
    // address keeps its hold behind a gate that opens for the whole clear.
    wire clear_clk;

    evr_clock_gate u_clear_gate (
        .clk(clk),
        .enable(clear_start | clearing),
        .test_enable(scan_en),
        .gated_clk(clear_clk)
    );

    always @(posedge clear_clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_addr <= 9'd0;
        end else if (clear_start) begin
            clear_addr <= 9'd0;
        end else if (clearing & !update_valid) begin
            clear_addr <= clear_addr + 9'd1;
        end
    end

    // Count the cycles that updates keep the clear from moving on. After
    // eight, the histogram holds back events, because a steady stream to one
    // bank would otherwise keep its clear from ever finishing.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_wait <= 3'd0;
        end else if (!(clearing & update_valid) | clear_start) begin
            clear_wait <= 3'd0;
        end else if (clear_wait != 3'd7) begin
            clear_wait <= clear_wait + 3'd1;
        end
    end

    assign clear_stalled = clear_wait == 3'd7;

    // Port B writes at the end of this cycle, and a read of the same address
    // on port A would return undefined data. Such a read is left out and the
    // capture stage takes the value from the written copies instead.
    wire transport_update = transport_valid & !transport_clear;
    wire write_conflict   = write_valid & (write_addr == transport_addr);
    wire update_read      = transport_update & !write_conflict;

    assign read_issue = read_enable & !transport_update & !(write_valid & (write_addr == read_addr));

    wire       port_a_enable = update_read | read_issue;
    wire [8:0] port_a_addr   = transport_update ? transport_addr : read_addr;

    // Move to the access stage. The match with the write that met the read
    // is kept here, because that write is the oldest one to forward.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_valid        <= 1'b0;
            access_clear        <= 1'b0;
            access_from_written <= 1'b0;
            a_capture           <= 1'b0;
        end else begin
            access_valid        <= transport_valid;
            access_clear        <= transport_clear;
            access_from_written <= write_conflict;
            a_capture           <= port_a_enable;
        end
    end

    // Each stage address and data register is read only while its stage is
    // valid, so it loads only behind the valid bit of the stage before.
    wire access_clk;

    evr_clock_gate u_access_gate (
        .clk(clk),
        .enable(transport_valid),
        .test_enable(scan_en),
        .gated_clk(access_clk)
    );

    always @(posedge access_clk or negedge rst_n) begin
        if (!rst_n) begin
            access_addr <= 9'd0;
        end else begin
            access_addr <= transport_addr;
        end
    end

    // Find the latest write to the same address that the SRAM read did not
    // see, one cycle early to keep the adder path short.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_valid        <= 1'b0;
            capture_clear        <= 1'b0;
            capture_from_write   <= 1'b0;
            capture_from_written <= 1'b0;
            capture_from_older   <= 1'b0;
        end else begin
            capture_valid        <= access_valid;
            capture_clear        <= access_clear;
            capture_from_write   <= capture_valid & (capture_addr == access_addr);
            capture_from_written <= write_valid & (write_addr == access_addr);
            capture_from_older   <= access_from_written;
        end
    end

    wire capture_address_clk;

    evr_clock_gate u_capture_address_gate (
        .clk(clk),
        .enable(access_valid),
        .test_enable(scan_en),
        .gated_clk(capture_address_clk)
    );

    always @(posedge capture_address_clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_addr <= 9'd0;
        end else begin
            capture_addr <= access_addr;
        end
    end

    // add one with saturation, or write zero for a clear
    reg [31:0] count;

    always @(*) begin
        if (capture_from_write) begin
            count = write_data;
        end else if (capture_from_written) begin
            count = written_data;
        end else if (capture_from_older) begin
            count = older_data;
        end else begin
            count = sram_read_data;
        end
    end

    wire [31:0] next_count = (&count) ? count : count + 32'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid   <= 1'b0;
            written_valid <= 1'b0;
        end else begin
            write_valid   <= capture_valid;
            written_valid <= write_valid;
        end
    end

    wire write_clk;

    evr_clock_gate u_write_gate (
        .clk(clk),
        .enable(capture_valid),
        .test_enable(scan_en),
        .gated_clk(write_clk)
    );

    always @(posedge write_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_addr <= 9'd0;
            write_data <= 32'd0;
        end else begin
            write_addr <= capture_addr;
            write_data <= capture_clear ? 32'd0 : next_count;
        end
    end

    // keep the last two writes for forwarding
    wire written_clk;
    wire older_clk;

    evr_clock_gate u_written_gate (
        .clk(clk),
        .enable(write_valid),
        .test_enable(scan_en),
        .gated_clk(written_clk)
    );

    evr_clock_gate u_older_gate (
        .clk(clk),
        .enable(written_valid),
        .test_enable(scan_en),
        .gated_clk(older_clk)
    );

    always @(posedge written_clk or negedge rst_n) begin
        if (!rst_n) begin
            written_data <= 32'd0;
        end else begin
            written_data <= write_data;
        end
    end

    always @(posedge older_clk or negedge rst_n) begin
        if (!rst_n) begin
            older_data <= 32'd0;
        end else begin
            older_data <= written_data;
        end
    end

    evr_sram_tp512x32 u_sram (
        .clk(clk),
        .a_enable(port_a_enable),
        .a_addr(port_a_addr),
        .a_read_data_reg(sram_read_data),
        .a_capture(a_capture),
        .scan_en(scan_en),
        .b_enable(write_valid),
        .b_addr(write_addr),
        .b_write_data(write_data),
        .bist_enable(bist_enable),
        .bist_port_b(bist_port_b),
        .bist_mem_enable(bist_mem_enable),
        .bist_write(bist_write),
        .bist_read(bist_read),
        .bist_addr(bist_addr),
        .bist_data(bist_data),
        .bist_read_data(bist_read_data)
    );

    assign read_data  = sram_read_data;
    assign clear_busy = clearing | (transport_valid & transport_clear) | (access_valid & access_clear)
                        | (capture_valid & capture_clear);
    assign idle       = !(clearing | transport_valid | access_valid | capture_valid | write_valid);

endmodule
