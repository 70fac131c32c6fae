// Clock gate enable probe

`ifndef OCE_GATE_PROBE_RESET
`define OCE_GATE_PROBE_RESET oce_endpoint_tb.rst_n
`endif

module oce_gate_probe (
  input wire CLK,
  input wire EN,
  input wire TE,
  input wire GCLK
);

  longint unsigned cycles;
  longint unsigned enabled;
  longint unsigned tested;
  longint unsigned opened;
  longint unsigned unknown;
  longint unsigned gated_edges;
  longint unsigned reset_cycles;
  longint unsigned reset_enabled;
  bit seen_reset;

  wire rst_n = `OCE_GATE_PROBE_RESET;

  initial begin
    cycles = 0;
    enabled = 0;
    tested = 0;
    opened = 0;
    unknown = 0;
    gated_edges = 0;
    reset_cycles = 0;
    reset_enabled = 0;
    seen_reset = 1'b0;
  end

  // Count reset cycles and the enable seen in them
  always @(posedge CLK) begin
    if (rst_n === 1'b0) begin
      seen_reset = 1'b1;
      reset_cycles++;
      if (EN === 1'b1) begin
        reset_enabled++;
      end
    end
  end

  // Count the cycles after reset release, sampling the inputs that the gate latches for this edge
  always @(posedge CLK) begin
    if (rst_n === 1'b1 && seen_reset) begin
      cycles++;
      if (EN === 1'b1) begin
        enabled++;
      end
      if (TE === 1'b1) begin
        tested++;
      end
      if (EN === 1'b1 || TE === 1'b1) begin
        opened++;
      end
      if ($isunknown(EN) || $isunknown(TE)) begin
        unknown++;
      end
    end
  end

  // Count the gated clock's edges over the same cycles
  always @(posedge GCLK) begin
    if (rst_n === 1'b1 && seen_reset) begin
      gated_edges++;
    end
  end

  final begin
    $display("GATE_PROBE %m cycles %0d enabled %0d test %0d open %0d unknown %0d edges %0d reset %0d reset_enabled %0d",
             cycles, enabled, tested, opened, unknown, gated_edges, reset_cycles, reset_enabled);
  end

endmodule

bind oce_clock_gate oce_gate_probe u_gate_probe (
  .CLK  (CLK),
  .EN   (EN),
  .TE   (TE),
  .GCLK (GCLK)
);
