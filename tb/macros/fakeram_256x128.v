// Single-port SRAM model, 256 words of 128 bits
module fakeram_256x128 (
    input  wire         clk,
    input  wire         ce_in,
    input  wire         we_in,
    input  wire [7:0]   addr_in,
    input  wire [127:0] wd_in,
    output reg  [127:0] rd_out
);

    reg [127:0] words [0:255];

    // Write on the enabled edge
    always @(posedge clk) begin
        if (ce_in && we_in) begin
            words[addr_in] <= wd_in;
        end
    end

    // Hold read data only after a read
    always @(posedge clk) begin
        if (ce_in && !we_in) begin
            rd_out <= words[addr_in];
        end else begin
            rd_out <= {128{1'bx}};
        end
    end

endmodule
