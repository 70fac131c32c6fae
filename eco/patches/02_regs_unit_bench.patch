--- a/tests/unit/oce_regs_tb.sv
+++ b/tests/unit/oce_regs_tb.sv
@@ -506,10 +506,93 @@
         read_expect(CTRL, 32'd0, OKAY);
     endtask
 
+    // Event counters by index: 0 DROP_COUNT, 1 REPLAY_COUNT, 2 STRAY_COUNT
+    function automatic logic [11:0] counter_address(input int which);
+        return DROP_COUNT + 12'(4 * which);
+    endfunction
+
+    task automatic set_event(input int which, input logic value);
+        case (which)
+            0: drop = value;
+            1: replay = value;
+            default: stray = value;
+        endcase
+    endtask
+
+    task automatic pulse_event(input int which);
+        @(negedge clk);
+        set_event(which, 1'b1);
+        @(negedge clk);
+        set_event(which, 1'b0);
+    endtask
+
+    // Count the events that reach the registers
+    int events_seen [3] = '{0, 0, 0};
+
+    always @(posedge clk) begin
+        if (core_rst_n) begin
+            events_seen[0] += drop;
+            events_seen[1] += replay;
+            events_seen[2] += stray;
+        end
+    end
+
+    // Raise one event input in exactly the cycle in which a write to its counter takes effect
+    int write_event = -1;
+    int write_events_landed = 0;
+
+    always @(negedge clk) begin
+        if (write_event >= 0) begin
+            if (u_regs.write_ok && u_regs.bus_addr == counter_address(write_event)) begin
+                set_event(write_event, 1'b1);
+                write_events_landed++;
+            end else begin
+                set_event(write_event, 1'b0);
+            end
+        end
+    end
+
+    task automatic write_with_event(input int which, input logic [31:0] data, input logic [31:0] expected);
+        int landed_before;
+        landed_before = write_events_landed;
+        write_event = which;
+        write_expect(counter_address(which), data, OKAY);
+        write_event = -1;
+        if (write_events_landed != landed_before + 1) begin
+            fail($sformatf("no event in the cycle of the write of %08x to %03x", data, counter_address(which)));
+        end
+        read_expect(counter_address(which), expected, OKAY);
+    endtask
+
+    // Read a counter and write the value back while its event arrives in every cycle
+    task automatic write_back_under_events(input int which);
+        logic [31:0] first;
+        logic [31:0] value;
+        logic [31:0] last;
+        logic [1:0] resp;
+        int seen_before;
+        axil_read(counter_address(which), first, resp);
+        seen_before = events_seen[which];
+        @(negedge clk);
+        set_event(which, 1'b1);
+        axil_read(counter_address(which), value, resp);
+        write_expect(counter_address(which), value, OKAY);
+        @(negedge clk);
+        set_event(which, 1'b0);
+        axil_read(counter_address(which), last, resp);
+        if (last !== first + (events_seen[which] - seen_before) - value) begin
+            fail($sformatf("%03x holds %0d after reading %0d and writing it back, expected the %0d events counted after the read",
+                           counter_address(which), last, value, first + (events_seen[which] - seen_before) - value));
+        end else begin
+            $display("%03x kept the %0d events that arrived after its read", counter_address(which), last);
+        end
+    endtask
+
     initial begin
         logic [31:0] data;
         logic [1:0] resp;
         logic [255:0] key;
+        logic [3:0] strobes [6];
         int flushes_before;
         int dones_before;
 
@@ -617,12 +700,100 @@
         end
         read_expect(IRQ_STATUS, 32'h09, OKAY);
 
-        // Let a counter wrap
+        $display("event counters saturate");
+        write_expect(IRQ_STATUS, 32'h1f, OKAY);
         @(negedge clk);
         drop = 1'b1;
-        repeat (65535) @(negedge clk);
+        replay = 1'b1;
+        stray = 1'b1;
+        repeat (65535 + 16) @(negedge clk);
         drop = 1'b0;
-        read_expect(DROP_COUNT, 32'd0, OKAY);
+        replay = 1'b0;
+        stray = 1'b0;
+        read_expect(DROP_COUNT, 32'hffff, OKAY);
+        read_expect(REPLAY_COUNT, 32'hffff, OKAY);
+        read_expect(STRAY_COUNT, 32'hffff, OKAY);
+        read_expect(IRQ_STATUS, 32'h0b, OKAY);
+
+        // Clear the status bits, which events must set again at 0xFFFF
+        write_expect(IRQ_STATUS, 32'h0b, OKAY);
+        read_expect(IRQ_STATUS, 32'h0, OKAY);
+        pulse(drop);
+        pulse(replay);
+        pulse(stray);
+        read_expect(IRQ_STATUS, 32'h0b, OKAY);
+        read_expect(DROP_COUNT, 32'hffff, OKAY);
+        read_expect(REPLAY_COUNT, 32'hffff, OKAY);
+        read_expect(STRAY_COUNT, 32'hffff, OKAY);
+
+        $display("counter writes at 0xFFFF");
+        for (int which = 0; which < 3; which++) begin
+            write_expect(counter_address(which), 32'h0, OKAY);
+            read_expect(counter_address(which), 32'hffff, OKAY);
+            write_with_event(which, 32'h0, 32'hffff);
+            write_with_event(which, 32'h1, 32'hffff);
+        end
+        read_expect(DROP_COUNT, 32'hffff, OKAY);
+        write_expect(DROP_COUNT, 32'hffff, OKAY);
+        read_expect(DROP_COUNT, 32'h0, OKAY);
+        write_expect(REPLAY_COUNT, 32'hdead_0123, OKAY);
+        read_expect(REPLAY_COUNT, 32'hfedc, OKAY);
+        write_expect(STRAY_COUNT, 32'h0000_fffe, OKAY);
+        read_expect(STRAY_COUNT, 32'h1, OKAY);
+
+        $display("counter writes at 0");
+        write_expect(DROP_COUNT, 32'h5, OKAY);
+        read_expect(DROP_COUNT, 32'h0, OKAY);
+        write_expect(REPLAY_COUNT, 32'h0001_ffff, OKAY);
+        read_expect(REPLAY_COUNT, 32'h0, OKAY);
+        write_expect(STRAY_COUNT, 32'h2, OKAY);
+        read_expect(STRAY_COUNT, 32'h0, OKAY);
+        for (int which = 0; which < 3; which++) begin
+            for (int n = 0; n < 10 + which; n++) begin
+                pulse_event(which);
+            end
+            read_expect(counter_address(which), 32'(10 + which), OKAY);
+            write_expect(counter_address(which), 32'(10 + which), OKAY);
+            read_expect(counter_address(which), 32'h0, OKAY);
+            write_expect(counter_address(which), 32'h1, OKAY);
+            read_expect(counter_address(which), 32'h0, OKAY);
+        end
+
+        $display("an event in the cycle of a counter write");
+        for (int which = 0; which < 3; which++) begin
+            for (int n = 0; n < 10; n++) begin
+                pulse_event(which);
+            end
+            write_with_event(which, 32'h4, 32'd7);
+            write_with_event(which, 32'hffff_0007, 32'd1);
+            write_with_event(which, 32'h100, 32'd1);
+            write_with_event(which, 32'h0, 32'd2);
+        end
+
+        $display("counter read and write-back with an event in every cycle");
+        for (int which = 0; which < 3; which++) begin
+            write_back_under_events(which);
+            write_back_under_events(which);
+        end
+
+        $display("counter writes with partial strobes");
+        strobes = '{4'h1, 4'h3, 4'h7, 4'h8, 4'he, 4'h0};
+        for (int which = 0; which < 3; which++) begin
+            logic [31:0] count;
+            axil_read(counter_address(which), count, resp);
+            if (count == 32'd0) begin
+                fail($sformatf("%03x is 0 before the partial writes", counter_address(which)));
+            end
+            foreach (strobes[n]) begin
+                axil_write(counter_address(which), count, strobes[n], resp);
+                if (resp !== SLVERR) begin
+                    fail($sformatf("write to %03x with strobes %h answered %b, expected SLVERR", counter_address(which), strobes[n], resp));
+                end
+                read_expect(counter_address(which), count, OKAY);
+            end
+            write_expect(counter_address(which), count, OKAY);
+            read_expect(counter_address(which), 32'h0, OKAY);
+        end
 
         $display("protected registers while disabled");
         flushes_before = flushes;
