// Slot occupancy probe

module oce_slot_probe #(
  parameter ROUND_UNITS = 1
) (
  input wire clk,
  input wire rst_n,

  input wire link_rx_valid,
  input wire link_rx_ready,
  input wire link_rx_last,

  input wire ghash_busy,

  input wire tx_slot_start,
  input wire tx_send,
  input wire tx_pick_valid,
  input wire tx_tag_ready,

  input wire rx_pass,
  input wire rx_drop,
  input wire rx_replay,
  input wire rx_header_missed,

  input wire [63:0] engine_rx_seq,
  input wire [3:0]  engine_rx_slot
);

  // Read each round unit's own running flag, because a block that the engine discards still takes its unit
  wire [ROUND_UNITS-1:0] unit_running;

  genvar u;
  generate
    for (u = 0; u < ROUND_UNITS; u = u + 1) begin : g_watch
      assign unit_running[u] = oce_endpoint.u_keystream_engine.g_unit[u].u_round.running;
    end
  endgenerate

  longint unsigned cycle;

  // Slot window
  bit          window_open;
  int unsigned window_index;
  longint      window_start;
  bit          window_send;
  bit          window_real;
  int unsigned engine_cycles;
  int unsigned unit_cycles;
  int unsigned ghash_cycles;

  // Transmit tag
  longint      send_cycle;
  int unsigned send_window;
  bit          tag_pending;

  // Receive tag
  longint      last_beats[$];
  int unsigned rx_packets;
  bit          rx_started;

  // Receive target
  bit          target_seen;
  bit          target_moved;
  longint      target_cycle;
  logic [67:0] target_value;
  int unsigned target_moves;

  // Receive wait after a header that was not predicted
  bit          miss_open;
  bit          miss_run;
  int unsigned miss_index;
  int unsigned miss_wait;
  int unsigned stall_run;
  longint      stall_start;
  bit          stall_in_miss;

  initial begin
    cycle = 0;
    window_open = 1'b0;
    window_index = 0;
    tag_pending = 1'b0;
    rx_packets = 0;
    rx_started = 1'b0;
    target_seen = 1'b0;
    target_moves = 0;
    miss_open = 1'b0;
    miss_run = 1'b0;
    miss_index = 0;
    stall_run = 0;
    stall_in_miss = 1'b0;
    $display("SLOT_PROBE design units %0d", ROUND_UNITS);
  end

  // Report a header wait once its window has closed and its last stall has ended
  function automatic void close_miss();
    $display("SLOT_PROBE rx_miss header %0d wait %0d", miss_index, miss_wait);
    miss_index++;
    miss_run = 1'b0;
  endfunction

  // Sample the cycle before each edge, numbered as the testbench numbers it
  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      window_open = 1'b0;
      tag_pending = 1'b0;
      last_beats.delete();
      rx_started = 1'b0;
      target_seen = 1'b0;
      miss_open = 1'b0;
      miss_run = 1'b0;
      stall_run = 0;
      stall_in_miss = 1'b0;
    end else begin

      // Close the slot window and open the next
      if (tx_slot_start === 1'b1) begin
        if (window_open) begin
          $display("SLOT_PROBE slot %0d start %0d length %0d send %0d real %0d engine %0d unit_cycles %0d ghash %0d",
                   window_index, window_start, cycle - window_start, window_send, window_real, engine_cycles,
                   unit_cycles, ghash_cycles);
          window_index++;
        end
        window_open = 1'b1;
        window_start = cycle;
        window_send = (tx_send === 1'b1);
        window_real = (tx_send === 1'b1) && (tx_pick_valid === 1'b1);
        engine_cycles = 0;
        unit_cycles = 0;
        ghash_cycles = 0;
      end

      // Count busy cycles
      if (window_open) begin
        if (|unit_running) begin
          engine_cycles++;
        end
        unit_cycles += $countones(unit_running);
        if (ghash_busy === 1'b1) begin
          ghash_cycles++;
        end
      end

      // Time the transmit tag from the boundary that sent the packet
      if (tx_send === 1'b1) begin
        send_cycle = cycle;
        send_window = window_index;
        tag_pending = 1'b1;
      end else if (tag_pending && tx_tag_ready === 1'b1) begin
        $display("SLOT_PROBE tx_tag slot %0d cycle %0d", send_window, cycle - send_cycle);
        tag_pending = 1'b0;
      end

      // Pair each last receive beat with the next verdict
      if (rx_pass === 1'b1 || rx_drop === 1'b1 || rx_replay === 1'b1) begin
        if (last_beats.size() != 0) begin
          $display("SLOT_PROBE rx_tag packet %0d delay %0d result %0s", rx_packets, cycle - last_beats.pop_front(),
                   rx_pass === 1'b1 ? "pass" : (rx_drop === 1'b1 ? "drop" : "replay"));
          rx_packets++;
        end
      end
      if (link_rx_valid === 1'b1 && link_rx_ready === 1'b1) begin
        rx_started = 1'b1;
        if (link_rx_last === 1'b1) begin
          last_beats.push_back(cycle);
        end
      end

      // Time the moves of the engine's receive target
      // Periods start at the first move after the first receive beat, because the moves before it follow
      // the reset and the wait before it is the idle link.
      if (!target_seen) begin
        target_seen = 1'b1;
        target_moved = 1'b0;
        target_value = {engine_rx_seq, engine_rx_slot};
      end else if ({engine_rx_seq, engine_rx_slot} !== target_value) begin
        if (target_moved && rx_started) begin
          $display("SLOT_PROBE rx_target move %0d period %0d", target_moves, cycle - target_cycle);
          target_moves++;
        end
        target_moved = rx_started;
        target_cycle = cycle;
        target_value = {engine_rx_seq, engine_rx_slot};
      end

      // Follow link_rx_ready stalls, each one owned by the header window in which it started
      if (link_rx_valid === 1'b1 && link_rx_ready !== 1'b1) begin
        if (stall_run == 0) begin
          stall_in_miss = miss_open;
          stall_start = cycle;
        end
        stall_run++;
        if (stall_in_miss && stall_run > miss_wait) begin
          miss_wait = stall_run;
        end
      end else begin
        if (stall_run != 0 && !stall_in_miss) begin
          $display("SLOT_PROBE rx_stall start %0d wait %0d", stall_start, stall_run);
        end
        stall_run = 0;
        stall_in_miss = 1'b0;
      end
      if (rx_header_missed === 1'b1) begin
        if (miss_run) begin
          close_miss();
        end
        miss_open = 1'b1;
        miss_run = 1'b1;
        miss_wait = 0;
      end else if (miss_open && (rx_pass === 1'b1 || rx_drop === 1'b1 || rx_replay === 1'b1)) begin
        miss_open = 1'b0;
      end
      if (miss_run && !miss_open && !stall_in_miss) begin
        close_miss();
      end
    end

    cycle++;
  end

  // Close the record at the end of a run
  // A failing testbench stops the simulation on its assertion, before any final block runs, so the record
  // must not depend on this line.
  final begin
    if (miss_run) begin
      close_miss();
    end
    $display("SLOT_PROBE end cycles %0d slots %0d rx_unmatched %0d tx_tag_pending %0d", cycle, window_index,
             last_beats.size(), tag_pending);
  end

endmodule

bind oce_endpoint oce_slot_probe #(
  .ROUND_UNITS (ROUND_UNITS)
) u_slot_probe (
  .clk              (clk),
  .rst_n            (core_rst_n),
  .link_rx_valid    (link_rx_valid),
  .link_rx_ready    (link_rx_ready),
  .link_rx_last     (link_rx_last),
  .ghash_busy       (u_ghash.busy),
  .tx_slot_start    (u_tx_path.slot_start),
  .tx_send          (u_tx_path.send),
  .tx_pick_valid    (u_tx_path.pick_valid),
  .tx_tag_ready     (u_tx_path.tag_ready),
  .rx_pass          (u_rx_path.pass),
  .rx_drop          (u_rx_path.drop),
  .rx_replay        (u_rx_path.replay),
  .rx_header_missed (u_rx_path.set_target_header),
  .engine_rx_seq    (u_keystream_engine.rx_target_seq),
  .engine_rx_slot   (u_keystream_engine.rx_target_slot)
);
