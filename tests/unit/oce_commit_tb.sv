// Commit unit test

module oce_commit_tb;

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         stage_push = 1'b0;
    logic         stage_pop;
    logic         stage_re;
    logic [5:0]   stage_raddr;
    logic [127:0] stage_rdata;
    logic         free_valid = 1'b0;
    logic [5:0]   free_entry = 6'd0;
    logic         alloc;
    logic         alloc_write;
    logic [7:0]   alloc_id;
    logic [1:0]   alloc_bank;
    logic [31:0]  alloc_addr;
    logic         wb_valid;
    logic         wb_ready = 1'b0;
    logic [7:0]   wb_addr;
    logic [127:0] wb_data;
    logic         q_push;
    logic [1:0]   q_bank;
    logic [63:0]  q_data;

    always #1 clk = ~clk;

    oce_commit dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .stage_push  (stage_push),
        .stage_pop   (stage_pop),
        .stage_re    (stage_re),
        .stage_raddr (stage_raddr),
        .stage_rdata (stage_rdata),
        .free_valid  (free_valid),
        .free_entry  (free_entry),
        .alloc       (alloc),
        .alloc_write (alloc_write),
        .alloc_id    (alloc_id),
        .alloc_bank  (alloc_bank),
        .alloc_addr  (alloc_addr),
        .wb_valid    (wb_valid),
        .wb_ready    (wb_ready),
        .wb_addr     (wb_addr),
        .wb_data     (wb_data),
        .q_push      (q_push),
        .q_bank      (q_bank),
        .q_data      (q_data)
    );

    typedef struct {
        logic [7:0]   opcode;
        logic [7:0]   id;
        logic [1:0]   bank;
        logic [31:0]  addr;
        logic [511:0] line;
        int           slot;
    } packet_t;

    packet_t staged [$];
    packet_t current;
    bit      have_current = 1'b0;

    logic [127:0] staging [64];
    logic [127:0] write_buffer [256];
    bit   [63:0]  busy = 64'd0;
    bit   [63:0]  releasable = 64'd0;
    logic [5:0]   entry;
    int   beats_written;
    int   errors = 0;
    int   committed = 0;
    int   writes = 0;
    int   allocs_while_empty = 0;
    bit   hold_releases = 1'b0;
    int   release_rate = 20;
    int   ready_rate = 50;

    task automatic fail(input string message);
        errors++;
        $display("FAIL %0t: %s", $time, message);
    endtask

    // Staging regfile model
    always @(posedge clk) begin
        if (stage_re) begin
            stage_rdata <= staging[stage_raddr];
        end else begin
            stage_rdata <= {4{$urandom}};
        end
    end

    // Reorder table model: lowest free entry, registered
    always @(posedge clk) begin
        int lowest;
        if (rst_n && alloc) begin
            if (!free_valid) begin
                fail("alloc without a free entry");
            end
            if (!have_current) begin
                fail("alloc with no packet at the head");
            end else begin
                if (alloc_write !== (current.opcode == 8'd2) || alloc_id !== current.id ||
                    alloc_bank !== current.bank || alloc_addr !== current.addr) begin
                    fail($sformatf("alloc fields %b %h %0d %h", alloc_write, alloc_id, alloc_bank, alloc_addr));
                end
            end
            busy[free_entry] = 1'b1;
            entry = free_entry;
            beats_written = 0;
        end

        if (!hold_releases) begin
            for (int e = 0; e < 64; e++) begin
                if (releasable[e] && $urandom_range(0, 99) < release_rate) begin
                    busy[e] = 1'b0;
                    releasable[e] = 1'b0;
                end
            end
        end

        lowest = -1;
        for (int e = 63; e >= 0; e--) begin
            if (!busy[e]) begin
                lowest = e;
            end
        end
        free_valid <= rst_n && lowest >= 0;
        free_entry <= (lowest >= 0) ? 6'(lowest) : 6'($urandom);
    end

    // Write buffer and queue checks
    always @(posedge clk) begin
        if (rst_n && wb_valid && wb_ready) begin
            if (!have_current || current.opcode != 8'd2) begin
                fail("line beat for a packet that is not a write");
            end else if (wb_addr !== {entry, 2'(beats_written)}) begin
                fail($sformatf("line beat at %h, expected %h", wb_addr, {entry, 2'(beats_written)}));
            end
            write_buffer[wb_addr] = wb_data;
            beats_written++;
        end

        if (rst_n && q_push) begin
            logic [63:0] word;
            word = {23'd0, entry, current.opcode == 8'd2, current.bank, current.addr};
            if (!have_current) begin
                fail("push with no packet at the head");
            end else if (q_data !== word || q_bank !== current.bank) begin
                fail($sformatf("pushed %h to bank %0d, expected %h", q_data, q_bank, word));
            end else if (current.opcode == 8'd2) begin
                if (beats_written != 4) begin
                    fail($sformatf("write pushed after %0d line beats", beats_written));
                end
                for (int b = 0; b < 4; b++) begin
                    if (write_buffer[{entry, 2'(b)}] !== current.line[128 * b +: 128]) begin
                        fail($sformatf("entry %0d beat %0d holds the wrong data", entry, b));
                    end
                end
                writes++;
            end
            releasable[entry] = 1'b1;
        end

        if (rst_n && stage_pop) begin
            if (!have_current) begin
                fail("pop with nothing staged");
            end
            committed++;
            have_current = 1'b0;
        end

        if (rst_n && stage_re) begin
            if (staged.size() == 0 && !have_current) begin
                fail("staging read with nothing staged");
            end
        end

        if (!have_current && staged.size() != 0) begin
            current = staged.pop_front();
            have_current = 1'b1;
        end
    end

    // Ready from the write buffer
    always @(posedge clk) begin
        wb_ready <= rst_n && $urandom_range(0, 99) < ready_rate;
    end

    // Stage one packet as the receive path does
    int tail = 0;
    int in_staging = 0;
    int pushed = 0;

    always @(posedge clk) begin
        if (rst_n && stage_pop) begin
            in_staging--;
        end
    end

    task automatic stage_packet(input logic [7:0] opcode);
        packet_t packet;
        logic [127:0] command;
        while (in_staging >= 8) begin
            @(negedge clk);
        end
        packet.opcode = opcode;
        packet.id = 8'($urandom);
        packet.bank = 2'($urandom);
        packet.addr = $urandom;
        packet.line = {16{$urandom}};
        packet.slot = tail;
        command = {4{$urandom}};
        command[7:0] = opcode;
        command[15:8] = packet.id;
        command[23:16] = {6'($urandom), packet.bank};
        command[63:32] = {packet.addr[7:0], packet.addr[15:8], packet.addr[23:16], packet.addr[31:24]};
        staging[{3'(tail), 3'd0}] = command;
        for (int b = 0; b < 4; b++) begin
            staging[{3'(tail), 3'(b + 1)}] = packet.line[128 * b +: 128];
        end
        staged.push_back(packet);
        stage_push = 1'b1;
        in_staging++;
        pushed++;
        tail = (tail + 1) % 8;
        @(negedge clk);
        stage_push = 1'b0;
    endtask

    task automatic wait_idle(input int limit);
        int cycles;
        cycles = 0;
        while ((in_staging != 0 || have_current) && cycles < limit) begin
            @(negedge clk);
            cycles++;
        end
        if (in_staging != 0) begin
            fail($sformatf("%0d packets never committed", in_staging));
        end
    endtask

    // Watchdog
    initial begin
        #400000;
        $display("FAIL watchdog");
        $fatal(1, "watchdog");
    end

    initial begin
        int seed;
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));

        repeat (6) @(negedge clk);
        rst_n = 1'b1;
        repeat (4) @(negedge clk);

        // One read and one write
        $display("single read and write");
        stage_packet(8'd1);
        stage_packet(8'd2);
        wait_idle(200);
        $display("single read and write: %0d committed", committed);

        // Eight staged at once, random ready and releases
        $display("staging full");
        for (int i = 0; i < 8; i++) begin
            stage_packet(8'($urandom_range(1, 2)));
        end
        wait_idle(1000);
        $display("staging full: %0d committed", committed);

        // Every entry taken: commit must wait for a release
        $display("reorder table full");
        release_rate = 100;
        while (busy != 64'd0) begin
            @(negedge clk);
        end
        hold_releases = 1'b1;
        for (int i = 0; i < 70; i++) begin
            stage_packet(8'($urandom_range(1, 2)));
        end
        repeat (200) @(negedge clk);
        if (busy != {64{1'b1}} || in_staging != 6) begin
            fail($sformatf("expected 64 entries busy and 6 packets waiting, %0d waiting", in_staging));
        end
        hold_releases = 1'b0;
        release_rate = 5;
        wait_idle(4000);
        $display("reorder table full: %0d committed", committed);

        // Random traffic
        $display("random traffic");
        for (int i = 0; i < 300; i++) begin
            ready_rate = $urandom_range(10, 100);
            release_rate = $urandom_range(1, 50);
            stage_packet(8'($urandom_range(1, 2)));
            repeat ($urandom_range(0, 20)) @(negedge clk);
        end
        wait_idle(8000);
        $display("random traffic: %0d committed, %0d writes", committed, writes);

        // Reset with packets staged clears the count
        $display("reset with packets staged");
        for (int i = 0; i < 5; i++) begin
            stage_packet(8'd2);
        end
        rst_n = 1'b0;
        @(negedge clk);
        repeat (7) begin
            @(negedge clk);
            if (alloc || q_push || wb_valid || stage_re || stage_pop) begin
                fail("commit active in reset");
            end
        end
        staged.delete();
        have_current = 1'b0;
        pushed -= in_staging;
        in_staging = 0;
        tail = 0;
        busy = 64'd0;
        releasable = 64'd0;
        rst_n = 1'b1;
        repeat (30) @(negedge clk);
        if (alloc || q_push || wb_valid || stage_re || stage_pop) begin
            fail("commit started with nothing staged");
        end
        stage_packet(8'd1);
        wait_idle(100);
        $display("reset with packets staged: %0d committed", committed);

        if (errors == 0 && committed == pushed) begin
            $display("PASS oce_commit: %0d packets", committed);
        end else begin
            $display("FAIL oce_commit: %0d errors, %0d pushed, %0d committed", errors, pushed, committed);
            $fatal(1, "oce_commit failed");
        end
        $finish;
    end

endmodule
