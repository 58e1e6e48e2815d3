// Register file
module evr_regs (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         request_live,
    input  wire         request_toggle,
    input  wire         request_write,
    input  wire [15:2]  request_address,
    input  wire [24:0]  request_data,
    output reg          response_toggle,
    output reg  [31:0]  response_data,

    output reg  [7:0]   enable_in_effect,
    output reg  [5:0]   cfg_window,
    output reg  [5:0]   cfg_longest,
    output reg  [7:0]   cfg_angle_div,
    output reg  [16:0]  cfg_angle_mu,
    output reg  [23:0]  cfg_tof_div,
    output reg  [24:0]  cfg_tof_mu,

    input  wire [31:0]  cassette_count,
    input  wire         event_accepted,
    input  wire         event_unbinned,
    input  wire [7:0]   time_order_member,
    input  wire [7:0]   time_order_drained,
    output wire [7:0]   enable_in_effect_next,

    input  wire         bist_running,
    input  wire         bist_done,
    input  wire         bist_failed,
    input  wire         histogram_locked,
    input  wire         bist_clear_request,
    output wire         histogram_clear_running,
    output wire         histogram_quiet,

    output reg          clear_start,
    input  wire         clear_busy,
    output reg          read_valid,
    input  wire         read_ready,
    output reg  [11:0]  read_bin,
    input  wire         read_data_valid,
    input  wire [31:0]  read_data
);

    localparam [23:0] IDENTITY = 24'h45_5652;
    localparam [7:0] REVISION = 8'h01;

    reg  [7:0]  cfg_enable;
    reg         core_active;
    reg         request_seen;
    reg         read_waiting;
    reg         read_data_waiting;
    reg         clear_pending;
    reg  [31:0] event_total;
    reg  [31:0] unbinned_total;
    reg  [31:0] register_value;

    wire [32*32-1:0] cassette_total;
    wire [7:0]  revision;
    wire        slave_live;

    wire serving = read_waiting | read_valid | read_data_waiting;
    wire follow_slave = ~core_active | ~slave_live;
    wire reset_read = follow_slave & (request_toggle ^ response_toggle) & ~request_write;
    wire request_pending = request_toggle ^ request_seen;
    wire request_open = request_pending & slave_live;
    wire request_new = core_active & request_open & ~serving;
    wire write_new = request_new & request_write;
    wire register_space = request_address[15:8] == 8'd0;
    wire histogram_space = request_address[15:14] == 2'b01;
    wire [4:0] counter_index = request_address[6:2] ^ 5'b10000;

    // revision byte, changeable in metal
    evr_metal_constant #(
        .WIDTH(8),
        .VALUE(REVISION)
    ) u_revision (
        .value(revision)
    );

    assign histogram_clear_running = clear_pending | clear_start | clear_busy;
    assign histogram_quiet = ~(read_valid | read_data_waiting | clear_start | clear_busy);

    // AXI reset, taken on this clock
    evr_sync u_live_sync (
        .clk(clk),
        .rst_n(rst_n),
        .data_in(request_live),
        .data_out(slave_live)
    );

    // Follow the slave's toggle after either reset, so that no request is
    // seen twice or taken from a slave in reset.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_active <= 1'b0;
            request_seen <= 1'b0;
        end else begin
            core_active <= 1'b1;
            if (follow_slave) begin
                request_seen <= request_toggle;
            end else if (request_new) begin
                request_seen <= request_toggle;
            end
        end
    end

    // The slave reads the answer without a synchronizer, so it changes only
    // at clock edges. A core reset answers a waiting request at the next edge
    // instead of clearing the toggle.
    always @(posedge clk) begin
        if (follow_slave) begin
            response_toggle <= request_toggle;
        end else if (request_new) begin
            if (request_write | ~histogram_space) begin
                response_toggle <= request_toggle;
            end
        end else if (read_data_waiting & read_data_valid) begin
            response_toggle <= request_seen;
        end
    end

    // register reads
    always @(*) begin
        register_value = 32'd0;
        if (register_space) begin
            case (request_address[7:2])
                6'd0: register_value = {IDENTITY, revision};
                6'd1: register_value[7:0] = cfg_enable;
                6'd2: register_value[5:0] = cfg_window;
                6'd3: register_value[5:0] = cfg_longest;
                6'd4: register_value[7:0] = cfg_angle_div;
                6'd5: register_value[16:0] = cfg_angle_mu;
                6'd6: register_value[23:0] = cfg_tof_div;
                6'd7: register_value[24:0] = cfg_tof_mu;
                6'd8: register_value[0] = histogram_clear_running;
                6'd9: register_value = {8'd0, enable_in_effect, time_order_member, 5'd0, bist_failed, bist_done, bist_running};
                6'd48: register_value = event_total;
                6'd49: register_value = unbinned_total;
                default: begin
                    if (request_address[7] ^ request_address[6]) begin
                        register_value = cassette_total[counter_index*32 +: 32];
                    end
                end
            endcase
        end
    end

    // A new request opens these gates until the register file takes it. The
    // address decode comes too late for a gate on each write select, so the
    // selects stay.
    wire request_clk;
    wire response_clk;

    // The slave's registers reset on its first clock edge, so before it the toggle is
    // unknown. slave_live is low until the slave has left reset, and no request is new
    // while it is low, so the request gate stays shut then. The response gate may open
    // on the unknown toggle in a core reset, which loads only read data that the slave
    // does not take.
    evr_clock_gate u_request_gate (
        .clk(clk),
        .enable(request_open),
        .test_enable(scan_en),
        .gated_clk(request_clk)
    );

    evr_clock_gate u_response_gate (
        .clk(clk),
        .enable(request_open | read_data_waiting | reset_read),
        .test_enable(scan_en),
        .gated_clk(response_clk)
    );

    // The slave loads the read data without a synchronizer, so they have no
    // reset. A read answered in reset takes its register's reset value, and a
    // bin read takes 0, which the clear after release gives every bin.
    always @(posedge response_clk) begin
        if ((request_new & ~request_write) | reset_read) begin
            response_data <= register_value;
        end else if (read_data_waiting & read_data_valid) begin
            response_data <= read_data;
        end
    end

    // configuration writes
    always @(posedge request_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_enable <= 8'd0;
            cfg_window <= 6'd8;
            cfg_longest <= 6'd32;
            cfg_angle_div <= 8'd8;
            cfg_angle_mu <= 17'h02000;
            cfg_tof_div <= 24'h01_0000;
            cfg_tof_mu <= 25'h000_0100;
        end else if (write_new & register_space) begin
            case (request_address[7:2])
                6'd1: cfg_enable <= request_data[7:0];
                6'd2: cfg_window <= request_data[5:0];
                6'd3: cfg_longest <= request_data[5:0];
                6'd4: cfg_angle_div <= request_data[7:0];
                6'd5: cfg_angle_mu <= request_data[16:0];
                6'd6: cfg_tof_div <= request_data[23:0];
                6'd7: cfg_tof_mu <= request_data[24:0];
                default: ;
            endcase
        end
    end

    // Hold a new enable until its cassette has drained from the time order,
    // because a cassette that joins while its own records still wait there
    // can send a later cluster ahead of them. A cleared bit acts at once.
    // The drained flags show a clear three cycles late, which no new write
    // can meet, because two writes to ENABLE lie at least eight cycles apart.
    wire       enable_write = write_new & register_space & (request_address[7:2] == 6'd1);
    wire [7:0] enable_next  = enable_write ? request_data[7:0] : cfg_enable;

    assign enable_in_effect_next = enable_next & (enable_in_effect | time_order_drained);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_in_effect <= 8'd0;
        end else begin
            enable_in_effect <= enable_in_effect_next;
        end
    end

    // histogram clear, also started once after reset
    wire clear_write = write_new & register_space & (request_address[7:2] == 6'd8) & request_data[0];
    wire clear_allowed = ~histogram_locked & ~clear_start & ~clear_busy & ~read_valid & ~read_data_waiting;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_pending <= 1'b1;
            clear_start <= 1'b0;
        end else begin
            clear_start <= clear_pending & clear_allowed;
            if (clear_write | bist_clear_request) begin
                clear_pending <= 1'b1;
            end else if (clear_allowed) begin
                clear_pending <= 1'b0;
            end
        end
    end

    // bin reads wait for a clear or a test to finish
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_waiting <= 1'b0;
            read_valid <= 1'b0;
            read_data_waiting <= 1'b0;
        end else begin
            if (request_new & ~request_write & histogram_space) begin
                read_waiting <= 1'b1;
            end else if (read_waiting & ~histogram_locked & ~histogram_clear_running) begin
                read_waiting <= 1'b0;
                read_valid <= 1'b1;
            end

            if (read_valid & read_ready) begin
                read_valid <= 1'b0;
                read_data_waiting <= 1'b1;
            end else if (read_data_valid) begin
                read_data_waiting <= 1'b0;
            end
        end
    end

    always @(posedge request_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_bin <= 12'd0;
        end else if (request_new & ~request_write & histogram_space) begin
            read_bin <= request_address[13:2];
        end
    end

    // event counters
    wire event_total_clk;
    wire unbinned_total_clk;

    evr_clock_gate u_event_total_gate (
        .clk(clk),
        .enable(event_accepted),
        .test_enable(scan_en),
        .gated_clk(event_total_clk)
    );

    evr_clock_gate u_unbinned_total_gate (
        .clk(clk),
        .enable(event_accepted & event_unbinned),
        .test_enable(scan_en),
        .gated_clk(unbinned_total_clk)
    );

    always @(posedge event_total_clk or negedge rst_n) begin
        if (!rst_n) begin
            event_total <= 32'd0;
        end else begin
            event_total <= event_total + 32'd1;
        end
    end

    always @(posedge unbinned_total_clk or negedge rst_n) begin
        if (!rst_n) begin
            unbinned_total <= 32'd0;
        end else begin
            unbinned_total <= unbinned_total + 32'd1;
        end
    end

    // Register the partitions' count pulses first, so that each counter's
    // carry chain starts at a local register rather than across the die.
    reg [31:0] count_pulse;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_pulse <= 32'd0;
        end else begin
            count_pulse <= cassette_count;
        end
    end

    // cassette counters, four per cassette in address order
    genvar index;
    generate
        for (index = 0; index < 32; index = index + 1) begin : cassette_counter
            reg [31:0] total;
            wire       count_clk;

            evr_clock_gate u_count_gate (
                .clk(clk),
                .enable(count_pulse[index]),
                .test_enable(scan_en),
                .gated_clk(count_clk)
            );

            always @(posedge count_clk or negedge rst_n) begin
                if (!rst_n) begin
                    total <= 32'd0;
                end else begin
                    total <= total + 32'd1;
                end
            end

            assign cassette_total[index*32 +: 32] = total;
        end
    endgenerate

endmodule
