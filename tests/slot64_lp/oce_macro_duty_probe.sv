// Macro strobe duty probe

module oce_macro_duty_probe #(
  parameter string PIN = "clk"
) (
  input wire clk,
  input wire strobe
);

  longint unsigned cycles;
  longint unsigned asserted;
  longint unsigned unknown;
  longint unsigned rises;
  logic            last;

  initial begin
    cycles = 0;
    asserted = 0;
    unknown = 0;
    rises = 0;
    last = 1'b0;
  end

  // Sample the strobe at each edge, as the macro does
  always @(posedge clk) begin
    cycles++;
    if (strobe === 1'b1) begin
      asserted++;
      if (last !== 1'b1) begin
        rises++;
      end
    end
    if ($isunknown(strobe)) begin
      unknown++;
    end
    last = strobe;
  end

  final begin
    $display("MACRO_DUTY %m pin %s cycles %0d asserted %0d unknown %0d rises %0d", PIN, cycles, asserted, unknown, rises);
  end

endmodule

bind oce_sram_64x64 oce_macro_duty_probe #(.PIN("rclk")) u_read_duty (
  .clk    (clk),
  .strobe (re)
);

bind oce_sram_64x64 oce_macro_duty_probe #(.PIN("wclk")) u_write_duty (
  .clk    (clk),
  .strobe (we)
);

bind oce_sram_256x128 oce_macro_duty_probe #(.PIN("clk")) u_clock_duty (
  .clk    (clk),
  .strobe (ce)
);

bind oce_sram_64x256 oce_macro_duty_probe #(.PIN("clk")) u_clock_duty (
  .clk    (clk),
  .strobe (ce)
);
