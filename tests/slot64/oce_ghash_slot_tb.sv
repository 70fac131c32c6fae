// GHASH at every phase of the 64-cycle slot
`timescale 1ns/1ps

module oce_ghash_slot_tb;

    import oce_crypto_pkg::gf128_mul;

    parameter int DIGIT_WIDTH = 64;

    localparam int SLOT = 64;
    localparam int SLOTS_PER_PHASE = 4;
    localparam int SLOTS = SLOT * SLOTS_PER_PHASE;

    // Deadlines in the slot
    // The header take ends the engine's transmit hold. The tag beat leaves at cycle 46, so the tag must be in
    // the packet buffer at cycle 45, a cycle after GHASH gives it.
    localparam int TX_HEADER_LIMIT = 7;
    localparam int TX_TAG_LIMIT = 45;
    localparam int RX_TAG_LIMIT = 40;

    localparam logic [127:0] LENGTHS = {64'd128, 64'd640};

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

    oce_ghash #(
        .DIGIT_WIDTH (DIGIT_WIDTH)
    ) dut (.*);

    // Elaborate the endpoint, unconnected, for the digit width that it gives GHASH
    oce_endpoint endpoint ();

    typedef logic [127:0] packet_blocks [7];

    function automatic logic [127:0] ghash(logic [127:0] h, packet_blocks blocks);
        logic [127:0] x = '0;
        foreach (blocks[i]) x = gf128_mul(x ^ blocks[i], h);
        return x;
    endfunction

    function automatic logic [127:0] random_block();
        return {$urandom, $urandom, $urandom, $urandom};
    endfunction

    function automatic void random_packet(output packet_blocks blocks, output logic [127:0] h);
        foreach (blocks[i]) blocks[i] = random_block();
        blocks[6] = LENGTHS;
        h = random_block();
    endfunction

    int     errors = 0;
    longint cycle = 0;
    longint start_cycle = 0;
    bit     running = 1'b0;
    int     slot = -1;
    int     phase = 0;

    // Transmit packet, offered as the transmit path offers it
    packet_blocks tx_blocks;
    logic [127:0] tx_key;
    logic [127:0] tx_expected;
    bit           tx_hashing = 1'b0;
    bit           tx_reply = 1'b0;
    int           tx_index = 0;
    longint       tx_send_cycle = 0;
    int           tx_phase = 0;
    int           tx_count = 0;

    // Receive packet, offered as the receive path offers it
    packet_blocks rx_blocks;
    logic [127:0] rx_key;
    logic [127:0] rx_expected;
    bit           rx_hashing = 1'b0;
    bit           rx_waiting = 1'b0;
    int           rx_index = 0;
    longint       rx_last_beat = 0;
    int           rx_phase = 0;
    int           rx_count = 0;

    // Worst figures
    int latest_header = -1;
    int latest_header_phase = 0;
    int latest_tag = -1;
    int latest_tag_phase = 0;
    bit latest_tag_reply = 1'b0;
    int longest_rx = -1;
    int longest_rx_phase = 0;
    int busy_cycles = 0;
    bit phase_missed [SLOT];

    // Cycle at which beat index of the transmit packet is in the packet buffer. Beats 0 and 1 and the
    // lengths are ready a cycle after the send. A read reply's line lands from the reorder buffer at
    // cycles 3 to 6 and is ready a cycle later, while a write acknowledge or a dummy has its line at once.
    function automatic int tx_ready_cycle(int index, bit reply);
        if (reply && index >= 2 && index <= 5) return index + 2;
        return 1;
    endfunction

    // Report the first failures in full and count the rest
    task automatic fail(string message);
        if (errors < 10) begin
            $error("%s", message);
        end
        errors++;
    endtask

    // Check the endpoint's digit
    initial begin
        #1;
        $display("ghash slot: GHASH at a %0d-bit digit, the endpoint's at %0d", DIGIT_WIDTH,
                 endpoint.u_ghash.DIGIT_WIDTH);
        if (endpoint.u_ghash.DIGIT_WIDTH != DIGIT_WIDTH) begin
            fail($sformatf("the endpoint instantiates GHASH at a %0d-bit digit, not %0d", endpoint.u_ghash.DIGIT_WIDTH,
                           DIGIT_WIDTH));
        end
    end

    // Run the slots, one edge at a time
    // cycle counts the cycle that begins at this edge, and reads of the unit's ports give the cycle that ends
    // here. Every input of the unit changes through a nonblocking assignment, so that the unit samples the
    // ended cycle's values at this edge.
    always @(posedge clk) begin
        longint ended;
        int     slot_cycle;
        int     tag_cycle;
        int     delay;

        ended = cycle;
        cycle = cycle + 1;

        if (running) begin
            busy_cycles += dut.busy;

            if (tx_in_valid && tx_in_ready && rx_in_valid && rx_in_ready) begin
                fail($sformatf("both directions taken in cycle %0d", ended));
            end

            // Follow the transmit blocks
            if (tx_in_valid && tx_in_ready) begin
                if (tx_index == 0 && ended - tx_send_cycle > latest_header) begin
                    latest_header = ended - tx_send_cycle;
                    latest_header_phase = tx_phase;
                end
                tx_index++;
            end

            // Follow the receive blocks
            if (rx_in_valid && rx_in_ready) begin
                if (rx_index == 6) begin
                    rx_in_valid <= 1'b0;
                end else begin
                    rx_index++;
                    rx_in_first <= 1'b0;
                    rx_in_last  <= rx_index == 6;
                    rx_in_data  <= rx_blocks[rx_index];
                    rx_h        <= ~rx_key;
                end
            end

            // Check the results
            if (tx_out_valid) begin
                if (!tx_hashing) begin
                    fail($sformatf("transmit result in cycle %0d with no packet", ended));
                end else begin
                    tag_cycle = ended + 1 - tx_send_cycle;
                    if (tx_out_data !== tx_expected) begin
                        fail($sformatf("transmit GHASH %h, expected %h", tx_out_data, tx_expected));
                    end
                    if (tag_cycle > latest_tag) begin
                        latest_tag = tag_cycle;
                        latest_tag_phase = tx_phase;
                        latest_tag_reply = tx_reply;
                    end
                    if (tag_cycle > TX_TAG_LIMIT) begin
                        phase_missed[tx_phase] = 1'b1;
                        fail($sformatf("transmit tag ready at cycle %0d of its slot, receive phase %0d", tag_cycle,
                                       tx_phase));
                    end
                    tx_hashing = 1'b0;
                    tx_count++;
                end
            end
            if (rx_out_valid) begin
                if (!rx_hashing) begin
                    fail($sformatf("receive result in cycle %0d with no packet", ended));
                end else begin
                    delay = ended - rx_last_beat;
                    if (rx_out_data !== rx_expected) begin
                        fail($sformatf("receive GHASH %h, expected %h", rx_out_data, rx_expected));
                    end
                    if (delay > longest_rx) begin
                        longest_rx = delay;
                        longest_rx_phase = rx_phase;
                    end
                    if (delay > RX_TAG_LIMIT) begin
                        phase_missed[rx_phase] = 1'b1;
                        fail($sformatf("receive tag %0d cycles after the last beat, phase %0d", delay, rx_phase));
                    end
                    rx_hashing = 1'b0;
                    rx_count++;
                end
            end

            // Start the slot
            slot_cycle = (cycle - start_cycle) % SLOT;
            if (slot_cycle == 0) begin
                slot++;
                phase = slot / SLOTS_PER_PHASE;
                if (slot % (16 * SLOTS_PER_PHASE) == 0 && slot > 0) begin
                    $display("ghash slot: phases up to %0d, latest transmit tag at cycle %0d, longest receive delay %0d",
                             phase - 1, latest_tag, longest_rx);
                end
            end

            // Send a transmit packet at the boundary, a read reply in every other slot
            if (slot_cycle == 0 && slot < SLOTS) begin
                if (tx_hashing) begin
                    fail($sformatf("transmit packet of slot %0d still hashing at the next boundary", slot - 1));
                end else begin
                    random_packet(tx_blocks, tx_key);
                    tx_expected = ghash(tx_key, tx_blocks);
                    tx_reply = slot % 2 == 0;
                    tx_send_cycle = cycle;
                    tx_phase = phase;
                    tx_index = 0;
                    tx_hashing = 1'b1;
                end
            end

            // Land the last receive beat at the slot's phase
            // With the keystream of a predicted header ready, the header goes to GHASH in the cycle of the
            // last beat, six cycles after it landed, and the other blocks follow at the unit's pace because
            // their beats are in by then. A packet that finds the previous one still hashing waits for it, as
            // the receive path holds the link.
            if (slot_cycle == phase && slot < SLOTS) begin
                rx_waiting = 1'b1;
                rx_last_beat = cycle;
                rx_phase = phase;
            end
            if (rx_waiting && !rx_hashing) begin
                random_packet(rx_blocks, rx_key);
                rx_expected = ghash(rx_key, rx_blocks);
                rx_index = 0;
                rx_in_valid <= 1'b1;
                rx_in_first <= 1'b1;
                rx_in_last  <= 1'b0;
                rx_in_data  <= rx_blocks[0];
                rx_h        <= rx_key;
                rx_waiting = 1'b0;
                rx_hashing = 1'b1;
            end

            // Offer the next transmit block once its beat is ready
            tx_in_valid <= tx_hashing && tx_index < 7 && cycle - tx_send_cycle >= tx_ready_cycle(tx_index, tx_reply);
            tx_in_first <= tx_index == 0;
            tx_in_last  <= tx_index == 6;
            tx_in_data  <= (tx_index < 7) ? tx_blocks[tx_index] : 'x;
            tx_h        <= (tx_index == 0) ? tx_key : ~tx_key;
        end
    end

    initial begin
        #40000;
        $fatal(1, "FAIL: watchdog");
    end

    initial begin
        packet_blocks published;

        // Check the reference on a published value: "The Galois/Counter Mode of Operation (GCM)", McGrew and
        // Viega, Test Case 16, whose A, C and lengths make seven blocks
        published = '{
            128'hfeedfacedeadbeeffeedfacedeadbeef,
            128'habaddad2000000000000000000000000,
            128'h522dc1f099567d07f47f37a32a84427d,
            128'h643a8cdcbfe5c0c97598a2bd2555d1aa,
            128'h8cb08e48590dbb3da7b08b1056828838,
            128'hc5f61e6393ba7a0abcc9f66200000000,
            128'h00000000000000a000000000000001e0
        };
        $display("ghash slot: checking the reference against Test Case 16");
        if (ghash(128'hacbef20579b4b8ebce889bac8732dad7, published) !== 128'h8bd0c4d8aacd391e67cca447e8c38f65) begin
            fail("the reference GHASH misses Test Case 16");
        end

        repeat (4) @(posedge clk);
        rst_n <= 1'b1;
        repeat (4) @(posedge clk);
        start_cycle = cycle;
        running = 1'b1;
        $display("ghash slot: %0d slots, %0d at each phase of the receive packet's last beat", SLOTS, SLOTS_PER_PHASE);

        wait (slot == SLOTS + 2);

        if (tx_count != SLOTS || rx_count != SLOTS || tx_hashing || rx_hashing || rx_waiting) begin
            fail($sformatf("%0d transmit and %0d receive results of %0d", tx_count, rx_count, SLOTS));
        end
        $display("ghash slot: %0d transmit and %0d receive tags checked against the reference", tx_count, rx_count);
        $display("ghash slot: GHASH busy %0d cycles in %0d slots, %0.1f a slot", busy_cycles, SLOTS,
                 real'(busy_cycles) / SLOTS);
        $display("ghash slot: latest transmit header take at cycle %0d of the slot (limit %0d), receive phase %0d",
                 latest_header, TX_HEADER_LIMIT, latest_header_phase);
        $display("ghash slot: latest transmit tag at cycle %0d of the slot (limit %0d), receive phase %0d, %s",
                 latest_tag, TX_TAG_LIMIT, latest_tag_phase, latest_tag_reply ? "read reply" : "line at once");
        $display("ghash slot: longest receive tag delay %0d cycles after the last beat (limit %0d), phase %0d",
                 longest_rx, RX_TAG_LIMIT, longest_rx_phase);
        $display("ghash slot: %0d of %0d phases miss a tag deadline", phase_missed.sum() with (int'(item)), SLOT);
        if (latest_header > TX_HEADER_LIMIT) begin
            fail($sformatf("transmit header taken at cycle %0d of the slot", latest_header));
        end
        if (errors != 0) begin
            $fatal(1, "FAIL: %0d errors", errors);
        end
        $display("PASS ghash slot: transmit tag by cycle %0d, receive tag %0d cycles after the last beat",
                 latest_tag, longest_rx);
        $finish;
    end

endmodule
