// Hit buffer
module evr_hit_buffer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [63:0] hit_data,
    input  wire        hit_valid,
    output reg         hit_ready,
    output reg         word_accepted,
    input  wire        stop,
    input  wire        discard,
    input  wire        clear,
    output wire        word_valid,
    input  wire        word_ready,
    output wire [63:0] word_data,
    output reg         buffer_empty,
    input  wire        bist_run,
    input  wire        bist_enable,
    input  wire        bist_mem_enable,
    input  wire        bist_write,
    input  wire        bist_read,
    input  wire [8:0]  bist_addr,
    input  wire [63:0] bist_data,
    output wire [63:0] bist_read_data
);

    localparam DEPTH = 10'd512;
    localparam OUTPUT_SLOTS = 2'd3;

    // Input register
    // Only the time, channel and kind fields (bits 39:0) are used downstream, so the
    // amplitude and reserved bits are written to the SRAM as zeros.
    reg        in_valid;
    reg [39:0] in_data;

    // Storage
    reg [8:0]  write_ptr;
    reg [8:0]  read_ptr;
    reg        full;
    reg        flush_seen;

    // Read pipeline and output queue
    reg        read_slot;
    reg        read_landing;
    reg        capture_full;
    reg [1:0]  output_words;
    reg [1:0]  out_count;
    reg [63:0] out_data0;
    reg [63:0] out_data1;

    wire [63:0] read_data_reg;

    // SRAM port, write first
    wire sram_write = in_valid;
    wire sram_enable = (in_valid | read_slot) & ~bist_run;
    wire [8:0] sram_addr = in_valid ? write_ptr : read_ptr;

    evr_sram_sp512x64 u_sram (
        .clk(clk),
        .scan_en(scan_en),
        .enable(sram_enable),
        .write(sram_write),
        .addr(sram_addr),
        .write_data({24'd0, in_data}),
        .capture(read_landing),
        .read_data_reg(read_data_reg),
        .bist_enable(bist_enable),
        .bist_mem_enable(bist_mem_enable),
        .bist_write(bist_write),
        .bist_read(bist_read),
        .bist_addr(bist_addr),
        .bist_data(bist_data)
    );

    assign bist_read_data = read_data_reg;

    // Handshakes in this cycle
    wire accept = hit_valid & hit_ready;
    wire take = word_valid & word_ready;
    wire flush = clear | bist_run;

    // Move the captured word into the output queue when a register is free
    wire [1:0] out_count_after_take = out_count - {1'b0, take};
    wire move = capture_full & (out_count_after_take != 2'd2);

    // The pointers give the fill level, and the full flag tells a full buffer from an empty one.
    wire [8:0] pointer_gap = write_ptr - read_ptr;
    wire [9:0] stored = {full, pointer_gap};

    // Schedule of the next cycle
    wire       in_valid_next = accept & ~discard & ~flush;
    wire [9:0] stored_next = stored + {9'd0, in_valid} - {9'd0, read_slot};
    wire [1:0] output_words_next = output_words + {1'b0, read_slot} - {1'b0, take};

    // At most three words sit between the SRAM and the engine: two output registers and
    // the capture register, which holds its word until an output register is free.
    wire       output_room = output_words_next != OUTPUT_SLOTS;
    wire       read_slot_next = output_room & ~in_valid_next & (stored_next != 10'd0) & ~flush;
    wire       space = in_valid_next ? (stored_next < DEPTH - 10'd1) : (read_slot_next | (stored_next != DEPTH));
    wire       ready_next = ~stop & ~bist_run & (discard | (~clear & space));

    // Input side
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hit_ready <= 1'b0;
            word_accepted <= 1'b0;
            in_valid <= 1'b0;
        end else begin
            hit_ready <= ready_next;
            word_accepted <= accept;
            in_valid <= in_valid_next;
        end
    end

    // Input word, loaded on every offered hit
    wire input_clk;

    evr_clock_gate u_input_gate (
        .clk(clk),
        .enable(hit_valid),
        .test_enable(scan_en),
        .gated_clk(input_clk)
    );

    always @(posedge input_clk or negedge rst_n) begin
        if (!rst_n) begin
            in_data <= 40'd0;
        end else begin
            in_data <= hit_data[39:0];
        end
    end

    // Pointers
    // A flush opens the gate only in its first cycle. In the cycles after it in_valid and
    // read_slot are low, so the pointers stay at 0 with the gate closed.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flush_seen <= 1'b0;
        end else begin
            flush_seen <= flush;
        end
    end

    wire pointer_clk;

    evr_clock_gate u_pointer_gate (
        .clk(clk),
        .enable(in_valid | read_slot | (flush & ~flush_seen)),
        .test_enable(scan_en),
        .gated_clk(pointer_clk)
    );

    always @(posedge pointer_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ptr <= 9'd0;
            read_ptr <= 9'd0;
            full <= 1'b0;
        end else begin
            write_ptr <= flush ? 9'd0 : write_ptr + {8'd0, in_valid};
            read_ptr <= flush ? 9'd0 : read_ptr + {8'd0, read_slot};
            full <= flush ? 1'b0 : stored_next[9];
        end
    end

    // Read pipeline and counts
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_slot <= 1'b0;
            read_landing <= 1'b0;
            capture_full <= 1'b0;
            output_words <= 2'd0;
            buffer_empty <= 1'b1;
        end else if (flush) begin
            read_slot <= 1'b0;
            read_landing <= 1'b0;
            capture_full <= 1'b0;
            output_words <= 2'd0;
            buffer_empty <= 1'b1;
        end else begin
            read_slot <= read_slot_next;
            read_landing <= read_slot;
            capture_full <= read_landing | (capture_full & ~move);
            output_words <= output_words_next;
            buffer_empty <= ~in_valid_next & (stored_next == 10'd0) & (output_words_next == 2'd0);
        end
    end

    // Output queue, head in out_data0
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_count <= 2'd0;
        end else if (flush) begin
            out_count <= 2'd0;
        end else begin
            out_count <= out_count_after_take + {1'b0, move};
        end
    end

    // The output registers sit behind clock gates, so they need no hold multiplexers.
    wire move_to_head   = move & (out_count_after_take == 2'd0);
    wire move_to_second = move & (out_count_after_take == 2'd1);
    wire head_clk;
    wire second_clk;

    evr_clock_gate u_head_gate (
        .clk(clk),
        .enable(~flush & (take | move_to_head)),
        .test_enable(scan_en),
        .gated_clk(head_clk)
    );

    evr_clock_gate u_second_gate (
        .clk(clk),
        .enable(~flush & move_to_second),
        .test_enable(scan_en),
        .gated_clk(second_clk)
    );

    always @(posedge head_clk or negedge rst_n) begin
        if (!rst_n) begin
            out_data0 <= 64'd0;
        end else begin
            out_data0 <= move_to_head ? read_data_reg : out_data1;
        end
    end

    always @(posedge second_clk or negedge rst_n) begin
        if (!rst_n) begin
            out_data1 <= 64'd0;
        end else begin
            out_data1 <= read_data_reg;
        end
    end

    assign word_valid = out_count != 2'd0;
    assign word_data = out_data0;

endmodule
