// AXI4-Lite slave
module evr_axi_slave (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        core_rst_n,
    input  wire        scan_en,

    input  wire [15:2] s_axi_awaddr,
    input  wire        s_axi_awvalid,
    output wire        s_axi_awready,
    input  wire [24:0] s_axi_wdata,
    input  wire        s_axi_wvalid,
    output wire        s_axi_wready,
    output reg         s_axi_bvalid,
    input  wire        s_axi_bready,
    input  wire [15:2] s_axi_araddr,
    input  wire        s_axi_arvalid,
    output wire        s_axi_arready,
    output reg  [31:0] s_axi_rdata,
    output reg         s_axi_rvalid,
    input  wire        s_axi_rready,

    input  wire        axi_stop,

    output reg         request_live,
    output reg         request_toggle,
    output reg         request_write,
    output reg  [15:2] request_address,
    output reg  [24:0] request_data,
    input  wire        response_toggle,
    input  wire [31:0] response_data
);

    reg        core_open;
    reg        address_held;
    reg        data_held;
    reg        read_held;
    reg [15:2] held_address;
    reg        waiting;

    wire aw_fire = s_axi_awvalid & s_axi_awready;
    wire w_fire = s_axi_wvalid & s_axi_wready;
    wire ar_fire = s_axi_arvalid & s_axi_arready;
    wire b_fire = s_axi_bvalid & s_axi_bready;
    wire r_fire = s_axi_rvalid & s_axi_rready;

    // Take the core reset through a synchronizer of this domain, so that the
    // ready outputs change only at edges of axi_clk. A transaction accepted
    // in the two edges before they close is answered by the core in reset.
    wire core_live;

    evr_sync u_core_live_sync (
        .clk(clk),
        .rst_n(rst_n),
        .data_in(core_rst_n),
        .data_out(core_live)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_open <= 1'b0;
        end else begin
            core_open <= ~axi_stop;
        end
    end

    // ready outputs, held low in reset
    wire idle = ~address_held & ~read_held & ~waiting & ~s_axi_bvalid & ~s_axi_rvalid;
    wire core_ready = core_open & core_live;

    assign s_axi_awready = rst_n & idle & core_ready;
    assign s_axi_arready = rst_n & idle & core_ready;
    assign s_axi_wready = rst_n & ~data_held & ~(waiting & request_write);

    // Issue a write once address and data are both here. A read whose
    // address came in the same cycle as the write's is held until the
    // write has been answered.
    wire answered = waiting & (request_toggle == response_toggle);
    wire issue_write = address_held & data_held;
    wire issue_held_read = read_held & ~address_held & ~waiting & ~s_axi_bvalid & core_ready;
    wire issue_read = (ar_fire & ~aw_fire) | issue_held_read;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            address_held <= 1'b0;
            data_held <= 1'b0;
            read_held <= 1'b0;
            waiting <= 1'b0;
        end else begin
            if (aw_fire) begin
                address_held <= 1'b1;
            end else if (issue_write) begin
                address_held <= 1'b0;
            end

            if (w_fire) begin
                data_held <= 1'b1;
            end else if (issue_write) begin
                data_held <= 1'b0;
            end

            if (ar_fire & aw_fire) begin
                read_held <= 1'b1;
            end else if (issue_held_read) begin
                read_held <= 1'b0;
            end

            if (issue_write | issue_read) begin
                waiting <= 1'b1;
            end else if (answered) begin
                waiting <= 1'b0;
            end
        end
    end

    wire held_address_clk;

    evr_clock_gate u_held_address_gate (
        .clk(clk),
        .enable(ar_fire & aw_fire),
        .test_enable(scan_en),
        .gated_clk(held_address_clk)
    );

    always @(posedge held_address_clk or negedge rst_n) begin
        if (!rst_n) begin
            held_address <= 14'd0;
        end else begin
            held_address <= s_axi_araddr;
        end
    end

    // Reset the request synchronously so that the core only sees it change
    // at a clock edge. The core follows the toggle while the request is not
    // live, which drops a request abandoned by this reset. The reset opens
    // the gates of the address and data, which have no clock otherwise.
    wire address_clk;
    wire data_clk;

    evr_clock_gate u_address_gate (
        .clk(clk),
        .enable(!rst_n | aw_fire | ar_fire | issue_held_read),
        .test_enable(scan_en),
        .gated_clk(address_clk)
    );

    evr_clock_gate u_data_gate (
        .clk(clk),
        .enable(!rst_n | w_fire),
        .test_enable(scan_en),
        .gated_clk(data_clk)
    );

    // The live flag resets at once, so that the register file, which takes it
    // through a synchronizer, sees the slave in reset before its clock has run.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_live <= 1'b0;
        end else begin
            request_live <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            request_toggle <= 1'b0;
            request_write <= 1'b0;
        end else begin
            if (issue_write) begin
                request_write <= 1'b1;
            end else if (issue_read) begin
                request_write <= 1'b0;
            end

            if (issue_write | issue_read) begin
                request_toggle <= ~request_toggle;
            end
        end
    end

    always @(posedge address_clk) begin
        if (!rst_n) begin
            request_address <= 14'd0;
        end else if (aw_fire) begin
            request_address <= s_axi_awaddr;
        end else if (ar_fire) begin
            request_address <= s_axi_araddr;
        end else begin
            request_address <= held_address;
        end
    end

    always @(posedge data_clk) begin
        if (!rst_n) begin
            request_data <= 25'd0;
        end else begin
            request_data <= s_axi_wdata;
        end
    end

    // responses
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s_axi_bvalid <= 1'b0;
            s_axi_rvalid <= 1'b0;
        end else begin
            if (answered & request_write) begin
                s_axi_bvalid <= 1'b1;
            end else if (b_fire) begin
                s_axi_bvalid <= 1'b0;
            end

            if (answered & ~request_write) begin
                s_axi_rvalid <= 1'b1;
            end else if (r_fire) begin
                s_axi_rvalid <= 1'b0;
            end
        end
    end

    // The answer crosses from the core domain on an edge that both clocks
    // share, where simulation gives the registers its new value and the
    // gate's latch the old one. The gate therefore opens for the whole wait
    // on local registers alone, and the read data keep their hold.
    wire read_data_clk;

    evr_clock_gate u_read_data_gate (
        .clk(clk),
        .enable(waiting & ~request_write),
        .test_enable(scan_en),
        .gated_clk(read_data_clk)
    );

    always @(posedge read_data_clk or negedge rst_n) begin
        if (!rst_n) begin
            s_axi_rdata <= 32'd0;
        end else if (answered & ~request_write) begin
            s_axi_rdata <= response_data;
        end
    end

endmodule
