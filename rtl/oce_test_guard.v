// Scan test guard
module oce_test_guard (
    input  wire clk,
    input  wire test_mode,
    input  wire scan_en,
    output wire armed,
    output wire scan_en_int
);

    reg enter;
    reg ready;

    // Arm on the second edge in test mode. test_mode is a static pin with
    // no timing to clk, so the first stage may already take it on the edge
    // at which it rises, and the second stage leaves one whole edge with
    // the resets forced and shifting held off.
    always @(posedge clk or negedge test_mode) begin
        if (!test_mode) begin
            enter <= 1'b0;
            ready <= 1'b0;
        end else begin
            enter <= 1'b1;
            ready <= enter;
        end
    end

    assign armed = ready;

    // Hold shifting off until the clearing edge
    assign scan_en_int = scan_en & ready;

endmodule
