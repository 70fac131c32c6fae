// Receive check and transmit boundary probe

module oce_interface_probe (
  input wire clk,
  input wire rst_n,

  input wire link_rx_valid,
  input wire link_rx_ready,
  input wire link_rx_last,

  input wire rx_result,
  input wire rx_pass,
  input wire rx_drop,
  input wire rx_replay,

  input wire tx_slot_start,
  input wire tx_send,
  input wire tx_enable,
  input wire tx_key_ok,
  input wire tx_seq_last,
  input wire tx_ks_ready,
  input wire tx_busy,
  input wire [3:0] tx_slot,

  input wire flush,
  input wire key_load,
  input wire [3:0] key_load_slot,
  input wire key_done,
  input wire [3:0] key_done_slot
);

  longint unsigned cycle;
  longint last_beat;
  bit     last_open;
  bit     verdict_due;
  longint check_delay;

  initial begin
    cycle = 0;
    last_open = 1'b0;
    verdict_due = 1'b0;
  end

  // Sample the cycle before each edge, numbered as the testbench numbers it
  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      last_open = 1'b0;
      verdict_due = 1'b0;
    end else begin

      // Name the verdict that the registers take at this edge, a cycle after the result state
      // A packet dropped while disabled has no verdict pulse.
      if (verdict_due) begin
        $display("IFACE_PROBE check cycle %0d delay %0d result %0s", cycle, check_delay,
                 rx_pass === 1'b1 ? "pass" : (rx_drop === 1'b1 ? "drop" : (rx_replay === 1'b1 ? "replay" : "silent")));
        verdict_due = 1'b0;
      end

      // Pair the result state with the latest last beat
      // Packets are checked one at a time, and the skid buffer holds at most two beats of the next packet, so
      // the latest last beat is the checked packet's unless that next packet is a short one.
      if (rx_result === 1'b1 && last_open) begin
        check_delay = cycle + 1 - last_beat;
        verdict_due = 1'b1;
        last_open = 1'b0;
      end
      if (link_rx_valid === 1'b1 && link_rx_ready === 1'b1 && link_rx_last === 1'b1) begin
        last_beat = cycle;
        last_open = 1'b1;
      end

      // Record each slot boundary with the conditions of its decision
      if (tx_slot_start === 1'b1) begin
        $display("IFACE_PROBE boundary cycle %0d send %0d enable %0d key_ok %0d seq_last %0d ks_ready %0d busy %0d slot %0d",
                 cycle, tx_send === 1'b1, tx_enable === 1'b1, tx_key_ok === 1'b1, tx_seq_last === 1'b1,
                 tx_ks_ready === 1'b1, tx_busy === 1'b1, tx_slot);
      end

      // Record keystream discards and key loads
      if (flush === 1'b1) begin
        $display("IFACE_PROBE flush cycle %0d", cycle);
      end
      if (key_load === 1'b1) begin
        $display("IFACE_PROBE load cycle %0d slot %0d", cycle, key_load_slot);
      end
      if (key_done === 1'b1) begin
        $display("IFACE_PROBE done cycle %0d slot %0d", cycle, key_done_slot);
      end
    end

    cycle++;
  end

endmodule

bind oce_endpoint oce_interface_probe u_interface_probe (
  .clk           (clk),
  .rst_n         (core_rst_n),
  .link_rx_valid (link_rx_valid),
  .link_rx_ready (link_rx_ready),
  .link_rx_last  (link_rx_last),
  .rx_result     (u_rx_path.state == 3'd5),
  .rx_pass       (u_rx_path.pass),
  .rx_drop       (u_rx_path.drop),
  .rx_replay     (u_rx_path.replay),
  .tx_slot_start (u_tx_path.slot_start),
  .tx_send       (u_tx_path.send),
  .tx_enable     (u_tx_path.enable),
  .tx_key_ok     (u_tx_path.key_ok),
  .tx_seq_last   (u_tx_path.seq_last),
  .tx_ks_ready   (u_tx_path.ks_ready),
  .tx_busy       (u_tx_path.busy),
  .tx_slot       (tx_slot),
  .flush         (flush),
  .key_load      (key_load),
  .key_load_slot (key_load_slot),
  .key_done      (key_done),
  .key_done_slot (key_done_slot)
);
