// Macro port trace

module oce_macro_trace #(
  parameter string PORT = "clk",
  parameter int ADDRESS_BITS = 6,
  parameter int DATA_BITS = 64
) (
  input wire                    macro_clk,
  input wire                    enable,
  input wire                    write,
  input wire [ADDRESS_BITS-1:0] address,
  input wire [DATA_BITS-1:0]    write_data,
  input wire [DATA_BITS-1:0]    write_mask,
  input wire [DATA_BITS-1:0]    read_data
);

  // Count cycles on the endpoint's free-running clock. The count moves on the falling edge, so a macro edge
  // that shares a rising edge with it reads a settled count however the simulator orders the two.
  longint unsigned cycle = 0;

  always @(negedge oce_endpoint.clk) begin
    cycle <= cycle + 1;
  end

  // Name the port once, so a port that is never sampled still shows in the log
  initial begin
    $display("MACRO_TRACE %m port %0s", PORT);
  end

  // Take each access at the macro's own edge
  // A read is taken at the macro edge and logged at the next falling edge of the free clock. Each count has
  // one writer, so the two edges never race on a shared flag.
  longint unsigned         reads_taken = 0;
  longint unsigned         reads_logged = 0;
  longint unsigned         read_cycle;
  logic [ADDRESS_BITS-1:0] read_address;

  always @(posedge macro_clk) begin
    if (enable && write) begin
      $display("MACRO_TRACE %m %0d W %h %h %h", cycle, address, write_data, write_mask);
    end
    if (enable && !write) begin
      reads_taken <= reads_taken + 1;
      read_cycle <= cycle;
      read_address <= address;
    end
  end

  // Log each read with the data returned, half a cycle after its edge
  always @(negedge oce_endpoint.clk) begin
    if (reads_taken != reads_logged) begin
      $display("MACRO_TRACE %m %0d R %h %h", read_cycle, read_address, read_data);
      reads_logged <= reads_taken;
    end
  end

endmodule

// Register file: one monitor on each clock pin
bind fakeregfile_64x64 oce_macro_trace #(
  .PORT         ("rclk"),
  .ADDRESS_BITS (6),
  .DATA_BITS    (64)
) u_trace_rclk (
  .macro_clk  (rclk),
  .enable     (ren_in),
  .write      (1'b0),
  .address    (raddr_in),
  .write_data ({64{1'b0}}),
  .write_mask ({64{1'b0}}),
  .read_data  (rdata_out)
);

bind fakeregfile_64x64 oce_macro_trace #(
  .PORT         ("wclk"),
  .ADDRESS_BITS (6),
  .DATA_BITS    (64)
) u_trace_wclk (
  .macro_clk  (wclk),
  .enable     (wen_in),
  .write      (1'b1),
  .address    (waddr_in),
  .write_data (wdata_in),
  .write_mask (wmask_in),
  .read_data  (rdata_out)
);

// Single-port SRAMs
bind fakeram_256x128 oce_macro_trace #(
  .PORT         ("clk"),
  .ADDRESS_BITS (8),
  .DATA_BITS    (128)
) u_trace_clk (
  .macro_clk  (clk),
  .enable     (ce_in),
  .write      (we_in),
  .address    (addr_in),
  .write_data (wd_in),
  .write_mask ({128{1'b1}}),
  .read_data  (rd_out)
);

bind fakeram7_64x256 oce_macro_trace #(
  .PORT         ("clk"),
  .ADDRESS_BITS (6),
  .DATA_BITS    (256)
) u_trace_clk (
  .macro_clk  (clk),
  .enable     (ce_in),
  .write      (we_in),
  .address    (addr_in),
  .write_data (wd_in),
  .write_mask ({256{1'b1}}),
  .read_data  (rd_out)
);
