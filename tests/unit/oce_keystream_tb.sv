// Keystream engine and key schedule testbench
`timescale 1ns/1ps

module oce_keystream_tb;

    localparam int COPIES = 3;
    localparam int HOLD_CYCLES = 12;
    localparam int TRAFFIC_SLOTS = 40;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #0.588 clk = ~clk;

    longint cycle = 0;

    always @(posedge clk) cycle <= cycle + 1;

    // Published vectors.
    // FIPS-197, Appendix C.3 (AES-256): key, plaintext and ciphertext.
    localparam logic [255:0] FIPS_KEY    = 256'h000102030405060708090a0b0c0d0e0f101112131415161718191a1b1c1d1e1f;
    localparam logic [127:0] FIPS_PLAIN  = 128'h00112233445566778899aabbccddeeff;
    localparam logic [127:0] FIPS_CIPHER = 128'h8ea2b7ca516745bfeafc49904b496089;

    // "The Galois/Counter Mode of Operation (GCM)", McGrew and Viega, AES
    // test vectors. Test Cases 13 and 14 use the zero key and IV, Test Cases
    // 15 and 16 the key and IV below. Keystream blocks 1 to 4 are C xor P.
    localparam logic [255:0] GCM_KEY     = 256'hfeffe9928665731c6d6a8f9467308308feffe9928665731c6d6a8f9467308308;
    localparam logic [31:0]  GCM_IV      = 32'hcafebabe;
    localparam logic [63:0]  GCM_SEQ     = 64'hfacedbaddecaf888;
    localparam logic [127:0] GCM_H       = 128'hacbef20579b4b8ebce889bac8732dad7;
    localparam logic [127:0] GCM_EY0     = 128'hfd2caa16a5832e76aa132c1453eeda7e;
    localparam logic [511:0] GCM_PLAIN   = 512'hd9313225f88406e5a55909c5aff5269a86a7a9531534f7da2e4c303d8a318a721c3c0c95956809532fcf0e2449a6b525b16aedf5aa0de657ba637b391aafd255;
    localparam logic [511:0] GCM_CIPHER  = 512'h522dc1f099567d07f47f37a32a84427d643a8cdcbfe5c0c97598a2bd2555d1aa8cb08e48590dbb3da7b08b1056828838c5f61e6393ba7a0abcc9f662898015ad;
    localparam logic [127:0] ZERO_H      = 128'hdc95c078a2408989ad48a21492842087;
    localparam logic [127:0] ZERO_EY0    = 128'h530f8afbc74536b9a963b4f1c4cb738b;
    localparam logic [127:0] ZERO_EY1    = 128'hcea7403d4d606b6e074ec5d3baf39d18;

    // Reference AES-256, written from FIPS-197
    logic [7:0] sbox [256];

    function automatic logic [7:0] gf_multiply(logic [7:0] a, logic [7:0] b);
        logic [7:0] product = 8'd0;
        for (int i = 0; i < 8; i++) begin
            if (b[i]) product ^= a;
            a = {a[6:0], 1'b0} ^ (a[7] ? 8'h1b : 8'h00);
        end
        return product;
    endfunction

    function automatic void build_sbox();
        for (int x = 0; x < 256; x++) begin
            logic [7:0] inverse;
            logic [7:0] value;
            inverse = 8'd0;
            for (int y = 1; y < 256; y++) begin
                if (gf_multiply(8'(x), 8'(y)) == 8'd1) inverse = 8'(y);
            end
            value = inverse;
            for (int r = 1; r < 5; r++) value ^= (inverse << r) | (inverse >> (8 - r));
            sbox[x] = value ^ 8'h63;
        end
    endfunction

    function automatic logic [31:0] sub_word(logic [31:0] w);
        return {sbox[w[31:24]], sbox[w[23:16]], sbox[w[15:8]], sbox[w[7:0]]};
    endfunction

    function automatic logic [1919:0] expand_key(logic [255:0] key);
        logic [31:0]   w [60];
        logic [31:0]   temp;
        logic [7:0]    rcon = 8'h01;
        logic [1919:0] keys;
        for (int i = 0; i < 8; i++) w[i] = key[255-32*i -: 32];
        for (int i = 8; i < 60; i++) begin
            temp = w[i-1];
            if (i % 8 == 0) begin
                temp = sub_word({temp[23:0], temp[31:24]}) ^ {rcon, 24'd0};
                rcon = gf_multiply(rcon, 8'h02);
            end else if (i % 8 == 4) begin
                temp = sub_word(temp);
            end
            w[i] = w[i-8] ^ temp;
        end
        for (int i = 0; i < 60; i++) keys[1919-32*i -: 32] = w[i];
        return keys;
    endfunction

    function automatic logic [127:0] encrypt(logic [1919:0] keys, logic [127:0] block);
        logic [7:0] s [16];
        logic [7:0] t [16];
        logic [127:0] state = block ^ keys[1919 -: 128];
        for (int round = 1; round <= 14; round++) begin
            for (int i = 0; i < 16; i++) s[i] = sbox[state[127-8*i -: 8]];
            for (int i = 0; i < 16; i++) t[i] = s[(i + 4 * (i % 4)) % 16];
            if (round < 14) begin
                for (int c = 0; c < 4; c++) begin
                    logic [7:0] a0, a1, a2, a3;
                    a0 = t[4*c];
                    a1 = t[4*c+1];
                    a2 = t[4*c+2];
                    a3 = t[4*c+3];
                    t[4*c]   = gf_multiply(a0, 2) ^ gf_multiply(a1, 3) ^ a2 ^ a3;
                    t[4*c+1] = a0 ^ gf_multiply(a1, 2) ^ gf_multiply(a2, 3) ^ a3;
                    t[4*c+2] = a0 ^ a1 ^ gf_multiply(a2, 2) ^ gf_multiply(a3, 3);
                    t[4*c+3] = gf_multiply(a0, 3) ^ a1 ^ a2 ^ gf_multiply(a3, 2);
                end
            end
            for (int i = 0; i < 16; i++) state[127-8*i -: 8] = t[i];
            state ^= keys[1919-128*round -: 128];
        end
        return state;
    endfunction

    // Keys the bench has loaded, and the blocks they give
    logic [1919:0] slot_keys [16];
    logic [127:0]  slot_h [16];
    logic [767:0]  expected_cache [logic [99:0]];

    function automatic logic [767:0] expected_blocks(logic [3:0] slot, logic [31:0] iv, logic [63:0] seq);
        logic [99:0]  tag = {slot, iv, seq};
        logic [767:0] blocks;
        if (expected_cache.exists(tag)) return expected_cache[tag];
        for (int i = 0; i < 6; i++) blocks[128*i +: 128] = encrypt(slot_keys[slot], {iv, seq, 32'(i + 1)});
        expected_cache[tag] = blocks;
        return blocks;
    endfunction

    // Controls common to every copy, as the registers drive them
    logic        flush = 1'b0;
    logic [15:0] key_valid = 16'd0;
    logic        test_mode = 1'b0;
    logic        load = 1'b0;
    logic [3:0]  load_slot = 4'd0;
    logic [255:0] load_key = '0;

    // Targets, one set for each copy
    logic [63:0] tx_seq [COPIES];
    logic [3:0]  tx_slot [COPIES];
    logic [31:0] tx_iv [COPIES];
    logic        tx_hold [COPIES];
    logic [63:0] rx_seq [COPIES];
    logic [3:0]  rx_slot [COPIES];
    logic [31:0] rx_iv [COPIES];

    logic [COPIES-1:0] tx_ready_all;
    logic [5:0]        rx_valid_all [COPIES];
    logic [COPIES-1:0] rx_h_valid_all;
    logic [767:0]      tx_ks_all [COPIES];
    logic [767:0]      rx_ks_all [COPIES];
    logic [127:0]      tx_h_all [COPIES];
    logic [127:0]      rx_h_all [COPIES];
    logic [COPIES-1:0] busy_all;
    logic [COPIES-1:0] done_all;
    logic [255:0]      store_word [COPIES][16][8];

    bit checking = 1'b1;
    int errors [COPIES];
    int checks [COPIES];

    // One engine, key schedule and pair of stores for each unit count
    for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
        localparam int UNITS = copy + 1;

        logic         kw_valid;
        logic [3:0]   kw_slot;
        logic [2:0]   kw_word;
        logic [255:0] kw_data;
        logic         kw_ack;
        logic         h_req;
        logic [3:0]   h_slot;
        logic         h_done;
        logic [127:0] h_value;
        logic         done;
        logic [3:0]   done_slot;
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
            .load_slot (load_slot),
            .load_key  (load_key),
            .busy      (busy_all[copy]),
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
            .test_mode   (test_mode),
            .flush       (flush),
            .key_valid   (key_valid),
            .tx_seq      (tx_seq[copy]),
            .tx_slot     (tx_slot[copy]),
            .tx_iv       (tx_iv[copy]),
            .tx_hold     (tx_hold[copy]),
            .tx_ready    (tx_ready),
            .tx_ks       (tx_ks),
            .tx_h        (tx_h),
            .tx_ks_slot  (tx_ks_slot),
            .rx_seq      (rx_seq[copy]),
            .rx_slot     (rx_slot[copy]),
            .rx_iv       (rx_iv[copy]),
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

        assign tx_ready_all[copy]   = tx_ready;
        assign rx_valid_all[copy]   = rx_valid;
        assign rx_h_valid_all[copy] = rx_h_valid;
        assign tx_ks_all[copy]      = tx_ks;
        assign rx_ks_all[copy]      = rx_ks;
        assign tx_h_all[copy]       = tx_h;
        assign rx_h_all[copy]       = rx_h;
        assign done_all[copy]       = done;

        // Key stores: read data only in the cycle after a read, X otherwise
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

        always @(*) begin
            for (int s = 0; s < 16; s++) begin
                for (int w = 0; w < 8; w++) begin
                    store_word[copy][s][w] = (w % 2 == 0) ? store0[4*s + w/2] : store1[4*s + w/2];
                end
            end
        end

        // Check every block offered against the target of the cycle before
        logic [63:0] last_tx_seq;
        logic [3:0]  last_tx_slot;
        logic [31:0] last_tx_iv;
        logic [63:0] last_rx_seq;
        logic [3:0]  last_rx_slot;
        logic [31:0] last_rx_iv;
        logic [767:0] expected;

        always @(posedge clk) begin
            if (rst_n && checking) begin
                if (tx_ready) begin
                    checks[copy]++;
                    if (tx_ks !== expected_blocks(last_tx_slot, last_tx_iv, last_tx_seq)
                        || tx_h !== slot_h[last_tx_slot] || tx_ks_slot !== last_tx_slot) begin
                        $error("%0d units: transmit blocks wrong for seq %h slot %0d", UNITS, last_tx_seq, last_tx_slot);
                        errors[copy]++;
                    end
                end
                if (rx_valid != 6'd0) begin
                    expected = expected_blocks(last_rx_slot, last_rx_iv, last_rx_seq);
                    checks[copy]++;
                    for (int i = 0; i < 6; i++) begin
                        if (rx_valid[i] && rx_ks[128*i +: 128] !== expected[128*i +: 128]) begin
                            $error("%0d units: receive block %0d wrong for seq %h", UNITS, i, last_rx_seq);
                            errors[copy]++;
                        end
                    end
                end
                if (rx_h_valid && rx_h !== slot_h[last_rx_slot]) begin
                    $error("%0d units: receive H wrong", UNITS);
                    errors[copy]++;
                end
            end
            last_tx_seq  <= tx_seq[copy];
            last_tx_slot <= tx_slot[copy];
            last_tx_iv   <= tx_iv[copy];
            last_rx_seq  <= rx_seq[copy];
            last_rx_slot <= rx_slot[copy];
            last_rx_iv   <= rx_iv[copy];
        end
    end

    // A round unit on its own, fed by the bench in the engine's order
    logic         unit_start = 1'b0;
    logic [127:0] unit_block = '0;
    logic         unit_load_a = 1'b0;
    logic         unit_load_b = 1'b0;
    logic [255:0] unit_key_a = '0;
    logic [255:0] unit_key_b = '0;
    logic [127:0] unit_result;

    oce_aes_round_unit u_lone_unit (
        .clk         (clk),
        .rst_n       (rst_n),
        .start       (unit_start),
        .block_in    (unit_block),
        .load_a      (unit_load_a),
        .load_b      (unit_load_b),
        .keys0_rdata (unit_key_a),
        .keys1_rdata (unit_key_b),
        .result      (unit_result)
    );

    task automatic encrypt_on_unit(logic [255:0] words [8], logic [127:0] block, output logic [127:0] result);
        for (int c = 0; c <= 15; c++) begin
            @(negedge clk);
            unit_start  = (c == 0);
            unit_block  = (c == 1) ? block : 'x;
            unit_load_a = (c == 0) || (c % 4 == 3);
            unit_load_b = (c % 4 == 1) && (c > 0);
            unit_key_a  = unit_load_a ? words[(c == 0) ? 0 : (c + 1) / 2] : 'x;
            unit_key_b  = unit_load_b ? words[(c + 1) / 2] : 'x;
        end
        result = unit_result;
    endtask

    // Load a key as the registers do: flush, clear the slot, set it when done
    task automatic load_slot_key(logic [3:0] slot, logic [255:0] key, output int cycles);
        longint start;
        logic [COPIES-1:0] finished = '0;
        @(negedge clk);
        load      = 1'b1;
        load_slot = slot;
        load_key  = key;
        flush     = 1'b1;
        key_valid[slot] = 1'b0;
        start = cycle;
        @(negedge clk);
        load  = 1'b0;
        flush = 1'b0;
        expected_cache.delete();
        slot_keys[slot] = expand_key(key);
        slot_h[slot] = encrypt(slot_keys[slot], 128'd0);
        cycles = 0;
        while (finished != '1 && cycle - start < 1000) begin
            @(posedge clk);
            for (int n = 0; n < COPIES; n++) begin
                if (done_all[n] && !finished[n]) begin
                    finished[n] = 1'b1;
                    if (int'(cycle - start) > cycles) cycles = int'(cycle - start);
                end
            end
        end
        @(negedge clk);
        if (finished != '1) begin
            $error("key load into slot %0d did not finish", slot);
            errors[0]++;
        end
        key_valid[slot] = 1'b1;
    endtask

    task automatic set_targets(int n, logic [3:0] slot, logic [31:0] iv, logic [63:0] seq,
                               logic [3:0] rslot, logic [31:0] riv, logic [63:0] rseq);
        tx_slot[n] = slot;
        tx_iv[n]   = iv;
        tx_seq[n]  = seq;
        rx_slot[n] = rslot;
        rx_iv[n]   = riv;
        rx_seq[n]  = rseq;
    endtask

    task automatic wait_ready(int limit, output int waited);
        waited = 0;
        while (waited < limit) begin
            @(negedge clk);
            waited++;
            if (tx_ready_all == '1 && rx_h_valid_all == '1
                && rx_valid_all[0] == 6'h3f && rx_valid_all[1] == 6'h3f && rx_valid_all[2] == 6'h3f) begin
                return;
            end
        end
    endtask

    task automatic expect_value(string name, logic [127:0] actual, logic [127:0] expected);
        if (actual !== expected) begin
            $error("%s: %h, expected %h", name, actual, expected);
            errors[0]++;
        end
    endtask

    // Slot traffic: transmit holds its buffer from the boundary, then moves
    // on. Receive takes all six blocks of a packet once it has arrived and
    // then moves to the next number.

    int  tx_sent [COPIES];
    int  tx_missed [COPIES];
    int  rx_taken [COPIES];
    int  rx_late_max [COPIES];

    task automatic run_traffic(int slots, output int load_cycles);
        int hold_left [COPIES];
        int arrived [COPIES];
        int arrival_time [COPIES][64];
        int length;
        logic [COPIES-1:0] loaded;
        loaded = '0;
        load_cycles = 0;
        for (int n = 0; n < COPIES; n++) begin
            hold_left[n] = 0;
            arrived[n] = 0;
        end
        for (int t = 0; t < slots * 192; t++) begin
            @(negedge clk);
            for (int n = 0; n < COPIES; n++) begin
                length = 192 / (n + 1);
                if (t % length == 0) begin
                    if (tx_ready_all[n]) begin
                        tx_sent[n]++;
                        tx_hold[n] = 1'b1;
                        hold_left[n] = HOLD_CYCLES;
                    end else if (t > 0) begin
                        tx_missed[n]++;
                    end
                end else if (hold_left[n] > 0) begin
                    hold_left[n]--;
                    if (hold_left[n] == 0) begin
                        tx_seq[n] = tx_seq[n] + 1;
                        tx_hold[n] = 1'b0;
                    end
                end
                if (t % length == length / 3) begin
                    arrival_time[n][arrived[n] % 64] = t;
                    arrived[n]++;
                end
                if (rx_taken[n] < arrived[n] && t >= arrival_time[n][rx_taken[n] % 64] + 6
                    && rx_valid_all[n] == 6'h3f && rx_h_valid_all[n]) begin
                    if (t - arrival_time[n][rx_taken[n] % 64] > rx_late_max[n]) begin
                        rx_late_max[n] = t - arrival_time[n][rx_taken[n] % 64];
                    end
                    rx_taken[n]++;
                    rx_seq[n] = rx_seq[n] + 1;
                end
            end

            // Load a key into an unused slot part way through
            if (t == 700) begin
                load      = 1'b1;
                load_slot = 4'd9;
                load_key  = FIPS_KEY;
                flush     = 1'b1;
                key_valid[9] = 1'b0;
                slot_keys[9] = expand_key(FIPS_KEY);
                slot_h[9] = encrypt(slot_keys[9], 128'd0);
            end else begin
                load  = 1'b0;
                flush = 1'b0;
            end
            loaded |= done_all;
            if (t > 700 && loaded == '1 && !key_valid[9]) begin
                key_valid[9] = 1'b1;
                load_cycles = t - 700;
            end
        end
    endtask

    initial begin
        #200000;
        $fatal(1, "FAIL: watchdog");
    end

    initial begin
        int cycles;
        int waited;
        logic [255:0] key_before;
        int total_errors;
        int total_checks;

        for (int n = 0; n < COPIES; n++) begin
            errors[n] = 0;
            checks[n] = 0;
            tx_hold[n] = 1'b0;
            set_targets(n, 4'd0, 32'd0, 64'd0, 4'd0, 32'd0, 64'd0);
        end
        build_sbox();

        $display("keystream: checking the reference against FIPS-197 C.3");
        expect_value("reference AES-256", encrypt(expand_key(FIPS_KEY), FIPS_PLAIN), FIPS_CIPHER);

        repeat (4) @(posedge clk);
        rst_n = 1'b1;

        // Load the zero key and the GCM key
        $display("keystream: loading keys");
        load_slot_key(4'd0, 256'd0, cycles);
        $display("keystream: zero key loaded in %0d cycles", cycles);
        if (cycles >= 200) begin
            $error("key load took %0d cycles", cycles);
            errors[0]++;
        end
        load_slot_key(4'd5, GCM_KEY, cycles);
        $display("keystream: GCM key loaded in %0d cycles", cycles);
        if (cycles >= 200) begin
            $error("key load took %0d cycles", cycles);
            errors[0]++;
        end
        expect_value("reference H, zero key", slot_h[0], ZERO_H);
        expect_value("reference H, GCM key", slot_h[5], GCM_H);
        for (int n = 0; n < COPIES; n++) begin
            for (int w = 0; w < 8; w++) begin
                logic [255:0] expected;
                expected = {slot_keys[5][1919-256*w -: 128], (w == 7) ? GCM_H : slot_keys[5][1791-256*w -: 128]};
                if (store_word[n][5][w] !== expected) begin
                    $error("%0d units: stored word %0d of slot 5 is %h", n + 1, w, store_word[n][5][w]);
                    errors[n]++;
                end
            end
            expect_value("stored H, zero key", store_word[n][0][7][127:0], ZERO_H);
        end

        // FIPS-197 C.3 on a round unit, with the round keys that the key schedule stored
        $display("keystream: FIPS-197 C.3 on a round unit");
        load_slot_key(4'd9, FIPS_KEY, cycles);
        begin
            logic [255:0] words [8];
            logic [127:0] result;
            for (int w = 0; w < 8; w++) words[w] = store_word[1][9][w];
            encrypt_on_unit(words, FIPS_PLAIN, result);
            expect_value("round unit, FIPS-197 C.3", result, FIPS_CIPHER);
        end

        // Published keystream on both directions
        $display("keystream: published cases 13 to 16");
        for (int n = 0; n < COPIES; n++) begin
            set_targets(n, 4'd5, GCM_IV, GCM_SEQ, 4'd0, 32'd0, 64'd0);
        end
        wait_ready(400, waited);
        $display("keystream: both buffers ready after %0d cycles", waited);
        for (int n = 0; n < COPIES; n++) begin
            expect_value("transmit E(K, J0)", tx_ks_all[n][127:0], GCM_EY0);
            for (int i = 1; i <= 4; i++) begin
                expect_value("transmit E(K, J0+i)", tx_ks_all[n][128*i +: 128],
                             GCM_CIPHER[511-128*(i-1) -: 128] ^ GCM_PLAIN[511-128*(i-1) -: 128]);
            end
            expect_value("transmit H", tx_h_all[n], GCM_H);
            expect_value("receive E(K, J0)", rx_ks_all[n][127:0], ZERO_EY0);
            expect_value("receive E(K, J0+1)", rx_ks_all[n][255:128], ZERO_EY1);
            expect_value("receive H", rx_h_all[n], ZERO_H);
        end

        // Swap the directions' targets
        $display("keystream: target change");
        @(negedge clk);
        for (int n = 0; n < COPIES; n++) begin
            set_targets(n, 4'd0, 32'd0, 64'd0, 4'd5, GCM_IV, GCM_SEQ);
        end
        @(negedge clk);
        if (tx_ready_all != '0 || rx_valid_all[0] != 0 || rx_valid_all[1] != 0 || rx_valid_all[2] != 0) begin
            $error("blocks still offered the cycle after a target change");
            errors[0]++;
        end
        wait_ready(400, waited);
        $display("keystream: ready again after %0d cycles", waited);
        for (int n = 0; n < COPIES; n++) begin
            expect_value("receive E(K, J0)", rx_ks_all[n][127:0], GCM_EY0);
            expect_value("transmit E(K, J0)", tx_ks_all[n][127:0], ZERO_EY0);
        end

        // A flush while transmit holds its buffer
        $display("keystream: flush during transmit hold");
        @(negedge clk);
        for (int n = 0; n < COPIES; n++) tx_hold[n] = 1'b1;
        flush = 1'b1;
        @(negedge clk);
        flush = 1'b0;
        if (rx_h_valid_all != '0 || rx_valid_all[0] != 0 || rx_valid_all[1] != 0 || rx_valid_all[2] != 0) begin
            $error("receive blocks kept after a flush");
            errors[0]++;
        end
        repeat (30) @(negedge clk);
        if (tx_ready_all != '1) begin
            $error("transmit buffer dropped while held");
            errors[0]++;
        end
        for (int n = 0; n < COPIES; n++) tx_hold[n] = 1'b0;
        @(negedge clk);
        if (tx_ready_all != '0) begin
            $error("transmit buffer kept after the hold fell");
            errors[0]++;
        end
        wait_ready(400, waited);
        $display("keystream: ready after the flush in %0d cycles", waited);

        // No blocks for a slot without a valid key
        $display("keystream: invalid slot");
        @(negedge clk);
        for (int n = 0; n < COPIES; n++) begin
            set_targets(n, 4'd7, GCM_IV, 64'd3, 4'd7, GCM_IV, 64'd4);
        end
        repeat (200) begin
            @(negedge clk);
            if (tx_ready_all != '0 || rx_h_valid_all != '0
                || rx_valid_all[0] != 0 || rx_valid_all[1] != 0 || rx_valid_all[2] != 0) begin
                $error("blocks offered for an invalid slot");
                errors[0]++;
                break;
            end
        end

        // Key stores are not read in test mode
        $display("keystream: test mode");
        @(negedge clk);
        checking = 1'b0;
        test_mode = 1'b1;
        key_before = g_copy[1].u_engine.g_unit[1].u_round.key_b;
        for (int n = 0; n < COPIES; n++) begin
            set_targets(n, 4'd5, GCM_IV, 64'd9, 4'd0, 32'd1, 64'd10);
        end
        repeat (200) @(negedge clk);
        if (tx_ready_all != '0 || rx_h_valid_all != '0 || g_copy[1].u_engine.g_unit[1].u_round.key_b !== key_before) begin
            $error("key store data taken in test mode");
            errors[0]++;
        end
        test_mode = 1'b0;
        flush = 1'b1;
        @(negedge clk);
        flush = 1'b0;
        checking = 1'b1;
        wait_ready(400, waited);

        // Both targets move in the same cycle, at each phase of the frame
        $display("keystream: both targets moving together");
        for (int n = 0; n < COPIES; n++) begin
            int rx_first_worst;
            int rx_beats_worst;
            int tx_worst;
            rx_first_worst = 0;
            rx_beats_worst = 0;
            tx_worst = 0;
            for (int phase = 0; phase < 14; phase++) begin
                int rx_first;
                int rx_beats;
                int tx_all;
                wait_ready(600, waited);
                repeat (phase) @(negedge clk);
                tx_seq[n] = tx_seq[n] + 1;
                rx_seq[n] = rx_seq[n] + 1;
                rx_first = 0;
                rx_beats = 0;
                tx_all = 0;
                for (int t = 1; t < 400 && (rx_beats == 0 || tx_all == 0); t++) begin
                    @(negedge clk);
                    if (rx_first == 0 && rx_valid_all[n][1]) rx_first = t;
                    if (rx_beats == 0 && rx_valid_all[n][5:1] == 5'h1f) rx_beats = t;
                    if (tx_all == 0 && tx_ready_all[n]) tx_all = t;
                end
                if (rx_first > rx_first_worst) rx_first_worst = rx_first;
                if (rx_beats > rx_beats_worst) rx_beats_worst = rx_beats;
                if (tx_all > tx_worst) tx_worst = tx_all;
            end
            $display("keystream: %0d units: transmit ready after %0d cycles, receive block 1 after %0d, blocks 1 to 5 after %0d",
                     n + 1, tx_worst, rx_first_worst, rx_beats_worst);
            if (tx_worst == 0 || tx_worst + HOLD_CYCLES >= 192 / (n + 1)) begin
                $error("%0d units: transmit keystream late for the next slot", n + 1);
                errors[n]++;
            end

            // At one unit the receive wait after a header that was not predicted stays within a slot.
            // At two and three units it is longer than the slot and is only reported.
            if (n == 0 && (rx_beats_worst == 0 || rx_beats_worst >= 192)) begin
                $error("1 unit: receive blocks 1 to 5 after %0d cycles, longer than the 192-cycle slot", rx_beats_worst);
                errors[n]++;
            end
        end

        // Sustained slots on both directions, with a key load in the middle
        $display("keystream: slot traffic");
        for (int n = 0; n < COPIES; n++) begin
            set_targets(n, 4'd5, GCM_IV, 64'd100, 4'd0, 32'h01020304, 64'd200);
            tx_sent[n] = 0;
            tx_missed[n] = 0;
            rx_taken[n] = 0;
            rx_late_max[n] = 0;
        end
        repeat (200) @(negedge clk);
        run_traffic(TRAFFIC_SLOTS, cycles);
        $display("keystream: key loaded during traffic in %0d cycles", cycles);
        if (cycles == 0 || cycles >= 200) begin
            $error("key load during traffic took %0d cycles", cycles);
            errors[0]++;
        end
        for (int n = 0; n < COPIES; n++) begin
            $display("keystream: %0d units, %0d-cycle slots: %0d sent, %0d missed, %0d received, receive wait up to %0d cycles",
                     n + 1, 192 / (n + 1), tx_sent[n], tx_missed[n], rx_taken[n], rx_late_max[n]);
        end

        // Check one packet a slot each way at every unit count. The flush of the key load may cost one
        // transmit slot, and the last packets may still wait for their blocks when the traffic stops.
        for (int n = 0; n < COPIES; n++) begin
            if (tx_missed[n] > 1 || rx_taken[n] < TRAFFIC_SLOTS * (n + 1) - 3) begin
                $error("%0d units do not sustain a packet a slot: %0d transmit slots missed, %0d of %0d packets received",
                       n + 1, tx_missed[n], rx_taken[n], TRAFFIC_SLOTS * (n + 1));
                errors[n]++;
            end
        end

        total_errors = 0;
        total_checks = 0;
        for (int n = 0; n < COPIES; n++) begin
            total_errors += errors[n];
            total_checks += checks[n];
        end
        $display("keystream: %0d cycles of offered blocks checked", total_checks);
        if (total_errors != 0) begin
            $fatal(1, "FAIL: %0d errors", total_errors);
        end
        $display("PASS");
        $finish;
    end

endmodule
