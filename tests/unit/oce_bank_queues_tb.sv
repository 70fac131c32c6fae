// Bank queue test


module oce_bank_queues_tb;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        q_push = 1'b0;
    logic [1:0]  q_bank = 2'd0;
    logic [63:0] q_data = 64'd0;
    logic [63:0] mc_cmd_data;
    logic        mc_cmd_valid;
    logic        mc_cmd_ready = 1'b0;
    logic        wr_issued;
    logic [5:0]  wr_entry;

    logic [3:0]  cmdq_we;
    logic [5:0]  cmdq_waddr [4];
    logic [63:0] cmdq_wdata [4];
    logic [3:0]  cmdq_re;
    logic [5:0]  cmdq_raddr [4];
    logic [63:0] cmdq_rdata [4];

    always #1 clk = ~clk;

    oce_bank_queues dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .q_push       (q_push),
        .q_bank       (q_bank),
        .q_data       (q_data),
        .mc_cmd_data  (mc_cmd_data),
        .mc_cmd_valid (mc_cmd_valid),
        .mc_cmd_ready (mc_cmd_ready),
        .wr_issued    (wr_issued),
        .wr_entry     (wr_entry),
        .cmdq0_we     (cmdq_we[0]),
        .cmdq0_waddr  (cmdq_waddr[0]),
        .cmdq0_wdata  (cmdq_wdata[0]),
        .cmdq0_re     (cmdq_re[0]),
        .cmdq0_raddr  (cmdq_raddr[0]),
        .cmdq0_rdata  (cmdq_rdata[0]),
        .cmdq1_we     (cmdq_we[1]),
        .cmdq1_waddr  (cmdq_waddr[1]),
        .cmdq1_wdata  (cmdq_wdata[1]),
        .cmdq1_re     (cmdq_re[1]),
        .cmdq1_raddr  (cmdq_raddr[1]),
        .cmdq1_rdata  (cmdq_rdata[1]),
        .cmdq2_we     (cmdq_we[2]),
        .cmdq2_waddr  (cmdq_waddr[2]),
        .cmdq2_wdata  (cmdq_wdata[2]),
        .cmdq2_re     (cmdq_re[2]),
        .cmdq2_raddr  (cmdq_raddr[2]),
        .cmdq2_rdata  (cmdq_rdata[2]),
        .cmdq3_we     (cmdq_we[3]),
        .cmdq3_waddr  (cmdq_waddr[3]),
        .cmdq3_wdata  (cmdq_wdata[3]),
        .cmdq3_re     (cmdq_re[3]),
        .cmdq3_raddr  (cmdq_raddr[3]),
        .cmdq3_rdata  (cmdq_rdata[3])
    );

    // Regfile models: read data holds only for the cycle after a read
    logic [63:0] memory [4][64];

    always @(posedge clk) begin
        for (int q = 0; q < 4; q++) begin
            if (cmdq_re[q]) begin
                cmdq_rdata[q] <= memory[q][cmdq_raddr[q]];
            end else begin
                cmdq_rdata[q] <= {$urandom, $urandom};
            end
            if (cmdq_we[q]) begin
                memory[q][cmdq_waddr[q]] <= cmdq_wdata[q];
            end
        end
    end

    // Scoreboard
    logic [63:0] expected [4][$];
    int errors = 0;
    int pushed = 0;
    int issued = 0;
    int back_to_back = 0;
    int outstanding = 0;
    bit previous_transfer = 1'b0;
    bit expect_write = 1'b0;
    logic [5:0] expect_entry;
    logic [63:0] held_data;
    bit held = 1'b0;
    int order [$];
    int reset_edges = 0;

    task automatic fail(input string message);
        errors++;
        $display("FAIL %0t: %s", $time, message);
    endtask

    always @(posedge clk) begin
        if (rst_n) begin
            reset_edges = 0;
            if (held && !(mc_cmd_valid && mc_cmd_data == held_data)) begin
                fail("mc_cmd changed before its transfer");
            end
            held = mc_cmd_valid && !mc_cmd_ready;
            held_data = mc_cmd_data;

            if (wr_issued !== expect_write) begin
                fail($sformatf("wr_issued %b, expected %b", wr_issued, expect_write));
            end else if (expect_write && wr_entry !== expect_entry) begin
                fail($sformatf("wr_entry %0d, expected %0d", wr_entry, expect_entry));
            end
            expect_write = 1'b0;

            if (mc_cmd_valid && mc_cmd_ready) begin
                int bank;
                bank = int'(mc_cmd_data[33:32]);
                if (expected[bank].size() == 0) begin
                    fail($sformatf("unexpected command %h", mc_cmd_data));
                end else begin
                    logic [63:0] word;
                    word = expected[bank].pop_front();
                    if (word !== mc_cmd_data) begin
                        fail($sformatf("bank %0d: got %h, expected %h", bank, mc_cmd_data, word));
                    end
                end
                expect_write = mc_cmd_data[34];
                expect_entry = mc_cmd_data[40:35];
                order.push_back(bank);
                issued++;
                outstanding--;
                if (previous_transfer) begin
                    back_to_back++;
                end
            end
            previous_transfer = mc_cmd_valid && mc_cmd_ready;
        end else begin
            held = 1'b0;
            expect_write = 1'b0;
            previous_transfer = 1'b0;
            reset_edges++;
            if (reset_edges > 1 && mc_cmd_valid !== 1'b0) begin
                fail("mc_cmd_valid high in reset");
            end
        end
    end

    // Push one command word as commit does
    task automatic push(input int bank);
        logic [63:0] word;
        word = {23'd0, 6'($urandom), 1'($urandom), 2'(bank), 32'($urandom)};
        q_push = 1'b1;
        q_bank = 2'(bank);
        q_data = word;
        expected[bank].push_back(word);
        pushed++;
        outstanding++;
        @(negedge clk);
        q_push = 1'b0;
        q_data = {$urandom, $urandom};
    endtask

    task automatic drain(input int limit);
        int cycles;
        cycles = 0;
        while (outstanding != 0 && cycles < limit) begin
            @(negedge clk);
            cycles++;
        end
        if (outstanding != 0) begin
            fail($sformatf("%0d commands never issued", outstanding));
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
        repeat (2) @(negedge clk);

        // Fill every queue while the controller stalls, then check the rotation
        $display("round robin: 8 commands in each bank");
        for (int i = 0; i < 8; i++) begin
            for (int bank = 0; bank < 4; bank++) begin
                push(bank);
            end
        end
        repeat (10) @(negedge clk);
        order.delete();
        mc_cmd_ready = 1'b1;
        drain(200);
        for (int i = 4; i < order.size(); i++) begin
            if (order[i] != order[i - 4]) begin
                fail($sformatf("issue %0d went to bank %0d, not %0d", i, order[i], order[i - 4]));
            end
        end
        if (back_to_back < 30) begin
            fail($sformatf("only %0d back-to-back transfers of 32", back_to_back));
        end
        $display("round robin: %0d issued, %0d back to back", issued, back_to_back);

        // Fill one queue to its limit of 64
        $display("one bank full");
        mc_cmd_ready = 1'b0;
        for (int i = 0; i < 64; i++) begin
            push(2);
        end
        repeat (5) @(negedge clk);
        mc_cmd_ready = 1'b1;
        drain(400);
        $display("one bank full: %0d issued", issued);

        // Random pushes and stalls, at most 64 outstanding as the reorder table allows
        $display("random traffic");
        fork
            begin
                for (int i = 0; i < 2000; i++) begin
                    if (outstanding < 64 && $urandom_range(0, 2) == 0) begin
                        push($urandom_range(0, 3));
                    end else begin
                        @(negedge clk);
                    end
                end
            end
            begin
                for (int i = 0; i < 2500; i++) begin
                    mc_cmd_ready = ($urandom_range(0, 99) < (i < 1200 ? 30 : 80));
                    @(negedge clk);
                end
            end
        join
        mc_cmd_ready = 1'b1;
        drain(400);
        $display("random traffic: %0d pushed, %0d issued", pushed, issued);

        // Reset in mid-traffic leaves nothing behind
        $display("reset with commands queued");
        mc_cmd_ready = 1'b0;
        for (int i = 0; i < 12; i++) begin
            push(i % 4);
        end
        rst_n = 1'b0;
        repeat (8) @(negedge clk);
        for (int bank = 0; bank < 4; bank++) begin
            expected[bank].delete();
        end
        outstanding = 0;
        mc_cmd_ready = 1'b1;
        rst_n = 1'b1;
        repeat (20) @(negedge clk);
        if (mc_cmd_valid !== 1'b0) begin
            fail("command issued after reset");
        end
        push(1);
        drain(20);

        if (errors == 0 && pushed == issued + 12) begin
            $display("PASS oce_bank_queues: %0d commands", issued);
        end else begin
            $display("FAIL oce_bank_queues: %0d errors, %0d pushed, %0d issued", errors, pushed, issued);
            $fatal(1, "oce_bank_queues failed");
        end
        $finish;
    end

endmodule
