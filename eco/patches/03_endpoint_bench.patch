--- a/tb/oce_endpoint_tb.sv
+++ b/tb/oce_endpoint_tb.sv
@@ -272,6 +272,40 @@
   int expected_stray;
   int disable_cycle;
 
+  // Counters stop at 0xFFFF, and a write subtracts bits 15:0 of its data, stopping at 0
+  function automatic int count_up(input int count);
+    return (count < 32'hffff) ? count + 1 : count;
+  endfunction
+
+  function automatic int count_down(input int count, input logic [31:0] data);
+    return (count > int'(data[15:0])) ? count - int'(data[15:0]) : 0;
+  endfunction
+
+  // Counters by index: 0 DROP_COUNT, 1 REPLAY_COUNT, 2 STRAY_COUNT
+  function automatic logic [11:0] counter_reg(input int which);
+    return REG_DROP_COUNT + 12'(4 * which);
+  endfunction
+
+  function automatic string counter_name(input int which);
+    return (which == 0) ? "DROP_COUNT" : (which == 1) ? "REPLAY_COUNT" : "STRAY_COUNT";
+  endfunction
+
+  function automatic int expected_count(input int which);
+    return (which == 0) ? expected_drop : (which == 1) ? expected_replay : expected_stray;
+  endfunction
+
+  function automatic void set_expected_count(input int which, input int count);
+    case (which)
+      0: expected_drop = count;
+      1: expected_replay = count;
+      default: expected_stray = count;
+    endcase
+  endfunction
+
+  function automatic void predict_counter_write(input int which, input logic [31:0] data);
+    set_expected_count(which, count_down(expected_count(which), data));
+  endfunction
+
   // Host sender state
   logic [63:0] send_seq;
   logic [3:0] send_slot;
@@ -990,16 +1024,16 @@
     mc_rdata_last <= dram_current_beat == 3;
   endfunction
 
-  // Send a read-data line for an entry that is not waiting for one
-  task automatic inject_stray(input logic [5:0] tag);
+  // Send a read-data line for an entry that is not waiting for one, delay cycles from now
+  task automatic inject_stray(input logic [5:0] tag, input int delay);
     dram_resp_t response;
 
     response.tag = tag;
     response.stray = 1'b1;
     response.line = random_line();
-    response.start_at = cycle;
+    response.start_at = cycle + delay;
     dram_resp_queue.push_back(response);
-    expected_stray++;
+    expected_stray = count_up(expected_stray);
     expected_irq[IRQ_STRAY] = 1'b1;
   endtask
 
@@ -1910,10 +1944,10 @@
     passes = host_enabled && host_key_valid[slot] && damage == DAMAGE_NONE && seq > host_rx_seq;
     if (host_enabled && !passes) begin
       if (damage != DAMAGE_SHORT && damage != DAMAGE_NO_LAST && damage != DAMAGE_LATE_NO_LAST && seq <= host_rx_seq) begin
-        expected_replay++;
+        expected_replay = count_up(expected_replay);
         expected_irq[IRQ_REPLAY] = 1'b1;
       end else begin
-        expected_drop++;
+        expected_drop = count_up(expected_drop);
         expected_irq[IRQ_DROP] = 1'b1;
       end
     end
@@ -2001,7 +2035,7 @@
   task automatic replay_packet(input int index);
     push_beats(sent_packet[index], 7, 6, 1'b0, 0);
     if (host_enabled) begin
-      expected_replay++;
+      expected_replay = count_up(expected_replay);
       expected_irq[IRQ_REPLAY] = 1'b1;
     end
   endtask
@@ -2669,6 +2703,58 @@
     check_sequences();
   endtask
 
+  // Offer stray lines back to back on mc_rdata and wait until the last has gone
+  task automatic feed_strays(input int count);
+    for (int n = 0; n < count; n++) begin
+      while (dram_resp_queue.size() >= 2) begin
+        @(posedge clk);
+      end
+      inject_stray(6'(n), 0);
+    end
+    while (dram_resp_queue.size() != 0 || dram_current_busy) begin
+      @(posedge clk);
+    end
+    clk_edge(8);
+  endtask
+
+  // Start one event of a counter a given number of cycles after an axi_clk edge: a packet with a bad
+  // version for DROP_COUNT, a copy of the first packet of the run for REPLAY_COUNT, a stray line for
+  // STRAY_COUNT. Then write a register at the first axi_clk edge 16 cycles on, so that the event can
+  // land on either side of the write.
+  task automatic write_with_event(input logic [11:0] addr, input logic [31:0] data, input int which, input int offset);
+    int id;
+
+    axi_edge();
+    case (which)
+      0: begin
+        send_seq = send_seq + 64'd1;
+        send_packet(OP_WRITE, pick_address(), random_line(), send_seq, send_slot, DAMAGE_VERSION, offset, id);
+        send_seq = host_rx_seq;
+      end
+      1: begin
+        push_beats(sent_packet[0], 7, 6, 1'b0, offset);
+        expected_replay = count_up(expected_replay);
+        expected_irq[IRQ_REPLAY] = 1'b1;
+      end
+      default: inject_stray(6'(offset), offset);
+    endcase
+    clk_edge(16);
+    write_reg(addr, data);
+    clk_edge(24);
+  endtask
+
+  // Write a counter while one of its events lands before (offset below meet), with or after the write
+  task automatic counter_write_with_event(input int which, input logic [31:0] data, input int offset, input int meet);
+    int count;
+
+    count = expected_count(which);
+    write_with_event(counter_reg(which), data, which, offset);
+    set_expected_count(which, (offset < meet) ? count_down(count_up(count), data) : count_up(count_down(count, data)));
+    check_reg(counter_reg(which), 32'(expected_count(which)), 32'h0000_ffff,
+              $sformatf("%0s after a write of %h from %h with an event %0s it", counter_name(which), data, count,
+                        (offset < meet) ? "before" : (offset == meet) ? "in the cycle of" : "after"));
+  endtask
+
   task automatic run_counters();
     logic [31:0] data;
     logic [31:0] value;
@@ -2678,6 +2764,12 @@
     logic [11:0] unmapped [8];
     logic [31:0] previous;
     logic [255:0] key;
+    logic [3:0] strobes [4];
+    bit traffic_done;
+    int id;
+    int passed;
+    int meet [3];
+    int irq_bit [3];
 
     guarded_regs = '{REG_TX_IV, REG_RX_IV, REG_TX_SEQ_LO, REG_TX_SEQ_HI, REG_RX_SEQ_LO, REG_RX_SEQ_HI, REG_RX_SLOT};
     unmapped = '{12'h034, 12'h038, 12'h03C, 12'h04C, 12'h07C, 12'h0A4, 12'h100, 12'hFFC};
@@ -2825,6 +2917,136 @@
     drain(20 * slot_cycles);
     check_counters();
     check_sequences();
+
+    // Send writes, replays of them and packets with a bad version on the link and stray lines on
+    // mc_rdata, and meanwhile read each counter and write back what was read, as the host does. A
+    // replay or a bad version fails without keystream, so these packets follow each other closely.
+    // A stray line may take any tag, because no read is in flight.
+    note("counter read and write-back with traffic running");
+    set_enable(1'b1);
+    traffic_done = 1'b0;
+    fork
+      begin
+        for (int n = 0; n < 8; n++) begin
+          send_request(1'b1, pick_address(), 0, id);
+          passed = sent_packet.size() - 1;
+          for (int m = 0; m < 4; m++) begin
+            replay_packet(passed);
+            send_damaged(DAMAGE_VERSION);
+          end
+        end
+        wait_rx_sent();
+        traffic_done = 1'b1;
+      end
+      while (!traffic_done) begin
+        if (dram_resp_queue.size() < 2) begin
+          inject_stray(6'(random_word()), 0);
+        end
+        @(posedge clk);
+      end
+      begin
+        clk_edge(slot_cycles);
+        for (int round = 0; round < 6; round++) begin
+          for (int which = 0; which < 3; which++) begin
+            read_reg(counter_reg(which), data);
+            if (round >= 2) begin
+              clk_edge(random_range(20, 60));
+            end
+            write_reg(counter_reg(which), data);
+            predict_counter_write(which, data);
+          end
+          clk_edge(random_range(0, slot_cycles / 2));
+        end
+      end
+    join
+    drain(30 * slot_cycles);
+    check_counters();
+
+    note("counter writes with partial strobes");
+    send_request(1'b1, pick_address(), 0, id);
+    replay_packet(sent_packet.size() - 1);
+    send_damaged(DAMAGE_TAG);
+    feed_strays(2);
+    drain(20 * slot_cycles);
+    strobes = '{4'h1, 4'h3, 4'h8, 4'he};
+    irq_bit = '{IRQ_DROP, IRQ_REPLAY, IRQ_STRAY};
+    for (int which = 0; which < 3; which++) begin
+      foreach (strobes[n]) begin
+        write_reg_resp(counter_reg(which), 32'hffff, strobes[n], RESP_SLVERR);
+      end
+    end
+    check_counters();
+
+    note("counter writes of bits 31:16 and of more than the count");
+    for (int which = 0; which < 3; which++) begin
+      write_reg(counter_reg(which), 32'hffff_0001);
+      predict_counter_write(which, 32'hffff_0001);
+    end
+    check_counters();
+    for (int which = 0; which < 3; which++) begin
+      write_reg(counter_reg(which), 32'h0001_ffff);
+      predict_counter_write(which, 32'h0001_ffff);
+    end
+    check_counters();
+
+    // Find the offset at which each counter's event lands in the cycle of a write from IRQ_STATUS, where
+    // an event wins over a clear in the same cycle. The status bit and the counter take the event and the
+    // write at the same edge.
+    for (int which = 0; which < 3; which++) begin
+      note($sformatf("%0s events started across an IRQ_STATUS write", counter_name(which)));
+      meet[which] = -1;
+      for (int offset = 0; offset < 24; offset++) begin
+        write_with_event(REG_IRQ_STATUS, 32'h1 << irq_bit[which], which, offset);
+        read_reg(REG_IRQ_STATUS, data);
+        if (data[irq_bit[which]] === 1'b1 && meet[which] < 0) begin
+          meet[which] = offset;
+        end else if (data[irq_bit[which]] !== 1'b1 && meet[which] >= 0) begin
+          fail($sformatf("IRQ_STATUS bit %0d clear with an event started at offset %0d, but set at offset %0d",
+                         irq_bit[which], offset, meet[which]));
+        end
+      end
+      if (meet[which] < 1) begin
+        fail($sformatf("no offset from 0 to 23 put a %0s event just ahead of an IRQ_STATUS write (first set at %0d)",
+                       counter_name(which), meet[which]));
+      end else begin
+        note($sformatf("a %0s event started at offset %0d meets the write", counter_name(which), meet[which]));
+      end
+    end
+    check_counters();
+
+    note("counter writes that meet an event");
+    for (int which = 0; which < 3; which++) begin
+      if (meet[which] >= 1) begin
+        counter_write_with_event(which, 32'h0000_000b, meet[which], meet[which]);
+        counter_write_with_event(which, 32'hffff_ffff, meet[which], meet[which]);
+        counter_write_with_event(which, 32'h0000_ffff, meet[which] - 1, meet[which]);
+        counter_write_with_event(which, 32'h0001_0000, meet[which] + 1, meet[which]);
+        counter_write_with_event(which, 32'h0000_0000, meet[which], meet[which]);
+      end
+    end
+    check_counters();
+
+    note("STRAY_COUNT stops at 0xFFFF");
+    feed_strays(65535 + 8 - expected_stray);
+    check_counters();
+    write_reg(REG_IRQ_STATUS, 32'h0000_0008);
+    expected_irq[IRQ_STRAY] = 1'b0;
+    check_counters();
+    feed_strays(2);
+    check_counters();
+    if (meet[2] >= 1) begin
+      counter_write_with_event(2, 32'h0000_0000, meet[2], meet[2]);
+      counter_write_with_event(2, 32'h0000_0001, meet[2], meet[2]);
+      counter_write_with_event(2, 32'h0000_0001, meet[2] - 1, meet[2]);
+      counter_write_with_event(2, 32'h0000_0001, meet[2] + 1, meet[2]);
+    end
+    write_reg(REG_STRAY_COUNT, 32'h0000_0010);
+    predict_counter_write(2, 32'h0000_0010);
+    check_counters();
+    read_reg(REG_STRAY_COUNT, data);
+    write_reg(REG_STRAY_COUNT, data);
+    predict_counter_write(2, data);
+    check_counters();
   endtask
 
   task automatic run_reset_clk();
@@ -2873,7 +3095,7 @@
     check_reset_values();
 
     note("stray read data after the reset");
-    inject_stray(stray_tag < 0 ? 6'd5 : 6'(stray_tag));
+    inject_stray(stray_tag < 0 ? 6'd5 : 6'(stray_tag), 0);
     clk_edge(slot_cycles);
     check_counters();
 
@@ -3211,6 +3433,7 @@
     repeat (4) void'(random_word());
 
     watchdog_cycles = 60000;
+    void'($value$plusargs("watchdog=%d", watchdog_cycles));
     $display("%0s: seed %0d, clk period %.3f ns", test_name, seed, period_ns);
     fork
       begin
--- a/design.json
+++ b/design.json
@@ -59,7 +59,7 @@
       "+test=gaps +seed=4",
       "+test=rotation +seed=5",
       "+test=ordering +seed=6",
-      "+test=counters +seed=7",
+      "+test=counters +seed=7 +watchdog=340000",
       "+test=reset_clk +seed=8",
       "+test=reset_axi +seed=9",
       "+test=reset_both +seed=10 +verilator+rand+reset+2 +verilator+seed+10",
