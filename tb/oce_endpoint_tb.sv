// Endpoint top-level testbench

`timescale 1ns/1ps

module oce_endpoint_tb;

  import oce_crypto_pkg::*;

  localparam int ELIGIBLE_LEAD = 8;
  localparam int ENABLE_LEAD = 3;
  localparam int KEY_LOAD_CYCLES = 200;
  localparam int RESET_CYCLES = 8;

  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] REG_TX_IV = 12'h010;
  localparam logic [11:0] REG_RX_IV = 12'h014;
  localparam logic [11:0] REG_TX_KEY_SLOT = 12'h018;
  localparam logic [11:0] REG_KEY_VALID = 12'h01C;
  localparam logic [11:0] REG_TX_SEQ_LO = 12'h020;
  localparam logic [11:0] REG_TX_SEQ_HI = 12'h024;
  localparam logic [11:0] REG_RX_SEQ_LO = 12'h028;
  localparam logic [11:0] REG_RX_SEQ_HI = 12'h02C;
  localparam logic [11:0] REG_RX_SLOT = 12'h030;
  localparam logic [11:0] REG_DROP_COUNT = 12'h040;
  localparam logic [11:0] REG_REPLAY_COUNT = 12'h044;
  localparam logic [11:0] REG_STRAY_COUNT = 12'h048;
  localparam logic [11:0] REG_KEY_WORD0 = 12'h080;
  localparam logic [11:0] REG_KEY_CMD = 12'h0A0;

  localparam int IRQ_DROP = 0;
  localparam int IRQ_REPLAY = 1;
  localparam int IRQ_TX_STOP = 2;
  localparam int IRQ_STRAY = 3;
  localparam int IRQ_KEY_DONE = 4;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [7:0] OP_DUMMY = 8'd0;
  localparam logic [7:0] OP_READ = 8'd1;
  localparam logic [7:0] OP_WRITE = 8'd2;
  localparam logic [7:0] OP_READ_REPLY = 8'd3;
  localparam logic [7:0] OP_WRITE_ACK = 8'd4;

  localparam int DAMAGE_NONE = 0;
  localparam int DAMAGE_CIPHER = 1;
  localparam int DAMAGE_TAG = 2;
  localparam int DAMAGE_HEADER = 3;
  localparam int DAMAGE_HEADER_SEQ = 4;
  localparam int DAMAGE_VERSION = 5;
  localparam int DAMAGE_SHORT = 6;
  localparam int DAMAGE_NO_LAST = 7;
  localparam int DAMAGE_LATE_NO_LAST = 8;

  // Ports
  logic clk;
  logic rst_n;
  logic axi_rst_n;
  logic [127:0] link_rx_data;
  logic link_rx_valid;
  logic link_rx_last;
  logic link_rx_ready;
  logic [127:0] link_tx_data;
  logic link_tx_valid;
  logic link_tx_last;
  logic link_tx_ready;
  logic [63:0] mc_cmd_data;
  logic mc_cmd_valid;
  logic mc_cmd_ready;
  logic [127:0] mc_wdata;
  logic mc_wdata_valid;
  logic mc_wdata_last;
  logic mc_wdata_ready;
  logic [127:0] mc_rdata;
  logic [5:0] mc_rdata_tag;
  logic mc_rdata_valid;
  logic mc_rdata_last;
  logic mc_rdata_ready;
  logic [11:0] s_axil_awaddr;
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready;
  logic irq;
  logic axi_clk_phase;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  oce_endpoint dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .link_rx_data(link_rx_data),
    .link_rx_valid(link_rx_valid),
    .link_rx_last(link_rx_last),
    .link_rx_ready(link_rx_ready),
    .link_tx_data(link_tx_data),
    .link_tx_valid(link_tx_valid),
    .link_tx_last(link_tx_last),
    .link_tx_ready(link_tx_ready),
    .mc_cmd_data(mc_cmd_data),
    .mc_cmd_valid(mc_cmd_valid),
    .mc_cmd_ready(mc_cmd_ready),
    .mc_wdata(mc_wdata),
    .mc_wdata_valid(mc_wdata_valid),
    .mc_wdata_last(mc_wdata_last),
    .mc_wdata_ready(mc_wdata_ready),
    .mc_rdata(mc_rdata),
    .mc_rdata_tag(mc_rdata_tag),
    .mc_rdata_valid(mc_rdata_valid),
    .mc_rdata_last(mc_rdata_last),
    .mc_rdata_ready(mc_rdata_ready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .irq(irq),
    .axi_clk_phase(axi_clk_phase),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Slot length, taken from the spacing of the first packets after the first enable
  int slot_cycles;
  int emit_offset;

  // Run control
  string test_name;
  int unsigned seed;
  real period_ns;
  real clock_period;
  int cycle;
  int error_count;
  int watchdog_cycles;
  bit finished;
  logic [63:0] prng;

  // Clock
  initial begin
    period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", period_ns));
    clock_period = period_ns;
    clk = 1'b0;
    forever begin
      #(clock_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    cycle = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Failure report
  function automatic void fail(input string what);
    error_count++;
    if (error_count <= 40) begin
      $display("ERROR %0s cycle %0d (%.3f ns): %0s", test_name, cycle, $realtime, what);
    end
  endfunction

  function automatic void note(input string what);
    $display("%0s cycle %0d: %0s", test_name, cycle, what);
  endfunction

  // Random numbers
  function automatic int unsigned random_word();
    prng = prng ^ (prng << 13);
    prng = prng ^ (prng >> 7);
    prng = prng ^ (prng << 17);
    return prng[63:32];
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic bit chance(input int percent);
    return (random_word() % 100) < percent;
  endfunction

  function automatic logic [127:0] random_beat();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  function automatic logic [255:0] random_key();
    return {random_beat(), random_beat()};
  endfunction

  function automatic logic [511:0] random_line();
    return {random_beat(), random_beat(), random_beat(), random_beat()};
  endfunction

  // Crypto calls, each compiled once. The simulator otherwise copies the unrolled
  // cipher into every caller, which makes a C++ file of several hundred megabytes.
  function automatic gcm_key_t prepare_key(input logic [255:0] key);
    /*verilator no_inline_task*/
    return gcm_prepare(key);
  endfunction

  function automatic bit open_sealed(input gcm_key_t key, input logic [31:0] iv_fixed, input logic [895:0] packet,
                                     output logic [127:0] cmd, output logic [511:0] line);
    /*verilator no_inline_task*/
    return open_prepared(key, iv_fixed, packet, cmd, line);
  endfunction

  // Contents of a line never written
  function automatic logic [511:0] blank_line(input logic [31:0] addr);
    logic [511:0] line;
    for (int n = 0; n < 16; n++) begin
      line[32*n +: 32] = addr ^ (32'h9e3779b9 * (n + 1));
    end
    return line;
  endfunction

  // Bank group of a line, fixed so that one line always meets itself in one queue
  function automatic logic [1:0] bank_of(input logic [31:0] addr);
    return addr[1:0] ^ addr[5:4];
  endfunction

  // Shadow of the block's registers
  bit host_enabled;
  int enable_cycle;
  logic [15:0] host_key_valid;
  logic [255:0] key_value [16];
  gcm_key_t key_prep [16];
  logic [31:0] host_tx_iv;
  logic [31:0] host_rx_iv;
  logic [3:0] host_tx_slot;
  logic [15:0] tx_slot_allowed;
  logic [63:0] host_tx_seq;
  logic [63:0] host_rx_seq;
  logic [3:0] host_rx_slot;
  logic [4:0] host_irq_enable;
  logic [4:0] expected_irq;
  int expected_drop;
  int expected_replay;
  int expected_stray;
  int disable_cycle;

  // Host sender state
  logic [63:0] send_seq;
  logic [3:0] send_slot;
  logic [895:0] sent_packet [$];
  int commit_count;
  int next_id;

  // Requests by identifier
  bit req_live [256];
  bit req_write [256];
  logic [1:0] req_bank [256];
  logic [31:0] req_addr [256];
  logic [511:0] req_line [256];
  int req_order [256];
  int req_done_at [256];
  bit req_chosen [256];
  int req_tag [256];
  int live_count;
  int expected_commands [$];
  logic [511:0] host_mem [int unsigned];

  // Reorder entries seen on mc_cmd
  bit tag_busy [64];
  int tag_id [64];

  // Transmit statistics
  int tx_real_start [$];
  int rx_real_done [$];
  int tx_packets;
  int tx_replies;
  int tx_skipped_slots;
  int near_cutoff;
  bit seen_nonce [string];

  // Reset windows, in edges at which the domain must look reset
  int clk_reset_from;
  int clk_reset_to;
  int axi_reset_from;
  int axi_reset_to;
  int both_reset_from;
  int both_reset_to;
  int clk_assert_edge;
  int axi_assert_edge;
  bit monitor_on;

  // Link receive driver
  typedef struct packed {
    logic [127:0] data;
    logic last;
    logic real_request;
    logic [7:0] gap;
  } rx_beat_t;

  rx_beat_t rx_queue [$];
  rx_beat_t rx_current;
  int rx_gap_left;
  bit rx_gap_done;
  bit rx_stalls;
  bit rx_no_stall;
  int rx_stall_limit;
  int rx_ready_low;
  int rx_stall_cycles;

  initial begin
    link_rx_valid = 1'b0;
    link_rx_last = 1'b0;
    link_rx_data = '0;
    rx_gap_left = 0;
    rx_gap_done = 1'b0;
    rx_stalls = 1'b0;
    rx_no_stall = 1'b0;
    rx_stall_limit = 0;
    rx_ready_low = 0;
    rx_stall_cycles = 0;
  end

  always @(posedge clk) begin
    bit take_next;

    if (rst_n !== 1'b1 || test_mode !== 1'b0 || !monitor_on) begin
      rx_queue.delete();
      link_rx_valid <= 1'b0;
      link_rx_last <= 1'b0;
      rx_gap_left = 0;
      rx_gap_done = 1'b0;
      rx_ready_low = 0;
    end else begin
      take_next = !link_rx_valid;

      // Count a taken beat
      if (link_rx_valid && link_rx_ready === 1'b1) begin
        if (link_rx_last && rx_current.real_request) begin
          rx_real_done.push_back(cycle);
        end
        take_next = 1'b1;
      end

      // Check stalls against the allowed ones
      if (link_rx_valid && link_rx_ready !== 1'b1) begin
        rx_ready_low++;
        rx_stall_cycles++;
        if (rx_no_stall) begin
          fail("link_rx_ready low under a predicted header (receive, stall only after a header that was not predicted)");
        end
        if (rx_stall_limit > 0 && rx_ready_low == rx_stall_limit + 1) begin
          fail($sformatf("link_rx_ready low for more than %0d cycles (receive, at most one slot for a keystream)", rx_stall_limit));
        end
      end else begin
        rx_ready_low = 0;
      end

      // Present the next beat
      if (take_next) begin
        link_rx_valid <= 1'b0;
        link_rx_data <= rx_stalls ? random_beat() : '0;
        link_rx_last <= rx_stalls ? chance(50) : 1'b0;
        if (rx_queue.size() != 0) begin
          if (rx_gap_left > 0) begin
            rx_gap_left--;
          end else if (rx_queue[0].gap != 0 && !rx_gap_done) begin
            rx_gap_left = int'(rx_queue[0].gap) - 1;
            rx_gap_done = 1'b1;
          end else if (!(rx_stalls && chance(30))) begin
            rx_current = rx_queue.pop_front();
            rx_gap_done = 1'b0;
            link_rx_valid <= 1'b1;
            link_rx_data <= rx_current.data;
            link_rx_last <= rx_current.last;
          end
        end
      end
    end
  end

  // Link transmit monitor
  bit tx_stalls;
  bit tx_hold;
  bit tx_in_packet;
  bit tx_waiting;
  int tx_beat;
  int tx_start;
  int tx_last_start;
  int tx_last_end;
  int tx_cause_at;
  int tx_phase;
  bit tx_phase_known;
  logic [127:0] tx_held_data;
  logic tx_held_last;
  logic [895:0] tx_packet;

  initial begin
    link_tx_ready = 1'b1;
    tx_stalls = 1'b0;
    tx_hold = 1'b0;
    tx_in_packet = 1'b0;
    tx_waiting = 1'b0;
    tx_beat = 0;
    tx_start = 0;
    tx_last_start = -1;
    tx_last_end = -1;
    tx_cause_at = -1;
    tx_phase = 0;
    tx_phase_known = 1'b0;
    tx_packets = 0;
    tx_replies = 0;
    tx_skipped_slots = 0;
    near_cutoff = 0;
  end

  always @(posedge clk) begin
    if (tx_hold) begin
      link_tx_ready <= 1'b0;
    end else if (tx_stalls) begin
      link_tx_ready <= chance(65);
    end else begin
      link_tx_ready <= 1'b1;
    end

    if (rst_n !== 1'b1 || !monitor_on) begin
      tx_in_packet = 1'b0;
      tx_waiting = 1'b0;
      tx_beat = 0;
      tx_phase_known = 1'b0;
      tx_last_start = -1;
      tx_last_end = -1;
    end else begin
      if (link_tx_valid !== 1'b0 && link_tx_valid !== 1'b1) begin
        fail("link_tx_valid is unknown");
      end
      if (tx_in_packet && link_tx_valid !== 1'b1) begin
        fail($sformatf("link_tx_valid fell after beat %0d of a packet (transmit, seven beats in consecutive cycles)", tx_beat));
        tx_in_packet = 1'b0;
        tx_waiting = 1'b0;
        tx_beat = 0;
      end
      if (tx_waiting && link_tx_valid === 1'b1 && (link_tx_data !== tx_held_data || link_tx_last !== tx_held_last)) begin
        fail("link_tx_data changed while waiting for link_tx_ready (conventions, no change before the transfer)");
      end
      tx_waiting = 1'b0;
      if (link_tx_valid === 1'b1) begin
        if (!tx_in_packet) begin
          tx_in_packet = 1'b1;
          tx_beat = 0;
          tx_start = cycle;
          tx_packet_started();
        end
        if (link_tx_ready) begin
          tx_packet[128*tx_beat +: 128] = link_tx_data;
          if (link_tx_last !== (tx_beat == 6)) begin
            fail($sformatf("link_tx_last is %b on beat %0d (packet format, last on the seventh beat)", link_tx_last, tx_beat));
          end
          tx_beat++;
          if (tx_beat == 7) begin
            tx_in_packet = 1'b0;
            tx_beat = 0;
            tx_last_end = cycle;
            check_tx_packet(tx_start, tx_packet);
          end
        end else begin
          tx_waiting = 1'b1;
          tx_held_data = link_tx_data;
          tx_held_last = link_tx_last;
        end
      end
    end
  end

  // Take the slot length from the first two packets after the first enable
  function automatic void measure_slot();
    int spacing;

    if (tx_last_start >= 0) begin
      spacing = tx_start - tx_last_start;
      if (spacing == 64 || spacing == 96 || spacing == 192) begin
        slot_cycles = spacing;
        emit_offset = spacing - 24;
        tx_phase = tx_start % spacing;
        tx_phase_known = 1'b1;
      end else begin
        fail($sformatf("the first two packets after the enable started %0d cycles apart, expected 64, 96 or 192 (transmit, one packet a slot)",
                       spacing));
      end
    end
    tx_last_start = tx_start;
  endfunction

  // Check the start of a packet against the slot grid and the previous packet
  function automatic void tx_packet_started();
    int spacing;
    int previous_boundary;

    if (slot_cycles == 0) begin
      measure_slot();
      return;
    end
    if (!tx_phase_known) begin
      tx_phase = tx_start % slot_cycles;
      tx_phase_known = 1'b1;
    end else if (tx_start % slot_cycles != tx_phase) begin
      fail($sformatf("packet started %0d cycles off the slot grid (transmit, beat 0 at cycle S-24 of its slot)",
                     (tx_start - tx_phase) % slot_cycles));
    end

    // A slot may stay empty only while disabled, after a keystream discard or after a late previous packet
    if (tx_last_start >= 0) begin
      spacing = tx_start - tx_last_start;
      previous_boundary = tx_last_start - emit_offset - 1;
      if (spacing > slot_cycles) begin
        tx_skipped_slots += spacing / slot_cycles - 1;
        if (tx_cause_at < previous_boundary - 2 && tx_last_end < previous_boundary + slot_cycles - 3
            && enabled_within(previous_boundary + slot_cycles, tx_start - emit_offset - 1 - slot_cycles)) begin
          fail($sformatf("packet started %0d cycles after the previous one with nothing to delay it, expected exactly one slot of %0d (transmit)",
                         spacing, slot_cycles));
        end
      end
    end
    tx_last_start = tx_start;
  endfunction

  // Open and check one transmitted packet
  function automatic void check_tx_packet(input int start, input logic [895:0] packet);
    logic [63:0] seq;
    logic [3:0] slot;
    logic [127:0] cmd;
    logic [511:0] line;
    logic [7:0] opcode;
    int id;
    int boundary;
    int best;
    string nonce;
    bit tag_ok;

    tx_packets++;
    seq = header_seq(packet[127:0]);
    slot = header_slot(packet[127:0]);
    boundary = start - emit_offset - 1;

    if (header_version(packet[127:0]) != 4'd1 || packet[127:72] != '0) begin
      fail($sformatf("transmitted header %h has a bad version or nonzero bytes 9-15 (packet format)", packet[127:0]));
    end
    if (!enabled_at(boundary)) begin
      fail($sformatf("packet sent at boundary %0d, with CTRL.ENABLE written 0 at %0d and 1 at %0d (transmit, the boundary %0d cycles after the write's accept is the first to see it)",
                     boundary, disable_cycle, enable_cycle, ENABLE_LEAD));
    end
    if (!host_key_valid[slot]) begin
      fail($sformatf("packet sent under key slot %0d, which holds no valid key (transmit)", slot));
      return;
    end
    if (!tx_slot_allowed[slot]) begin
      fail($sformatf("packet sent under key slot %0d, TX_KEY_SLOT is %0d (transmit)", slot, host_tx_slot));
    end
    if (slot == host_tx_slot) begin
      tx_slot_allowed = 16'h0001 << slot;
    end
    if (seq != host_tx_seq) begin
      fail($sformatf("transmit sequence number %0d, expected %0d (transmit, TX_SEQ advances by one a packet)", seq, host_tx_seq));
    end
    host_tx_seq = seq + 64'd1;
    if (seq == 64'hffff_ffff_ffff_ffff) begin
      fail("packet sent with sequence number 2^64-1 (transmit stops there)");
    end

    nonce = $sformatf("%h_%h_%h", key_value[slot], host_tx_iv, seq);
    if (seen_nonce.exists(nonce)) begin
      fail($sformatf("key slot %0d and sequence number %0d sent twice under one key and IV", slot, seq));
    end
    seen_nonce[nonce] = 1'b1;

    tag_ok = open_sealed(key_prep[slot], host_tx_iv, packet, cmd, line);
    if (!tag_ok) begin
      fail($sformatf("transmitted packet %0d in slot %0d does not open with TX_IV %h (sealing)", seq, slot, host_tx_iv));
      return;
    end

    // Choose the expected reply
    best = -1;
    for (int n = 0; n < 256; n++) begin
      if (req_live[n] && !req_chosen[n] && req_done_at[n] >= 0 && req_done_at[n] - (boundary - ELIGIBLE_LEAD) >= -3
          && req_done_at[n] - (boundary - ELIGIBLE_LEAD) <= 3) begin
        near_cutoff++;
      end
      if (req_live[n] && !req_chosen[n] && req_done_at[n] >= 0 && req_done_at[n] <= boundary - ELIGIBLE_LEAD) begin
        if (best < 0 || req_order[n] < req_order[best]) begin
          best = n;
        end
      end
    end

    opcode = cmd_opcode(cmd);
    if (opcode == OP_DUMMY) begin
      if (cmd != '0 || line != '0) begin
        fail($sformatf("dummy %0d is not all zero (packet format)", seq));
      end
      if (best >= 0) begin
        fail($sformatf("dummy sent at boundary %0d while request %0d (complete at %0d) was eligible (reply order)",
                       boundary, best, req_done_at[best]));
      end
      return;
    end

    if (opcode != OP_READ_REPLY && opcode != OP_WRITE_ACK) begin
      fail($sformatf("transmitted opcode %0d (packet format, the block sends 0, 3 and 4)", opcode));
      return;
    end
    id = cmd_id(cmd);
    if (!req_live[id]) begin
      fail($sformatf("reply for request %0d, which has no outstanding request (one reply a request)", id));
      return;
    end
    if (req_chosen[id]) begin
      fail($sformatf("second reply for request %0d (one reply a request)", id));
    end
    if ((opcode == OP_WRITE_ACK) != req_write[id]) begin
      fail($sformatf("reply opcode %0d for request %0d, which is a %s", opcode, id, req_write[id] ? "write" : "read"));
    end
    if (cmd_bank(cmd) != req_bank[id] || cmd_addr(cmd) != req_addr[id] || cmd_status(cmd) != 8'd0
        || cmd[23:18] != '0 || cmd[127:64] != '0) begin
      fail($sformatf("reply for request %0d has command %h, expected bank %0d address %h (packet format)",
                     id, cmd, req_bank[id], req_addr[id]));
    end
    if (req_write[id] && line != '0) begin
      fail($sformatf("write acknowledge for request %0d carries a nonzero line", id));
    end
    if (!req_write[id] && line != req_line[id]) begin
      fail($sformatf("read reply for request %0d address %h has line %h, expected %h", id, req_addr[id], line, req_line[id]));
    end
    if (req_done_at[id] < 0) begin
      fail($sformatf("reply for request %0d sent before the request completed (reply order)", id));
    end else if (best != id) begin
      if (best < 0) begin
        fail($sformatf("request %0d complete at %0d chosen at boundary %0d, after the cut-off at %0d (reply order)",
                       id, req_done_at[id], boundary, boundary - ELIGIBLE_LEAD));
      end else begin
        fail($sformatf("request %0d (order %0d, complete at %0d) chosen at boundary %0d, expected %0d (order %0d, complete at %0d) (reply order)",
                       id, req_order[id], req_done_at[id], boundary, best, req_order[best], req_done_at[best]));
      end
    end

    req_chosen[id] = 1'b1;
    req_live[id] = 1'b0;
    live_count--;
    if (req_tag[id] >= 0) begin
      tag_busy[req_tag[id]] = 1'b0;
    end
    tx_replies++;
    tx_real_start.push_back(start);
  endfunction

  // DRAM controller model
  typedef struct packed {
    logic [5:0] tag;
    logic write;
    logic [31:0] addr;
    int ready_at;
  } dram_cmd_t;

  typedef struct packed {
    logic [5:0] tag;
    logic stray;
    logic [511:0] line;
    int start_at;
  } dram_resp_t;

  dram_cmd_t dram_pending [$];
  int dram_write_order [$];
  logic [511:0] dram_write_line [64];
  bit dram_write_full [64];
  int dram_write_beat;
  dram_resp_t dram_resp_queue [$];
  dram_resp_t dram_current;
  bit dram_current_busy;
  int dram_current_beat;
  logic [511:0] dram_mem [int unsigned];
  int dram_min_latency;
  int dram_max_latency;
  int dram_slowest_reads;
  bit dram_hold_reads;
  bit dram_hold_wdata;
  bit dram_cmd_stalls;
  bit dram_cmd_hold;
  bit dram_wdata_stalls;
  bit dram_rdata_gaps;
  int dram_read_target [64];
  int dram_wdata_release;
  logic [63:0] cmd_held_data;
  bit cmd_waiting;
  logic [127:0] wdata_held;
  logic wdata_held_last;
  bit wdata_waiting;
  int write_commands;

  initial begin
    write_commands = 0;
    mc_cmd_ready = 1'b0;
    mc_wdata_ready = 1'b0;
    mc_rdata_valid = 1'b0;
    mc_rdata_last = 1'b0;
    mc_rdata = '0;
    mc_rdata_tag = '0;
    dram_write_beat = 0;
    dram_current_busy = 1'b0;
    dram_current_beat = 0;
    dram_min_latency = 4;
    dram_max_latency = 40;
    dram_slowest_reads = 0;
    dram_hold_reads = 1'b0;
    dram_hold_wdata = 1'b0;
    dram_cmd_stalls = 1'b0;
    dram_cmd_hold = 1'b0;
    dram_wdata_stalls = 1'b0;
    dram_rdata_gaps = 1'b0;
    dram_wdata_release = -1;
    cmd_waiting = 1'b0;
    wdata_waiting = 1'b0;
    for (int n = 0; n < 64; n++) begin
      dram_read_target[n] = -1;
      dram_write_full[n] = 1'b0;
      tag_busy[n] = 1'b0;
      tag_id[n] = -1;
    end
  end

  function automatic logic [511:0] dram_read(input logic [31:0] addr);
    if (dram_mem.exists(addr)) begin
      return dram_mem[addr];
    end
    return blank_line(addr);
  endfunction

  always @(posedge clk) begin
    if (rst_n !== 1'b1 || test_mode !== 1'b0 || !monitor_on) begin
      dram_pending.delete();
      dram_write_order.delete();
      dram_resp_queue.delete();
      dram_current_busy = 1'b0;
      dram_current_beat = 0;
      dram_write_beat = 0;
      cmd_waiting = 1'b0;
      wdata_waiting = 1'b0;
      if (rst_n !== 1'b1) begin
        write_commands = 0;
      end
      for (int n = 0; n < 64; n++) begin
        dram_write_full[n] = 1'b0;
        dram_read_target[n] = -1;
      end
      mc_cmd_ready <= 1'b0;
      mc_wdata_ready <= 1'b0;
      mc_rdata_valid <= 1'b0;
      mc_rdata_last <= 1'b0;
    end else begin
      dram_take_command();
      dram_take_wdata();
      dram_execute();
      dram_send_rdata();

      mc_cmd_ready <= !dram_cmd_hold && (dram_cmd_stalls ? chance(60) : 1'b1);
      if (dram_hold_wdata || (dram_wdata_release >= 0 && cycle < dram_wdata_release)) begin
        mc_wdata_ready <= 1'b0;
      end else begin
        mc_wdata_ready <= dram_wdata_stalls ? chance(60) : 1'b1;
      end
    end
  end

  // Take one command from mc_cmd
  function automatic void dram_take_command();
    dram_cmd_t command;
    int id;
    int found;

    if (mc_cmd_valid !== 1'b0 && mc_cmd_valid !== 1'b1) begin
      fail("mc_cmd_valid is unknown");
    end
    if (cmd_waiting && (mc_cmd_valid !== 1'b1 || mc_cmd_data !== cmd_held_data)) begin
      fail("mc_cmd withdrawn or changed before its transfer (conventions)");
    end
    cmd_waiting = mc_cmd_valid === 1'b1 && !mc_cmd_ready;
    cmd_held_data = mc_cmd_data;
    if (!(mc_cmd_valid === 1'b1 && mc_cmd_ready)) begin
      return;
    end

    command.addr = mc_cmd_data[31:0];
    command.write = mc_cmd_data[34];
    command.tag = mc_cmd_data[40:35];
    if (mc_cmd_data[63:41] != '0) begin
      fail($sformatf("mc_cmd_data %h has nonzero bits 63:41 (memory interface)", mc_cmd_data));
    end

    found = -1;
    for (int n = 0; n < expected_commands.size(); n++) begin
      if (req_bank[expected_commands[n]] == mc_cmd_data[33:32]) begin
        found = n;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("unexpected command %h on mc_cmd: no passed request waits in bank group %0d", mc_cmd_data, mc_cmd_data[33:32]));
      return;
    end
    id = expected_commands[found];
    expected_commands.delete(found);
    if (command.addr != req_addr[id] || command.write != req_write[id]) begin
      fail($sformatf("mc_cmd %h, expected request %0d: %s of %h in bank group %0d (memory interface, commit order in a bank group)",
                     mc_cmd_data, id, req_write[id] ? "write" : "read", req_addr[id], req_bank[id]));
    end
    if (tag_busy[command.tag]) begin
      fail($sformatf("tag %0d on mc_cmd is still held by request %0d (reorder entries)", command.tag, tag_id[command.tag]));
    end
    tag_busy[command.tag] = 1'b1;
    tag_id[command.tag] = id;
    req_tag[id] = command.tag;
    if (command.write) begin
      write_commands++;
    end

    command.ready_at = cycle + random_range(dram_min_latency, dram_max_latency);
    // The next dram_slowest_reads reads take the maximum latency
    if (!command.write && dram_slowest_reads > 0) begin
      command.ready_at = cycle + dram_max_latency;
      dram_slowest_reads--;
    end
    dram_pending.push_back(command);
    if (command.write) begin
      dram_write_order.push_back(command.tag);
    end
  endfunction

  // Take one write data beat
  function automatic void dram_take_wdata();
    int tag;
    int id;

    if (mc_wdata_valid !== 1'b0 && mc_wdata_valid !== 1'b1) begin
      fail("mc_wdata_valid is unknown");
    end
    if (wdata_waiting && (mc_wdata_valid !== 1'b1 || mc_wdata !== wdata_held || mc_wdata_last !== wdata_held_last)) begin
      fail("mc_wdata withdrawn or changed before its transfer (conventions)");
    end
    wdata_waiting = mc_wdata_valid === 1'b1 && !mc_wdata_ready;
    wdata_held = mc_wdata;
    wdata_held_last = mc_wdata_last;
    if (!(mc_wdata_valid === 1'b1 && mc_wdata_ready)) begin
      return;
    end

    if (dram_write_order.size() == 0) begin
      fail("write data on mc_wdata with no write command transferred (memory interface, data never before its command)");
      return;
    end
    tag = dram_write_order[0];
    dram_write_line[tag][128*dram_write_beat +: 128] = mc_wdata;
    if (mc_wdata_last !== (dram_write_beat == 3)) begin
      fail($sformatf("mc_wdata_last is %b on beat %0d of a line (memory interface)", mc_wdata_last, dram_write_beat));
    end
    dram_write_beat++;
    if (dram_write_beat == 4) begin
      dram_write_beat = 0;
      void'(dram_write_order.pop_front());
      dram_write_full[tag] = 1'b1;
      id = tag_id[tag];
      if (id >= 0 && req_live[id]) begin
        if (dram_write_line[tag] != req_line[id]) begin
          fail($sformatf("write data for request %0d address %h is %h, expected %h (write data in write-command order)",
                         id, req_addr[id], dram_write_line[tag], req_line[id]));
        end
        req_done_at[id] = cycle;
      end
    end
  endfunction

  // Execute one command, never passing an older one to the same line
  function automatic void dram_execute();
    int choices [$];
    int pick;
    bit blocked;
    dram_cmd_t command;
    dram_resp_t response;

    for (int n = 0; n < dram_pending.size(); n++) begin
      command = dram_pending[n];
      blocked = 1'b0;
      for (int m = 0; m < n; m++) begin
        if (dram_pending[m].addr == command.addr) begin
          blocked = 1'b1;
        end
      end
      if (blocked || command.ready_at > cycle) begin
        continue;
      end
      if (command.write && !dram_write_full[command.tag]) begin
        continue;
      end
      if (!command.write && dram_hold_reads && dram_read_target[command.tag] < 0) begin
        continue;
      end
      choices.push_back(n);
    end
    if (choices.size() == 0) begin
      return;
    end

    pick = choices[random_range(0, choices.size() - 1)];
    command = dram_pending[pick];
    dram_pending.delete(pick);
    if (command.write) begin
      dram_mem[command.addr] = dram_write_line[command.tag];
      dram_write_full[command.tag] = 1'b0;
    end else begin
      response.tag = command.tag;
      response.stray = 1'b0;
      response.line = dram_read(command.addr);
      response.start_at = cycle + random_range(0, 3);
      if (dram_read_target[command.tag] >= 0) begin
        response.start_at = dram_read_target[command.tag] - 4;
        dram_read_target[command.tag] = -1;
      end
      dram_resp_queue.push_back(response);
    end
  endfunction

  // Drive read data, four beats a line
  function automatic void dram_send_rdata();
    int id;
    int pick;

    if (mc_rdata_valid && mc_rdata_ready === 1'b1) begin
      dram_current_beat++;
      if (dram_current_beat == 4) begin
        dram_current_busy = 1'b0;
        id = tag_id[dram_current.tag];
        if (!dram_current.stray && id >= 0 && req_live[id] && !req_write[id]) begin
          req_done_at[id] = cycle;
        end
      end
    end else if (mc_rdata_valid) begin
      return;
    end

    mc_rdata_valid <= 1'b0;
    mc_rdata_last <= 1'b0;
    mc_rdata <= dram_rdata_gaps ? random_beat() : '0;
    if (!dram_current_busy) begin
      pick = -1;
      for (int n = 0; n < dram_resp_queue.size(); n++) begin
        if (dram_resp_queue[n].start_at <= cycle && (pick < 0 || chance(50))) begin
          pick = n;
        end
      end
      if (pick < 0) begin
        return;
      end
      dram_current = dram_resp_queue[pick];
      dram_resp_queue.delete(pick);
      dram_current_busy = 1'b1;
      dram_current_beat = 0;
    end
    if (dram_rdata_gaps && chance(30)) begin
      return;
    end
    mc_rdata_valid <= 1'b1;
    mc_rdata <= dram_current.line[128*dram_current_beat +: 128];
    mc_rdata_tag <= dram_current.tag;
    mc_rdata_last <= dram_current_beat == 3;
  endfunction

  // Send a read-data line for an entry that is not waiting for one
  task automatic inject_stray(input logic [5:0] tag);
    dram_resp_t response;

    response.tag = tag;
    response.stray = 1'b1;
    response.line = random_line();
    response.start_at = cycle;
    dram_resp_queue.push_back(response);
    expected_stray++;
    expected_irq[IRQ_STRAY] = 1'b1;
  endtask

  // AXI4-Lite master, acting just after each axi_clk edge
  logic snap_awready;
  logic snap_wready;
  logic snap_bvalid;
  logic [1:0] snap_bresp;
  logic snap_arready;
  logic snap_rvalid;
  logic [1:0] snap_rresp;
  logic [31:0] snap_rdata;
  int snap_cycle;
  bit axi_busy;
  bit snap_axi_busy;
  bit axi_stalls;
  bit axi_hold_w;
  int axi_aw_edge;
  int axi_write_accepted;
  int axi_response_seen;

  initial begin
    s_axil_awaddr = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_araddr = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    axi_busy = 1'b0;
    axi_stalls = 1'b0;
    axi_hold_w = 1'b0;
    axi_aw_edge = -1;
    snap_cycle = 0;
  end

  always @(posedge clk) begin
    snap_awready <= s_axil_awready;
    snap_wready <= s_axil_wready;
    snap_bvalid <= s_axil_bvalid;
    snap_bresp <= s_axil_bresp;
    snap_arready <= s_axil_arready;
    snap_rvalid <= s_axil_rvalid;
    snap_rresp <= s_axil_rresp;
    snap_rdata <= s_axil_rdata;
    snap_axi_busy <= axi_busy;
    snap_cycle <= cycle;
  end

  // Wait for the moment just after the next axi_clk edge
  task automatic axi_edge();
    do begin
      @(negedge clk);
    end while (axi_clk_phase !== 1'b1 && test_mode === 1'b0);
  endtask

  // One AXI4-Lite write; done is 0 when an axi_clk domain reset abandoned it
  task automatic axi_do_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                              output logic [1:0] resp, output bit done);
    bit aw_done;
    bit w_done;
    int waited;
    int accepted;
    int first_accept;
    bit held;
    logic [1:0] held_resp;

    axi_busy = 1'b1;
    done = 1'b0;
    resp = 2'bxx;
    axi_edge();
    if (axi_stalls) begin
      repeat (random_range(0, 2)) axi_edge();
    end
    s_axil_awaddr = addr;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = strb;
    s_axil_wvalid = !axi_hold_w;
    s_axil_bready = !axi_stalls;
    aw_done = 1'b0;
    w_done = 1'b0;
    waited = 0;
    accepted = -1;
    first_accept = -1;
    held = 1'b0;

    while (1) begin
      axi_edge();
      waited++;
      if (axi_rst_n !== 1'b1) begin
        break;
      end
      if (s_axil_awvalid && snap_awready === 1'b1) begin
        aw_done = 1'b1;
        s_axil_awvalid = 1'b0;
        axi_aw_edge = snap_cycle;
        if (first_accept < 0) begin
          first_accept = snap_cycle;
        end
      end
      if (s_axil_wvalid && snap_wready === 1'b1) begin
        w_done = 1'b1;
        s_axil_wvalid = 1'b0;
        if (first_accept < 0) begin
          first_accept = snap_cycle;
        end
      end
      if (aw_done && w_done && accepted < 0) begin
        accepted = snap_cycle;
        axi_write_accepted = snap_cycle;
        check_axi_accept(first_accept, "write");
      end
      if (!w_done && !s_axil_wvalid && !axi_hold_w) begin
        s_axil_wvalid = 1'b1;
      end
      if (accepted >= 0 && s_axil_bready && snap_bvalid === 1'b1 && snap_cycle > accepted) begin
        resp = snap_bresp;
        done = 1'b1;
        check_axi_response(accepted, snap_cycle, snap_bresp, "write");
        break;
      end
      if (snap_bvalid === 1'b1 && accepted < 0) begin
        fail($sformatf("write response before the write to %h was accepted", addr));
      end
      if (held && (snap_bvalid !== 1'b1 || snap_bresp !== held_resp)) begin
        fail("s_axil_bvalid or s_axil_bresp changed before the response was taken (conventions)");
      end
      held = snap_bvalid === 1'b1 && !s_axil_bready;
      held_resp = snap_bresp;
      s_axil_bready = !axi_stalls || chance(60);
      if (waited > 300) begin
        fail($sformatf("AXI4-Lite write to %h never completed", addr));
        break;
      end
    end

    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    axi_busy = 1'b0;
    if (delays_transmit(addr)) begin
      tx_cause_at = cycle;
    end
  endtask

  // Writes that discard the transmit keystream, so that a slot may stay empty
  function automatic bit delays_transmit(input logic [11:0] addr);
    return addr == REG_KEY_CMD || (addr >= REG_TX_IV && addr <= REG_RX_SLOT && addr != REG_KEY_VALID);
  endfunction

  task automatic axi_do_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp, output bit done);
    int waited;
    int accepted;
    bit held;
    logic [1:0] held_resp;
    logic [31:0] held_data;

    axi_busy = 1'b1;
    done = 1'b0;
    resp = 2'bxx;
    data = 'x;
    axi_edge();
    if (axi_stalls) begin
      repeat (random_range(0, 2)) axi_edge();
    end
    s_axil_araddr = addr;
    s_axil_arvalid = 1'b1;
    s_axil_rready = !axi_stalls;
    waited = 0;
    accepted = -1;
    held = 1'b0;

    while (1) begin
      axi_edge();
      waited++;
      if (axi_rst_n !== 1'b1) begin
        break;
      end
      if (s_axil_arvalid && snap_arready === 1'b1) begin
        s_axil_arvalid = 1'b0;
        accepted = snap_cycle;
        check_axi_accept(snap_cycle, "read");
      end
      if (accepted >= 0 && s_axil_rready && snap_rvalid === 1'b1 && snap_cycle > accepted) begin
        data = snap_rdata;
        resp = snap_rresp;
        done = 1'b1;
        check_axi_response(accepted, snap_cycle, snap_rresp, "read");
        break;
      end
      if (snap_rvalid === 1'b1 && accepted < 0) begin
        fail($sformatf("read response before the read of %h was accepted", addr));
      end
      if (held && (snap_rvalid !== 1'b1 || snap_rresp !== held_resp || snap_rdata !== held_data)) begin
        fail("s_axil_rvalid, s_axil_rresp or s_axil_rdata changed before the response was taken (conventions)");
      end
      held = snap_rvalid === 1'b1 && !s_axil_rready;
      held_resp = snap_rresp;
      held_data = snap_rdata;
      s_axil_rready = !axi_stalls || chance(60);
      if (waited > 300) begin
        fail($sformatf("AXI4-Lite read of %h never completed", addr));
        break;
      end
    end

    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    axi_busy = 1'b0;
  endtask

  // A write whose halves come apart, with a read beside it. The first half is the address or the data,
  // the second half follows second_delay axi_clk edges later (0 offers both at once), and the read address
  // follows the first half after read_delay edges (0 offers it with the first half).
  task automatic axi_do_pair(input logic [11:0] write_addr, input logic [31:0] write_data, input bit address_first,
                             input int second_delay, input int read_delay, input logic [11:0] read_addr,
                             output logic [1:0] write_resp, output logic [1:0] read_resp, output logic [31:0] read_data,
                             output bit done);
    int waited;
    int write_accepted;
    int read_accepted;
    bit aw_done;
    bit w_done;
    bit b_done;
    bit r_done;
    bit read_offered;

    axi_busy = 1'b1;
    done = 1'b0;
    axi_edge();
    s_axil_wdata = write_data;
    s_axil_wstrb = 4'hf;
    s_axil_wvalid = !address_first || second_delay == 0;
    s_axil_awaddr = write_addr;
    s_axil_awvalid = address_first || second_delay == 0;
    s_axil_araddr = read_addr;
    s_axil_arvalid = read_delay == 0;
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
    read_offered = read_delay == 0;
    write_accepted = -1;
    read_accepted = -1;
    aw_done = 1'b0;
    w_done = 1'b0;
    b_done = 1'b0;
    r_done = 1'b0;
    waited = 0;

    while (!(b_done && r_done) && waited < 300 && axi_rst_n === 1'b1) begin
      axi_edge();
      waited++;
      if (s_axil_awvalid && snap_awready === 1'b1) begin
        aw_done = 1'b1;
        s_axil_awvalid = 1'b0;
      end
      if (s_axil_wvalid && snap_wready === 1'b1) begin
        w_done = 1'b1;
        s_axil_wvalid = 1'b0;
      end
      if (s_axil_arvalid && snap_arready === 1'b1) begin
        s_axil_arvalid = 1'b0;
        read_accepted = snap_cycle;
      end
      if (aw_done && w_done && write_accepted < 0) begin
        write_accepted = snap_cycle;
      end
      if (write_accepted >= 0 && snap_cycle > write_accepted && snap_bvalid === 1'b1 && !b_done) begin
        b_done = 1'b1;
        write_resp = snap_bresp;
        s_axil_bready = 1'b0;
      end
      if (read_accepted >= 0 && snap_cycle > read_accepted && snap_rvalid === 1'b1 && !r_done) begin
        r_done = 1'b1;
        read_resp = snap_rresp;
        read_data = snap_rdata;
        s_axil_rready = 1'b0;
      end

      // Offer the second half and the read address when their turn comes
      if (!(address_first ? w_done : aw_done) && !(address_first ? s_axil_wvalid : s_axil_awvalid)) begin
        if (second_delay <= 1) begin
          s_axil_wvalid = s_axil_wvalid || address_first;
          s_axil_awvalid = s_axil_awvalid || !address_first;
        end else begin
          second_delay--;
        end
      end
      if (!read_offered) begin
        if (read_delay <= 1) begin
          s_axil_arvalid = 1'b1;
          read_offered = 1'b1;
        end else begin
          read_delay--;
        end
      end
    end
    if (!(b_done && r_done)) begin
      fail($sformatf("write of %h with a read of %h beside it did not complete (write %b, read %b)", write_addr, read_addr,
                     b_done, r_done));
    end
    done = b_done && r_done;

    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    axi_busy = 1'b0;
  endtask

  // One process runs every AXI4-Lite access and its checks. Callers hand it their request and
  // wait, so that the access code is built once rather than at each of several hundred call sites.
  bit axi_request;
  bit axi_request_done;
  bit axi_request_write;
  bit axi_request_pair;
  logic [11:0] axi_pair_read_addr;
  bit axi_pair_address_first;
  int axi_pair_second_delay;
  int axi_pair_read_delay;
  logic [1:0] axi_pair_read_resp;
  logic [31:0] axi_pair_read_data;
  logic [11:0] axi_request_addr;
  logic [31:0] axi_request_data;
  logic [3:0] axi_request_strb;
  logic [1:0] axi_request_resp;
  bit axi_request_complete;
  int axi_expect_resp;
  logic [31:0] axi_expect_value;
  logic [31:0] axi_expect_mask;
  string axi_expect_name;

  initial begin
    axi_request = 1'b0;
    axi_request_done = 1'b0;
    forever begin
      wait (axi_request);
      axi_request = 1'b0;
      if (axi_request_pair) begin
        axi_do_pair(axi_request_addr, axi_request_data, axi_pair_address_first, axi_pair_second_delay, axi_pair_read_delay,
                    axi_pair_read_addr, axi_request_resp, axi_pair_read_resp, axi_pair_read_data, axi_request_complete);
        if (axi_request_complete && (axi_request_resp !== RESP_OKAY || axi_pair_read_resp !== RESP_OKAY)) begin
          fail($sformatf("write to %h answered %b beside a read of %h answered %b, expected OKAY for both",
                         axi_request_addr, axi_request_resp, axi_pair_read_addr, axi_pair_read_resp));
        end
      end else if (axi_request_write) begin
        axi_do_write(axi_request_addr, axi_request_data, axi_request_strb, axi_request_resp, axi_request_complete);
        if (axi_request_complete && axi_expect_resp >= 0 && axi_request_resp !== 2'(axi_expect_resp)) begin
          fail($sformatf("write of %h to %h with strobes %h answered %b, expected %b (registers)", axi_request_data,
                         axi_request_addr, axi_request_strb, axi_request_resp, 2'(axi_expect_resp)));
        end
      end else begin
        axi_do_read(axi_request_addr, axi_request_data, axi_request_resp, axi_request_complete);
        if (axi_request_complete && axi_expect_resp >= 0 && axi_request_resp !== 2'(axi_expect_resp)) begin
          fail($sformatf("read of %h answered %b, expected %b (registers)", axi_request_addr, axi_request_resp,
                         2'(axi_expect_resp)));
        end
        if (axi_request_complete && (axi_request_data & axi_expect_mask) !== (axi_expect_value & axi_expect_mask)) begin
          fail($sformatf("%0s reads %h, expected %h under mask %h (registers)", axi_expect_name, axi_request_data,
                         axi_expect_value, axi_expect_mask));
        end
      end
      axi_request_done = 1'b1;
    end
  end

  task automatic axi_call(input bit write, input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                          input int expect_resp, input logic [31:0] expect_value, input logic [31:0] mask,
                          input string name, output logic [31:0] data_out, output logic [1:0] resp, output bit done);
    wait (!axi_request && !axi_request_done);
    axi_request_write = write;
    axi_request_pair = 1'b0;
    axi_request_addr = addr;
    axi_request_data = data;
    axi_request_strb = strb;
    axi_expect_resp = expect_resp;
    axi_expect_value = expect_value;
    axi_expect_mask = mask;
    axi_expect_name = name;
    axi_request = 1'b1;
    wait (axi_request_done);
    data_out = axi_request_data;
    resp = axi_request_resp;
    done = axi_request_complete;
    axi_request_done = 1'b0;
  endtask

  // Write one register and read one beside it, with the write's halves apart
  task automatic write_and_read(input logic [11:0] write_addr, input logic [31:0] write_data, input bit address_first,
                                input int second_delay, input int read_delay, input logic [11:0] read_addr,
                                output logic [31:0] read_data);
    wait (!axi_request && !axi_request_done);
    axi_request_pair = 1'b1;
    axi_request_addr = write_addr;
    axi_request_data = write_data;
    axi_pair_address_first = address_first;
    axi_pair_second_delay = second_delay;
    axi_pair_read_delay = read_delay;
    axi_pair_read_addr = read_addr;
    axi_request = 1'b1;
    wait (axi_request_done);
    read_data = axi_pair_read_data;
    axi_request_done = 1'b0;
  endtask

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output logic [1:0] resp, output bit done);
    logic [31:0] unused;

    axi_call(1'b1, addr, data, strb, -1, '0, '0, "", unused, resp, done);
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp, output bit done);
    axi_call(1'b0, addr, '0, 4'h0, -1, '0, '0, "", data, resp, done);
  endtask

  // No transaction is accepted while the clk domain is in reset
  function automatic void check_axi_accept(input int edge_cycle, input string kind);
    if (edge_cycle > clk_reset_from && edge_cycle <= clk_reset_to) begin
      fail($sformatf("AXI4-Lite %s accepted at cycle %0d, inside the clk domain reset %0d to %0d (resets)",
                     kind, edge_cycle, clk_reset_from, clk_reset_to));
    end
  endfunction

  // A response that first appears well inside a clk domain reset must be SLVERR
  function automatic void check_axi_response(input int accepted, input int edge_cycle, input logic [1:0] resp,
                                             input string kind);
    if (resp !== RESP_OKAY && resp !== RESP_SLVERR) begin
      fail($sformatf("AXI4-Lite %s response %b", kind, resp));
    end
    axi_response_seen = edge_cycle;
    if (clk_assert_edge >= 0 && accepted >= clk_assert_edge + 3 && accepted <= clk_reset_to && resp !== RESP_SLVERR) begin
      fail($sformatf("AXI4-Lite %s accepted at cycle %0d during the clk domain reset from %0d answered %b, expected SLVERR (resets)",
                     kind, accepted, clk_assert_edge, resp));
    end
  endfunction

  // Register access helpers
  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    logic [1:0] resp;
    bit done;

    axi_call(1'b1, addr, data, 4'hf, int'(RESP_OKAY), '0, '0, "", unused, resp, done);
  endtask

  task automatic write_reg_resp(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                                input logic [1:0] expected);
    logic [31:0] unused;
    logic [1:0] resp;
    bit done;

    axi_call(1'b1, addr, data, strb, int'(expected), '0, '0, "", unused, resp, done);
  endtask

  task automatic read_reg(input logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    bit done;

    axi_call(1'b0, addr, '0, 4'h0, int'(RESP_OKAY), '0, '0, "", data, resp, done);
  endtask

  task automatic check_reg(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                           input string name);
    logic [31:0] data;
    logic [1:0] resp;
    bit done;

    axi_call(1'b0, addr, '0, 4'h0, int'(RESP_OKAY), expected, mask, name, data, resp, done);
  endtask

  // Protected writes clear every key
  task automatic write_protected(input logic [11:0] addr, input logic [31:0] data);
    write_reg(addr, data);
    host_key_valid = '0;
    case (addr)
      REG_TX_IV: host_tx_iv = data;
      REG_RX_IV: host_rx_iv = data;
      REG_TX_SEQ_LO: host_tx_seq[31:0] = data;
      REG_TX_SEQ_HI: host_tx_seq[63:32] = data;
      REG_RX_SEQ_LO: host_rx_seq[31:0] = data;
      REG_RX_SEQ_HI: host_rx_seq[63:32] = data;
      REG_RX_SLOT: host_rx_slot = data[3:0];
      default: ;
    endcase
  endtask

  // Write CTRL.ENABLE, aimed two or three cycles ahead of a slot boundary once the grid is known, so that a
  // boundary lands next to the first one that sees the write
  task automatic set_enable(input bit enable);
    int boundary;

    if (slot_cycles > 0 && tx_phase_known) begin
      boundary = next_boundary(8);
      do begin
        @(negedge clk);
      end while (axi_clk_phase !== 1'b1 || cycle < boundary - 6);
    end
    write_reg(REG_CTRL, {31'd0, enable});
    host_enabled = enable;
    if (enable) begin
      enable_cycle = axi_write_accepted;
    end else begin
      disable_cycle = axi_write_accepted;
    end
    if (slot_cycles > 0 && tx_phase_known) begin
      note($sformatf("CTRL.ENABLE = %0d accepted at %0d, %0d cycles before the boundary at %0d", enable,
                     axi_write_accepted, boundary - axi_write_accepted, boundary));
    end
  endtask

  // CTRL.ENABLE as the slot boundary at a cycle decides on it. The later of the last two writes wins, and a
  // boundary before both sees the value that the earlier one replaced.
  function automatic bit enabled_at(input int boundary);
    bit on;
    bit off;

    on = boundary >= enable_cycle + ENABLE_LEAD;
    off = boundary >= disable_cycle + ENABLE_LEAD;
    if (on && off) begin
      return enable_cycle > disable_cycle;
    end
    if (on || off) begin
      return on;
    end
    return disable_cycle < enable_cycle;
  endfunction

  // Whether any slot boundary from first to last sees the block enabled
  function automatic bit enabled_within(input int first, input int last);
    for (int boundary = first; boundary <= last; boundary += slot_cycles) begin
      if (enabled_at(boundary)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic set_tx_slot(input logic [3:0] slot);
    write_reg(REG_TX_KEY_SLOT, {28'd0, slot});
    host_tx_slot = slot;
    tx_slot_allowed = tx_slot_allowed | (16'h0001 << slot);
  endtask

  task automatic set_irq_enable(input logic [4:0] bits);
    write_reg(REG_IRQ_ENABLE, {27'd0, bits});
    host_irq_enable = bits;
  endtask

  // Load a key and wait until its slot is valid
  task automatic load_key_body(input logic [3:0] slot, input logic [255:0] key);
    logic [31:0] status;
    logic [31:0] valid;
    int start;

    for (int n = 0; n < 8; n++) begin
      write_reg(REG_KEY_WORD0 + 12'(4 * n), key_word(key, n));
    end
    host_key_valid[slot] = 1'b0;
    write_reg(REG_KEY_CMD, {28'd0, slot});
    start = axi_write_accepted;
    key_value[slot] = key;
    key_prep[slot] = prepare_key(key);
    read_reg(REG_KEY_VALID, valid);
    if (valid[slot] !== 1'b0) begin
      fail($sformatf("KEY_VALID is %h just after KEY_CMD for slot %0d (registers, the load clears the slot's bit)", valid, slot));
    end
    do begin
      read_reg(REG_STATUS, status);
    end while (status[1] === 1'b1 && cycle - start < 4 * KEY_LOAD_CYCLES);
    if (axi_response_seen - start > KEY_LOAD_CYCLES + 8) begin
      fail($sformatf("key load into slot %0d took about %0d cycles (registers, fewer than 200)", slot, axi_response_seen - start));
    end
    read_reg(REG_KEY_VALID, valid);
    if (valid[slot] !== 1'b1) begin
      fail($sformatf("KEY_VALID is %h after loading slot %0d", valid, slot));
    end
    host_key_valid[slot] = 1'b1;
    expected_irq[IRQ_KEY_DONE] = 1'b1;
  endtask

  // Shadow state after a clk domain reset
  function automatic void forget_clk_domain();
    host_enabled = 1'b0;
    disable_cycle = cycle;
    host_key_valid = '0;
    host_tx_iv = '0;
    host_rx_iv = '0;
    host_tx_slot = '0;
    tx_slot_allowed = 16'h0001;
    host_tx_seq = 64'd1;
    host_rx_seq = '0;
    host_rx_slot = '0;
    host_irq_enable = '0;
    expected_irq = '0;
    expected_drop = 0;
    expected_replay = 0;
    expected_stray = 0;
    send_seq = '0;
    expected_commands.delete();
    for (int n = 0; n < 256; n++) begin
      req_live[n] = 1'b0;
      req_chosen[n] = 1'b0;
      req_tag[n] = -1;
      req_done_at[n] = -1;
    end
    for (int n = 0; n < 64; n++) begin
      tag_busy[n] = 1'b0;
      tag_id[n] = -1;
    end
    live_count = 0;
  endfunction

  // Lines written by requests in flight may or may not have reached memory
  function automatic void sync_memory();
    host_mem.delete();
    foreach (dram_mem[addr]) begin
      host_mem[addr] = dram_mem[addr];
    end
  endfunction

  // Reset windows
  always @(posedge clk) begin
    if (monitor_on && test_mode === 1'b0) begin
      if (cycle >= clk_reset_from && cycle <= clk_reset_to) begin
        if (link_rx_ready !== 1'b0 || link_tx_valid !== 1'b0 || mc_cmd_valid !== 1'b0 || mc_wdata_valid !== 1'b0
            || mc_rdata_ready !== 1'b0 || irq !== 1'b0) begin
          fail($sformatf("clk domain in reset (cycles %0d to %0d) but ready/valid/irq is %b%b%b%b%b%b (resets)",
                         clk_reset_from, clk_reset_to, link_rx_ready, link_tx_valid, mc_cmd_valid, mc_wdata_valid,
                         mc_rdata_ready, irq));
        end
      end
      if (cycle >= axi_reset_from && cycle <= axi_reset_to) begin
        if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_bvalid !== 1'b0 || s_axil_arready !== 1'b0
            || s_axil_rvalid !== 1'b0) begin
          fail($sformatf("axi_clk domain in reset (cycles %0d to %0d) but awready/wready/bvalid/arready/rvalid is %b%b%b%b%b (resets)",
                         axi_reset_from, axi_reset_to, s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready,
                         s_axil_rvalid));
        end
      end
    end
  end

  // axi_clk_phase alternates, and only a reset of both domains may stretch one period
  int phase_high_at;
  int phase_stretches;

  initial begin
    phase_high_at = -1;
    phase_stretches = 0;
  end

  always @(posedge clk) begin
    if (!monitor_on || test_mode !== 1'b0) begin
      phase_high_at = -1;
    end else if (axi_clk_phase !== 1'b0 && axi_clk_phase !== 1'b1) begin
      if (cycle > clk_reset_to && cycle > axi_reset_to) begin
        fail("axi_clk_phase is unknown after the reset ended (clocks, a master follows axi_clk_phase after every reset)");
      end
    end else if (axi_clk_phase) begin
      if (phase_high_at >= 0 && cycle - phase_high_at == 3) begin
        phase_stretches++;
        if (cycle < both_reset_from || cycle > both_reset_to) begin
          fail($sformatf("axi_clk period of three cycles ending at %0d, outside a reset of both domains (%0d to %0d) (clocks)",
                         cycle, both_reset_from, both_reset_to));
        end else if (phase_stretches > 1) begin
          fail("axi_clk period stretched twice in one reset (clocks)");
        end
      end else if (phase_high_at >= 0 && cycle - phase_high_at != 2) begin
        fail($sformatf("axi_clk period of %0d cycles (clocks)", cycle - phase_high_at));
      end
      phase_high_at = cycle;
    end else if (phase_high_at >= 0 && cycle - phase_high_at > 3) begin
      fail("axi_clk_phase stays low (clocks)");
      phase_high_at = -1;
    end
  end

  // After a joint reset released between edges 0 and 1, axi_clk rises at edge 6 and not at edge 5. A sample
  // at edge N shows the cycle that began at edge N-1.
  int joint_release_at;
  int joint_release_last;

  initial begin
    joint_release_at = -1;
    joint_release_last = -1;
  end

  always @(posedge clk) begin
    if (test_mode === 1'b0 && joint_release_at >= 0) begin
      if (cycle == joint_release_at + 6 && axi_clk_phase !== 1'b0) begin
        fail("axi_clk rose at edge 5 after the joint reset was released, expected edge 6 (resets)");
      end
      if (cycle == joint_release_at + 7) begin
        if (axi_clk_phase !== 1'b1) begin
          fail("axi_clk did not rise at edge 6 after the joint reset was released (resets)");
        end
        joint_release_at = -1;
      end
    end
  end

  // The slave's outputs change only at axi_clk edges
  logic [40:0] axi_outputs_last;
  bit axi_outputs_known;

  initial begin
    axi_outputs_known = 1'b0;
  end

  always @(posedge clk) begin
    logic [40:0] outputs;

    outputs = {s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp, s_axil_arready, s_axil_rvalid, s_axil_rresp,
               s_axil_rdata};
    if (!monitor_on || test_mode !== 1'b0) begin
      axi_outputs_known = 1'b0;
    end else begin
      if (axi_outputs_known && outputs !== axi_outputs_last && axi_clk_phase !== 1'b1) begin
        fail("AXI4-Lite outputs changed at a clk edge that is not an axi_clk edge (clocks)");
      end
      axi_outputs_known = 1'b1;
    end
    axi_outputs_last = outputs;
  end

  // No response appears while the master has nothing outstanding
  always @(negedge clk) begin
    if (monitor_on && test_mode === 1'b0 && axi_clk_phase === 1'b1 && !snap_axi_busy && !axi_busy
        && !(snap_cycle >= axi_assert_edge && snap_cycle <= axi_reset_to)) begin
      if (snap_bvalid === 1'b1 || snap_rvalid === 1'b1) begin
        fail("AXI4-Lite response with no transaction outstanding");
      end
    end
  end

  // Resets driven by the bench
  task automatic clk_edge(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Assert one or both resets for a number of cycles and wait until both have ended
  task automatic pulse_reset_body(input bit clk_domain, input bit axi_domain, input int length);
    @(posedge clk);
    reset_now_body(clk_domain, axi_domain, length);
  endtask

  // The same, asserted at the edge the caller stands on
  task automatic reset_now_body(input bit clk_domain, input bit axi_domain, input int length);
    int asserted;
    int released;

    // Drive the resets on the falling edge, so that no simulator can take a change at the rising edge it
    // stands on. Edge 0 is the rising edge before the change.
    asserted = cycle;
    @(negedge clk);
    if (clk_domain) begin
      rst_n <= 1'b0;
      clk_assert_edge = asserted;
      clk_reset_from = asserted + 5;
      clk_reset_to = 32'h7fff_ffff;
      forget_clk_domain();
    end
    if (axi_domain) begin
      axi_rst_n <= 1'b0;
      axi_assert_edge = asserted;
      axi_reset_from = asserted + 7;
      axi_reset_to = 32'h7fff_ffff;
    end
    if (clk_domain && axi_domain) begin
      both_reset_from = asserted;
      both_reset_to = 32'h7fff_ffff;
      phase_stretches = 0;
    end
    clk_edge(length);
    released = cycle;
    @(negedge clk);
    rst_n <= 1'b1;
    axi_rst_n <= 1'b1;
    if (clk_domain) begin
      clk_reset_to = released + 5;
      sync_memory();
    end
    if (axi_domain) begin
      axi_reset_to = released + 5;
    end
    if (clk_domain && axi_domain) begin
      both_reset_to = released + 9;
      joint_release_at = released;
      joint_release_last = released;
    end
    clk_edge(4);
  endtask

  // Start from both resets at their minimum length
  task automatic start_clean();
    pulse_reset_body(1'b1, 1'b1, RESET_CYCLES);
    monitor_on = 1'b1;
    clk_edge(2);
  endtask

  // Host sender
  function automatic int allocate_id();
    for (int n = 0; n < 256; n++) begin
      next_id = (next_id + 1) % 256;
      if (!req_live[next_id]) begin
        return next_id;
      end
    end
    fail("no free request identifier");
    return 0;
  endfunction

  // Seal with any header, so that a bad version can carry a good tag
  function automatic logic [895:0] seal_with_header(input gcm_key_t key, input logic [31:0] iv_fixed,
                                                    input logic [127:0] header, input logic [127:0] cmd,
                                                    input logic [511:0] line);
    /*verilator no_inline_task*/
    logic [895:0] packet;
    logic [127:0] block;
    logic [127:0] cipher;
    logic [127:0] hash;
    logic [63:0] seq;

    block = byte_swap(header);
    seq = block[127:64];
    packet[127:0] = header;
    hash = gf128_mul(block, key.h);
    for (int i = 1; i < 6; i++) begin
      block = (i == 1) ? byte_swap(cmd) : byte_swap(line[128*(i-2) +: 128]);
      cipher = block ^ aes256_encrypt_expanded(key.round_keys, {iv_fixed, seq, 32'(i + 1)});
      packet[128*i +: 128] = byte_swap(cipher);
      hash = gf128_mul(hash ^ cipher, key.h);
    end
    hash = gf128_mul(hash ^ {64'd128, 64'd640}, key.h);
    packet[895:768] = byte_swap(hash ^ aes256_encrypt_expanded(key.round_keys, {iv_fixed, seq, 32'd1}));
    return packet;
  endfunction

  // Queue the beats of a packet
  task automatic push_beats(input logic [895:0] packet, input int count, input int last_at, input bit real_request,
                            input int gap);
    rx_beat_t beat;

    for (int i = 0; i < count; i++) begin
      beat.data = (i < 7) ? packet[128*i +: 128] : random_beat();
      beat.last = i == last_at;
      beat.real_request = real_request;
      beat.gap = (i == 0) ? 8'(gap) : 8'd0;
      rx_queue.push_back(beat);
    end
  endtask

  // One process seals every packet, for the same reason as the AXI4-Lite master
  bit packet_request;
  bit packet_request_done;
  logic [7:0] packet_opcode;
  logic [31:0] packet_addr;
  logic [511:0] packet_line;
  logic [63:0] packet_seq;
  logic [3:0] packet_slot;
  int packet_damage;
  int packet_gap;
  int packet_id;

  initial begin
    packet_request = 1'b0;
    packet_request_done = 1'b0;
    forever begin
      wait (packet_request);
      packet_request = 1'b0;
      build_packet(packet_opcode, packet_addr, packet_line, packet_seq, packet_slot, packet_damage, packet_gap, packet_id);
      packet_request_done = 1'b1;
    end
  end

  task automatic send_packet(input logic [7:0] opcode, input logic [31:0] addr, input logic [511:0] line,
                             input logic [63:0] seq, input logic [3:0] slot, input int damage, input int gap,
                             output int id);
    wait (!packet_request && !packet_request_done);
    packet_opcode = opcode;
    packet_addr = addr;
    packet_line = line;
    packet_seq = seq;
    packet_slot = slot;
    packet_damage = damage;
    packet_gap = gap;
    packet_request = 1'b1;
    wait (packet_request_done);
    id = packet_id;
    packet_request_done = 1'b0;
  endtask

  // Seal and queue one packet, and predict what the block does with it
  task automatic build_packet(input logic [7:0] opcode, input logic [31:0] addr, input logic [511:0] line,
                              input logic [63:0] seq, input logic [3:0] slot, input int damage, input int gap,
                              output int id);
    logic [127:0] cmd;
    logic [127:0] header;
    logic [895:0] packet;
    logic [1:0] bank;
    bit passes;
    bit is_request;
    int bit_index;
    int extra;

    bank = bank_of(addr);
    id = allocate_id();
    cmd = make_cmd(opcode, 8'(id), bank, 8'd0, addr);
    if (opcode == OP_DUMMY) begin
      cmd = '0;
      line = '0;
    end else if (chance(30)) begin
      cmd[23:18] = 6'(random_word());
      cmd[127:64] = {random_word(), random_word()};
    end

    if (!host_key_valid[slot]) begin
      packet = seal_with_header(prepare_key(random_key()), host_rx_iv, make_header(seq, slot), cmd, line);
    end else if (damage == DAMAGE_VERSION) begin
      header = make_header(seq, slot);
      header[71:68] = 4'(random_range(2, 15));
      packet = seal_with_header(key_prep[slot], host_rx_iv, header, cmd, line);
    end else begin
      packet = seal_with_header(key_prep[slot], host_rx_iv, make_header(seq, slot), cmd, line);
    end

    case (damage)
      DAMAGE_CIPHER: begin
        bit_index = random_range(128, 767);
        packet[bit_index] = ~packet[bit_index];
      end
      DAMAGE_TAG: begin
        bit_index = random_range(768, 895);
        packet[bit_index] = ~packet[bit_index];
      end
      DAMAGE_HEADER: begin
        bit_index = random_range(72, 127);
        packet[bit_index] = ~packet[bit_index];
      end
      DAMAGE_HEADER_SEQ: begin
        packet[127:0] = make_header(seq + 64'(random_range(1, 1000)), slot);
      end
      default: ;
    endcase

    is_request = opcode == OP_READ || opcode == OP_WRITE;
    passes = host_enabled && host_key_valid[slot] && damage == DAMAGE_NONE && seq > host_rx_seq;
    if (host_enabled && !passes) begin
      if (damage != DAMAGE_SHORT && damage != DAMAGE_NO_LAST && damage != DAMAGE_LATE_NO_LAST && seq <= host_rx_seq) begin
        expected_replay++;
        expected_irq[IRQ_REPLAY] = 1'b1;
      end else begin
        expected_drop++;
        expected_irq[IRQ_DROP] = 1'b1;
      end
    end

    if (passes) begin
      host_rx_seq = seq;
      host_rx_slot = slot;
    end
    if (passes && is_request) begin
      req_live[id] = 1'b1;
      req_write[id] = opcode == OP_WRITE;
      req_bank[id] = bank;
      req_addr[id] = addr;
      req_order[id] = commit_count++;
      req_done_at[id] = -1;
      req_chosen[id] = 1'b0;
      req_tag[id] = -1;
      live_count++;
      expected_commands.push_back(id);
      if (opcode == OP_WRITE) begin
        req_line[id] = line;
        host_mem[addr] = line;
      end else begin
        req_line[id] = blank_line(addr);
        if (host_mem.exists(addr)) begin
          req_line[id] = host_mem[addr];
        end
      end
    end

    sent_packet.push_back(packet);
    case (damage)
      DAMAGE_SHORT: push_beats(packet, random_range(1, 6), -1, 1'b0, gap);
      DAMAGE_NO_LAST, DAMAGE_LATE_NO_LAST: begin
        extra = random_range(1, 3);
        push_beats(packet, 7 + extra, -1, 1'b0, gap);

        // Hold back the seventh beat until the body has been hashed, so that the packet with its good tag
        // reaches the tag check while the beats after it are skipped
        if (damage == DAMAGE_LATE_NO_LAST) begin
          rx_queue[rx_queue.size() - 1 - extra].gap = 8'd200;
        end
      end
      default: push_beats(packet, 7, 6, passes && is_request, gap);
    endcase
    if (damage == DAMAGE_SHORT || damage == DAMAGE_NO_LAST || damage == DAMAGE_LATE_NO_LAST) begin
      rx_queue[rx_queue.size() - 1].last = 1'b1;
    end
  endtask

  // Requests at the next sequence number
  logic [31:0] address_pool [$];

  function automatic logic [31:0] pick_address();
    if (address_pool.size() != 0 && chance(80)) begin
      return address_pool[random_range(0, address_pool.size() - 1)];
    end
    return random_word();
  endfunction

  task automatic send_request(input bit write, input logic [31:0] addr, input int gap, output int id);
    send_seq = send_seq + 64'd1;
    send_packet(write ? OP_WRITE : OP_READ, addr, random_line(), send_seq, send_slot, DAMAGE_NONE, gap, id);
  endtask

  task automatic send_random(input int gap);
    int id;
    send_request(chance(50), pick_address(), gap, id);
  endtask

  task automatic send_dummy(input int gap);
    int id;
    send_seq = send_seq + 64'd1;
    send_packet(OP_DUMMY, '0, '0, send_seq, send_slot, DAMAGE_NONE, gap, id);
  endtask

  task automatic send_damaged(input int damage);
    int id;
    send_seq = send_seq + 64'd1;
    send_packet(chance(50) ? OP_WRITE : OP_READ, pick_address(), random_line(), send_seq, send_slot, damage, 0, id);
    send_seq = host_rx_seq;
  endtask

  // Resend an earlier packet exactly
  task automatic replay_packet(input int index);
    push_beats(sent_packet[index], 7, 6, 1'b0, 0);
    if (host_enabled) begin
      expected_replay++;
      expected_irq[IRQ_REPLAY] = 1'b1;
    end
  endtask

  // Wait until the link receive queue is empty
  task automatic wait_rx_sent();
    int start;

    start = cycle;
    while ((rx_queue.size() != 0 || link_rx_valid) && cycle - start < 150 * slot_cycles) begin
      @(posedge clk);
    end
    if (rx_queue.size() != 0) begin
      fail($sformatf("%0d beats still wait on link_rx after %0d cycles", rx_queue.size(), 150 * slot_cycles));
    end
  endtask

  // Wait until every request has its reply
  task automatic drain_body(input int limit);
    int start;

    wait_rx_sent();
    start = cycle;
    while (live_count != 0 && cycle - start < limit) begin
      @(posedge clk);
    end
    if (live_count != 0) begin
      for (int n = 0; n < 256; n++) begin
        if (req_live[n]) begin
          fail($sformatf("request %0d (%s of %h, tag %0d, complete at %0d) has no reply after %0d cycles",
                         n, req_write[n] ? "write" : "read", req_addr[n], req_tag[n], req_done_at[n], limit));
        end
      end
    end
    if (expected_commands.size() != 0) begin
      fail($sformatf("%0d passed requests never reached mc_cmd", expected_commands.size()));
    end
  endtask

  // Compare counters and interrupt state with the prediction
  task automatic check_counters_body();
    logic [31:0] status;

    clk_edge(slot_cycles);
    check_reg(REG_DROP_COUNT, 32'(expected_drop), 32'h0000_ffff, "DROP_COUNT");
    check_reg(REG_REPLAY_COUNT, 32'(expected_replay), 32'h0000_ffff, "REPLAY_COUNT");
    check_reg(REG_STRAY_COUNT, 32'(expected_stray), 32'h0000_ffff, "STRAY_COUNT");
    read_reg(REG_IRQ_STATUS, status);
    if (status[3:0] !== expected_irq[3:0] || (expected_irq[4] && status[4] !== 1'b1)) begin
      fail($sformatf("IRQ_STATUS is %h, expected %h", status, expected_irq));
    end
    @(posedge clk);
    if (irq !== |(status[4:0] & host_irq_enable)) begin
      fail($sformatf("irq is %b with IRQ_STATUS %h and IRQ_ENABLE %h", irq, status, host_irq_enable));
    end
  endtask

  // Stop transmit and compare both sequence registers
  task automatic check_sequences_body();
    set_enable(1'b0);
    clk_edge(2 * slot_cycles);
    check_reg(REG_TX_SEQ_LO, host_tx_seq[31:0], 32'hffff_ffff, "TX_SEQ_LO");
    check_reg(REG_TX_SEQ_HI, host_tx_seq[63:32], 32'hffff_ffff, "TX_SEQ_HI");
    check_reg(REG_RX_SEQ_LO, host_rx_seq[31:0], 32'hffff_ffff, "RX_SEQ_LO");
    check_reg(REG_RX_SEQ_HI, host_rx_seq[63:32], 32'hffff_ffff, "RX_SEQ_HI");
    check_reg(REG_RX_SLOT, {28'd0, host_rx_slot}, 32'h0000_000f, "RX_SLOT");
  endtask

  // Keys, IVs and enable for traffic
  task automatic bring_up_body(input logic [3:0] slot_a, input logic [3:0] slot_b);
    int start;

    write_protected(REG_TX_IV, random_word());
    write_protected(REG_RX_IV, random_word());
    load_key_body(slot_a, random_key());
    if (slot_b != slot_a) begin
      load_key_body(slot_b, random_key());
    end
    set_tx_slot(slot_a);
    set_irq_enable(5'h0f);
    send_slot = slot_a;
    send_seq = host_rx_seq;
    set_enable(1'b1);

    // Wait for the slot length on the first enable
    if (slot_cycles == 0) begin
      start = cycle;
      while (slot_cycles == 0 && cycle - start < 4 * 192) begin
        @(posedge clk);
      end
      if (slot_cycles == 0) begin
        fail("no slot length from the packets after the first enable (transmit, one packet a slot)");
        finish_bench();
      end
      note($sformatf("slot of %0d cycles", slot_cycles));
    end
  endtask

  // Every register at its reset value
  task automatic check_reset_values_body();
    check_reg(REG_CTRL, 32'h0, 32'h0000_0001, "CTRL");
    check_reg(REG_STATUS, 32'h0, 32'h0000_0003, "STATUS");
    check_reg(REG_IRQ_STATUS, 32'h0, 32'h0000_001f, "IRQ_STATUS");
    check_reg(REG_IRQ_ENABLE, 32'h0, 32'h0000_001f, "IRQ_ENABLE");
    check_reg(REG_TX_IV, 32'h0, 32'hffff_ffff, "TX_IV");
    check_reg(REG_RX_IV, 32'h0, 32'hffff_ffff, "RX_IV");
    check_reg(REG_TX_KEY_SLOT, 32'h0, 32'h0000_000f, "TX_KEY_SLOT");
    check_reg(REG_KEY_VALID, 32'h0, 32'h0000_ffff, "KEY_VALID");
    check_reg(REG_TX_SEQ_LO, 32'h1, 32'hffff_ffff, "TX_SEQ_LO");
    check_reg(REG_TX_SEQ_HI, 32'h0, 32'hffff_ffff, "TX_SEQ_HI");
    check_reg(REG_RX_SEQ_LO, 32'h0, 32'hffff_ffff, "RX_SEQ_LO");
    check_reg(REG_RX_SEQ_HI, 32'h0, 32'hffff_ffff, "RX_SEQ_HI");
    check_reg(REG_RX_SLOT, 32'h0, 32'h0000_000f, "RX_SLOT");
    check_reg(REG_DROP_COUNT, 32'h0, 32'h0000_ffff, "DROP_COUNT");
    check_reg(REG_REPLAY_COUNT, 32'h0, 32'h0000_ffff, "REPLAY_COUNT");
    check_reg(REG_STRAY_COUNT, 32'h0, 32'h0000_ffff, "STRAY_COUNT");
  endtask

  // First slot boundary at least margin cycles ahead
  function automatic int next_boundary(input int margin);
    int boundary;

    boundary = tx_phase - emit_offset - 1;
    while (boundary < cycle + margin) begin
      boundary += slot_cycles;
    end
    return boundary;
  endfunction

  // Wait until every passed request has reached mc_cmd
  task automatic wait_issued(input int limit);
    int start;

    wait_rx_sent();
    start = cycle;
    while (expected_commands.size() != 0 && cycle - start < limit) begin
      @(posedge clk);
    end
    if (expected_commands.size() != 0) begin
      fail($sformatf("%0d passed requests still not on mc_cmd after %0d cycles", expected_commands.size(), limit));
    end
  endtask

  task automatic wait_tag(input int id);
    int start;

    start = cycle;
    while (req_tag[id] < 0 && cycle - start < 2000) begin
      @(posedge clk);
    end
    if (req_tag[id] < 0) begin
      fail($sformatf("request %0d never reached mc_cmd", id));
    end
  endtask

  // One process runs the longer steps, each built once, for the same reason as the AXI4-Lite master
  localparam int STEP_LOAD_KEY = 1;
  localparam int STEP_BRING_UP = 2;
  localparam int STEP_DRAIN = 3;
  localparam int STEP_CHECK_COUNTERS = 4;
  localparam int STEP_CHECK_SEQUENCES = 5;
  localparam int STEP_CHECK_RESET_VALUES = 6;
  localparam int STEP_PULSE_RESET = 7;
  localparam int STEP_RESET_NOW = 8;

  bit step_request;
  bit step_request_done;
  int step_code;
  int step_first;
  int step_second;
  int step_third;
  logic [255:0] step_key;

  initial begin
    step_request = 1'b0;
    step_request_done = 1'b0;
    forever begin
      wait (step_request);
      step_request = 1'b0;
      case (step_code)
        STEP_LOAD_KEY: load_key_body(4'(step_first), step_key);
        STEP_BRING_UP: bring_up_body(4'(step_first), 4'(step_second));
        STEP_DRAIN: drain_body(step_first);
        STEP_CHECK_COUNTERS: check_counters_body();
        STEP_CHECK_SEQUENCES: check_sequences_body();
        STEP_CHECK_RESET_VALUES: check_reset_values_body();
        STEP_PULSE_RESET: pulse_reset_body(step_first[0], step_second[0], step_third);
        STEP_RESET_NOW: reset_now_body(step_first[0], step_second[0], step_third);
        default: fail($sformatf("unknown step %0d", step_code));
      endcase
      step_request_done = 1'b1;
    end
  end

  task automatic run_step(input int code, input int first, input int second, input int third, input logic [255:0] key);
    wait (!step_request && !step_request_done);
    step_code = code;
    step_first = first;
    step_second = second;
    step_third = third;
    step_key = key;
    step_request = 1'b1;
    wait (step_request_done);
    step_request_done = 1'b0;
  endtask

  task automatic load_key(input logic [3:0] slot, input logic [255:0] key);
    run_step(STEP_LOAD_KEY, int'(slot), 0, 0, key);
  endtask

  task automatic bring_up(input logic [3:0] slot_a, input logic [3:0] slot_b);
    run_step(STEP_BRING_UP, int'(slot_a), int'(slot_b), 0, '0);
  endtask

  task automatic drain(input int limit);
    run_step(STEP_DRAIN, limit, 0, 0, '0);
  endtask

  task automatic check_counters();
    run_step(STEP_CHECK_COUNTERS, 0, 0, 0, '0);
  endtask

  task automatic check_sequences();
    run_step(STEP_CHECK_SEQUENCES, 0, 0, 0, '0);
  endtask

  task automatic check_reset_values();
    run_step(STEP_CHECK_RESET_VALUES, 0, 0, 0, '0);
  endtask

  task automatic pulse_reset(input bit clk_domain, input bit axi_domain, input int length);
    run_step(STEP_PULSE_RESET, int'(clk_domain), int'(axi_domain), length, '0);
  endtask

  task automatic reset_now(input bit clk_domain, input bit axi_domain, input int length);
    run_step(STEP_RESET_NOW, int'(clk_domain), int'(axi_domain), length, '0);
  endtask

  // Runs

  // Requests in flight at a slot boundary: requests whose last beat the block took before the boundary, less the
  // replies chosen at it or before
  function automatic int in_flight_at(input int boundary);
    int taken;
    int chosen;

    taken = 0;
    chosen = 0;
    foreach (rx_real_done[k]) begin
      if (rx_real_done[k] < boundary) begin
        taken++;
      end
    end
    foreach (tx_real_start[k]) begin
      if (tx_real_start[k] - emit_offset - 1 <= boundary) begin
        chosen++;
      end
    end
    return taken - chosen;
  endfunction

  // The first slot boundary after a cycle
  function automatic int boundary_after(input int at);
    int boundary;

    boundary = tx_phase - emit_offset - 1;
    while (boundary <= at) begin
      boundary += slot_cycles;
    end
    return boundary;
  endfunction

  // Print, as the workload runs, the requests in flight at the first boundary after the block takes request first
  // and the last request, and each slot without a reply between real packets first and count - 1
  int workload_in_flight_first;
  int workload_in_flight_end;
  int workload_empty_slots;

  task automatic workload_watch(input int count, input int first);
    int boundary;
    int gap;

    workload_in_flight_first = -1;
    workload_in_flight_end = -1;
    workload_empty_slots = 0;
    while (rx_real_done.size() <= first) begin
      @(posedge clk);
    end
    boundary = boundary_after(rx_real_done[first]);
    while (cycle <= boundary + slot_cycles) begin
      @(posedge clk);
    end
    workload_in_flight_first = in_flight_at(boundary);
    note($sformatf("%0d requests in flight at the boundary at cycle %0d, the first after the block took request %0d",
                   workload_in_flight_first, boundary, first));
    for (int k = first + 1; k < count; k++) begin
      while (tx_real_start.size() <= k) begin
        @(posedge clk);
      end
      gap = tx_real_start[k] - tx_real_start[k - 1];
      if (gap > slot_cycles) begin
        workload_empty_slots += gap / slot_cycles - 1;
        note($sformatf("%0d slot(s) without a reply between real packets %0d and %0d, in the window", gap / slot_cycles - 1,
                       k - 1, k));
      end
      if (k == count - 1 || rx_real_done.size() < count || workload_in_flight_end >= 0) begin
        continue;
      end
      boundary = boundary_after(rx_real_done[count - 1]);
      while (cycle <= boundary + slot_cycles) begin
        @(posedge clk);
      end
      workload_in_flight_end = in_flight_at(boundary);
      note($sformatf("%0d requests in flight at the boundary at cycle %0d, the first after the block took request %0d",
                     workload_in_flight_end, boundary, count - 1));
    end
    if (workload_in_flight_end < 0) begin
      boundary = boundary_after(rx_real_done[count - 1]);
      workload_in_flight_end = in_flight_at(boundary);
      note($sformatf("%0d requests in flight at the boundary at cycle %0d, the first after the block took request %0d",
                     workload_in_flight_end, boundary, count - 1));
    end
  endtask

  task automatic run_workload();
    int count;
    int start;
    int stalls_at_start;
    int first;
    real rx_mean;
    real tx_mean;
    int figure;
    int id;

    bring_up(4'd9, 4'd2);
    dram_min_latency = 16;
    dram_max_latency = 140;
    for (int n = 0; n < 24; n++) begin
      address_pool.push_back(random_word());
    end
    clk_edge(slot_cycles);

    // A host that offers one request a slot has as many requests in flight as there have been slots without a reply
    // since traffic began. A read needs three in flight at a 64-cycle slot, two at 96 and one at 192 (workload record).
    // The first three requests are queued at once and are reads that the memory answers at its maximum latency, so
    // no reply can be chosen before the fourth slot at 64 cycles, the third at 96 or the second at 192, and the
    // requests in flight reach what the slot needs before the window opens at packet 8. Every later request is
    // offered one a slot and is a random read or write at a random latency.
    count = 40;
    first = 8;
    note($sformatf("sending %0d requests, the first three reads at the memory's maximum latency, then one a slot", count));
    dram_slowest_reads = 3;
    fork
      workload_watch(count, first);
    join_none
    start = cycle;
    for (int n = 0; n < count; n++) begin
      while (n >= 3 && cycle < start + n * slot_cycles) begin
        @(posedge clk);
      end
      if (n < 3) begin
        send_request(1'b0, pick_address(), 0, id);
      end else begin
        send_random(0);
      end
      if (n == 8) begin
        stalls_at_start = rx_stall_cycles;
      end
    end
    drain(30 * slot_cycles);
    note($sformatf("link_rx_ready low under a waiting beat for %0d cycles after the first eight requests",
                   rx_stall_cycles - stalls_at_start));

    if (rx_real_done.size() < count || tx_real_start.size() < count) begin
      fail($sformatf("workload saw %0d requests and %0d replies of %0d", rx_real_done.size(), tx_real_start.size(), count));
    end else begin
      rx_mean = real'(rx_real_done[count - 1] - rx_real_done[first]) / real'(count - 1 - first);
      tx_mean = real'(tx_real_start[count - 1] - tx_real_start[first]) / real'(count - 1 - first);
      figure = int'(rx_mean > tx_mean ? rx_mean : tx_mean);
      if (real'(figure) < rx_mean || real'(figure) < tx_mean) begin
        figure++;
      end
      note($sformatf("receive %.2f and transmit %.2f cycles per real packet, %0d slots skipped", rx_mean, tx_mean,
                     tx_skipped_slots));
      note($sformatf("workload: in flight %0d at packet %0d and %0d at the end, %0d slots without a reply in the window",
                     workload_in_flight_first, first, workload_in_flight_end, workload_empty_slots));
      $display("FIGURE packet_cycles %0d", figure);
    end
    check_counters();
    check_sequences();
  endtask

  task automatic run_stalls();
    int id;

    bring_up(4'd12, 4'd12);
    rx_stalls = 1'b1;
    tx_stalls = 1'b1;
    dram_cmd_stalls = 1'b1;
    dram_wdata_stalls = 1'b1;
    dram_rdata_gaps = 1'b1;
    axi_stalls = 1'b1;
    dram_min_latency = 2;
    dram_max_latency = 60;
    for (int n = 0; n < 12; n++) begin
      address_pool.push_back(random_word());
    end

    note("random stalls on every interface");
    for (int n = 0; n < 24; n++) begin
      send_random(random_range(0, 40));
      if (chance(50)) begin
        clk_edge(random_range(0, slot_cycles));
      end
    end
    wait_rx_sent();

    note("a burst of commands while mc_cmd_ready is held low");
    dram_cmd_hold = 1'b1;
    for (int n = 0; n < 8; n++) begin
      send_random(0);
    end
    clk_edge(3 * slot_cycles);
    dram_cmd_hold = 1'b0;
    wait_rx_sent();

    note("link_tx_ready low for more than one slot");
    for (int n = 0; n < 8; n++) begin
      send_random(0);
    end
    tx_stalls = 1'b0;
    @(negedge link_tx_valid);
    tx_hold = 1'b1;
    clk_edge(slot_cycles + slot_cycles / 2 + random_range(0, slot_cycles));
    tx_hold = 1'b0;
    tx_stalls = 1'b1;
    for (int n = 0; n < 8; n++) begin
      send_random(random_range(0, 20));
    end
    drain(40 * slot_cycles);

    note("every reorder entry holds a read");
    dram_hold_reads = 1'b1;
    for (int n = 0; n < 64; n++) begin
      send_request(1'b0, pick_address(), 0, id);
    end
    wait_issued(100 * slot_cycles);
    clk_edge(slot_cycles);
    dram_hold_reads = 1'b0;
    drain(80 * slot_cycles);
    check_counters();
    check_sequences();
  endtask

  task automatic run_replay();
    int id;
    int waited;

    bring_up(4'd1, 4'd2);
    set_irq_enable(5'h03);
    address_pool.push_back(random_word());
    address_pool.push_back(random_word());

    note("replayed packets");
    for (int n = 0; n < 3; n++) begin
      send_random(0);
    end
    replay_packet(sent_packet.size() - 2);
    send_random(0);
    replay_packet(sent_packet.size() - 1);
    replay_packet(0);
    drain(20 * slot_cycles);
    check_counters();

    note("damaged packets");
    for (int damage = DAMAGE_CIPHER; damage <= DAMAGE_NO_LAST; damage++) begin
      send_damaged(damage);
      send_random(0);
    end
    send_damaged(DAMAGE_HEADER_SEQ);
    send_random(0);

    note("a seventh beat without last after the body has been hashed, then a packet right behind");
    for (int n = 0; n < 2; n++) begin
      send_damaged(DAMAGE_LATE_NO_LAST);
      send_random(0);
    end

    note("received opcodes 3 to 255 pass and are discarded");
    for (int n = 0; n < 4; n++) begin
      send_seq = send_seq + 64'd1;
      send_packet(8'(random_range(3, 255)), pick_address(), random_line(), send_seq, send_slot, DAMAGE_NONE, 0, id);
    end
    send_random(0);

    note("invalid key slot");
    send_slot = 4'd14;
    send_damaged(DAMAGE_NONE);
    send_slot = 4'd1;
    send_random(0);
    drain(20 * slot_cycles);
    check_counters();

    note("W1C of IRQ_STATUS");
    write_reg(REG_IRQ_STATUS, 32'h0000_0001);
    expected_irq[IRQ_DROP] = 1'b0;
    check_counters();
    write_reg(REG_IRQ_STATUS, 32'h0000_001f);
    expected_irq = '0;
    check_counters();

    note("packets while disabled");
    set_enable(1'b0);
    clk_edge(2 * slot_cycles);
    send_random(0);
    send_damaged(DAMAGE_SHORT);
    send_damaged(DAMAGE_TAG);
    replay_packet(0);
    wait_rx_sent();
    check_counters();
    check_reg(REG_RX_SEQ_LO, host_rx_seq[31:0], 32'hffff_ffff, "RX_SEQ_LO after packets while disabled");
    set_enable(1'b1);

    note("a copy sent while staging is full");
    dram_hold_reads = 1'b1;
    dram_hold_wdata = 1'b1;
    for (int n = 0; n < 72; n++) begin
      send_request(1'b1, pick_address(), 0, id);
    end
    replay_packet(sent_packet.size() - 1);
    waited = 0;
    while (rx_queue.size() > 7 && waited < 100 * slot_cycles) begin
      @(posedge clk);
      waited++;
    end
    clk_edge(2 * slot_cycles);
    if (link_rx_ready !== 1'b0) begin
      fail("link_rx_ready high with every reorder entry taken and eight packets staged (receive)");
    end
    if (rx_queue.size() > 7) begin
      fail($sformatf("the block took %0d of 72 writes with the controller stopped, expected 64 entries and eight staged",
                     72 - (rx_queue.size() - 7 + 6) / 7));
    end
    dram_hold_reads = 1'b0;
    dram_hold_wdata = 1'b0;
    drain(90 * slot_cycles);
    check_counters();
    check_sequences();
  endtask

  task automatic run_gaps();
    bring_up(4'd3, 4'd11);
    for (int n = 0; n < 8; n++) begin
      address_pool.push_back(random_word());
    end
    rx_stall_limit = slot_cycles;

    note("idle dummies");
    send_dummy(0);
    wait_rx_sent();
    clk_edge(slot_cycles);
    rx_no_stall = 1'b1;
    for (int n = 0; n < 6; n++) begin
      send_dummy(0);
      clk_edge(slot_cycles);
    end
    wait_rx_sent();
    clk_edge(4);
    rx_no_stall = 1'b0;

    note("back-to-back packets after a sequence gap");
    for (int n = 0; n < 4; n++) begin
      send_seq = send_seq + 64'(random_range(1, 50));
      for (int k = 0; k < 3; k++) begin
        send_random(0);
      end
    end

    note("sequence numbers across the 32-bit boundary and with high bits set");
    send_seq = {send_seq[63:32], 32'hffff_fffd};
    for (int k = 0; k < 4; k++) begin
      send_random(0);
    end
    send_seq = {1'b0, random_word() >> 1, random_word()};
    for (int k = 0; k < 3; k++) begin
      send_random(0);
    end

    note("back-to-back packets after a key slot change");
    for (int n = 0; n < 4; n++) begin
      send_slot = (send_slot == 4'd3) ? 4'd11 : 4'd3;
      for (int k = 0; k < 3; k++) begin
        send_random(0);
      end
    end

    note("gaps and slot changes at random");
    for (int n = 0; n < 12; n++) begin
      if (chance(40)) begin
        send_slot = (send_slot == 4'd3) ? 4'd11 : 4'd3;
      end
      if (chance(40)) begin
        send_seq = send_seq + 64'(random_range(1, 1000));
      end
      if (chance(30)) begin
        send_dummy(0);
      end else begin
        send_random(0);
      end
    end
    drain(40 * slot_cycles);
    check_counters();
    check_sequences();
  endtask

  task automatic run_rotation();
    int id;
    logic [31:0] seq_lo;

    bring_up(4'd13, 4'd13);
    for (int n = 0; n < 8; n++) begin
      address_pool.push_back(random_word());
    end
    dram_min_latency = 20;
    dram_max_latency = 200;

    note("key rotation while running");
    for (int n = 0; n < 4; n++) begin
      send_random(0);
    end
    load_key(4'd10, random_key());
    for (int n = 0; n < 3; n++) begin
      send_random(0);
    end
    set_tx_slot(4'd10);
    send_slot = 4'd10;
    for (int n = 0; n < 4; n++) begin
      send_random(slot_cycles / 2);
    end
    wait_rx_sent();
    while (tx_slot_allowed != 16'h0400) begin
      @(posedge clk);
    end
    clk_edge(slot_cycles);
    load_key(4'd13, random_key());
    send_slot = 4'd13;
    for (int n = 0; n < 3; n++) begin
      send_random(0);
    end
    drain(30 * slot_cycles);

    note("disable with a command passed, then new IVs, sequence numbers and keys");
    dram_hold_reads = 1'b1;
    send_request(1'b0, pick_address(), 0, id);
    send_request(1'b1, pick_address(), 0, id);
    wait_rx_sent();
    do begin
      read_reg(REG_RX_SEQ_LO, seq_lo);
    end while (seq_lo != host_rx_seq[31:0]);
    set_enable(1'b0);
    clk_edge(2 * slot_cycles);
    dram_hold_reads = 1'b0;
    write_protected(REG_TX_IV, random_word());
    write_protected(REG_RX_IV, random_word());
    write_protected(REG_TX_SEQ_LO, random_word());
    write_protected(REG_TX_SEQ_HI, random_word() >> 1);
    write_protected(REG_RX_SEQ_LO, random_word());
    write_protected(REG_RX_SEQ_HI, random_word() >> 1);
    send_seq = host_rx_seq;
    load_key(4'd10, random_key());
    load_key(4'd13, random_key());
    set_tx_slot(4'd10);
    tx_slot_allowed = 16'h0400;
    clk_edge(slot_cycles);
    set_enable(1'b1);
    for (int n = 0; n < 6; n++) begin
      send_random(slot_cycles / 4);
    end
    drain(30 * slot_cycles);

    note("reload the slot in use while disabled");
    set_enable(1'b0);
    clk_edge(2 * slot_cycles);
    load_key(4'd10, random_key());
    set_enable(1'b1);
    send_slot = 4'd10;
    for (int n = 0; n < 4; n++) begin
      send_random(0);
    end
    drain(30 * slot_cycles);
    check_counters();
    check_sequences();
  endtask

  task automatic run_ordering();
    int id_a;
    int id_b;
    logic [31:0] addr;
    int boundary;
    int first_position;
    int waited;

    bring_up(4'd15, 4'd15);
    dram_min_latency = 4;
    dram_max_latency = 120;
    for (int n = 0; n < 6; n++) begin
      address_pool.push_back(random_word());
    end

    note("write then read of one line, without waiting");
    for (int n = 0; n < 8; n++) begin
      addr = pick_address();
      send_request(1'b1, addr, 0, id_a);
      send_request(1'b0, addr, 0, id_b);
      if (chance(50)) begin
        send_request(1'b1, addr, 0, id_a);
      end
      send_random(0);
    end
    drain(40 * slot_cycles);

    note("completions a few cycles either side of the cut-off");
    dram_hold_reads = 1'b1;
    for (int offset = -3; offset <= 3; offset++) begin
      send_request(1'b0, random_word(), 0, id_a);
      send_request(1'b0, random_word(), 0, id_b);
      wait_tag(id_a);
      wait_tag(id_b);
      clk_edge(dram_max_latency);
      boundary = next_boundary(40);
      dram_read_target[req_tag[id_a]] = boundary - ELIGIBLE_LEAD + offset;
      dram_read_target[req_tag[id_b]] = boundary - ELIGIBLE_LEAD - 12 - random_range(0, 4);
      clk_edge(boundary + 2 * slot_cycles - cycle);
    end

    note("write completions at the cut-off");
    dram_hold_reads = 1'b0;
    for (int offset = -2; offset <= 2; offset++) begin
      boundary = next_boundary(2 * slot_cycles);
      dram_wdata_release = boundary - ELIGIBLE_LEAD + offset - 4;
      send_request(1'b1, random_word(), 0, id_a);
      clk_edge(boundary + 2 * slot_cycles - cycle);
    end
    dram_wdata_release = -1;
    drain(30 * slot_cycles);
    note($sformatf("%0d requests were complete within three cycles of a cut-off", near_cutoff));

    // Send each write only after the previous one has left on mc_wdata, so that every write-order
    // position is read back with no later write issued behind it
    note($sformatf("writes one at a time through every write-order position, from position %0d", write_commands % 64));
    first_position = write_commands;
    while (write_commands < first_position + 64) begin
      send_request(1'b1, pick_address(), 0, id_a);
      waited = 0;
      while (req_done_at[id_a] < 0 && waited < 4 * slot_cycles) begin
        @(posedge clk);
        waited++;
      end
      if (req_done_at[id_a] < 0) begin
        fail($sformatf("write %0d alone did not leave on mc_wdata within %0d cycles", id_a, waited));
        break;
      end
    end
    drain(60 * slot_cycles);
    check_counters();
    check_sequences();
  endtask

  task automatic run_counters();
    logic [31:0] data;
    logic [31:0] value;
    logic [1:0] resp;
    bit done;
    logic [11:0] guarded_regs [7];
    logic [11:0] unmapped [8];
    logic [31:0] previous;
    logic [255:0] key;

    guarded_regs = '{REG_TX_IV, REG_RX_IV, REG_TX_SEQ_LO, REG_TX_SEQ_HI, REG_RX_SEQ_LO, REG_RX_SEQ_HI, REG_RX_SLOT};
    unmapped = '{12'h034, 12'h038, 12'h03C, 12'h04C, 12'h07C, 12'h0A4, 12'h100, 12'hFFC};

    note("reset values");
    check_reset_values();
    check_reg(REG_KEY_WORD0, 32'h0, 32'hffff_ffff, "KEY_WORD0");
    check_reg(REG_KEY_CMD, 32'h0, 32'hffff_ffff, "KEY_CMD");

    note("read-write registers");
    write_reg(REG_IRQ_ENABLE, 32'h0000_0015);
    check_reg(REG_IRQ_ENABLE, 32'h0000_0015, 32'h0000_001f, "IRQ_ENABLE");
    write_reg(REG_KEY_WORD0 + 12'h4, 32'hdead_beef);
    check_reg(REG_KEY_WORD0 + 12'h4, 32'h0, 32'hffff_ffff, "KEY_WORD1");

    note("protected writes while disabled clear KEY_VALID");
    foreach (guarded_regs[n]) begin
      load_key(4'(n + 1), random_key());
      check_reg(REG_KEY_VALID, 32'(host_key_valid), 32'h0000_ffff, "KEY_VALID");
      data = random_word();
      if (guarded_regs[n] == REG_RX_SLOT) begin
        data = data & 32'hf;
      end
      write_protected(guarded_regs[n], data);
      check_reg(guarded_regs[n], data, 32'hffff_ffff, "protected register");
      check_reg(REG_KEY_VALID, 32'h0, 32'h0000_ffff, "KEY_VALID");
    end

    note("protected writes while enabled");
    write_protected(REG_TX_SEQ_LO, 32'd1);
    write_protected(REG_TX_SEQ_HI, 32'd0);
    write_protected(REG_RX_SEQ_HI, 32'd0);
    write_protected(REG_RX_SEQ_LO, 32'd0);
    bring_up(4'd4, 4'd5);
    foreach (guarded_regs[n]) begin
      read_reg(guarded_regs[n], previous);
      write_reg_resp(guarded_regs[n], ~previous, 4'hf, RESP_SLVERR);
      if (guarded_regs[n] != REG_TX_SEQ_LO) begin
        check_reg(guarded_regs[n], previous, 32'hffff_ffff, "protected register written while enabled");
      end
    end
    check_reg(REG_KEY_VALID, 32'(host_key_valid), 32'h0000_ffff, "KEY_VALID after refused writes");
    for (int n = 0; n < 4; n++) begin
      send_random(0);
    end
    drain(20 * slot_cycles);

    note("a write with a read of another register beside it");
    for (int n = 0; n < 4; n++) begin
      data = {27'd0, host_irq_enable ^ 5'(random_range(1, 31))};
      write_and_read(REG_IRQ_ENABLE, data, 1'b0, 3, 0, REG_TX_KEY_SLOT, value);
      host_irq_enable = data[4:0];
      if (value[3:0] !== host_tx_slot) begin
        fail($sformatf("TX_KEY_SLOT read beside a write of IRQ_ENABLE gave %h, expected %h (registers)", value, host_tx_slot));
      end
      check_reg(REG_IRQ_ENABLE, data, 32'h0000_001f, "IRQ_ENABLE written beside a read");
    end

    note("a read of the register that a write is writing, offered while half the write is held");
    for (int n = 0; n < 4; n++) begin
      data = {27'd0, host_irq_enable ^ 5'(random_range(1, 31))};
      write_and_read(REG_IRQ_ENABLE, data, n[0], 3, 1 + n / 2, REG_IRQ_ENABLE, value);
      if (value[4:0] !== data[4:0]) begin
        fail($sformatf("IRQ_ENABLE read while the %0s of a write of %h was held gave %h, expected the written value (registers)",
                       n[0] ? "address" : "data", data[4:0], value[4:0]));
      end
      host_irq_enable = data[4:0];
    end

    note("a read of the register that a write is writing, taken with the first half or with both halves");
    for (int n = 0; n < 3; n++) begin
      data = {27'd0, host_irq_enable ^ 5'(random_range(1, 31))};
      write_and_read(REG_IRQ_ENABLE, data, n[0], (n == 2) ? 0 : 3, 0, REG_IRQ_ENABLE, value);
      if (value[4:0] !== data[4:0] && value[4:0] !== host_irq_enable) begin
        fail($sformatf("IRQ_ENABLE read beside a write of %h gave %h, expected %h or the written value (registers)",
                       data[4:0], value[4:0], host_irq_enable));
      end
      host_irq_enable = data[4:0];
    end
    check_reg(REG_IRQ_ENABLE, {27'd0, host_irq_enable}, 32'h0000_001f, "IRQ_ENABLE after writes with reads beside them");

    note("unmapped addresses and partial strobes");
    foreach (unmapped[n]) begin
      write_reg_resp(unmapped[n], random_word(), 4'hf, RESP_SLVERR);
      axi_read(unmapped[n], data, resp, done);
      if (done && resp !== RESP_SLVERR) begin
        fail($sformatf("read of unmapped %h answered %b, expected SLVERR (registers)", unmapped[n], resp));
      end
    end
    write_reg_resp(REG_IRQ_ENABLE, 32'h0000_0000, 4'h1, RESP_SLVERR);
    write_reg_resp(REG_TX_KEY_SLOT, 32'h0000_0007, 4'h7, RESP_SLVERR);
    check_reg(REG_IRQ_ENABLE, {27'd0, host_irq_enable}, 32'h0000_001f, "IRQ_ENABLE after a partial write");
    check_reg(REG_TX_KEY_SLOT, {28'd0, host_tx_slot}, 32'h0000_000f, "TX_KEY_SLOT after a partial write");
    write_reg_resp(REG_CTRL, 32'h0, 4'h8, RESP_SLVERR);
    check_reg(REG_CTRL, 32'h1, 32'h0000_0001, "CTRL after a partial write");

    note("KEY_CMD while a load is busy");
    key = random_key();
    for (int n = 0; n < 8; n++) begin
      write_reg(REG_KEY_WORD0 + 12'(4 * n), key_word(key, n));
    end
    write_reg(REG_KEY_CMD, 32'd9);
    write_reg_resp(REG_KEY_CMD, 32'd10, 4'hf, RESP_SLVERR);
    clk_edge(KEY_LOAD_CYCLES + 20);
    read_reg(REG_KEY_VALID, data);
    if (data[10] !== 1'b0 || data[9] !== 1'b1) begin
      fail($sformatf("KEY_VALID %h after a load of slot 9 and a refused load of slot 10 (registers)", data));
    end
    key_value[9] = key;
    key_prep[9] = prepare_key(key);
    host_key_valid[9] = 1'b1;
    expected_irq[IRQ_KEY_DONE] = 1'b1;

    note("transmit stop at 2^64-1");
    set_enable(1'b0);
    clk_edge(2 * slot_cycles);
    write_protected(REG_TX_SEQ_HI, 32'hffff_ffff);
    write_protected(REG_TX_SEQ_LO, 32'hffff_fffc);
    load_key(4'd4, random_key());
    set_irq_enable(5'h04);
    set_enable(1'b1);
    clk_edge(6 * slot_cycles);
    if (host_tx_seq != 64'hffff_ffff_ffff_ffff) begin
      fail($sformatf("transmit reached sequence number %h, expected to stop at 2^64-1", host_tx_seq));
    end
    check_reg(REG_STATUS, 32'h1, 32'h0000_0001, "STATUS.TX_STOPPED");
    expected_irq[IRQ_TX_STOP] = 1'b1;
    check_counters();
    if (irq !== 1'b1) begin
      fail("irq low with IRQ_STATUS.TX_STOP enabled");
    end

    note("restart with a new sequence number");
    set_enable(1'b0);
    write_protected(REG_TX_SEQ_HI, 32'h0);
    write_protected(REG_TX_SEQ_LO, 32'h10);
    write_reg(REG_IRQ_STATUS, 32'h0000_001f);
    expected_irq = '0;
    load_key(4'd4, random_key());
    set_enable(1'b1);
    check_reg(REG_STATUS, 32'h0, 32'h0000_0001, "STATUS.TX_STOPPED after a new sequence number");
    for (int n = 0; n < 3; n++) begin
      send_random(0);
    end
    drain(20 * slot_cycles);
    check_counters();
    check_sequences();
  endtask

  task automatic run_reset_clk();
    logic [31:0] data;
    logic [1:0] resp;
    bit done;
    int stray_tag;
    int waited;
    bit split;

    bring_up(4'd8, 4'd2);
    dram_min_latency = 10;
    dram_max_latency = 150;
    for (int n = 0; n < 8; n++) begin
      address_pool.push_back(random_word());
    end
    for (int n = 0; n < 10; n++) begin
      send_random(random_range(0, 30));
    end
    clk_edge(random_range(2, 4) * slot_cycles + random_range(0, slot_cycles));
    stray_tag = -1;
    for (int n = 0; n < 64; n++) begin
      if (tag_busy[n]) begin
        stray_tag = n;
      end
    end

    note($sformatf("rst_n alone in mid-traffic, %0d requests outstanding", live_count));
    fork
      pulse_reset(1'b1, 1'b0, RESET_CYCLES + random_range(0, 4));
      begin
        clk_edge(5);
        axi_read(REG_CTRL, data, resp, done);
        if (!done || resp !== RESP_OKAY || data[0] !== 1'b0) begin
          fail($sformatf("read of CTRL held across a clk domain reset gave %b %h, expected OKAY and 0", resp, data));
        end
      end
    join

    note("access in the first cycle after the reset ends");
    send_dummy(0);
    axi_read(REG_STATUS, data, resp, done);
    if (!done || resp !== RESP_OKAY) begin
      fail($sformatf("first read after the clk domain reset answered %b", resp));
    end
    check_reset_values();

    note("stray read data after the reset");
    inject_stray(stray_tag < 0 ? 6'd5 : 6'(stray_tag));
    clk_edge(slot_cycles);
    check_counters();

    note("transfer accepted as the reset asserts");
    fork
      begin
        axi_write(REG_IRQ_ENABLE, 32'h1f, 4'hf, resp, done);
        if (!done) begin
          fail("write across a clk domain reset never completed");
        end
      end
      begin
        do begin
          @(posedge clk);
        end while (s_axil_awvalid !== 1'b1);
        clk_edge(random_range(0, 2));
        pulse_reset(1'b1, 1'b0, RESET_CYCLES);
      end
    join
    if (axi_write_accepted > clk_reset_to) begin
      check_reg(REG_IRQ_ENABLE, 32'h1f, 32'h0000_001f, "IRQ_ENABLE written after a clk domain reset");
    end else begin
      check_reg(REG_IRQ_ENABLE, 32'h0, 32'h0000_001f, "IRQ_ENABLE written before a clk domain reset");
    end

    note("write address taken before a clk domain reset, write data during it");
    axi_hold_w = 1'b1;
    axi_aw_edge = -1;
    split = 1'b0;
    fork
      axi_write(REG_IRQ_ENABLE, 32'h1f, 4'hf, resp, done);
      begin
        waited = 0;
        while (axi_aw_edge < 0 && waited < 40) begin
          @(posedge clk);
          waited++;
        end
        if (axi_aw_edge < 0) begin
          note("the slave takes no write address without its data, so the case does not arise");
          axi_hold_w = 1'b0;
        end else begin
          split = 1'b1;
          fork
            pulse_reset(1'b1, 1'b0, RESET_CYCLES);
            begin
              clk_edge(6);
              axi_hold_w = 1'b0;
            end
          join
        end
      end
    join
    if (split && (!done || resp !== RESP_SLVERR)) begin
      fail($sformatf("write taken before the clk domain reset and completed during it answered %b, expected SLVERR (resets)",
                     resp));
    end

    note("traffic after the reset");
    bring_up(4'd3, 4'd12);
    for (int n = 0; n < 6; n++) begin
      send_random(0);
    end
    drain(30 * slot_cycles);
    check_counters();
    check_sequences();
  endtask

  task automatic run_reset_axi();
    logic [31:0] data;
    logic [1:0] resp;
    bit done;

    bring_up(4'd1, 4'd2);
    for (int n = 0; n < 8; n++) begin
      address_pool.push_back(random_word());
    end
    set_irq_enable(5'h0a);
    fork
      begin
        for (int n = 0; n < 16; n++) begin
          send_random(random_range(0, slot_cycles));
          clk_edge(random_range(0, slot_cycles / 2));
        end
      end
      begin
        for (int round = 0; round < 3; round++) begin
          clk_edge(random_range(slot_cycles, 3 * slot_cycles));
          note("axi_rst_n alone in mid-traffic");
          fork
            begin
              axi_write(REG_IRQ_ENABLE, 32'h15, 4'hf, resp, done);
              if (done && resp !== RESP_OKAY) begin
                fail($sformatf("write abandoned by the axi_clk domain reset answered %b", resp));
              end
            end
            begin
              clk_edge(random_range(0, 6));
              pulse_reset(1'b0, 1'b1, RESET_CYCLES + random_range(0, 3));
            end
          join
          read_reg(REG_IRQ_ENABLE, data);
          if (data[4:0] !== 5'h15 && data[4:0] !== host_irq_enable) begin
            fail($sformatf("IRQ_ENABLE is %h after a write cut by the axi_clk domain reset, expected %h or 15", data,
                           host_irq_enable));
          end
          host_irq_enable = data[4:0];
          set_irq_enable(5'h0a);
        end
      end
    join
    drain(30 * slot_cycles);
    check_counters();
    check_sequences();
  endtask

  task automatic run_reset_both();
    logic [31:0] data;
    logic [1:0] resp;
    bit done;

    bring_up(4'd14, 4'd14);
    for (int n = 0; n < 6; n++) begin
      send_random(random_range(0, 40));
    end
    drain(30 * slot_cycles);
    for (int n = 0; n < 6; n++) begin
      send_random(random_range(0, 40));
    end
    clk_edge(random_range(slot_cycles, 3 * slot_cycles));

    note("both resets together at the minimum length in mid-traffic");
    pulse_reset(1'b1, 1'b1, RESET_CYCLES);
    axi_read(REG_STATUS, data, resp, done);
    if (!done || resp !== RESP_OKAY) begin
      fail($sformatf("first read after both resets answered %b", resp));
    end
    check_reset_values();

    note("traffic after the reset");
    bring_up(4'd6, 4'd6);
    for (int n = 0; n < 6; n++) begin
      send_random(0);
    end
    drain(30 * slot_cycles);
    check_counters();

    // Release the next joint reset on the other parity of clk. A divider whose toggle only runs free then
    // misses the first axi_clk edge after one of the two releases, whatever its start state.
    note("both resets again, released on the other clk parity");
    @(posedge clk);
    while ((cycle + RESET_CYCLES) % 2 == joint_release_last % 2) begin
      @(posedge clk);
    end
    reset_now(1'b1, 1'b1, RESET_CYCLES);
    check_reset_values();
    bring_up(4'd7, 4'd7);
    for (int n = 0; n < 4; n++) begin
      send_random(0);
    end
    drain(30 * slot_cycles);
    check_counters();
    check_sequences();
  endtask

  task automatic run_reset_sweep();
    logic [31:0] data;
    logic [1:0] resp;
    bit done;
    logic [31:0] previous;
    logic [31:0] value;

    for (int domain = 0; domain < 2; domain++) begin
      for (int delay = -1; delay <= 10; delay++) begin
        note($sformatf("%0s reset %0d cycles after a write reaches the slave", domain == 0 ? "clk domain" : "axi_clk domain",
                       delay + 1));
        previous = random_word();
        write_reg(REG_RX_IV, previous);
        value = ~previous;
        axi_write_accepted = -1;
        fork
          begin
            axi_write(REG_RX_IV, value, 4'hf, resp, done);
            if (domain == 0 && !done) begin
              fail("write during a clk domain reset never completed");
            end
          end
          reset_after_valid(domain, delay, 1'b1);
        join
        read_reg(REG_RX_IV, data);
        if (domain == 0 && axi_write_accepted > clk_reset_to) begin
          if (data !== value) begin
            fail($sformatf("RX_IV is %h after a write accepted when the clk domain reset ended, expected %h", data, value));
          end
        end else if (domain == 0 && data !== 32'h0) begin
          fail($sformatf("RX_IV is %h after a clk domain reset, expected 0", data));
        end
        if (domain == 1 && data !== previous && data !== value) begin
          fail($sformatf("RX_IV is %h after an axi_clk domain reset, expected %h or %h (resets, whole or not at all)",
                         data, previous, value));
        end

        fork
          begin
            axi_read(REG_TX_SEQ_LO, data, resp, done);
            if (domain == 0 && !done) begin
              fail("read during a clk domain reset never completed");
            end
          end
          reset_after_valid(domain, delay, 1'b0);
        join
        check_reg(REG_TX_SEQ_LO, 32'h1, 32'hffff_ffff, "TX_SEQ_LO after a reset");
      end
    end

    note("traffic after the sweep");
    bring_up(4'd9, 4'd9);
    for (int n = 0; n < 4; n++) begin
      send_random(0);
    end
    drain(20 * slot_cycles);
    check_counters();
  endtask

  // Assert one reset a given number of cycles after the master raises a valid
  task automatic reset_after_valid(input int domain, input int delay, input bit write);
    do begin
      @(posedge clk);
    end while ((write ? s_axil_awvalid : s_axil_arvalid) !== 1'b1);
    clk_edge(delay + 1);
    reset_now(domain == 0, domain == 1, RESET_CYCLES);
  endtask

  task automatic run_testmode();
    logic [31:0] data;

    bring_up(4'd1, 4'd2);
    for (int n = 0; n < 4; n++) begin
      send_random(0);
    end
    send_damaged(DAMAGE_TAG);
    drain(20 * slot_cycles);
    check_counters();

    note("enter test mode and shift");
    @(posedge clk);
    monitor_on = 1'b0;
    @(negedge clk);
    test_mode <= 1'b1;

    // Check that both edges after test_mode rises clear the registers
    for (int n = 1; n <= 2; n++) begin
      @(negedge clk);
      if (link_rx_ready !== 1'b0 || mc_rdata_ready !== 1'b0 || link_tx_valid !== 1'b0 || mc_cmd_valid !== 1'b0
          || mc_wdata_valid !== 1'b0 || irq !== 1'b0) begin
        fail($sformatf("ready/valid/irq is %b%b%b%b%b%b after edge %0d in test mode, expected every register clear (test mode)",
                       link_rx_ready, mc_rdata_ready, link_tx_valid, mc_cmd_valid, mc_wdata_valid, irq, n));
      end
    end
    clock_period = 10.0;
    scan_en <= 1'b1;
    for (int n = 0; n < 40; n++) begin
      scan_in <= 8'(random_word());
      @(posedge clk);
    end
    scan_en <= 1'b0;
    scan_in <= 8'h00;
    clk_edge(2);
    clock_period = period_ns;
    clk_edge(2);

    note("leave test mode");
    @(posedge clk);
    forget_clk_domain();
    sync_memory();
    both_reset_from = cycle;
    both_reset_to = cycle + 8;
    clk_reset_from = cycle + 2;
    clk_reset_to = cycle + 4;
    axi_reset_from = cycle + 3;
    axi_reset_to = cycle + 4;
    phase_stretches = 0;
    @(negedge clk);
    test_mode <= 1'b0;
    monitor_on = 1'b1;
    clk_edge(6);
    check_reset_values();

    note("traffic after test mode");
    bring_up(4'd12, 4'd3);
    for (int n = 0; n < 4; n++) begin
      send_random(0);
    end
    drain(20 * slot_cycles);
    check_counters();
  endtask

  // Main sequence
  initial begin
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    link_tx_ready = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;
    error_count = 0;
    finished = 1'b0;
    monitor_on = 1'b0;
    clk_reset_from = 32'h7fff_ffff;
    clk_reset_to = 32'h7fff_ffff;
    axi_reset_from = 32'h7fff_ffff;
    axi_reset_to = 32'h7fff_ffff;
    both_reset_from = 32'h7fff_ffff;
    both_reset_to = 32'h7fff_ffff;
    clk_assert_edge = -1;
    axi_assert_edge = -1;
    axi_write_accepted = 0;
    axi_response_seen = 0;
    slot_cycles = 0;
    emit_offset = 0;
    commit_count = 0;
    next_id = 0;
    send_slot = 4'd0;
    key_prep[0] = prepare_key('0);
    for (int n = 0; n < 16; n++) begin
      key_value[n] = '0;
      key_prep[n] = key_prep[0];
    end
    forget_clk_domain();

    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    prng = {32'h2545f491, seed} ^ 64'h9e37_79b9_7f4a_7c15;
    repeat (4) void'(random_word());

    watchdog_cycles = 60000;
    $display("%0s: seed %0d, clk period %.3f ns", test_name, seed, period_ns);
    fork
      begin
        while (cycle < watchdog_cycles) begin
          @(posedge clk);
        end
        fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
        finish_bench();
      end
    join_none

    start_clean();
    case (test_name)
      "workload": run_workload();
      "stalls": run_stalls();
      "replay": run_replay();
      "gaps": run_gaps();
      "rotation": run_rotation();
      "ordering": run_ordering();
      "counters": run_counters();
      "reset_clk": run_reset_clk();
      "reset_axi": run_reset_axi();
      "reset_both": run_reset_both();
      "reset_sweep": run_reset_sweep();
      "testmode": run_testmode();
      default: fail($sformatf("unknown test %0s", test_name));
    endcase
    finish_bench();
  end

  task automatic finish_bench();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    $display("%0s: %0d cycles, %0d packets sent, %0d replies, %0d checks failed", test_name, cycle, tx_packets, tx_replies,
             error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d checks failed", error_count);
    end
    $finish;
  endtask

endmodule
