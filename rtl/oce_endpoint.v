// Nelson-OCE endpoint
module oce_endpoint #(
    parameter ROUND_UNITS = 1
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         axi_rst_n,

    input  wire [127:0] link_rx_data,
    input  wire         link_rx_valid,
    input  wire         link_rx_last,
    output wire         link_rx_ready,

    output wire [127:0] link_tx_data,
    output wire         link_tx_valid,
    output wire         link_tx_last,
    input  wire         link_tx_ready,

    output wire [63:0]  mc_cmd_data,
    output wire         mc_cmd_valid,
    input  wire         mc_cmd_ready,

    output wire [127:0] mc_wdata,
    output wire         mc_wdata_valid,
    output wire         mc_wdata_last,
    input  wire         mc_wdata_ready,

    input  wire [127:0] mc_rdata,
    input  wire [5:0]   mc_rdata_tag,
    input  wire         mc_rdata_valid,
    input  wire         mc_rdata_last,
    output wire         mc_rdata_ready,

    input  wire [11:0]  s_axil_awaddr,
    input  wire         s_axil_awvalid,
    output wire         s_axil_awready,
    input  wire [31:0]  s_axil_wdata,
    input  wire [3:0]   s_axil_wstrb,
    input  wire         s_axil_wvalid,
    output wire         s_axil_wready,
    output wire [1:0]   s_axil_bresp,
    output wire         s_axil_bvalid,
    input  wire         s_axil_bready,
    input  wire [11:0]  s_axil_araddr,
    input  wire         s_axil_arvalid,
    output wire         s_axil_arready,
    output wire [31:0]  s_axil_rdata,
    output wire [1:0]   s_axil_rresp,
    output wire         s_axil_rvalid,
    input  wire         s_axil_rready,

    output wire         irq,
    output wire         axi_clk_phase,

    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out
);

    // Clocks, resets and test
    wire axi_clk;
    wire core_rst_n;
    wire core_rst_n_late;
    wire core_rst_n_early;
    wire axi_domain_rst_n;
    wire axi_domain_rst_n_late;
    wire axi_domain_rst_n_early;
    wire armed;
    wire scan_en_int;

    // Register bus
    wire        bus_req;
    wire        bus_write;
    wire [11:0] bus_addr;
    wire [31:0] bus_wdata;
    wire [3:0]  bus_wstrb;
    wire        bus_ack;
    wire [31:0] bus_rdata;
    wire        bus_error;

    // Configuration and status
    wire         enable;
    wire [15:0]  key_valid;
    wire [31:0]  tx_iv;
    wire [31:0]  rx_iv;
    wire [3:0]   tx_slot;
    wire [63:0]  tx_seq;
    wire [63:0]  rx_last_seq;
    wire [3:0]   rx_last_slot;
    wire         flush;
    wire         seq_advance;
    wire         pass;
    wire [63:0]  pass_seq;
    wire [3:0]   pass_slot;
    wire         drop;
    wire         replay;
    wire         stray;

    // Key loading
    wire         key_load;
    wire [3:0]   key_load_slot;
    wire [255:0] key_load_key;
    wire         key_busy;
    wire         key_done;
    wire [3:0]   key_done_slot;
    wire         kw_valid;
    wire [3:0]   kw_slot;
    wire [2:0]   kw_word;
    wire [255:0] kw_data;
    wire         kw_ack;
    wire         h_req;
    wire [3:0]   h_slot;
    wire         h_done;
    wire [127:0] h_value;

    // Key stores
    wire         keys0_ce;
    wire         keys0_we;
    wire [5:0]   keys0_addr;
    wire [255:0] keys0_wdata;
    wire [255:0] keys0_rdata;
    wire         keys1_ce;
    wire         keys1_we;
    wire [5:0]   keys1_addr;
    wire [255:0] keys1_wdata;
    wire [255:0] keys1_rdata;

    // Transmit keystream
    wire         tx_hold;
    wire         tx_ready;
    wire [767:0] tx_ks;
    wire [127:0] tx_h;
    wire [3:0]   tx_ks_slot;

    // Receive keystream
    wire [63:0]  rx_target_seq;
    wire [3:0]   rx_target_slot;
    wire [5:0]   rx_valid;
    wire         rx_h_valid;
    wire [767:0] rx_ks;
    wire [127:0] rx_h;

    // GHASH, transmit side
    wire         gh_tx_in_valid;
    wire         gh_tx_in_ready;
    wire         gh_tx_in_first;
    wire         gh_tx_in_last;
    wire [127:0] gh_tx_in_data;
    wire [127:0] gh_tx_h;
    wire         gh_tx_out_valid;
    wire [127:0] gh_tx_out_data;

    // GHASH, receive side
    wire         gh_rx_in_valid;
    wire         gh_rx_in_ready;
    wire         gh_rx_in_first;
    wire         gh_rx_in_last;
    wire [127:0] gh_rx_in_data;
    wire [127:0] gh_rx_h;
    wire         gh_rx_out_valid;
    wire [127:0] gh_rx_out_data;

    // Staging
    wire         stage_we;
    wire [5:0]   stage_waddr;
    wire [127:0] stage_wdata;
    wire         stage_re;
    wire [5:0]   stage_raddr;
    wire [127:0] stage_rdata;
    wire         stage_push;
    wire         stage_pop;

    // Reorder allocation
    wire         free_valid;
    wire [5:0]   free_entry;
    wire         alloc;
    wire         alloc_write;
    wire [7:0]   alloc_id;
    wire [1:0]   alloc_bank;
    wire [31:0]  alloc_addr;

    // Write-data buffer
    wire         wb_valid;
    wire         wb_ready;
    wire [7:0]   wb_addr;
    wire [127:0] wb_data;
    wire         wr_issued;
    wire [5:0]   wr_entry;
    wire         wack;
    wire [5:0]   wack_entry;
    wire         wdb_ce;
    wire         wdb_we;
    wire [7:0]   wdb_addr;
    wire [127:0] wdb_wdata;
    wire [127:0] wdb_rdata;

    // Command queues
    wire         q_push;
    wire [1:0]   q_bank;
    wire [63:0]  q_data;
    wire [3:0]   cmdq_we;
    wire [23:0]  cmdq_waddr;
    wire [255:0] cmdq_wdata;
    wire [3:0]   cmdq_re;
    wire [23:0]  cmdq_raddr;
    wire [255:0] cmdq_rdata;

    // Reply choice and reorder data
    wire         slot_pre;
    wire         slot_start;
    wire         pick_valid;
    wire [5:0]   pick_entry;
    wire         pick_write;
    wire [7:0]   pick_id;
    wire [1:0]   pick_bank;
    wire [31:0]  pick_addr;
    wire         pick_take;
    wire         release_valid;
    wire [5:0]   release_entry;
    wire         rob_rd;
    wire [7:0]   rob_rd_addr;
    wire [127:0] rob_rd_data;
    wire         rob_rd_valid;
    wire         rob_ce;
    wire         rob_we;
    wire [7:0]   rob_addr;
    wire [127:0] rob_wdata;
    wire [127:0] rob_rdata;

    // Scan chains are stitched after placement
    assign scan_out = 8'd0;

    // Resets and clock divider
    oce_test_guard u_test_guard (
        .clk         (clk),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .armed       (armed),
        .scan_en_int (scan_en_int)
    );

    oce_reset_sync u_core_reset (
        .clk         (clk),
        .arst_n      (rst_n),
        .test_mode   (test_mode),
        .armed       (armed),
        .rst_n       (core_rst_n),
        .rst_n_late  (core_rst_n_late),
        .rst_n_early (core_rst_n_early)
    );

    oce_reset_sync u_axi_reset (
        .clk         (clk),
        .arst_n      (axi_rst_n),
        .test_mode   (test_mode),
        .armed       (armed),
        .rst_n       (axi_domain_rst_n),
        .rst_n_late  (axi_domain_rst_n_late),
        .rst_n_early (axi_domain_rst_n_early)
    );

    oce_clock_divider u_clock_divider (
        .clk              (clk),
        .test_mode        (test_mode),
        .core_rst_n       (core_rst_n),
        .core_rst_n_late  (core_rst_n_late),
        .core_rst_n_early (core_rst_n_early),
        .axi_rst_n        (axi_domain_rst_n),
        .axi_rst_n_late   (axi_domain_rst_n_late),
        .axi_rst_n_early  (axi_domain_rst_n_early),
        .axi_clk          (axi_clk),
        .axi_clk_phase    (axi_clk_phase)
    );

    // Configuration
    oce_axil_slave u_axil_slave (
        .clk            (axi_clk),
        .rst_n          (axi_domain_rst_n),
        .core_rst_n     (core_rst_n),
        .s_axil_awaddr  (s_axil_awaddr),
        .s_axil_awvalid (s_axil_awvalid),
        .s_axil_awready (s_axil_awready),
        .s_axil_wdata   (s_axil_wdata),
        .s_axil_wstrb   (s_axil_wstrb),
        .s_axil_wvalid  (s_axil_wvalid),
        .s_axil_wready  (s_axil_wready),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (s_axil_bready),
        .s_axil_araddr  (s_axil_araddr),
        .s_axil_arvalid (s_axil_arvalid),
        .s_axil_arready (s_axil_arready),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (s_axil_rready),
        .bus_req        (bus_req),
        .bus_write      (bus_write),
        .bus_addr       (bus_addr),
        .bus_wdata      (bus_wdata),
        .bus_wstrb      (bus_wstrb),
        .bus_ack        (bus_ack),
        .bus_rdata      (bus_rdata),
        .bus_error      (bus_error)
    );

    oce_regs u_regs (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en_int),
        .bus_req      (bus_req),
        .bus_write    (bus_write),
        .bus_addr     (bus_addr),
        .bus_wdata    (bus_wdata),
        .bus_wstrb    (bus_wstrb),
        .bus_ack      (bus_ack),
        .bus_rdata    (bus_rdata),
        .bus_error    (bus_error),
        .enable       (enable),
        .key_valid    (key_valid),
        .tx_iv        (tx_iv),
        .rx_iv        (rx_iv),
        .tx_slot      (tx_slot),
        .tx_seq       (tx_seq),
        .rx_last_seq  (rx_last_seq),
        .rx_last_slot (rx_last_slot),
        .flush        (flush),
        .seq_advance  (seq_advance),
        .pass         (pass),
        .pass_seq     (pass_seq),
        .pass_slot    (pass_slot),
        .drop         (drop),
        .replay       (replay),
        .stray        (stray),
        .load         (key_load),
        .load_slot    (key_load_slot),
        .load_key     (key_load_key),
        .busy         (key_busy),
        .done         (key_done),
        .done_slot    (key_done_slot),
        .irq          (irq)
    );

    // Keys and keystream
    oce_key_schedule u_key_schedule (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .load      (key_load),
        .load_slot (key_load_slot),
        .load_key  (key_load_key),
        .busy      (key_busy),
        .done      (key_done),
        .done_slot (key_done_slot),
        .kw_valid  (kw_valid),
        .kw_slot   (kw_slot),
        .kw_word   (kw_word),
        .kw_data   (kw_data),
        .kw_ack    (kw_ack),
        .h_req     (h_req),
        .h_slot    (h_slot),
        .h_done    (h_done),
        .h_value   (h_value)
    );

    oce_keystream_engine #(
        .ROUND_UNITS (ROUND_UNITS)
    ) u_keystream_engine (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .test_mode   (test_mode),
        .flush       (flush),
        .key_valid   (key_valid),
        .tx_seq      (tx_seq),
        .tx_slot     (tx_slot),
        .tx_iv       (tx_iv),
        .tx_hold     (tx_hold),
        .tx_ready    (tx_ready),
        .tx_ks       (tx_ks),
        .tx_h        (tx_h),
        .tx_ks_slot  (tx_ks_slot),
        .rx_seq      (rx_target_seq),
        .rx_slot     (rx_target_slot),
        .rx_iv       (rx_iv),
        .rx_valid    (rx_valid),
        .rx_h_valid  (rx_h_valid),
        .rx_ks       (rx_ks),
        .rx_h        (rx_h),
        .kw_valid    (kw_valid),
        .kw_slot     (kw_slot),
        .kw_word     (kw_word),
        .kw_data     (kw_data),
        .kw_ack      (kw_ack),
        .h_req       (h_req),
        .h_slot      (h_slot),
        .h_done      (h_done),
        .h_value     (h_value),
        .keys0_ce    (keys0_ce),
        .keys0_we    (keys0_we),
        .keys0_addr  (keys0_addr),
        .keys0_wdata (keys0_wdata),
        .keys0_rdata (keys0_rdata),
        .keys1_ce    (keys1_ce),
        .keys1_we    (keys1_we),
        .keys1_addr  (keys1_addr),
        .keys1_wdata (keys1_wdata),
        .keys1_rdata (keys1_rdata)
    );

    oce_ghash u_ghash (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .tx_in_valid  (gh_tx_in_valid),
        .tx_in_ready  (gh_tx_in_ready),
        .tx_in_first  (gh_tx_in_first),
        .tx_in_last   (gh_tx_in_last),
        .tx_in_data   (gh_tx_in_data),
        .tx_h         (gh_tx_h),
        .tx_out_valid (gh_tx_out_valid),
        .tx_out_data  (gh_tx_out_data),
        .rx_in_valid  (gh_rx_in_valid),
        .rx_in_ready  (gh_rx_in_ready),
        .rx_in_first  (gh_rx_in_first),
        .rx_in_last   (gh_rx_in_last),
        .rx_in_data   (gh_rx_in_data),
        .rx_h         (gh_rx_h),
        .rx_out_valid (gh_rx_out_valid),
        .rx_out_data  (gh_rx_out_data)
    );

    // Receive
    oce_rx_path u_rx_path (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .link_rx_data  (link_rx_data),
        .link_rx_valid (link_rx_valid),
        .link_rx_last  (link_rx_last),
        .link_rx_ready (link_rx_ready),
        .enable        (enable),
        .key_valid     (key_valid),
        .rx_last_seq   (rx_last_seq),
        .rx_last_slot  (rx_last_slot),
        .pass          (pass),
        .pass_seq      (pass_seq),
        .pass_slot     (pass_slot),
        .drop          (drop),
        .replay        (replay),
        .ks_seq        (rx_target_seq),
        .ks_slot       (rx_target_slot),
        .ks_valid      (rx_valid),
        .ks_h_valid    (rx_h_valid),
        .ks            (rx_ks),
        .ks_h          (rx_h),
        .gh_in_valid   (gh_rx_in_valid),
        .gh_in_ready   (gh_rx_in_ready),
        .gh_in_first   (gh_rx_in_first),
        .gh_in_last    (gh_rx_in_last),
        .gh_in_data    (gh_rx_in_data),
        .gh_h          (gh_rx_h),
        .gh_out_valid  (gh_rx_out_valid),
        .gh_out_data   (gh_rx_out_data),
        .stage_we      (stage_we),
        .stage_waddr   (stage_waddr),
        .stage_wdata   (stage_wdata),
        .stage_push    (stage_push),
        .stage_pop     (stage_pop)
    );

    oce_commit u_commit (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .stage_push  (stage_push),
        .stage_pop   (stage_pop),
        .stage_re    (stage_re),
        .stage_raddr (stage_raddr),
        .stage_rdata (stage_rdata),
        .free_valid  (free_valid),
        .free_entry  (free_entry),
        .alloc       (alloc),
        .alloc_write (alloc_write),
        .alloc_id    (alloc_id),
        .alloc_bank  (alloc_bank),
        .alloc_addr  (alloc_addr),
        .wb_valid    (wb_valid),
        .wb_ready    (wb_ready),
        .wb_addr     (wb_addr),
        .wb_data     (wb_data),
        .q_push      (q_push),
        .q_bank      (q_bank),
        .q_data      (q_data)
    );

    // Memory controller side
    oce_bank_queues u_bank_queues (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .q_push       (q_push),
        .q_bank       (q_bank),
        .q_data       (q_data),
        .mc_cmd_data  (mc_cmd_data),
        .mc_cmd_valid (mc_cmd_valid),
        .mc_cmd_ready (mc_cmd_ready),
        .wr_issued    (wr_issued),
        .wr_entry     (wr_entry),
        .cmdq0_we     (cmdq_we[0]),
        .cmdq0_waddr  (cmdq_waddr[5:0]),
        .cmdq0_wdata  (cmdq_wdata[63:0]),
        .cmdq0_re     (cmdq_re[0]),
        .cmdq0_raddr  (cmdq_raddr[5:0]),
        .cmdq0_rdata  (cmdq_rdata[63:0]),
        .cmdq1_we     (cmdq_we[1]),
        .cmdq1_waddr  (cmdq_waddr[11:6]),
        .cmdq1_wdata  (cmdq_wdata[127:64]),
        .cmdq1_re     (cmdq_re[1]),
        .cmdq1_raddr  (cmdq_raddr[11:6]),
        .cmdq1_rdata  (cmdq_rdata[127:64]),
        .cmdq2_we     (cmdq_we[2]),
        .cmdq2_waddr  (cmdq_waddr[17:12]),
        .cmdq2_wdata  (cmdq_wdata[191:128]),
        .cmdq2_re     (cmdq_re[2]),
        .cmdq2_raddr  (cmdq_raddr[17:12]),
        .cmdq2_rdata  (cmdq_rdata[191:128]),
        .cmdq3_we     (cmdq_we[3]),
        .cmdq3_waddr  (cmdq_waddr[23:18]),
        .cmdq3_wdata  (cmdq_wdata[255:192]),
        .cmdq3_re     (cmdq_re[3]),
        .cmdq3_raddr  (cmdq_raddr[23:18]),
        .cmdq3_rdata  (cmdq_rdata[255:192])
    );

    oce_write_buffer u_write_buffer (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .wb_valid       (wb_valid),
        .wb_ready       (wb_ready),
        .wb_addr        (wb_addr),
        .wb_data        (wb_data),
        .wr_issued      (wr_issued),
        .wr_entry       (wr_entry),
        .mc_wdata       (mc_wdata),
        .mc_wdata_valid (mc_wdata_valid),
        .mc_wdata_last  (mc_wdata_last),
        .mc_wdata_ready (mc_wdata_ready),
        .wack           (wack),
        .wack_entry     (wack_entry),
        .wdb_ce         (wdb_ce),
        .wdb_we         (wdb_we),
        .wdb_addr       (wdb_addr),
        .wdb_wdata      (wdb_wdata),
        .wdb_rdata      (wdb_rdata)
    );

    oce_reorder u_reorder (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .free_valid     (free_valid),
        .free_entry     (free_entry),
        .alloc          (alloc),
        .alloc_write    (alloc_write),
        .alloc_id       (alloc_id),
        .alloc_bank     (alloc_bank),
        .alloc_addr     (alloc_addr),
        .wack           (wack),
        .wack_entry     (wack_entry),
        .mc_rdata       (mc_rdata),
        .mc_rdata_tag   (mc_rdata_tag),
        .mc_rdata_valid (mc_rdata_valid),
        .mc_rdata_last  (mc_rdata_last),
        .mc_rdata_ready (mc_rdata_ready),
        .stray          (stray),
        .slot_pre       (slot_pre),
        .slot_start     (slot_start),
        .pick_valid     (pick_valid),
        .pick_entry     (pick_entry),
        .pick_write     (pick_write),
        .pick_id        (pick_id),
        .pick_bank      (pick_bank),
        .pick_addr      (pick_addr),
        .pick_take      (pick_take),
        .release_valid  (release_valid),
        .release_entry  (release_entry),
        .rob_rd         (rob_rd),
        .rob_rd_addr    (rob_rd_addr),
        .rob_rd_data    (rob_rd_data),
        .rob_rd_valid   (rob_rd_valid),
        .rob_ce         (rob_ce),
        .rob_we         (rob_we),
        .rob_addr       (rob_addr),
        .rob_wdata      (rob_wdata),
        .rob_rdata      (rob_rdata)
    );

    // Transmit
    oce_tx_path #(
        .ROUND_UNITS (ROUND_UNITS)
    ) u_tx_path (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .link_tx_data  (link_tx_data),
        .link_tx_valid (link_tx_valid),
        .link_tx_last  (link_tx_last),
        .link_tx_ready (link_tx_ready),
        .enable        (enable),
        .key_valid     (key_valid),
        .tx_seq        (tx_seq),
        .tx_slot       (tx_slot),
        .seq_advance   (seq_advance),
        .ks_ready      (tx_ready),
        .ks            (tx_ks),
        .ks_h          (tx_h),
        .ks_slot       (tx_ks_slot),
        .ks_hold       (tx_hold),
        .gh_in_valid   (gh_tx_in_valid),
        .gh_in_ready   (gh_tx_in_ready),
        .gh_in_first   (gh_tx_in_first),
        .gh_in_last    (gh_tx_in_last),
        .gh_in_data    (gh_tx_in_data),
        .gh_h          (gh_tx_h),
        .gh_out_valid  (gh_tx_out_valid),
        .gh_out_data   (gh_tx_out_data),
        .slot_pre      (slot_pre),
        .slot_start    (slot_start),
        .pick_valid    (pick_valid),
        .pick_entry    (pick_entry),
        .pick_write    (pick_write),
        .pick_id       (pick_id),
        .pick_bank     (pick_bank),
        .pick_addr     (pick_addr),
        .pick_take     (pick_take),
        .release_valid (release_valid),
        .release_entry (release_entry),
        .rob_rd        (rob_rd),
        .rob_rd_addr   (rob_rd_addr),
        .rob_rd_data   (rob_rd_data),
        .rob_rd_valid  (rob_rd_valid)
    );

    // Memories
    oce_sram_64x64 u_cmdq0 (
        .clk   (clk),
        .we    (cmdq_we[0]),
        .waddr (cmdq_waddr[5:0]),
        .wdata (cmdq_wdata[63:0]),
        .re    (cmdq_re[0]),
        .raddr (cmdq_raddr[5:0]),
        .rdata (cmdq_rdata[63:0])
    );

    oce_sram_64x64 u_cmdq1 (
        .clk   (clk),
        .we    (cmdq_we[1]),
        .waddr (cmdq_waddr[11:6]),
        .wdata (cmdq_wdata[127:64]),
        .re    (cmdq_re[1]),
        .raddr (cmdq_raddr[11:6]),
        .rdata (cmdq_rdata[127:64])
    );

    oce_sram_64x64 u_cmdq2 (
        .clk   (clk),
        .we    (cmdq_we[2]),
        .waddr (cmdq_waddr[17:12]),
        .wdata (cmdq_wdata[191:128]),
        .re    (cmdq_re[2]),
        .raddr (cmdq_raddr[17:12]),
        .rdata (cmdq_rdata[191:128])
    );

    oce_sram_64x64 u_cmdq3 (
        .clk   (clk),
        .we    (cmdq_we[3]),
        .waddr (cmdq_waddr[23:18]),
        .wdata (cmdq_wdata[255:192]),
        .re    (cmdq_re[3]),
        .raddr (cmdq_raddr[23:18]),
        .rdata (cmdq_rdata[255:192])
    );

    oce_sram_64x64 u_stage0 (
        .clk   (clk),
        .we    (stage_we),
        .waddr (stage_waddr),
        .wdata (stage_wdata[63:0]),
        .re    (stage_re),
        .raddr (stage_raddr),
        .rdata (stage_rdata[63:0])
    );

    oce_sram_64x64 u_stage1 (
        .clk   (clk),
        .we    (stage_we),
        .waddr (stage_waddr),
        .wdata (stage_wdata[127:64]),
        .re    (stage_re),
        .raddr (stage_raddr),
        .rdata (stage_rdata[127:64])
    );

    oce_sram_256x128 u_wdb (
        .clk   (clk),
        .ce    (wdb_ce),
        .we    (wdb_we),
        .addr  (wdb_addr),
        .wdata (wdb_wdata),
        .rdata (wdb_rdata)
    );

    oce_sram_256x128 u_rob (
        .clk   (clk),
        .ce    (rob_ce),
        .we    (rob_we),
        .addr  (rob_addr),
        .wdata (rob_wdata),
        .rdata (rob_rdata)
    );

    oce_sram_64x256 u_keys0 (
        .clk   (clk),
        .ce    (keys0_ce),
        .we    (keys0_we),
        .addr  (keys0_addr),
        .wdata (keys0_wdata),
        .rdata (keys0_rdata)
    );

    oce_sram_64x256 u_keys1 (
        .clk   (clk),
        .ce    (keys1_ce),
        .we    (keys1_we),
        .addr  (keys1_addr),
        .wdata (keys1_wdata),
        .rdata (keys1_rdata)
    );

endmodule
