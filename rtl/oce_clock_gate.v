// Clock gate
module oce_clock_gate (
    input  wire CLK,
    input  wire EN,
    input  wire TE,
    output wire GCLK
);

    ICGx1_ASAP7_75t_R u_cell (
        .CLK  (CLK),
        .ENA  (EN),
        .SE   (TE),
        .GCLK (GCLK)
    );

endmodule
