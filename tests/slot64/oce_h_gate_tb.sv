// Hash key registers in test mode
`timescale 1ns/1ps

module oce_h_gate_tb;

    localparam int FRAME_CYCLES = 14;
    localparam int PHASE_FRAMES = 10;
    localparam logic [3:0] TX_SLOT = 4'd2;
    localparam logic [3:0] RX_SLOT = 4'd5;

    logic clk = 1'b0;
    logic rst_pad_n = 1'b0;
    logic test_mode = 1'b0;
    logic scan_en = 1'b0;
    logic [15:0] key_valid = 16'd0;

    always #0.588 clk = ~clk;

    // Reset and test-mode control as in the endpoint
    wire armed;
    wire scan_en_int;
    wire core_rst_n;
    wire core_rst_n_late;
    wire core_rst_n_early;

    oce_test_guard u_test_guard (
        .clk         (clk),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .armed       (armed),
        .scan_en_int (scan_en_int)
    );

    oce_reset_sync u_core_reset (
        .clk         (clk),
        .arst_n      (rst_pad_n),
        .test_mode   (test_mode),
        .armed       (armed),
        .rst_n       (core_rst_n),
        .rst_n_late  (core_rst_n_late),
        .rst_n_early (core_rst_n_early)
    );

    // Engine
    wire         tx_ready;
    wire [767:0] tx_ks;
    wire [127:0] tx_h;
    wire [3:0]   tx_ks_slot;
    wire [5:0]   rx_valid;
    wire         rx_h_valid;
    wire [767:0] rx_ks;
    wire [127:0] rx_h;
    wire         kw_ack;
    wire         h_done;
    wire [127:0] h_value;
    wire         keys0_ce;
    wire         keys0_we;
    wire [5:0]   keys0_addr;
    wire [255:0] keys0_wdata;
    logic [255:0] keys0_rdata;
    wire         keys1_ce;
    wire         keys1_we;
    wire [5:0]   keys1_addr;
    wire [255:0] keys1_wdata;
    logic [255:0] keys1_rdata;

    oce_keystream_engine u_engine (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en_int),
        .test_mode   (test_mode),
        .flush       (1'b0),
        .key_valid   (key_valid),
        .tx_seq      (64'h0000_0000_0000_0031),
        .tx_slot     (TX_SLOT),
        .tx_iv       (32'hcafe_0001),
        .tx_hold     (1'b0),
        .tx_ready    (tx_ready),
        .tx_ks       (tx_ks),
        .tx_h        (tx_h),
        .tx_ks_slot  (tx_ks_slot),
        .rx_seq      (64'h0000_0000_0000_0057),
        .rx_slot     (RX_SLOT),
        .rx_iv       (32'hcafe_0002),
        .rx_valid    (rx_valid),
        .rx_h_valid  (rx_h_valid),
        .rx_ks       (rx_ks),
        .rx_h        (rx_h),
        .kw_valid    (1'b0),
        .kw_slot     (4'd0),
        .kw_word     (3'd0),
        .kw_data     (256'd0),
        .kw_ack      (kw_ack),
        .h_req       (1'b0),
        .h_slot      (4'd0),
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

    // Key stores
    // Every word is nonzero and differs by address, so a load of any word
    // shows on a cleared H register.
    function automatic logic [255:0] store_word(logic store, logic [5:0] address);
        return {8{8'h5a, 7'h3c, store, 10'h2a5, address}};
    endfunction

    function automatic logic [127:0] expected_h(logic [3:0] slot);
        return store_word(1'b1, {slot, 2'd3})[127:0];
    endfunction

    initial keys0_rdata = 256'd0;
    initial keys1_rdata = 256'd0;

    always @(posedge clk) begin
        if (keys0_ce && !keys0_we) keys0_rdata <= store_word(1'b0, keys0_addr);
        if (keys1_ce && !keys1_we) keys1_rdata <= store_word(1'b1, keys1_addr);
    end

    // Count reads of the H word
    int tx_h_reads = 0;
    int rx_h_reads = 0;

    always @(posedge clk) begin
        if (keys1_ce && !keys1_we && keys1_addr == {TX_SLOT, 2'd3}) tx_h_reads <= tx_h_reads + 1;
        if (keys1_ce && !keys1_we && keys1_addr == {RX_SLOT, 2'd3}) rx_h_reads <= rx_h_reads + 1;
    end

    // Check H on every edge in test mode once the clearing edges are past
    logic watch = 1'b0;
    int   test_cycles = 0;

    always @(posedge clk) begin
        if (watch) begin
            test_cycles <= test_cycles + 1;
            if (tx_h !== 128'd0) begin
                $error("FAIL transmit H loaded in test mode, %0d cycles after the clearing edges: %h", test_cycles, tx_h);
                $fatal(1);
            end
            if (rx_h !== 128'd0) begin
                $error("FAIL receive H loaded in test mode, %0d cycles after the clearing edges: %h", test_cycles, rx_h);
                $fatal(1);
            end
        end
    end

    // Run whole frames and stop between edges, where the inputs change
    task automatic run_frames(int frames);
        repeat (frames * FRAME_CYCLES) @(negedge clk);
    endtask

    task automatic expect_h(string label, logic [127:0] tx_expected, logic [127:0] rx_expected);
        if (tx_h !== tx_expected) begin
            $error("FAIL %s: transmit H %h, expected %h", label, tx_h, tx_expected);
            $fatal(1);
        end
        if (rx_h !== rx_expected) begin
            $error("FAIL %s: receive H %h, expected %h", label, rx_h, rx_expected);
            $fatal(1);
        end
    endtask

    // Require reads of the H word in test mode, or the check saw nothing
    task automatic check_reads(string direction, int reads);
        $display("h_gate: %0d reads of the %s H word in test mode", reads, direction);
        if (reads == 0) begin
            $error("FAIL the key store was not read at the %s H word in test mode", direction);
            $fatal(1);
        end
    endtask

    initial begin
        // Reset in functional mode
        $display("h_gate: functional reset");
        repeat (8) @(posedge clk);
        #0.2 rst_pad_n = 1'b1;
        wait (core_rst_n === 1'b1);
        @(negedge clk);
        expect_h("after reset", 128'd0, 128'd0);

        // Load transmit H, then receive H, in functional mode
        $display("h_gate: functional mode, key slot %0d valid", TX_SLOT);
        key_valid = 16'd1 << TX_SLOT;
        run_frames(PHASE_FRAMES);
        expect_h("functional transmit load", expected_h(TX_SLOT), 128'd0);

        $display("h_gate: functional mode, key slot %0d valid", RX_SLOT);
        key_valid = 16'd1 << RX_SLOT;
        run_frames(PHASE_FRAMES);
        expect_h("functional receive load", expected_h(TX_SLOT), expected_h(RX_SLOT));
        $display("h_gate: functional loads %h and %h after %0d and %0d reads of the H word",
                 tx_h, rx_h, tx_h_reads, rx_h_reads);

        // Enter test mode between edges
        // scan_en stays low throughout. The RTL has no scan multiplexers,
        // so a shift cycle would load H through the gate's test input.
        $display("h_gate: test mode entry");
        key_valid = 16'd1 << TX_SLOT;
        test_mode = 1'b1;
        wait (armed === 1'b1);
        @(negedge clk);
        expect_h("clearing edges", 128'd0, 128'd0);
        tx_h_reads = 0;
        rx_h_reads = 0;
        watch = 1'b1;

        // Repeat both loads as capture cycles
        $display("h_gate: test mode, key slot %0d valid", TX_SLOT);
        run_frames(PHASE_FRAMES);
        check_reads("transmit", tx_h_reads);

        $display("h_gate: test mode, key slot %0d valid", RX_SLOT);
        key_valid = 16'd1 << RX_SLOT;
        rx_h_reads = 0;
        run_frames(PHASE_FRAMES);
        check_reads("receive", rx_h_reads);
        expect_h("end of test mode", 128'd0, 128'd0);
        watch = 1'b0;

        $display("PASS h_gate: H loads in functional mode and holds its cleared value through %0d test-mode cycles",
                 test_cycles);
        $finish;
    end

    // Watchdog
    initial begin
        #2000;
        $error("FAIL watchdog");
        $fatal(1);
    end

endmodule
