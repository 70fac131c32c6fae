// Reset, divider and test guard bench
`timescale 1ns/1ps
module oce_clocking_tb;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic axi_rst_n = 1'b0;
    logic test_mode = 1'b0;
    logic scan_en = 1'b0;

    wire armed;
    wire scan_en_int;
    wire core_rst_n;
    wire core_rst_n_early;
    wire core_rst_n_late;
    wire axi_domain_rst_n_late;
    wire axi_domain_rst_n;
    wire axi_domain_rst_n_early;
    wire axi_clk;
    wire axi_clk_phase;

    int errors = 0;
    int seed = 1;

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

    always #0.588 clk = ~clk;

    task automatic fail(input string message);
        errors++;
        $display("FAIL at %0t: %s", $time, message);
    endtask

    // Watch the axi_clk edges in clk cycles
    int cycle = 0;
    int last_axi_edge = -1;
    int long_periods = 0;
    int bad_periods = 0;
    bit check_phase = 1'b0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // An unknown toggle gives X pulses before the first joint reset ends
    // in a four-state simulator. They are not counted.
    always @(posedge axi_clk) begin
        if (test_mode || axi_clk !== 1'b1) begin
            last_axi_edge = -1;
        end else if (last_axi_edge >= 0) begin
            if (cycle - last_axi_edge == 3) begin
                long_periods++;
            end else if (cycle - last_axi_edge != 2) begin
                bad_periods++;
                fail($sformatf("axi_clk period of %0d clk cycles", cycle - last_axi_edge));
            end
        end
        if (!test_mode && axi_clk === 1'b1) begin
            last_axi_edge = cycle;
        end
    end

    // Compare the phase output with the gated clock inside each cycle
    always @(posedge clk) begin
        #0.2;
        if (check_phase && !test_mode && axi_clk_phase !== axi_clk) begin
            fail($sformatf("axi_clk_phase %b while axi_clk is %b", axi_clk_phase, axi_clk));
        end
    end

    // Count the edges until a reset output changes
    task automatic expect_reset_edges(input string name, input logic expected, input int edges);
        for (int edge_number = 1; edge_number <= edges; edge_number++) begin
            @(posedge clk);
            #0.1;
            if (name == "core" && (core_rst_n === expected) != (edge_number == edges)) begin
                fail($sformatf("core reset is %b after edge %0d, expected %b after edge %0d", core_rst_n, edge_number, expected, edges));
            end
            if (name == "axi" && (axi_domain_rst_n === expected) != (edge_number == edges)) begin
                fail($sformatf("axi reset is %b after edge %0d, expected %b after edge %0d", axi_domain_rst_n, edge_number, expected, edges));
            end
        end
    endtask

    // Wait a random part of a cycle
    task automatic jitter();
        #($urandom_range(50, 1100) / 1000.0);
    endtask

    initial begin
        int periods_before;
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));

        // Power up in reset
        $display("power-up: both resets held for 8 cycles");
        repeat (8) @(posedge clk);
        jitter();
        rst_n = 1'b1;
        axi_rst_n = 1'b1;
        fork
            expect_reset_edges("core", 1'b1, 5);
            expect_reset_edges("axi", 1'b1, 5);
        join
        repeat (4) @(posedge clk);
        if ($isunknown({axi_clk_phase, core_rst_n, axi_domain_rst_n})) begin
            fail("phase or reset unknown after the first joint reset");
        end
        check_phase = 1'b1;
        periods_before = long_periods;
        repeat (40) @(posedge clk);
        if (long_periods != periods_before) begin
            fail("axi_clk period lengthened outside a joint reset");
        end

        // Assert and release each reset alone
        for (int round = 0; round < 8; round++) begin
            $display("round %0d: clk-domain reset alone", round);
            periods_before = long_periods;
            jitter();
            rst_n = 1'b0;
            expect_reset_edges("core", 1'b0, 3);
            if (axi_domain_rst_n !== 1'b1) begin
                fail("axi_clk domain reset by rst_n");
            end
            repeat ($urandom_range(6, 20)) @(posedge clk);
            jitter();
            rst_n = 1'b1;
            expect_reset_edges("core", 1'b1, 5);
            if (long_periods != periods_before) begin
                fail("axi_clk phase moved in a clk-domain reset alone");
            end

            $display("round %0d: axi_clk-domain reset alone", round);
            jitter();
            axi_rst_n = 1'b0;
            expect_reset_edges("axi", 1'b0, 3);
            if (core_rst_n !== 1'b1) begin
                fail("clk domain reset by axi_rst_n");
            end
            repeat ($urandom_range(6, 20)) @(posedge clk);
            jitter();
            axi_rst_n = 1'b1;
            expect_reset_edges("axi", 1'b1, 5);
            if (long_periods != periods_before) begin
                fail("axi_clk phase moved in an axi_clk-domain reset alone");
            end
        end

        // Overlap both resets in every order
        for (int round = 0; round < 24; round++) begin
            int edges_seen;
            $display("round %0d: both resets, overlapping", round);
            periods_before = long_periods;
            jitter();
            if (round % 2 == 0) begin
                rst_n = 1'b0;
                repeat ($urandom_range(0, 3)) @(posedge clk);
                axi_rst_n = 1'b0;
            end else begin
                axi_rst_n = 1'b0;
                repeat ($urandom_range(0, 3)) @(posedge clk);
                rst_n = 1'b0;
            end

            // The axi_clk domain must see edges while it is in reset
            edges_seen = 0;
            repeat (8) begin
                @(posedge clk);
                #0.1;
                if (axi_domain_rst_n === 1'b0 && axi_clk === 1'b1) begin
                    edges_seen++;
                end
            end
            if (edges_seen < 2) begin
                fail("axi_clk stopped during a joint reset");
            end

            jitter();
            case (round % 3)
                0: begin
                    rst_n = 1'b1;
                    axi_rst_n = 1'b1;
                end
                1: begin
                    rst_n = 1'b1;
                    repeat ($urandom_range(0, 4)) @(posedge clk);
                    axi_rst_n = 1'b1;
                end
                default: begin
                    axi_rst_n = 1'b1;
                    repeat ($urandom_range(0, 4)) @(posedge clk);
                    rst_n = 1'b1;
                end
            endcase
            repeat (12) @(posedge clk);
            if (long_periods - periods_before > 1) begin
                fail($sformatf("%0d lengthened axi_clk periods in one joint reset", long_periods - periods_before));
            end
        end
        if (long_periods == 0) begin
            fail("no joint reset ever set the phase");
        end
        $display("joint resets lengthened %0d axi_clk periods in 24 rounds", long_periods);

        // Enter test mode
        $display("test mode: clear on the first two edges, then shift");
        @(negedge clk);
        scan_en = 1'b1;
        test_mode = 1'b1;
        #0.1;
        if (core_rst_n !== 1'b0 || axi_domain_rst_n !== 1'b0 || scan_en_int !== 1'b0) begin
            fail("test mode did not force both resets before the first edge");
        end
        @(posedge clk);
        #0.1;
        if (core_rst_n !== 1'b0 || axi_domain_rst_n !== 1'b0 || scan_en_int !== 1'b0) begin
            fail("test mode armed on the first edge, which may be the edge at which test_mode rose");
        end
        @(posedge clk);
        #0.1;
        if (core_rst_n !== 1'b1 || axi_domain_rst_n !== 1'b1 || scan_en_int !== 1'b1) begin
            fail("test mode did not arm after the second edge");
        end
        repeat (3) begin
            @(posedge clk);
            #0.1;
            if (axi_clk !== 1'b1) begin
                fail("axi_clk gate closed in test mode");
            end
        end
        rst_n = 1'b0;
        #0.1;
        if (core_rst_n !== 1'b1 || axi_domain_rst_n !== 1'b1) begin
            fail("a reset port reached a domain in test mode, where only the test guard resets");
        end
        rst_n = 1'b1;

        // Leave test mode through a reset
        @(negedge clk);
        scan_en = 1'b0;
        test_mode = 1'b0;
        #0.1;
        if (core_rst_n !== 1'b0 || axi_domain_rst_n !== 1'b0) begin
            fail("leaving test mode did not pass through reset");
        end
        fork
            expect_reset_edges("core", 1'b1, 5);
            expect_reset_edges("axi", 1'b1, 5);
        join
        repeat (10) @(posedge clk);

        if (errors == 0) begin
            $display("PASS oce_clocking_tb");
        end else begin
            $error("FAIL oce_clocking_tb with %0d errors", errors);
        end
        $finish;
    end

    // Stop a hung run
    initial begin
        #20000;
        $fatal(1, "FAIL oce_clocking_tb: watchdog");
    end

endmodule
