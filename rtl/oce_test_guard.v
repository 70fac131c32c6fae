// Scan test guard
module oce_test_guard (
    input  wire clk,
    input  wire test_mode,
    input  wire scan_en,
    output reg  armed,
    output wire scan_en_int
);

    // Arm on the first edge in test mode
    always @(posedge clk or negedge test_mode) begin
        if (!test_mode) begin
            armed <= 1'b0;
        end else begin
            armed <= 1'b1;
        end
    end

    // Hold shifting off until the clearing edge
    assign scan_en_int = scan_en & armed;

endmodule
