// AXI clock divider
module oce_clock_divider (
    input  wire clk,
    input  wire test_mode,
    input  wire core_rst_n,
    input  wire core_rst_n_early,
    input  wire core_rst_n_late,
    input  wire axi_rst_n,
    input  wire axi_rst_n_early,
    input  wire axi_rst_n_late,
    output wire axi_clk,
    output reg  axi_clk_phase
);

    reg  toggle;
    wire phase_set;

    // Set the phase once per joint reset, two cycles before the first of
    // the two domains leaves it, so that axi_clk_phase is known from the
    // first cycle after the reset even from an unknown start. The second
    // domain to leave sets nothing, or overlapping releases would force
    // the toggle twice and lengthen a period to four cycles.
    assign phase_set = ~core_rst_n & ~axi_rst_n & ~core_rst_n_late & ~axi_rst_n_late & (core_rst_n_early | axi_rst_n_early);

    // The toggle and the phase take no reset, so axi_clk runs through
    // every reset and the axi_clk domain always samples its own.
    always @(posedge clk) begin
        if (phase_set) begin
            toggle <= 1'b0;
        end else begin
            toggle <= ~toggle;
        end
    end

    // Mark each clk cycle that starts with an axi_clk edge
    always @(posedge clk) begin
        axi_clk_phase <= toggle;
    end

    // Open the gate on alternate cycles, and always in test mode
    oce_clock_gate u_gate (
        .CLK  (clk),
        .EN   (toggle),
        .TE   (test_mode),
        .GCLK (axi_clk)
    );

endmodule
