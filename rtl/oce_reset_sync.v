// Reset synchronizer
module oce_reset_sync (
    input  wire clk,
    input  wire arst_n,
    input  wire test_mode,
    input  wire armed,
    output wire rst_n,
    output wire rst_n_early,
    output wire rst_n_late
);

    wire clear_n;
    reg  meta_n;
    reg  sync_n;
    reg  early_n;
    reg  late_n;
    reg  domain_n;

    // Hold the chain in reset throughout test mode
    assign clear_n = arst_n & ~test_mode;

    // Assert at once, release on clk
    always @(posedge clk or negedge clear_n) begin
        if (!clear_n) begin
            meta_n <= 1'b0;
            sync_n <= 1'b0;
        end else begin
            meta_n <= 1'b1;
            sync_n <= meta_n;
        end
    end

    // The three plain stages also resynchronize the assertion, so every
    // synchronous-reset flip-flop sees it on the same edge. The clock
    // divider reads the first two, which leave the reset two cycles and
    // one cycle ahead of the domain.
    always @(posedge clk) begin
        early_n <= sync_n;
        late_n <= early_n;
        domain_n <= late_n;
    end

    // Follow the test guard alone in test mode. The reset port stays out of
    // this mux, so that no path from the raw reset reaches a register
    // outside the synchronizer in functional mode.
    assign rst_n = test_mode ? armed : domain_n;
    assign rst_n_early = early_n;
    assign rst_n_late = late_n;

endmodule
