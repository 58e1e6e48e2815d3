// Salalah-EVR top level
module evr_top (
    input  wire        core_clk,
    input  wire        rst_n,

    input  wire [63:0] hit0_data,
    input  wire        hit0_valid,
    output wire        hit0_ready,
    input  wire [63:0] hit1_data,
    input  wire        hit1_valid,
    output wire        hit1_ready,
    input  wire [63:0] hit2_data,
    input  wire        hit2_valid,
    output wire        hit2_ready,
    input  wire [63:0] hit3_data,
    input  wire        hit3_valid,
    output wire        hit3_ready,
    input  wire [63:0] hit4_data,
    input  wire        hit4_valid,
    output wire        hit4_ready,
    input  wire [63:0] hit5_data,
    input  wire        hit5_valid,
    output wire        hit5_ready,
    input  wire [63:0] hit6_data,
    input  wire        hit6_valid,
    output wire        hit6_ready,
    input  wire [63:0] hit7_data,
    input  wire        hit7_valid,
    output wire        hit7_ready,

    output wire [63:0] event_data,
    output wire        event_valid,
    input  wire        event_ready,

    output wire        axi_clk,
    input  wire        axi_rst_n,
    input  wire [15:0] s_axi_awaddr,
    input  wire        s_axi_awvalid,
    output wire        s_axi_awready,
    input  wire [31:0] s_axi_wdata,
    input  wire [3:0]  s_axi_wstrb,
    input  wire        s_axi_wvalid,
    output wire        s_axi_wready,
    output wire [1:0]  s_axi_bresp,
    output wire        s_axi_bvalid,
    input  wire        s_axi_bready,
    input  wire [15:0] s_axi_araddr,
    input  wire        s_axi_arvalid,
    output wire        s_axi_arready,
    output wire [31:0] s_axi_rdata,
    output wire [1:0]  s_axi_rresp,
    output wire        s_axi_rvalid,
    input  wire        s_axi_rready,

    input  wire        jtag_tck,
    input  wire        jtag_tms,
    input  wire        jtag_tdi,
    output wire        jtag_tdo,
    input  wire        jtag_trst_n,

    input  wire        scan_en,
    input  wire        scan_mode,
    input  wire [19:0] scan_in,
    output wire [19:0] scan_out
);

    wire         core_reset_n;
    wire         axi_reset_n;
    wire         jtag_reset_n;
    wire         axi_divider_reset_n;
    wire         axi_clock_divided;
    reg          phase;

    wire [7:0]   enable_in_effect;
    wire [5:0]   cfg_window;
    wire [5:0]   cfg_longest;
    wire [7:0]   cfg_angle_div;
    wire [16:0]  cfg_angle_mu;
    wire [23:0]  cfg_tof_div;
    wire [24:0]  cfg_tof_mu;

    wire [7:0]   record_valid;
    wire [7:0]   record_ready;
    wire [607:0] record_data;
    wire [255:0] horizon;
    wire [7:0]   horizon_valid;
    wire [7:0]   horizon_inf;
    wire [31:0]  cassette_count;
    wire [7:0]   partition_idle;

    wire [2:0]   up_offer_valid;
    wire [230:0] up_offer;
    wire [2:0]   up_reply_valid;
    wire [17:0]  up_reply;
    wire [2:0]   up_open_valid;
    wire [95:0]  up_open;
    wire [95:0]  up_time;
    wire [2:0]   up_time_valid;
    wire [2:0]   up_time_inf;
    wire [2:0]   down_offer_valid;
    wire [230:0] down_offer;
    wire [2:0]   down_reply_valid;
    wire [17:0]  down_reply;
    wire [2:0]   down_open_valid;
    wire [95:0]  down_open;
    wire [95:0]  down_time;
    wire [2:0]   down_time_valid;
    wire [2:0]   down_time_inf;

    wire         ordered_record_valid;
    wire         ordered_record_ready;
    wire [78:0]  ordered_record;

    wire         ordered_valid;
    wire         ordered_ready;
    wire [63:0]  ordered_event;
    wire [31:0]  join_time;
    wire         join_valid;
    wire [7:0]   time_order_drained;
    wire [7:0]   enable_in_effect_next;

    wire         event_accepted;
    wire [63:0]  accepted_event;
    wire         event_hold;

    wire         mapper_idle;
    wire         time_order_idle;
    wire         event_out_idle;
    wire         histogram_idle;

    wire         clear_start;
    wire         clear_busy;
    wire         read_valid;
    wire         read_ready;
    wire [11:0]  read_bin;
    wire         read_data_valid;
    wire [31:0]  read_data;

    wire         request_live;
    wire         request_toggle;
    wire         request_write;
    wire [15:2]  request_address;
    wire [24:0]  request_data;
    wire         response_toggle;
    wire [31:0]  response_data;

    wire         bist_start;
    wire         bist_stop;
    wire         histogram_locked;
    wire         bist_run;
    wire [4:0]   bist_done;
    wire [4:0]   bist_fail;
    wire         bist_clear_request;
    wire         bist_status_done;
    wire         bist_status_failed;
    wire         histogram_clear_running;
    wire         histogram_quiet;

    // resets
    evr_reset_sync u_core_reset_sync (
        .clk(core_clk),
        .rst_n_in(rst_n),
        .scan_mode(scan_mode),
        .rst_n_out(core_reset_n)
    );

    evr_reset_sync u_axi_reset_sync (
        .clk(axi_clk),
        .rst_n_in(axi_rst_n),
        .scan_mode(scan_mode),
        .rst_n_out(axi_reset_n)
    );

    evr_reset_sync u_jtag_reset_sync (
        .clk(jtag_tck),
        .rst_n_in(jtag_trst_n),
        .scan_mode(scan_mode),
        .rst_n_out(jtag_reset_n)
    );

    // Stop the divider only while both resets are asserted, so that the AXI
    // clock runs through either reset alone.
    evr_reset_sync u_axi_divider_reset_sync (
        .clk(core_clk),
        .rst_n_in(rst_n | axi_rst_n),
        .scan_mode(scan_mode),
        .rst_n_out(axi_divider_reset_n)
    );

    // AXI clock, core clock in scan mode
    evr_clock_div2 u_axi_clock_div (
        .clk(core_clk),
        .rst_n(axi_divider_reset_n),
        .clk_out(axi_clock_divided)
    );

    evr_clock_mux u_axi_clock_mux (
        .clk0(axi_clock_divided),
        .clk1(core_clk),
        .select(scan_mode),
        .clk_out(axi_clk)
    );

    // offer phase
    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            phase <= 1'b0;
        end else begin
            phase <= ~phase;
        end
    end

    // top-level chains, stitched in layout
    assign scan_out[19:16] = 4'd0;

    // Partitions in a chain, each one's high edge linked to the next one's
    // low edge. The outer edges see no offer, reply or open cluster, and an
    // infinite time.
    evr_partition u_partition0 (
        .core_clk(core_clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .scan_mode(scan_mode),
        .scan_in(scan_in[3:0]),
        .scan_out(scan_out[3:0]),
        .partition_id(2'd0),
        .phase(phase),
        .hit0_data(hit0_data),
        .hit0_valid(hit0_valid),
        .hit0_ready(hit0_ready),
        .hit1_data(hit1_data),
        .hit1_valid(hit1_valid),
        .hit1_ready(hit1_ready),
        .cfg_enable(enable_in_effect[1:0]),
        .cfg_window(cfg_window),
        .cfg_longest(cfg_longest),
        .join_time(join_time),
        .join_valid(join_valid),
        .stop(bist_stop),
        .idle(partition_idle[1:0]),
        .bist_run(bist_run),
        .bist_done(bist_done[0]),
        .bist_fail(bist_fail[0]),
        .ev0_valid(record_valid[0]),
        .ev0_ready(record_ready[0]),
        .ev0_data(record_data[75:0]),
        .horizon0(horizon[31:0]),
        .horizon0_valid(horizon_valid[0]),
        .horizon0_inf(horizon_inf[0]),
        .ev1_valid(record_valid[1]),
        .ev1_ready(record_ready[1]),
        .ev1_data(record_data[151:76]),
        .horizon1(horizon[63:32]),
        .horizon1_valid(horizon_valid[1]),
        .horizon1_inf(horizon_inf[1]),
        .count0(cassette_count[3:0]),
        .count1(cassette_count[7:4]),
        .lo_offer_out_valid(),
        .lo_offer_out(),
        .lo_reply_out_valid(),
        .lo_reply_out(),
        .lo_open_out_valid(),
        .lo_open_out(),
        .lo_time_out(),
        .lo_time_out_valid(),
        .lo_time_out_inf(),
        .lo_offer_in_valid(1'b0),
        .lo_offer_in(77'd0),
        .lo_reply_in_valid(1'b0),
        .lo_reply_in(6'd0),
        .lo_open_in_valid(1'b0),
        .lo_open_in(32'd0),
        .lo_time_in(32'd0),
        .lo_time_in_valid(1'b1),
        .lo_time_in_inf(1'b1),
        .hi_offer_out_valid(up_offer_valid[0]),
        .hi_offer_out(up_offer[76:0]),
        .hi_reply_out_valid(up_reply_valid[0]),
        .hi_reply_out(up_reply[5:0]),
        .hi_open_out_valid(up_open_valid[0]),
        .hi_open_out(up_open[31:0]),
        .hi_time_out(up_time[31:0]),
        .hi_time_out_valid(up_time_valid[0]),
        .hi_time_out_inf(up_time_inf[0]),
        .hi_offer_in_valid(down_offer_valid[0]),
        .hi_offer_in(down_offer[76:0]),
        .hi_reply_in_valid(down_reply_valid[0]),
        .hi_reply_in(down_reply[5:0]),
        .hi_open_in_valid(down_open_valid[0]),
        .hi_open_in(down_open[31:0]),
        .hi_time_in(down_time[31:0]),
        .hi_time_in_valid(down_time_valid[0]),
        .hi_time_in_inf(down_time_inf[0])
    );

    evr_partition u_partition1 (
        .core_clk(core_clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .scan_mode(scan_mode),
        .scan_in(scan_in[7:4]),
        .scan_out(scan_out[7:4]),
        .partition_id(2'd1),
        .phase(phase),
        .hit0_data(hit2_data),
        .hit0_valid(hit2_valid),
        .hit0_ready(hit2_ready),
        .hit1_data(hit3_data),
        .hit1_valid(hit3_valid),
        .hit1_ready(hit3_ready),
        .cfg_enable(enable_in_effect[3:2]),
        .cfg_window(cfg_window),
        .cfg_longest(cfg_longest),
        .join_time(join_time),
        .join_valid(join_valid),
        .stop(bist_stop),
        .idle(partition_idle[3:2]),
        .bist_run(bist_run),
        .bist_done(bist_done[1]),
        .bist_fail(bist_fail[1]),
        .ev0_valid(record_valid[2]),
        .ev0_ready(record_ready[2]),
        .ev0_data(record_data[227:152]),
        .horizon0(horizon[95:64]),
        .horizon0_valid(horizon_valid[2]),
        .horizon0_inf(horizon_inf[2]),
        .ev1_valid(record_valid[3]),
        .ev1_ready(record_ready[3]),
        .ev1_data(record_data[303:228]),
        .horizon1(horizon[127:96]),
        .horizon1_valid(horizon_valid[3]),
        .horizon1_inf(horizon_inf[3]),
        .count0(cassette_count[11:8]),
        .count1(cassette_count[15:12]),
        .lo_offer_out_valid(down_offer_valid[0]),
        .lo_offer_out(down_offer[76:0]),
        .lo_reply_out_valid(down_reply_valid[0]),
        .lo_reply_out(down_reply[5:0]),
        .lo_open_out_valid(down_open_valid[0]),
        .lo_open_out(down_open[31:0]),
        .lo_time_out(down_time[31:0]),
        .lo_time_out_valid(down_time_valid[0]),
        .lo_time_out_inf(down_time_inf[0]),
        .lo_offer_in_valid(up_offer_valid[0]),
        .lo_offer_in(up_offer[76:0]),
        .lo_reply_in_valid(up_reply_valid[0]),
        .lo_reply_in(up_reply[5:0]),
        .lo_open_in_valid(up_open_valid[0]),
        .lo_open_in(up_open[31:0]),
        .lo_time_in(up_time[31:0]),
        .lo_time_in_valid(up_time_valid[0]),
        .lo_time_in_inf(up_time_inf[0]),
        .hi_offer_out_valid(up_offer_valid[1]),
        .hi_offer_out(up_offer[153:77]),
        .hi_reply_out_valid(up_reply_valid[1]),
        .hi_reply_out(up_reply[11:6]),
        .hi_open_out_valid(up_open_valid[1]),
        .hi_open_out(up_open[63:32]),
        .hi_time_out(up_time[63:32]),
        .hi_time_out_valid(up_time_valid[1]),
        .hi_time_out_inf(up_time_inf[1]),
        .hi_offer_in_valid(down_offer_valid[1]),
        .hi_offer_in(down_offer[153:77]),
        .hi_reply_in_valid(down_reply_valid[1]),
        .hi_reply_in(down_reply[11:6]),
        .hi_open_in_valid(down_open_valid[1]),
        .hi_open_in(down_open[63:32]),
        .hi_time_in(down_time[63:32]),
        .hi_time_in_valid(down_time_valid[1]),
        .hi_time_in_inf(down_time_inf[1])
    );

    evr_partition u_partition2 (
        .core_clk(core_clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .scan_mode(scan_mode),
        .scan_in(scan_in[11:8]),
        .scan_out(scan_out[11:8]),
        .partition_id(2'd2),
        .phase(phase),
        .hit0_data(hit4_data),
        .hit0_valid(hit4_valid),
        .hit0_ready(hit4_ready),
        .hit1_data(hit5_data),
        .hit1_valid(hit5_valid),
        .hit1_ready(hit5_ready),
        .cfg_enable(enable_in_effect[5:4]),
        .cfg_window(cfg_window),
        .cfg_longest(cfg_longest),
        .join_time(join_time),
        .join_valid(join_valid),
        .stop(bist_stop),
        .idle(partition_idle[5:4]),
        .bist_run(bist_run),
        .bist_done(bist_done[2]),
        .bist_fail(bist_fail[2]),
        .ev0_valid(record_valid[4]),
        .ev0_ready(record_ready[4]),
        .ev0_data(record_data[379:304]),
        .horizon0(horizon[159:128]),
        .horizon0_valid(horizon_valid[4]),
        .horizon0_inf(horizon_inf[4]),
        .ev1_valid(record_valid[5]),
        .ev1_ready(record_ready[5]),
        .ev1_data(record_data[455:380]),
        .horizon1(horizon[191:160]),
        .horizon1_valid(horizon_valid[5]),
        .horizon1_inf(horizon_inf[5]),
        .count0(cassette_count[19:16]),
        .count1(cassette_count[23:20]),
        .lo_offer_out_valid(down_offer_valid[1]),
        .lo_offer_out(down_offer[153:77]),
        .lo_reply_out_valid(down_reply_valid[1]),
        .lo_reply_out(down_reply[11:6]),
        .lo_open_out_valid(down_open_valid[1]),
        .lo_open_out(down_open[63:32]),
        .lo_time_out(down_time[63:32]),
        .lo_time_out_valid(down_time_valid[1]),
        .lo_time_out_inf(down_time_inf[1]),
        .lo_offer_in_valid(up_offer_valid[1]),
        .lo_offer_in(up_offer[153:77]),
        .lo_reply_in_valid(up_reply_valid[1]),
        .lo_reply_in(up_reply[11:6]),
        .lo_open_in_valid(up_open_valid[1]),
        .lo_open_in(up_open[63:32]),
        .lo_time_in(up_time[63:32]),
        .lo_time_in_valid(up_time_valid[1]),
        .lo_time_in_inf(up_time_inf[1]),
        .hi_offer_out_valid(up_offer_valid[2]),
        .hi_offer_out(up_offer[230:154]),
        .hi_reply_out_valid(up_reply_valid[2]),
        .hi_reply_out(up_reply[17:12]),
        .hi_open_out_valid(up_open_valid[2]),
        .hi_open_out(up_open[95:64]),
        .hi_time_out(up_time[95:64]),
        .hi_time_out_valid(up_time_valid[2]),
        .hi_time_out_inf(up_time_inf[2]),
        .hi_offer_in_valid(down_offer_valid[2]),
        .hi_offer_in(down_offer[230:154]),
        .hi_reply_in_valid(down_reply_valid[2]),
        .hi_reply_in(down_reply[17:12]),
        .hi_open_in_valid(down_open_valid[2]),
        .hi_open_in(down_open[95:64]),
        .hi_time_in(down_time[95:64]),
        .hi_time_in_valid(down_time_valid[2]),
        .hi_time_in_inf(down_time_inf[2])
    );

    evr_partition u_partition3 (
        .core_clk(core_clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .scan_mode(scan_mode),
        .scan_in(scan_in[15:12]),
        .scan_out(scan_out[15:12]),
        .partition_id(2'd3),
        .phase(phase),
        .hit0_data(hit6_data),
        .hit0_valid(hit6_valid),
        .hit0_ready(hit6_ready),
        .hit1_data(hit7_data),
        .hit1_valid(hit7_valid),
        .hit1_ready(hit7_ready),
        .cfg_enable(enable_in_effect[7:6]),
        .cfg_window(cfg_window),
        .cfg_longest(cfg_longest),
        .join_time(join_time),
        .join_valid(join_valid),
        .stop(bist_stop),
        .idle(partition_idle[7:6]),
        .bist_run(bist_run),
        .bist_done(bist_done[3]),
        .bist_fail(bist_fail[3]),
        .ev0_valid(record_valid[6]),
        .ev0_ready(record_ready[6]),
        .ev0_data(record_data[531:456]),
        .horizon0(horizon[223:192]),
        .horizon0_valid(horizon_valid[6]),
        .horizon0_inf(horizon_inf[6]),
        .ev1_valid(record_valid[7]),
        .ev1_ready(record_ready[7]),
        .ev1_data(record_data[607:532]),
        .horizon1(horizon[255:224]),
        .horizon1_valid(horizon_valid[7]),
        .horizon1_inf(horizon_inf[7]),
        .count0(cassette_count[27:24]),
        .count1(cassette_count[31:28]),
        .lo_offer_out_valid(down_offer_valid[2]),
        .lo_offer_out(down_offer[230:154]),
        .lo_reply_out_valid(down_reply_valid[2]),
        .lo_reply_out(down_reply[17:12]),
        .lo_open_out_valid(down_open_valid[2]),
        .lo_open_out(down_open[95:64]),
        .lo_time_out(down_time[95:64]),
        .lo_time_out_valid(down_time_valid[2]),
        .lo_time_out_inf(down_time_inf[2]),
        .lo_offer_in_valid(up_offer_valid[2]),
        .lo_offer_in(up_offer[230:154]),
        .lo_reply_in_valid(up_reply_valid[2]),
        .lo_reply_in(up_reply[17:12]),
        .lo_open_in_valid(up_open_valid[2]),
        .lo_open_in(up_open[95:64]),
        .lo_time_in(up_time[95:64]),
        .lo_time_in_valid(up_time_valid[2]),
        .lo_time_in_inf(up_time_inf[2]),
        .hi_offer_out_valid(),
        .hi_offer_out(),
        .hi_reply_out_valid(),
        .hi_reply_out(),
        .hi_open_out_valid(),
        .hi_open_out(),
        .hi_time_out(),
        .hi_time_out_valid(),
        .hi_time_out_inf(),
        .hi_offer_in_valid(1'b0),
        .hi_offer_in(77'd0),
        .hi_reply_in_valid(1'b0),
        .hi_reply_in(6'd0),
        .hi_open_in_valid(1'b0),
        .hi_open_in(32'd0),
        .hi_time_in(32'd0),
        .hi_time_in_valid(1'b1),
        .hi_time_in_inf(1'b1)
    );

    // tag each cluster record with its cassette
    wire [631:0] tagged_record;

    genvar cassette;
    generate
        for (cassette = 0; cassette < 8; cassette = cassette + 1) begin : g_tag
            localparam [2:0] CASSETTE = cassette;
            assign tagged_record[79*cassette +: 79] = {CASSETTE, record_data[76*cassette +: 76]};
        end
    endgenerate

    // event order and output
    evr_time_order #(
        .WIDTH(79)
    ) u_time_order (
        .clk(core_clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .in_valid(record_valid),
        .in_ready(record_ready),
        .in_event(tagged_record),
        .in_horizon(horizon),
        .in_horizon_valid(horizon_valid),
        .in_horizon_inf(horizon_inf),
        .enable_next(enable_in_effect_next),
        .stop(bist_stop),
        .out_valid(ordered_record_valid),
        .out_ready(ordered_record_ready),
        .out_event(ordered_record),
        .join_time(join_time),
        .join_valid(join_valid),
        .drained(time_order_drained),
        .idle(time_order_idle)
    );

    // map the ordered records to event words
    evr_mapper u_mapper (
        .clk(core_clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .in_cassette(ordered_record[78:76]),
        .in_valid(ordered_record_valid),
        .in_ready(ordered_record_ready),
        .in_record(ordered_record[75:0]),
        .cfg_angle_div(cfg_angle_div),
        .cfg_angle_mu(cfg_angle_mu),
        .cfg_tof_div(cfg_tof_div),
        .cfg_tof_mu(cfg_tof_mu),
        .out_valid(ordered_valid),
        .out_ready(ordered_ready),
        .out_event(ordered_event),
        .idle(mapper_idle)
    );

    evr_event_out u_event_out (
        .clk(core_clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .in_valid(ordered_valid),
        .in_ready(ordered_ready),
        .in_event(ordered_event),
        .hold(event_hold),
        .event_valid(event_valid),
        .event_ready(event_ready),
        .event_data(event_data),
        .accepted(event_accepted),
        .accepted_event(accepted_event),
        .idle(event_out_idle)
    );

    // histogram of the binned events sent
    evr_histogram u_histogram (
        .clk(core_clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .update_valid(event_accepted & ~accepted_event[44]),
        .update_bin({accepted_event[43:39], accepted_event[38:32]}),
        .clear_start(clear_start),
        .clear_busy(clear_busy),
        .read_valid(read_valid),
        .read_ready(read_ready),
        .read_bin(read_bin),
        .read_data_valid(read_data_valid),
        .read_data(read_data),
        .hold(event_hold),
        .bist_run(bist_run),
        .bist_done(bist_done[4]),
        .bist_fail(bist_fail[4]),
        .idle(histogram_idle)
    );

    // registers and their AXI port
    evr_axi_slave u_axi_slave (
        .clk(axi_clk),
        .rst_n(axi_reset_n),
        .core_rst_n(core_reset_n),
        .scan_en(scan_en),
        .s_axi_awaddr(s_axi_awaddr[15:2]),
        .s_axi_awvalid(s_axi_awvalid),
        .s_axi_awready(s_axi_awready),
        .s_axi_wdata(s_axi_wdata[24:0]),
        .s_axi_wvalid(s_axi_wvalid),
        .s_axi_wready(s_axi_wready),
        .s_axi_bvalid(s_axi_bvalid),
        .s_axi_bready(s_axi_bready),
        .s_axi_araddr(s_axi_araddr[15:2]),
        .s_axi_arvalid(s_axi_arvalid),
        .s_axi_arready(s_axi_arready),
        .s_axi_rdata(s_axi_rdata),
        .s_axi_rvalid(s_axi_rvalid),
        .s_axi_rready(s_axi_rready),
        .axi_stop(bist_stop),
        .request_live(request_live),
        .request_toggle(request_toggle),
        .request_write(request_write),
        .request_address(request_address),
        .request_data(request_data),
        .response_toggle(response_toggle),
        .response_data(response_data)
    );

    assign s_axi_bresp = 2'b00;
    assign s_axi_rresp = 2'b00;

    evr_regs u_regs (
        .clk(core_clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .request_live(request_live),
        .request_toggle(request_toggle),
        .request_write(request_write),
        .request_address(request_address),
        .request_data(request_data),
        .response_toggle(response_toggle),
        .response_data(response_data),
        .enable_in_effect(enable_in_effect),
        .cfg_window(cfg_window),
        .cfg_longest(cfg_longest),
        .cfg_angle_div(cfg_angle_div),
        .cfg_angle_mu(cfg_angle_mu),
        .cfg_tof_div(cfg_tof_div),
        .cfg_tof_mu(cfg_tof_mu),
        .cassette_count(cassette_count),
        .event_accepted(event_accepted),
        .event_unbinned(accepted_event[44]),
        .time_order_member(~horizon_inf),
        .time_order_drained(time_order_drained),
        .enable_in_effect_next(enable_in_effect_next),
        .bist_running(bist_stop),
        .bist_done(bist_status_done),
        .bist_failed(bist_status_failed),
        .histogram_locked(histogram_locked),
        .bist_clear_request(bist_clear_request),
        .histogram_clear_running(histogram_clear_running),
        .histogram_quiet(histogram_quiet),
        .clear_start(clear_start),
        .clear_busy(clear_busy),
        .read_valid(read_valid),
        .read_ready(read_ready),
        .read_bin(read_bin),
        .read_data_valid(read_data_valid),
        .read_data(read_data)
    );

    // test access port and memory BIST
    evr_tap u_tap (
        .tck(jtag_tck),
        .rst_n(jtag_reset_n),
        .tms(jtag_tms),
        .tdi(jtag_tdi),
        .tdo(jtag_tdo),
        .bist_running(bist_stop),
        .bist_done(bist_status_done),
        .bist_failed(bist_status_failed),
        .bist_start(bist_start)
    );

    evr_bist_ctrl u_bist_ctrl (
        .clk(core_clk),
        .rst_n(core_reset_n),
        .start_request(bist_start),
        .partition_idle(partition_idle),
        .pipeline_idle(mapper_idle & time_order_idle & event_out_idle & histogram_idle),
        .histogram_quiet(histogram_quiet),
        .stop(bist_stop),
        .histogram_locked(histogram_locked),
        .bist_run(bist_run),
        .bist_done(bist_done),
        .bist_fail(bist_fail),
        .clear_request(bist_clear_request),
        .clear_running(histogram_clear_running),
        .status_done(bist_status_done),
        .status_failed(bist_status_failed)
    );

endmodule
