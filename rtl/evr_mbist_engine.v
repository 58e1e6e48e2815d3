// Memory BIST engine, March C-
module evr_mbist_engine #(
    parameter DATA_WIDTH = 64,
    parameter MEMORIES   = 2,
    parameter TWO_PORT   = 0
) (
    input  wire                           clk,
    input  wire                           rst_n,
    input  wire                           scan_en,
    input  wire                           run,
    output reg                            done,
    output reg                            fail,
    output reg                            bist_enable,
    output reg                            bist_port_b,
    output reg                            bist_mem_enable,
    output reg                            bist_write,
    output reg                            bist_read,
    output reg  [8:0]                     bist_addr,
    output wire [DATA_WIDTH-1:0]          bist_data,
    input  wire [MEMORIES*DATA_WIDTH-1:0] bist_read_data
);

    localparam STATE_IDLE    = 3'd0;
    localparam STATE_WAIT    = 3'd1;
    localparam STATE_SETTLE  = 3'd2;
    localparam STATE_MARCH   = 3'd3;
    localparam STATE_DRAIN   = 3'd4;
    localparam STATE_DISABLE = 3'd5;
    localparam STATE_DONE    = 3'd6;

    localparam LAST_ELEMENT = 3'd5;
    localparam LAST_ADDR    = 9'd511;

    reg [2:0] state;
    reg [2:0] element;
    reg       step;
    reg       drain_count;
    reg       write_value;
    reg       check_issued;
    reg       expect_issued;
    reg       check_captured;
    reg       expect_captured;

    // Next operation of the march
    reg [2:0] next_element;
    reg       next_step;
    reg [8:0] next_addr;
    reg       march_end;

    wire two_ops = (element != 3'd0) & (element != LAST_ELEMENT);
    wire down = (element == 3'd3) | (element == 3'd4);
    wire last_step = ~two_ops | step;
    wire at_end = down ? (bist_addr == 9'd0) : (bist_addr == LAST_ADDR);

    always @(*) begin
        next_element = element;
        next_step = 1'b0;
        next_addr = bist_addr;
        march_end = 1'b0;
        if (!last_step) begin
            next_step = 1'b1;
        end else if (!at_end) begin
            next_addr = down ? bist_addr - 9'd1 : bist_addr + 9'd1;
        end else if (element == LAST_ELEMENT) begin
            march_end = 1'b1;
        end else begin
            next_element = element + 3'd1;
            next_addr = (element == 3'd2 || element == 3'd3) ? LAST_ADDR : 9'd0;
        end
    end

    // Decode an operation: { up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0) }
    wire next_two_ops = (next_element != 3'd0) & (next_element != LAST_ELEMENT);
    wire next_read = (next_element == LAST_ELEMENT) | (next_two_ops & ~next_step);
    wire next_write = (next_element == 3'd0) | (next_two_ops & next_step);
    wire next_rising = (next_element == 3'd1) | (next_element == 3'd3);
    wire next_falling = (next_element == 3'd2) | (next_element == 3'd4);
    wire next_value = (next_rising & next_step) | (next_falling & ~next_step);

    // Sequencer
    // The gate stays open for the cycle after run falls, in which the sequencer clears.
    reg  run_seen;
    wire sequence_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_seen <= 1'b0;
        end else begin
            run_seen <= run;
        end
    end

    evr_clock_gate u_sequence_gate (
        .clk(clk),
        .enable(run | run_seen),
        .test_enable(scan_en),
        .gated_clk(sequence_clk)
    );

    always @(posedge sequence_clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            element <= 3'd0;
            step <= 1'b0;
            drain_count <= 1'b0;
            bist_addr <= 9'd0;
            bist_enable <= 1'b0;
            bist_port_b <= 1'b0;
            bist_mem_enable <= 1'b0;
            bist_write <= 1'b0;
            bist_read <= 1'b0;
            write_value <= 1'b0;
            done <= 1'b0;
        end else if (!run) begin
            state <= STATE_IDLE;
            element <= 3'd0;
            step <= 1'b0;
            drain_count <= 1'b0;
            bist_addr <= 9'd0;
            bist_enable <= 1'b0;
            bist_port_b <= 1'b0;
            bist_mem_enable <= 1'b0;
            bist_write <= 1'b0;
            bist_read <= 1'b0;
            write_value <= 1'b0;
            done <= 1'b0;
        end else begin
            case (state)
                STATE_IDLE: begin
                    state <= STATE_WAIT;
                end

                STATE_WAIT: begin
                    bist_enable <= 1'b1;
                    state <= STATE_SETTLE;
                end

                // The macro sees no operation in the cycle after BIST_EN rises
                STATE_SETTLE: begin
                    element <= 3'd0;
                    step <= 1'b0;
                    bist_addr <= 9'd0;
                    bist_mem_enable <= 1'b1;
                    bist_write <= 1'b1;
                    bist_read <= 1'b0;
                    write_value <= 1'b0;
                    state <= STATE_MARCH;
                end

                STATE_MARCH: begin
                    element <= next_element;
                    step <= next_step;
                    bist_addr <= next_addr;
                    bist_write <= next_write;
                    bist_read <= next_read;
                    write_value <= next_value;
                    if (march_end) begin
                        bist_mem_enable <= 1'b0;
                        bist_write <= 1'b0;
                        bist_read <= 1'b0;
                        drain_count <= 1'b0;
                        state <= STATE_DRAIN;
                    end
                end

                // Let the last read reach the compare before the port or BIST_EN changes
                STATE_DRAIN: begin
                    drain_count <= 1'b1;
                    if (drain_count) begin
                        if (TWO_PORT != 0 && !bist_port_b) begin
                            bist_port_b <= 1'b1;
                            state <= STATE_SETTLE;
                        end else begin
                            bist_enable <= 1'b0;
                            state <= STATE_DISABLE;
                        end
                    end
                end

                STATE_DISABLE: begin
                    done <= 1'b1;
                    state <= STATE_DONE;
                end

                default: begin
                    state <= STATE_DONE;
                end
            endcase
        end
    end

    assign bist_data = {DATA_WIDTH{write_value}};

    // Compare each memory against the expected solid word
    reg [MEMORIES-1:0] mismatch;
    integer memory;

    always @(*) begin
        for (memory = 0; memory < MEMORIES; memory = memory + 1) begin
            mismatch[memory] = bist_read_data[memory*DATA_WIDTH +: DATA_WIDTH] != {DATA_WIDTH{expect_captured}};
        end
    end

    // Follow each read to the capture register, then compare
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_issued <= 1'b0;
            expect_issued <= 1'b0;
            check_captured <= 1'b0;
            expect_captured <= 1'b0;
            fail <= 1'b0;
        end else begin
            check_issued <= bist_mem_enable & bist_read;
            expect_issued <= write_value;
            check_captured <= check_issued;
            expect_captured <= expect_issued;
            if (!run) begin
                fail <= 1'b0;
            end else if (check_captured && mismatch != {MEMORIES{1'b0}}) begin
                fail <= 1'b1;
            end
        end
    end

endmodule
