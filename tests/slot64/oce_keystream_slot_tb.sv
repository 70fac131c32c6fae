// Keystream engine in 64-cycle slot traffic
`timescale 1ns/1ps

module oce_keystream_slot_tb;

    import oce_crypto_pkg::*;

    localparam int UNITS = 3;
    localparam int SLOT = 64;
    localparam int SLOTS = 24;
    localparam int WARM_UP = 4;

    // Slot cycles at which the transmit path seals a read reply and a write acknowledge or dummy
    localparam int SEAL_READ = 7;
    localparam int SEAL_OTHER = 2;

    localparam logic [3:0]   KEY_SLOT = 4'd3;
    localparam logic [255:0] KEY = 256'h603deb1015ca71be2b73aef0857d77811f352c073b6108d72d9810a30914dff4;
    localparam logic [31:0]  TX_IV = 32'h5ad1e0c3;
    localparam logic [31:0]  RX_IV = 32'h0b7e4f21;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #0.588 clk = ~clk;

    // Engine, key schedule and key stores
    logic         flush = 1'b0;
    logic [15:0]  key_valid = 16'd0;
    logic         load = 1'b0;
    logic [255:0] load_key = '0;
    logic [63:0]  tx_seq = 64'd0;
    logic         tx_hold = 1'b0;
    logic [63:0]  rx_seq = 64'd0;

    logic         busy;
    logic         done;
    logic [3:0]   done_slot;
    logic         kw_valid;
    logic [3:0]   kw_slot;
    logic [2:0]   kw_word;
    logic [255:0] kw_data;
    logic         kw_ack;
    logic         h_req;
    logic [3:0]   h_slot;
    logic         h_done;
    logic [127:0] h_value;
    logic         tx_ready;
    logic [767:0] tx_ks;
    logic [127:0] tx_h;
    logic [3:0]   tx_ks_slot;
    logic [5:0]   rx_valid;
    logic         rx_h_valid;
    logic [767:0] rx_ks;
    logic [127:0] rx_h;
    logic         keys0_ce;
    logic         keys0_we;
    logic [5:0]   keys0_addr;
    logic [255:0] keys0_wdata;
    logic [255:0] keys0_rdata;
    logic         keys1_ce;
    logic         keys1_we;
    logic [5:0]   keys1_addr;
    logic [255:0] keys1_wdata;
    logic [255:0] keys1_rdata;

    oce_key_schedule u_schedule (
        .clk       (clk),
        .rst_n     (rst_n),
        .load      (load),
        .load_slot (KEY_SLOT),
        .load_key  (load_key),
        .busy      (busy),
        .done      (done),
        .done_slot (done_slot),
        .kw_valid  (kw_valid),
        .kw_slot   (kw_slot),
        .kw_word   (kw_word),
        .kw_data   (kw_data),
        .kw_ack    (kw_ack),
        .h_req     (h_req),
        .h_slot    (h_slot),
        .h_done    (h_done),
        .h_value   (h_value)
    );

    oce_keystream_engine #(
        .ROUND_UNITS (UNITS)
    ) u_engine (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (1'b0),
        .test_mode   (1'b0),
        .flush       (flush),
        .key_valid   (key_valid),
        .tx_seq      (tx_seq),
        .tx_slot     (KEY_SLOT),
        .tx_iv       (TX_IV),
        .tx_hold     (tx_hold),
        .tx_ready    (tx_ready),
        .tx_ks       (tx_ks),
        .tx_h        (tx_h),
        .tx_ks_slot  (tx_ks_slot),
        .rx_seq      (rx_seq),
        .rx_slot     (KEY_SLOT),
        .rx_iv       (RX_IV),
        .rx_valid    (rx_valid),
        .rx_h_valid  (rx_h_valid),
        .rx_ks       (rx_ks),
        .rx_h        (rx_h),
        .kw_valid    (kw_valid),
        .kw_slot     (kw_slot),
        .kw_word     (kw_word),
        .kw_data     (kw_data),
        .kw_ack      (kw_ack),
        .h_req       (h_req),
        .h_slot      (h_slot),
        .h_done      (h_done),
        .h_value     (h_value),
        .keys0_ce    (keys0_ce),
        .keys0_we    (keys0_we),
        .keys0_addr  (keys0_addr),
        .keys0_wdata (keys0_wdata),
        .keys0_rdata (keys0_rdata),
        .keys1_ce    (keys1_ce),
        .keys1_we    (keys1_we),
        .keys1_addr  (keys1_addr),
        .keys1_wdata (keys1_wdata),
        .keys1_rdata (keys1_rdata)
    );

    // Key stores keep their words through an engine reset, as the SRAMs do
    logic [255:0] store0 [64];
    logic [255:0] store1 [64];

    always @(posedge clk) begin
        keys0_rdata <= 'x;
        keys1_rdata <= 'x;
        if (keys0_ce && keys0_we) store0[keys0_addr] <= keys0_wdata;
        if (keys0_ce && !keys0_we) keys0_rdata <= store0[keys0_addr];
        if (keys1_ce && keys1_we) store1[keys1_addr] <= keys1_wdata;
        if (keys1_ce && !keys1_we) keys1_rdata <= store1[keys1_addr];
    end

    // Expected blocks of one packet number
    gcm_key_t     gcm_key;
    logic [767:0] expected_cache [logic [95:0]];

    function automatic logic [767:0] expected_blocks(logic [31:0] iv, logic [63:0] seq);
        logic [767:0] blocks;
        if (expected_cache.exists({iv, seq})) return expected_cache[{iv, seq}];
        for (int i = 0; i < 6; i++) begin
            blocks[128*i +: 128] = aes256_encrypt_expanded(gcm_key.round_keys, {iv, seq, 32'(i + 1)});
        end
        expected_cache[{iv, seq}] = blocks;
        return blocks;
    endfunction

    int errors = 0;

    function automatic void fail(string message);
        $error("%s", message);
        errors++;
    endfunction

    // Worst figures, of one phase and of the whole run
    int phase_period;
    int phase_move;
    int phase_stall;
    int phase_block1;
    int phase_blocks;
    int phase_tx_ready;
    int worst_period = 0;
    int worst_move = 0;
    int worst_stall = 0;
    int worst_block1 = 0;
    int worst_blocks = 0;
    int worst_tx_ready = 0;
    int worst_period_phase = 0;
    int packets = 0;
    int sent = 0;

    // Beats of a received packet
    localparam int BEAT_HEADER = 0;
    localparam int BEAT_TAG = 6;

    // Run one phase: transmit slots start at cycle 0 of each slot and a receive packet reaches the link at
    // cycle `phase` of each slot, for SLOTS slots after one idle slot.
    task automatic run_phase(int phase);
        int slot_cycle;
        int seal;
        int hold_end;
        int tx_move_at;
        logic [63:0] tx_sent_seq;
        logic sending;
        logic tx_waiting;
        int tx_moved_at;
        int tx_boundary;
        int lfsr;
        logic [767:0] expected;

        int link_queue [$];
        int arrivals [$];
        int skid [$];
        logic link_valid;
        int link_beat;
        logic link_ready;
        logic take;
        logic pop;
        int stall;

        logic [63:0] packet_seq;
        logic [63:0] next_packet;
        logic in_packet;
        logic predicted;
        int arrived_at;
        int header_at;
        int idle_from;
        int usable_from;
        int written;
        int decrypted;
        logic block0_taken;
        logic h_taken;
        logic keystream_done;
        int keystream_at;
        int tag_at;
        int block1_at;
        int blocks_at;
        int move_at;
        int last_move;
        int received;

        phase_period = 0;
        phase_move = 0;
        phase_stall = 0;
        phase_block1 = 0;
        phase_blocks = 0;
        phase_tx_ready = 0;

        // Reset the engine and start both targets at the numbers that the first packets carry
        @(negedge clk);
        rst_n = 1'b0;
        tx_seq = 64'd5000 + 64'(phase) * 64'd100;
        tx_hold = 1'b0;
        next_packet = 64'd90000 + 64'(phase) * 64'd100;
        rx_seq = next_packet;
        repeat (4) @(negedge clk);
        rst_n = 1'b1;

        sending = 1'b0;
        tx_waiting = 1'b0;
        tx_moved_at = 0;
        tx_boundary = 0;
        hold_end = 0;
        tx_move_at = -1;
        tx_sent_seq = '0;
        lfsr = 16'hace1 ^ phase;

        link_queue.delete();
        arrivals.delete();
        skid.delete();
        link_valid = 1'b0;
        link_beat = 0;
        link_ready = 1'b1;
        stall = 0;
        in_packet = 1'b0;
        predicted = 1'b0;
        arrived_at = 0;
        header_at = 0;
        idle_from = 0;
        usable_from = 0;
        written = 0;
        decrypted = 0;
        block0_taken = 1'b0;
        h_taken = 1'b0;
        keystream_done = 1'b0;
        keystream_at = 0;
        tag_at = -1;
        block1_at = 0;
        blocks_at = 0;
        move_at = -1;
        last_move = -1;
        received = 0;
        packet_seq = '0;

        for (int t = SLOT; t < SLOT * (SLOTS + 1); t++) begin
            @(negedge clk);
            slot_cycle = t % SLOT;

            // Transmit: send at the boundary if the blocks are ready, hold them until the seal, then
            // step the number two cycles later, as seq_advance and TX_SEQ do
            if (slot_cycle == 0) begin
                lfsr = (lfsr >> 1) ^ ((lfsr & 1) ? 16'hb400 : 16'h0);
                seal = (lfsr & 1) ? SEAL_READ : SEAL_OTHER;
                if (tx_ready) begin
                    expected = expected_blocks(TX_IV, tx_seq);
                    if (tx_ks !== expected || tx_h !== gcm_key.h || tx_ks_slot !== KEY_SLOT) begin
                        fail($sformatf("phase %0d cycle %0d: transmit blocks wrong for number %0d", phase, t, tx_seq));
                    end
                    sending = 1'b1;
                    tx_sent_seq = tx_seq;
                    tx_boundary = t;
                    hold_end = t + seal;
                    tx_move_at = t + seal + 2;
                    tx_hold = 1'b1;
                    sent++;
                end else if (t >= SLOT * (WARM_UP + 1)) begin
                    fail($sformatf("phase %0d cycle %0d: transmit blocks not ready at the slot boundary", phase, t));
                end
            end
            if (sending) begin
                if (tx_ks !== expected_blocks(TX_IV, tx_sent_seq)) begin
                    fail($sformatf("phase %0d cycle %0d: transmit blocks changed during the hold", phase, t));
                end
                if (t > hold_end) begin
                    tx_hold = 1'b0;
                    sending = 1'b0;
                end
            end
            if (t == tx_move_at) begin
                tx_seq = tx_seq + 64'd1;
                tx_waiting = 1'b1;
                tx_moved_at = t;
            end
            if (tx_waiting && tx_ready && t > tx_moved_at + 2) begin
                tx_waiting = 1'b0;
                if (t >= SLOT * (WARM_UP + 1) && t - tx_boundary > phase_tx_ready) begin
                    phase_tx_ready = t - tx_boundary;
                end
            end

            // Receive: move the target two cycles after the last block is taken, as set_target_next does
            if (t == move_at) begin
                rx_seq = rx_seq + 64'd1;
                usable_from = t + 4;
                if (received > WARM_UP) begin
                    if (t - arrived_at >= SLOT) begin
                        fail($sformatf("phase %0d cycle %0d: receive target moved %0d cycles after its header arrived",
                                       phase, t, t - arrived_at));
                    end
                    if (last_move >= 0 && t - last_move > SLOT) begin
                        fail($sformatf("phase %0d cycle %0d: receive target moved %0d cycles after its last move",
                                       phase, t, t - last_move));
                    end
                    if (t - arrived_at > phase_move) phase_move = t - arrived_at;
                    if (last_move >= 0 && t - last_move > phase_period) phase_period = t - last_move;
                end
                last_move = t;
            end

            // Decide the skid pop and the decrypt from the registers of this cycle, as oce_rx_path does
            take = link_valid & link_ready;
            pop = 1'b0;
            if (skid.size() != 0) begin
                if (skid[0] == BEAT_HEADER) begin
                    pop = !in_packet && t >= idle_from;
                end else if (skid[0] == BEAT_TAG) begin
                    pop = 1'b1;
                end else begin
                    pop = written - decrypted != 4;
                end
            end

            if (in_packet && t >= header_at + 3 && t >= usable_from && !keystream_done) begin
                expected = expected_blocks(RX_IV, packet_seq);
                if (decrypted < written && rx_valid[decrypted + 1]) begin
                    if (rx_ks[128*(decrypted + 1) +: 128] !== expected[128*(decrypted + 1) +: 128]) begin
                        fail($sformatf("phase %0d cycle %0d: receive block %0d wrong for number %0d",
                                       phase, t, decrypted + 1, packet_seq));
                    end
                    decrypted++;
                    if (decrypted == 1) block1_at = t - header_at;
                    if (decrypted == 5) blocks_at = t - header_at;
                end
                if (!block0_taken && rx_valid[0]) begin
                    if (rx_ks[127:0] !== expected[127:0]) begin
                        fail($sformatf("phase %0d cycle %0d: receive block 0 wrong for number %0d", phase, t, packet_seq));
                    end
                    block0_taken = 1'b1;
                end
                if (!h_taken && rx_h_valid) begin
                    if (rx_h !== gcm_key.h) begin
                        fail($sformatf("phase %0d cycle %0d: receive H wrong", phase, t));
                    end
                    h_taken = 1'b1;
                end
                if (decrypted == 5 && block0_taken && h_taken) begin
                    keystream_done = 1'b1;
                    keystream_at = t;
                    move_at = t + 2;
                    if (received > WARM_UP) begin
                        if (block1_at > phase_block1) phase_block1 = block1_at;
                        if (blocks_at > phase_blocks) phase_blocks = blocks_at;
                    end
                end
            end

            // Take the beat at the head of the skid buffer
            if (pop) begin
                if (skid[0] == BEAT_HEADER) begin
                    arrived_at = arrivals.pop_front();
                    in_packet = 1'b1;
                    packet_seq = next_packet;
                    next_packet = next_packet + 64'd1;
                    header_at = t;
                    written = 0;
                    decrypted = 0;
                    block0_taken = 1'b0;
                    h_taken = 1'b0;
                    keystream_done = 1'b0;
                    tag_at = -1;
                    block1_at = 0;
                    blocks_at = 0;
                    received++;
                end else if (skid[0] == BEAT_TAG) begin
                    tag_at = t;
                end else begin
                    written++;
                end
                void'(skid.pop_front());
            end

            // Settle seven cycles after the last block and the tag. GHASH time is left out here.
            if (in_packet && keystream_done && tag_at >= 0) begin
                in_packet = 1'b0;
                idle_from = (keystream_at > tag_at ? keystream_at : tag_at) + 7;
            end

            // Compare the header with the target in the next cycle, and load the target two cycles later
            // if it was not predicted
            if (in_packet && t == header_at + 1) begin
                predicted = rx_seq == packet_seq;
                if (!predicted && received > WARM_UP) begin
                    fail($sformatf("phase %0d cycle %0d: header %0d not predicted, the target is %0d",
                                   phase, t, packet_seq, rx_seq));
                end
            end
            if (in_packet && t == header_at + 3 && !predicted) begin
                rx_seq = packet_seq;
                usable_from = t + 4;
            end

            // Count a beat that the link holds while link_rx_ready is low
            if (link_valid && !link_ready) begin
                stall++;
                if (received >= WARM_UP) begin
                    if (stall == 1) begin
                        fail($sformatf("phase %0d cycle %0d: link_rx_ready low under a waiting beat, packet %0d in the receive path",
                                       phase, t, packet_seq));
                    end
                    if (stall > phase_stall) phase_stall = stall;
                end
            end else begin
                stall = 0;
            end

            // Move beats into the skid buffer and present the next one, a packet's seven beats back to back
            if (take) begin
                skid.push_back(link_beat);
            end
            link_ready = skid.size() != 2;
            if (slot_cycle == phase) begin
                arrivals.push_back(t);
                for (int beat = BEAT_HEADER; beat <= BEAT_TAG; beat++) link_queue.push_back(beat);
            end
            if (take || !link_valid) begin
                link_valid = link_queue.size() != 0;
                if (link_valid) link_beat = link_queue.pop_front();
            end
        end
        packets += received;

        if (received < SLOTS - 1) begin
            fail($sformatf("phase %0d: %0d packets received in %0d slots", phase, received, SLOTS));
        end
    endtask

    initial begin
        #2000000;
        $fatal(1, "FAIL: watchdog");
    end

    initial begin
        int cycles;

        gcm_key = gcm_prepare(KEY);

        repeat (4) @(negedge clk);
        rst_n = 1'b1;

        // Load the key as the registers do
        $display("slot: loading the key into slot %0d", KEY_SLOT);
        @(negedge clk);
        load = 1'b1;
        load_key = KEY;
        flush = 1'b1;
        @(negedge clk);
        load = 1'b0;
        flush = 1'b0;
        cycles = 0;
        while (!done && cycles < 1000) begin
            @(negedge clk);
            cycles++;
        end
        if (!done) fail("key load did not finish");
        key_valid[KEY_SLOT] = 1'b1;

        // Sweep the receive packet over every cycle of the transmit slot
        $display("slot: %0d units, %0d-cycle slots, %0d slots at each of %0d phases", UNITS, SLOT, SLOTS, SLOT);
        for (int phase = 0; phase < SLOT; phase++) begin
            run_phase(phase);
            $display("slot: phase %2d: receive target period %0d, moved %0d after its header, link stall %0d, block 1 after %0d, blocks 1 to 5 after %0d, transmit ready at cycle %0d",
                     phase, phase_period, phase_move, phase_stall, phase_block1, phase_blocks, phase_tx_ready);
            if (phase_period > worst_period) begin
                worst_period = phase_period;
                worst_period_phase = phase;
            end
            if (phase_move > worst_move) worst_move = phase_move;
            if (phase_stall > worst_stall) worst_stall = phase_stall;
            if (phase_block1 > worst_block1) worst_block1 = phase_block1;
            if (phase_blocks > worst_blocks) worst_blocks = phase_blocks;
            if (phase_tx_ready > worst_tx_ready) worst_tx_ready = phase_tx_ready;
        end

        $display("slot: worst receive target period %0d cycles (phase %0d), target moved up to %0d cycles after its header",
                 worst_period, worst_period_phase, worst_move);
        $display("slot: worst link stall %0d cycles, block 1 up to %0d cycles after its header, blocks 1 to 5 up to %0d",
                 worst_stall, worst_block1, worst_blocks);
        $display("slot: transmit ready at cycle %0d of the slot at the latest, %0d packets sent, %0d received",
                 worst_tx_ready, sent, packets);
        if (errors != 0) begin
            $fatal(1, "FAIL: %0d errors", errors);
        end
        $display("PASS oce_keystream_slot_tb: %0d phases, receive target period up to %0d cycles", SLOT, worst_period);
        $finish;
    end

endmodule
