// Scan shift testbench
`timescale 1ns/1ps
module oce_scan_tb;

    localparam int CHAINS = 8;
    localparam int SHOWN_ERRORS = 4;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic axi_rst_n = 1'b0;
    logic test_mode = 1'b0;
    logic scan_en = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    int length [CHAINS];
    int longest = 0;
    int extra = 256;
    int shifts;
    bit pattern [CHAINS][];
    int checked [CHAINS];
    int errors [CHAINS];
    int failed = 0;

    // Endpoint netlist with every functional input held low
    oce_endpoint dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .axi_rst_n      (axi_rst_n),
        .link_rx_data   ('0),
        .link_rx_valid  (1'b0),
        .link_rx_last   (1'b0),
        .link_rx_ready  (),
        .link_tx_data   (),
        .link_tx_valid  (),
        .link_tx_last   (),
        .link_tx_ready  (1'b0),
        .mc_cmd_data    (),
        .mc_cmd_valid   (),
        .mc_cmd_ready   (1'b0),
        .mc_wdata       (),
        .mc_wdata_valid (),
        .mc_wdata_last  (),
        .mc_wdata_ready (1'b0),
        .mc_rdata       ('0),
        .mc_rdata_tag   ('0),
        .mc_rdata_valid (1'b0),
        .mc_rdata_last  (1'b0),
        .mc_rdata_ready (),
        .s_axil_awaddr  ('0),
        .s_axil_awvalid (1'b0),
        .s_axil_awready (),
        .s_axil_wdata   ('0),
        .s_axil_wstrb   ('0),
        .s_axil_wvalid  (1'b0),
        .s_axil_wready  (),
        .s_axil_bresp   (),
        .s_axil_bvalid  (),
        .s_axil_bready  (1'b0),
        .s_axil_araddr  ('0),
        .s_axil_arvalid (1'b0),
        .s_axil_arready (),
        .s_axil_rdata   (),
        .s_axil_rresp   (),
        .s_axil_rvalid  (),
        .s_axil_rready  (1'b0),
        .irq            (),
        .axi_clk_phase  (),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // Scan clock at 100 MHz
    always #5 clk = ~clk;

    initial begin
        // Read the chain lengths
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
                $fatal(1, "scan-flush: no length given for chain %0d", chain);
            end
            if (length[chain] > longest) begin
                longest = length[chain];
            end
        end
        void'($value$plusargs("extra=%d", extra));
        shifts = longest + extra;

        // Draw a random pattern for each chain
        for (int chain = 0; chain < CHAINS; chain++) begin
            pattern[chain] = new[shifts];
            for (int bit_index = 0; bit_index < shifts; bit_index++) begin
                pattern[chain][bit_index] = 1'($urandom);
            end
        end

        // Run two functional cycles from the random start state
        repeat (2) @(negedge clk);

        // Enter test mode with the scan enable already asserted
        // The first two edges in test mode only arm the guard, because the internal scan enable stays low until then.
        test_mode = 1'b1;
        scan_en = 1'b1;
        rst_n = 1'b1;
        axi_rst_n = 1'b1;
        repeat (2) @(negedge clk);
        $display("scan-flush: guard armed, shifting %0d bits into each chain", shifts);

        // Shift and compare
        // After shift k the last flip-flop of a chain of n holds bit k-n+1, inverted once per flip-flop because
        // every scan flip-flop drives the next one from QN.
        for (int shift = 0; shift < shifts; shift++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                scan_in[chain] = pattern[chain][shift];
            end
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                int source;
                bit expected;
                source = shift - length[chain] + 1;
                if (source < 0) begin
                    continue;
                end
                expected = pattern[chain][source] ^ length[chain][0];
                checked[chain]++;
                if (scan_out[chain] !== expected) begin
                    errors[chain]++;
                    if (errors[chain] <= SHOWN_ERRORS) begin
                        $display("scan-flush: chain %0d shift %0d: scan_out %b, expected %b (bit %0d)",
                                 chain, shift, scan_out[chain], expected, source);
                    end
                end
            end
            if (shift % 500 == 499) begin
                $display("scan-flush: %0d of %0d shifts", shift + 1, shifts);
            end
        end

        // Report each chain
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (errors[chain] == 0) begin
                $display("scan-flush: chain %0d OK, %0d flip-flops, %s, %0d bits compared", chain, length[chain],
                         length[chain][0] ? "inverting" : "non-inverting", checked[chain]);
            end else begin
                $display("scan-flush: chain %0d FAIL, %0d of %0d bits wrong for a chain of %0d", chain,
                         errors[chain], checked[chain], length[chain]);
                failed++;
            end
        end

        if (failed != 0) begin
            $fatal(1, "scan-flush: FAIL on %0d of %0d chains", failed, CHAINS);
        end
        $display("scan-flush: PASS");
        $finish;
    end

endmodule
