// GHASH unit testbench
`timescale 1ns/1ps

module oce_ghash_tb;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #0.588 clk = ~clk;

    logic         tx_in_valid = 1'b0;
    logic         tx_in_ready;
    logic         tx_in_first = 1'b0;
    logic         tx_in_last = 1'b0;
    logic [127:0] tx_in_data = '0;
    logic [127:0] tx_h = '0;
    logic         tx_out_valid;
    logic [127:0] tx_out_data;
    logic         rx_in_valid = 1'b0;
    logic         rx_in_ready;
    logic         rx_in_first = 1'b0;
    logic         rx_in_last = 1'b0;
    logic [127:0] rx_in_data = '0;
    logic [127:0] rx_h = '0;
    logic         rx_out_valid;
    logic [127:0] rx_out_data;

    oce_ghash dut (.*);

    // Published vectors: "The Galois/Counter Mode of Operation (GCM)",
    // McGrew and Viega, AES test vectors, Test Cases 14 to 16 (H, the
    // blocks of A, C and the lengths, and GHASH(H, A, C))
    localparam logic [127:0] H_ZERO_KEY = 128'hdc95c078a2408989ad48a21492842087;
    localparam logic [127:0] H_CASE_15  = 128'hacbef20579b4b8ebce889bac8732dad7;

    typedef logic [127:0] block_list [$];

    block_list case14_blocks = '{
        128'hcea7403d4d606b6e074ec5d3baf39d18,
        128'h00000000000000000000000000000080
    };
    block_list case15_blocks = '{
        128'h522dc1f099567d07f47f37a32a84427d,
        128'h643a8cdcbfe5c0c97598a2bd2555d1aa,
        128'h8cb08e48590dbb3da7b08b1056828838,
        128'hc5f61e6393ba7a0abcc9f662898015ad,
        128'h00000000000000000000000000000200
    };
    block_list case16_blocks = '{
        128'hfeedfacedeadbeeffeedfacedeadbeef,
        128'habaddad2000000000000000000000000,
        128'h522dc1f099567d07f47f37a32a84427d,
        128'h643a8cdcbfe5c0c97598a2bd2555d1aa,
        128'h8cb08e48590dbb3da7b08b1056828838,
        128'hc5f61e6393ba7a0abcc9f66200000000,
        128'h00000000000000a000000000000001e0
    };

    localparam logic [127:0] GHASH_CASE_14 = 128'h83de425c5edc5d498f382c441041ca92;
    localparam logic [127:0] GHASH_CASE_15 = 128'h4db870d37cb75fcb46097c36230d1612;
    localparam logic [127:0] GHASH_CASE_16 = 128'h8bd0c4d8aacd391e67cca447e8c38f65;

    // Multiply bit by bit, as in NIST SP 800-38D, Algorithm 1
    function automatic logic [127:0] gf_multiply(logic [127:0] x, logic [127:0] y);
        logic [127:0] z = '0;
        logic [127:0] v = y;
        for (int i = 0; i < 128; i++) begin
            if (x[127-i]) z ^= v;
            v = v[0] ? ((v >> 1) ^ {8'he1, 120'd0}) : (v >> 1);
        end
        return z;
    endfunction

    function automatic logic [127:0] ghash(logic [127:0] h, block_list blocks);
        logic [127:0] x = '0;
        foreach (blocks[i]) x = gf_multiply(x ^ blocks[i], h);
        return x;
    endfunction

    // Packets queued for each direction
    typedef struct {
        logic [127:0] h;
        block_list    blocks;
        int           gap;
    } packet_t;

    packet_t      tx_packets [$];
    packet_t      rx_packets [$];
    logic [127:0] tx_expected [$];
    logic [127:0] rx_expected [$];
    int           errors = 0;
    int           tx_results = 0;
    int           rx_results = 0;
    longint       cycle = 0;
    longint       tx_first_take = -1;
    longint       tx_done_cycle = -1;
    longint       rx_done_cycle = -1;

    always @(posedge clk) cycle <= cycle + 1;

    task automatic queue_packet(bit rx, logic [127:0] h, block_list blocks, int gap);
        packet_t packet;
        packet.h = h;
        packet.blocks = blocks;
        packet.gap = gap;
        if (rx) begin
            rx_packets.push_back(packet);
            rx_expected.push_back(ghash(h, blocks));
        end else begin
            tx_packets.push_back(packet);
            tx_expected.push_back(ghash(h, blocks));
        end
    endtask

    // Record transfers as the unit sees them
    logic tx_took = 1'b0;
    logic rx_took = 1'b0;

    always @(posedge clk) begin
        tx_took <= tx_in_valid && tx_in_ready;
        rx_took <= rx_in_valid && rx_in_ready;
        if (tx_in_valid && tx_in_ready && tx_first_take < 0) tx_first_take <= cycle;
    end

    // Drive on the falling edge, holding each block until it is taken
    task automatic drive_tx();
        while (tx_packets.size() > 0) begin
            packet_t packet = tx_packets.pop_front();
            foreach (packet.blocks[i]) begin
                tx_in_valid = 1'b1;
                tx_in_first = (i == 0);
                tx_in_last  = (i == packet.blocks.size() - 1);
                tx_in_data  = packet.blocks[i];
                tx_h        = (i == 0) ? packet.h : ~packet.h;
                do @(negedge clk); while (!tx_took);
                tx_in_valid = 1'b0;
                tx_in_data  = 'x;
                repeat ($urandom_range(0, packet.gap)) @(negedge clk);
            end
        end
    endtask

    task automatic drive_rx();
        while (rx_packets.size() > 0) begin
            packet_t packet = rx_packets.pop_front();
            foreach (packet.blocks[i]) begin
                rx_in_valid = 1'b1;
                rx_in_first = (i == 0);
                rx_in_last  = (i == packet.blocks.size() - 1);
                rx_in_data  = packet.blocks[i];
                rx_h        = (i == 0) ? packet.h : ~packet.h;
                do @(negedge clk); while (!rx_took);
                rx_in_valid = 1'b0;
                rx_in_data  = 'x;
                repeat ($urandom_range(0, packet.gap)) @(negedge clk);
            end
        end
    endtask

    // Check results and the handshake
    always @(posedge clk) begin
        if (rst_n) begin
            if (tx_in_valid && tx_in_ready && rx_in_valid && rx_in_ready) begin
                $error("both directions taken in one cycle");
                errors++;
            end
            if (tx_out_valid) begin
                tx_done_cycle = cycle;
                if (tx_expected.size() == 0) begin
                    $error("unexpected transmit result");
                    errors++;
                end else if (tx_out_data !== tx_expected[0]) begin
                    $error("transmit GHASH %h, expected %h", tx_out_data, tx_expected[0]);
                    errors++;
                    void'(tx_expected.pop_front());
                end else begin
                    void'(tx_expected.pop_front());
                    tx_results++;
                end
            end
            if (rx_out_valid) begin
                rx_done_cycle = cycle;
                if (rx_expected.size() == 0) begin
                    $error("unexpected receive result");
                    errors++;
                end else if (rx_out_data !== rx_expected[0]) begin
                    $error("receive GHASH %h, expected %h", rx_out_data, rx_expected[0]);
                    errors++;
                    void'(rx_expected.pop_front());
                end else begin
                    void'(rx_expected.pop_front());
                    rx_results++;
                end
            end
        end
    end

    task automatic expect_value(string name, logic [127:0] actual, logic [127:0] expected);
        if (actual !== expected) begin
            $error("%s: %h, expected %h", name, actual, expected);
            errors++;
        end
    endtask

    task automatic wait_idle();
        int waited = 0;
        while ((tx_expected.size() > 0 || rx_expected.size() > 0) && waited < 5000) begin
            @(posedge clk);
            waited++;
        end
        repeat (8) @(posedge clk);
    endtask

    function automatic block_list random_blocks(int count);
        block_list blocks;
        for (int i = 0; i < count; i++) blocks.push_back({$urandom, $urandom, $urandom, $urandom});
        return blocks;
    endfunction

    initial begin
        #20000;
        $fatal(1, "FAIL: watchdog");
    end

    initial begin
        longint start;

        repeat (4) @(posedge clk);
        rst_n <= 1'b1;
        repeat (2) @(posedge clk);

        // Check the bench's own reference on the published values
        $display("ghash: checking the reference against the published vectors");
        expect_value("reference case 14", ghash(H_ZERO_KEY, case14_blocks), GHASH_CASE_14);
        expect_value("reference case 15", ghash(H_CASE_15, case15_blocks), GHASH_CASE_15);
        expect_value("reference case 16", ghash(H_CASE_15, case16_blocks), GHASH_CASE_16);

        // Published cases on each direction
        $display("ghash: published cases, transmit then receive");
        queue_packet(0, H_ZERO_KEY, case14_blocks, 0);
        queue_packet(0, H_CASE_15, case15_blocks, 2);
        queue_packet(0, H_CASE_15, case16_blocks, 0);
        drive_tx();
        wait_idle();
        queue_packet(1, H_CASE_15, case16_blocks, 3);
        queue_packet(1, H_ZERO_KEY, case14_blocks, 0);
        drive_rx();
        wait_idle();

        // One packet alone at full rate takes four cycles a block
        $display("ghash: rate of one packet");
        tx_first_take = -1;
        queue_packet(0, H_CASE_15, case16_blocks, 0);
        drive_tx();
        wait_idle();
        if (tx_done_cycle - tx_first_take != 29) begin
            $error("seven blocks took %0d cycles to the result, expected 29", tx_done_cycle - tx_first_take);
            errors++;
        end

        // Both directions at once share the multiplier, transmit first
        $display("ghash: two packets side by side");
        queue_packet(0, H_CASE_15, case16_blocks, 0);
        queue_packet(1, H_ZERO_KEY, random_blocks(7), 0);
        start = cycle;
        fork
            drive_tx();
            drive_rx();
        join
        wait_idle();
        if (rx_done_cycle - start > 60 || tx_done_cycle > rx_done_cycle) begin
            $error("two packets ended at %0d and %0d cycles", tx_done_cycle - start, rx_done_cycle - start);
            errors++;
        end

        // Random packets with gaps on both sides
        $display("ghash: random packets with gaps");
        for (int n = 0; n < 24; n++) begin
            queue_packet(n % 2, {$urandom, $urandom, $urandom, $urandom}, random_blocks($urandom_range(1, 8)), 3);
        end
        fork
            drive_tx();
            drive_rx();
        join
        wait_idle();

        if (tx_expected.size() != 0 || rx_expected.size() != 0) begin
            $error("%0d transmit and %0d receive results missing", tx_expected.size(), rx_expected.size());
            errors++;
        end
        $display("ghash: %0d transmit and %0d receive results checked", tx_results, rx_results);
        if (errors != 0) begin
            $fatal(1, "FAIL: %0d errors", errors);
        end
        $display("PASS");
        $finish;
    end

endmodule
