// Leiria-EC top level

module leiria_ec (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         hclk,
    input  wire         hresetn,
    input  wire [3:0]   sym_valid,
    output wire [3:0]   sym_ready,
    input  wire [127:0] sym_data,
    output wire         m_axis_tvalid,
    input  wire         m_axis_tready,
    output wire [127:0] m_axis_tdata,
    output wire [15:0]  m_axis_tkeep,
    output wire         m_axis_tlast,
    output wire [1:0]   m_axis_tid,
    output wire         m_axis_tuser,
    input  wire         s_ahb_hsel,
    input  wire [11:0]  s_ahb_haddr,
    input  wire [1:0]   s_ahb_htrans,
    input  wire         s_ahb_hwrite,
    input  wire [2:0]   s_ahb_hsize,
    input  wire [31:0]  s_ahb_hwdata,
    input  wire         s_ahb_hready,
    output wire         s_ahb_hreadyout,
    output wire [31:0]  s_ahb_hrdata,
    output wire         s_ahb_hresp,
    output wire         irq,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [19:0]  scan_in,
    output wire [19:0]  scan_out
);

    // Synchronize the core reset
    // hresetn needs no synchronizer, because AHB-Lite releases it synchronously to hclk. The
    // slave then takes an address phase at the first edge after the release.
    wire core_rst_n;

    reset_sync u_core_reset (
        .clk         (clk),
        .async_rst_n (rst_n),
        .test_mode   (test_mode),
        .sync_rst_n  (core_rst_n)
    );

    // Engine boundary nets
    wire [3:0]    engine_clk;
    wire [3:0]    engine_clock_enable;
    wire [3:0]    engine_rst_n;
    wire [3:0]    engine_sym_valid;
    wire [3:0]    engine_sym_ready;
    wire [127:0]  engine_sym_data;
    wire [3:0]    engine_ld_valid;
    wire [17:0]   pair_ld_row;
    wire [511:0]  pair_ld_data;
    wire [3:0]    engine_sv_req;
    wire [3:0]    engine_sv_valid;
    wire [35:0]   engine_sv_row;
    wire [1023:0] engine_sv_data;
    wire [3:0]    engine_bs_valid;
    wire [3:0]    engine_bs_ready;
    wire [127:0]  engine_bs_data;
    wire [15:0]   engine_bs_keep;
    wire [3:0]    engine_bs_last;
    wire [3:0]    engine_st_idle;
    wire [3:0]    engine_st_tile_done;
    wire [15:0]   engine_scan_out;

    // Gate each engine clock at the root
    clock_gate u_engine_gate0 (
        .clk       (clk),
        .enable    (engine_clock_enable[0]),
        .scan_en   (scan_en),
        .gated_clk (engine_clk[0])
    );

    clock_gate u_engine_gate1 (
        .clk       (clk),
        .enable    (engine_clock_enable[1]),
        .scan_en   (scan_en),
        .gated_clk (engine_clk[1])
    );

    clock_gate u_engine_gate2 (
        .clk       (clk),
        .enable    (engine_clock_enable[2]),
        .scan_en   (scan_en),
        .gated_clk (engine_clk[2])
    );

    clock_gate u_engine_gate3 (
        .clk       (clk),
        .enable    (engine_clock_enable[3]),
        .scan_en   (scan_en),
        .gated_clk (engine_clk[3])
    );

    // Tile engines
    tile_engine u_engine0 (
        .clk          (engine_clk[0]),
        .rst_n        (engine_rst_n[0]),
        .sym_valid    (engine_sym_valid[0]),
        .sym_ready    (engine_sym_ready[0]),
        .sym_data     (engine_sym_data[31:0]),
        .ld_valid     (engine_ld_valid[0]),
        .ld_row       (pair_ld_row[8:0]),
        .ld_data      (pair_ld_data[255:0]),
        .sv_req       (engine_sv_req[0]),
        .sv_valid     (engine_sv_valid[0]),
        .sv_row       (engine_sv_row[8:0]),
        .sv_data      (engine_sv_data[255:0]),
        .bs_valid     (engine_bs_valid[0]),
        .bs_ready     (engine_bs_ready[0]),
        .bs_data      (engine_bs_data[31:0]),
        .bs_keep      (engine_bs_keep[3:0]),
        .bs_last      (engine_bs_last[0]),
        .st_idle      (engine_st_idle[0]),
        .st_tile_done (engine_st_tile_done[0]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[3:0]),
        .scan_out     (engine_scan_out[3:0])
    );

    tile_engine u_engine1 (
        .clk          (engine_clk[1]),
        .rst_n        (engine_rst_n[1]),
        .sym_valid    (engine_sym_valid[1]),
        .sym_ready    (engine_sym_ready[1]),
        .sym_data     (engine_sym_data[63:32]),
        .ld_valid     (engine_ld_valid[1]),
        .ld_row       (pair_ld_row[8:0]),
        .ld_data      (pair_ld_data[255:0]),
        .sv_req       (engine_sv_req[1]),
        .sv_valid     (engine_sv_valid[1]),
        .sv_row       (engine_sv_row[17:9]),
        .sv_data      (engine_sv_data[511:256]),
        .bs_valid     (engine_bs_valid[1]),
        .bs_ready     (engine_bs_ready[1]),
        .bs_data      (engine_bs_data[63:32]),
        .bs_keep      (engine_bs_keep[7:4]),
        .bs_last      (engine_bs_last[1]),
        .st_idle      (engine_st_idle[1]),
        .st_tile_done (engine_st_tile_done[1]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[7:4]),
        .scan_out     (engine_scan_out[7:4])
    );

    tile_engine u_engine2 (
        .clk          (engine_clk[2]),
        .rst_n        (engine_rst_n[2]),
        .sym_valid    (engine_sym_valid[2]),
        .sym_ready    (engine_sym_ready[2]),
        .sym_data     (engine_sym_data[95:64]),
        .ld_valid     (engine_ld_valid[2]),
        .ld_row       (pair_ld_row[17:9]),
        .ld_data      (pair_ld_data[511:256]),
        .sv_req       (engine_sv_req[2]),
        .sv_valid     (engine_sv_valid[2]),
        .sv_row       (engine_sv_row[26:18]),
        .sv_data      (engine_sv_data[767:512]),
        .bs_valid     (engine_bs_valid[2]),
        .bs_ready     (engine_bs_ready[2]),
        .bs_data      (engine_bs_data[95:64]),
        .bs_keep      (engine_bs_keep[11:8]),
        .bs_last      (engine_bs_last[2]),
        .st_idle      (engine_st_idle[2]),
        .st_tile_done (engine_st_tile_done[2]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[11:8]),
        .scan_out     (engine_scan_out[11:8])
    );

    tile_engine u_engine3 (
        .clk          (engine_clk[3]),
        .rst_n        (engine_rst_n[3]),
        .sym_valid    (engine_sym_valid[3]),
        .sym_ready    (engine_sym_ready[3]),
        .sym_data     (engine_sym_data[127:96]),
        .ld_valid     (engine_ld_valid[3]),
        .ld_row       (pair_ld_row[17:9]),
        .ld_data      (pair_ld_data[511:256]),
        .sv_req       (engine_sv_req[3]),
        .sv_valid     (engine_sv_valid[3]),
        .sv_row       (engine_sv_row[35:27]),
        .sv_data      (engine_sv_data[1023:768]),
        .bs_valid     (engine_bs_valid[3]),
        .bs_ready     (engine_bs_ready[3]),
        .bs_data      (engine_bs_data[127:96]),
        .bs_keep      (engine_bs_keep[15:12]),
        .bs_last      (engine_bs_last[3]),
        .st_idle      (engine_st_idle[3]),
        .st_tile_done (engine_st_tile_done[3]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[15:12]),
        .scan_out     (engine_scan_out[15:12])
    );

    // Pass the engine chains through, the top chains are stitched after synthesis
    assign scan_out = {4'b0000, engine_scan_out};

    // Frame control nets
    wire [3:0]   load_request;
    wire [3:0]   load_started;
    wire [3:0]   load_done;
    wire         load_busy;
    wire [3:0]   save_sent;
    wire         save_written;
    wire         save_bank;
    wire         init_bank;
    wire         frame_start;
    wire [9:0]   config_tile_count;
    wire [9:0]   config_update_tile;
    wire         config_init_bank;
    wire         start_allowed;
    wire         frame_busy;
    wire         save_busy;
    wire [3:0]   engine_idle;
    wire         frame_done;
    wire         record_sent;
    wire [3:0]   engine_bs_held;

    distributor u_distributor (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .sym_valid           (sym_valid),
        .sym_ready           (sym_ready),
        .sym_data            (sym_data),
        .engine_sym_valid    (engine_sym_valid),
        .engine_sym_data     (engine_sym_data),
        .engine_sym_ready    (engine_sym_ready),
        .engine_sv_req       (engine_sv_req),
        .engine_st_idle      (engine_st_idle),
        .engine_st_tile_done (engine_st_tile_done),
        .engine_bs_held      (engine_bs_held),
        .engine_rst_n        (engine_rst_n),
        .engine_clock_enable (engine_clock_enable),
        .load_request        (load_request),
        .load_started        (load_started),
        .load_done           (load_done),
        .save_sent           (save_sent),
        .save_written        (save_written),
        .save_bank           (save_bank),
        .frame_start         (frame_start),
        .start_tile_count    (config_tile_count),
        .start_update_tile   (config_update_tile),
        .start_init_bank     (config_init_bank),
        .record_sent         (record_sent),
        .init_bank           (init_bank),
        .start_allowed       (start_allowed),
        .frame_busy          (frame_busy),
        .save_busy           (save_busy),
        .engine_idle         (engine_idle),
        .frame_done          (frame_done)
    );

    // Save path through the pair and store stages
    wire [3:0]    port_valid;
    wire [35:0]   port_row;
    wire [1023:0] port_data;
    wire [1:0]    pair_valid;
    wire [17:0]   pair_row;
    wire [511:0]  pair_data;
    wire          store_save_valid;
    wire [8:0]    store_save_row;
    wire [255:0]  store_save_data;

    genvar e;
    generate
        for (e = 0; e < 4; e = e + 1) begin : g_save_port
            save_port u_port (
                .clk          (clk),
                .rst_n        (core_rst_n),
                .engine_valid (engine_sv_valid[e]),
                .engine_row   (engine_sv_row[9*e+8:9*e]),
                .engine_data  (engine_sv_data[256*e+255:256*e]),
                .row_valid    (port_valid[e]),
                .row_number   (port_row[9*e+8:9*e]),
                .row_data     (port_data[256*e+255:256*e]),
                .final_row    (save_sent[e])
            );
        end
        for (e = 0; e < 2; e = e + 1) begin : g_save_pair
            save_merge #(
                .CLEAR_COUNTERS (1)
            ) u_merge (
                .clk       (clk),
                .rst_n     (core_rst_n),
                .a_valid   (port_valid[2*e]),
                .a_row     (port_row[18*e+8:18*e]),
                .a_data    (port_data[512*e+255:512*e]),
                .b_valid   (port_valid[2*e+1]),
                .b_row     (port_row[18*e+17:18*e+9]),
                .b_data    (port_data[512*e+511:512*e+256]),
                .out_valid (pair_valid[e]),
                .out_row   (pair_row[9*e+8:9*e]),
                .out_data  (pair_data[256*e+255:256*e])
            );
        end
    endgenerate

    save_merge #(
        .CLEAR_COUNTERS (0)
    ) u_save_store (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .a_valid   (pair_valid[0]),
        .a_row     (pair_row[8:0]),
        .a_data    (pair_data[255:0]),
        .b_valid   (pair_valid[1]),
        .b_row     (pair_row[17:9]),
        .b_data    (pair_data[511:256]),
        .out_valid (store_save_valid),
        .out_row   (store_save_row),
        .out_data  (store_save_data)
    );

    // Context store and its window
    wire        window_request;
    wire        window_write;
    wire [9:0]  window_row;
    wire [2:0]  window_word;
    wire [31:0] window_wdata;
    wire        window_done;
    wire [31:0] window_rdata;

    cdf_store u_store (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .load_request    (load_request),
        .init_bank       (init_bank),
        .load_started    (load_started),
        .load_done       (load_done),
        .load_busy       (load_busy),
        .engine_ld_valid (engine_ld_valid),
        .pair_ld_row     (pair_ld_row),
        .pair_ld_data    (pair_ld_data),
        .save_valid      (store_save_valid),
        .save_row        (store_save_row),
        .save_data       (store_save_data),
        .save_bank       (save_bank),
        .save_written    (save_written),
        .window_request  (window_request),
        .window_write    (window_write),
        .window_row      (window_row),
        .window_word     (window_word),
        .window_wdata    (window_wdata),
        .window_done     (window_done),
        .window_rdata    (window_rdata)
    );

    // Byte streams to the AXI4-Stream port
    bitstream_assembler u_assembler (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .frame_start     (frame_start),
        .engine_bs_valid (engine_bs_valid),
        .engine_bs_data  (engine_bs_data),
        .engine_bs_keep  (engine_bs_keep),
        .engine_bs_last  (engine_bs_last),
        .engine_bs_ready (engine_bs_ready),
        .engine_bs_held  (engine_bs_held),
        .m_axis_tvalid   (m_axis_tvalid),
        .m_axis_tready   (m_axis_tready),
        .m_axis_tdata    (m_axis_tdata),
        .m_axis_tkeep    (m_axis_tkeep),
        .m_axis_tlast    (m_axis_tlast),
        .m_axis_tid      (m_axis_tid),
        .m_axis_tuser    (m_axis_tuser),
        .record_sent     (record_sent)
    );

    // Registers behind the fabric handshake
    wire        request;
    wire [9:0]  request_address;
    wire        request_write;
    wire [31:0] request_wdata;
    wire        acknowledge;
    wire [31:0] response_data;
    wire        response_error;
    wire        alive;
    wire        interrupt_pending;

    ahb_slave u_ahb (
        .hclk              (hclk),
        .hresetn           (hresetn),
        .hsel              (s_ahb_hsel),
        .haddr             (s_ahb_haddr),
        .htrans            (s_ahb_htrans),
        .hwrite            (s_ahb_hwrite),
        .hsize             (s_ahb_hsize),
        .hwdata            (s_ahb_hwdata),
        .hready            (s_ahb_hready),
        .hreadyout         (s_ahb_hreadyout),
        .hrdata            (s_ahb_hrdata),
        .hresp             (s_ahb_hresp),
        .irq               (irq),
        .request           (request),
        .request_address   (request_address),
        .request_write     (request_write),
        .request_wdata     (request_wdata),
        .acknowledge       (acknowledge),
        .response_data     (response_data),
        .response_error    (response_error),
        .alive             (alive),
        .interrupt_pending (interrupt_pending)
    );

    register_file u_registers (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .request           (request),
        .request_address   (request_address),
        .request_write     (request_write),
        .request_wdata     (request_wdata),
        .acknowledge       (acknowledge),
        .response_data     (response_data),
        .response_error    (response_error),
        .alive             (alive),
        .interrupt_pending (interrupt_pending),
        .frame_start       (frame_start),
        .tile_count        (config_tile_count),
        .update_tile       (config_update_tile),
        .init_bank         (config_init_bank),
        .start_allowed     (start_allowed),
        .frame_busy        (frame_busy),
        .save_busy         (save_busy),
        .load_busy         (load_busy),
        .engine_idle       (engine_idle),
        .frame_done        (frame_done),
        .window_request    (window_request),
        .window_write      (window_write),
        .window_row        (window_row),
        .window_word       (window_word),
        .window_wdata      (window_wdata),
        .window_done       (window_done),
        .window_rdata      (window_rdata)
    );

endmodule
