// Receive path test

module oce_rx_path_tb;

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic [127:0] link_rx_data = 128'd0;
    logic         link_rx_valid = 1'b0;
    logic         link_rx_last = 1'b0;
    logic         link_rx_ready;
    logic         enable = 1'b1;
    logic [15:0]  key_valid = 16'h00ff;
    logic [63:0]  rx_last_seq = 64'd0;
    logic [3:0]   rx_last_slot = 4'd0;
    logic         pass;
    logic [63:0]  pass_seq;
    logic [3:0]   pass_slot;
    logic         drop;
    logic         replay;
    logic [63:0]  ks_seq;
    logic [3:0]   ks_slot;
    logic [5:0]   ks_valid;
    logic         ks_h_valid;
    logic [767:0] ks;
    logic [127:0] ks_h;
    logic         gh_in_valid;
    logic         gh_in_ready;
    logic         gh_in_first;
    logic         gh_in_last;
    logic [127:0] gh_in_data;
    logic [127:0] gh_h;
    logic         gh_out_valid;
    logic [127:0] gh_out_data;
    logic         stage_we;
    logic [5:0]   stage_waddr;
    logic [127:0] stage_wdata;
    logic         stage_push;
    logic         stage_pop = 1'b0;

    always #1 clk = ~clk;

    oce_rx_path dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .link_rx_data  (link_rx_data),
        .link_rx_valid (link_rx_valid),
        .link_rx_last  (link_rx_last),
        .link_rx_ready (link_rx_ready),
        .enable        (enable),
        .key_valid     (key_valid),
        .rx_last_seq   (rx_last_seq),
        .rx_last_slot  (rx_last_slot),
        .pass          (pass),
        .pass_seq      (pass_seq),
        .pass_slot     (pass_slot),
        .drop          (drop),
        .replay        (replay),
        .ks_seq        (ks_seq),
        .ks_slot       (ks_slot),
        .ks_valid      (ks_valid),
        .ks_h_valid    (ks_h_valid),
        .ks            (ks),
        .ks_h          (ks_h),
        .gh_in_valid   (gh_in_valid),
        .gh_in_ready   (gh_in_ready),
        .gh_in_first   (gh_in_first),
        .gh_in_last    (gh_in_last),
        .gh_in_data    (gh_in_data),
        .gh_h          (gh_h),
        .gh_out_valid  (gh_out_valid),
        .gh_out_data   (gh_out_data),
        .stage_we      (stage_we),
        .stage_waddr   (stage_waddr),
        .stage_wdata   (stage_wdata),
        .stage_push    (stage_push),
        .stage_pop     (stage_pop)
    );

    int errors = 0;
    int cycle = 0;

    task automatic fail(input string message);
        errors++;
        $display("FAIL %0t: %s", $time, message);
    endtask

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    function automatic logic [127:0] reverse_bytes(input logic [127:0] value);
        for (int i = 0; i < 16; i++) begin
            reverse_bytes[8 * i +: 8] = value[120 - 8 * i +: 8];
        end
    endfunction

    // GF(2^128) product in the GCM bit order
    function automatic logic [127:0] gf128_mul(input logic [127:0] x, input logic [127:0] y);
        logic [127:0] z;
        logic [127:0] v;
        z = 128'd0;
        v = y;
        for (int i = 0; i < 128; i++) begin
            if (x[127 - i]) begin
                z = z ^ v;
            end
            v = v[0] ? ((v >> 1) ^ {8'he1, 120'd0}) : (v >> 1);
        end
        return z;
    endfunction

    // Stand-in for E(K, J0+i): a fixed mix of slot, sequence number and block
    function automatic logic [127:0] keystream_block(input logic [3:0] slot, input logic [63:0] seq, input int index);
        logic [63:0] a;
        logic [63:0] b;
        a = seq ^ {60'h9e3779b97f4a7c1, slot};
        b = {seq[31:0], seq[63:32]} + 64'(index) * 64'hc2b2ae3d27d4eb4f + {slot, 60'd0};
        for (int round = 0; round < 4; round++) begin
            a = (a ^ (b >> 29)) * 64'hbf58476d1ce4e5b9;
            b = (b ^ (a >> 31)) * 64'h94d049bb133111eb + 64'(index);
        end
        return {a, b};
    endfunction

    function automatic logic [127:0] hash_key(input logic [3:0] slot);
        return keystream_block(slot, 64'hffff_ffff_ffff_ffff, 77);
    endfunction

    // Engine stand-in: sees the target two cycles late, then fills blocks at random times
    logic [63:0] engine_seq [2];
    logic [3:0]  engine_slot [2];
    int          block_due [6];
    int          h_due;
    int          engine_latency = 30;

    always @(posedge clk) begin
        engine_seq[0] <= ks_seq;
        engine_slot[0] <= ks_slot;
        engine_seq[1] <= engine_seq[0];
        engine_slot[1] <= engine_slot[0];
        if (!rst_n || engine_seq[1] != engine_seq[0] || engine_slot[1] != engine_slot[0]) begin
            ks_valid <= 6'd0;
            ks_h_valid <= 1'b0;
            for (int i = 0; i < 6; i++) begin
                block_due[i] = cycle + 3 + $urandom_range(0, engine_latency);
            end
            h_due = cycle + 2 + $urandom_range(0, 8);
        end else if (key_valid[engine_slot[1]]) begin
            for (int i = 0; i < 6; i++) begin
                if (cycle >= block_due[i]) begin
                    ks_valid[i] <= 1'b1;
                end
            end
            if (cycle >= h_due) begin
                ks_h_valid <= 1'b1;
            end
        end else begin
            ks_valid <= 6'd0;
            ks_h_valid <= 1'b0;
        end
    end

    always @(*) begin
        for (int i = 0; i < 6; i++) begin
            ks[128 * i +: 128] = ks_valid[i] ? keystream_block(engine_slot[1], engine_seq[1], i) : {4{32'hdead_beef}};
        end
        ks_h = ks_h_valid ? hash_key(engine_slot[1]) : 128'h0bad;
    end

    // GHASH stand-in: four cycles a block, and busy with transmit for part of each slot
    logic [127:0] hash_accumulator;
    logic [127:0] hash_h;
    int           hash_busy = 0;
    bit           hash_finish = 1'b0;
    int           transmit_share = 28;

    always @(posedge clk) begin
        gh_out_valid <= 1'b0;
        if (!rst_n) begin
            gh_in_ready <= 1'b0;
            hash_busy = 0;
            hash_finish = 1'b0;
        end else begin
            if (gh_in_valid && gh_in_ready) begin
                if (gh_in_first) begin
                    hash_accumulator = 128'd0;
                    hash_h = gh_h;
                end
                hash_accumulator = gf128_mul(hash_accumulator ^ gh_in_data, hash_h);
                hash_busy = 4;
                hash_finish = gh_in_last;
            end
            if (hash_busy > 0) begin
                hash_busy--;
                if (hash_busy == 0 && hash_finish) begin
                    gh_out_valid <= 1'b1;
                    gh_out_data <= hash_accumulator;
                    hash_finish = 1'b0;
                end
            end
            gh_in_ready <= (hash_busy == 0) && !(gh_in_valid && gh_in_ready) && ((cycle % 96) >= transmit_share);
        end
    end

    // Registers: the last accepted number and slot follow each pass
    always @(posedge clk) begin
        if (rst_n && pass) begin
            rx_last_seq <= pass_seq;
            rx_last_slot <= pass_slot;
        end
    end

    // Staging and commit model
    logic [127:0] staging [64];
    bit   [7:0]   occupied = 8'd0;
    int           bench_tail = 0;
    int           bench_head = 0;
    int           waiting = 0;
    bit           hold_pops = 1'b0;
    logic [639:0] expected_plain [$];
    int           pushes = 0;

    always @(posedge clk) begin
        if (rst_n && stage_we) begin
            if (occupied[stage_waddr[5:3]]) begin
                fail($sformatf("staging write into occupied slot %0d", stage_waddr[5:3]));
            end
            if (stage_waddr[2:0] > 3'd4) begin
                fail($sformatf("staging write to word %0d", stage_waddr[2:0]));
            end
            staging[stage_waddr] <= stage_wdata;
        end
        if (rst_n && stage_push) begin
            if (expected_plain.size() == 0) begin
                fail("push with no packet expected");
            end else begin
                logic [639:0] plain;
                plain = expected_plain.pop_front();
                for (int w = 0; w < 5; w++) begin
                    if (staging[{3'(bench_tail), 3'(w)}] !== plain[128 * w +: 128]) begin
                        fail($sformatf("slot %0d word %0d holds %h, expected %h", bench_tail, w,
                                       staging[{3'(bench_tail), 3'(w)}], plain[128 * w +: 128]));
                    end
                end
            end
            occupied[bench_tail] = 1'b1;
            bench_tail = (bench_tail + 1) % 8;
            waiting++;
            pushes++;
        end
        if (rst_n && stage_pop) begin
            occupied[bench_head] = 1'b0;
            bench_head = (bench_head + 1) % 8;
            waiting--;
        end
        stage_pop <= rst_n && !hold_pops && waiting > (stage_pop ? 1 : 0) && $urandom_range(0, 9) == 0;
    end

    // Result checks, in packet order
    typedef enum int {PASS, DROP, REPLAY} outcome_t;
    outcome_t    expected_outcome [$];
    logic [63:0] expected_seq [$];
    logic [3:0]  expected_slot [$];
    int          passes = 0;
    int          drops = 0;
    int          replays = 0;

    always @(posedge clk) begin
        if (rst_n && (pass || drop || replay)) begin
            outcome_t seen;
            seen = pass ? PASS : (drop ? DROP : REPLAY);
            if ((pass + drop + replay) != 1) begin
                fail("more than one result pulse");
            end
            if (expected_outcome.size() == 0) begin
                fail($sformatf("unexpected result %s", seen.name()));
            end else begin
                outcome_t want;
                logic [63:0] seq;
                logic [3:0] slot;
                want = expected_outcome.pop_front();
                seq = expected_seq.pop_front();
                slot = expected_slot.pop_front();
                if (seen != want) begin
                    fail($sformatf("seq %0d: %s, expected %s", seq, seen.name(), want.name()));
                end else if (pass && (pass_seq !== seq || pass_slot !== slot)) begin
                    fail($sformatf("pass of seq %0d slot %0d, expected seq %0d slot %0d", pass_seq, pass_slot, seq, slot));
                end else if (pass && (ks_seq !== seq + 64'd1 || ks_slot !== slot)) begin
                    fail($sformatf("target seq %0d slot %0d at the pass of seq %0d", ks_seq, ks_slot, seq));
                end else if (!pass && (ks_seq !== rx_last_seq + 64'd1 || ks_slot !== rx_last_slot)) begin
                    fail($sformatf("target seq %0d slot %0d after the failure of seq %0d", ks_seq, ks_slot, seq));
                end
            end
            passes += int'(pass);
            drops += int'(drop);
            replays += int'(replay);
        end
    end

    // Link driver
    logic [63:0] model_last_seq = 64'd0;
    int          stalls = 0;
    bit          count_stalls = 1'b0;

    always @(posedge clk) begin
        if (count_stalls && link_rx_valid && !link_rx_ready && waiting < 8) begin
            stalls++;
        end
    end

    task automatic send_beat(input logic [127:0] data, input bit last);
        link_rx_valid = 1'b1;
        link_rx_data = data;
        link_rx_last = last;
        while (!link_rx_ready) begin
            @(negedge clk);
        end
        @(negedge clk);
        link_rx_valid = 1'b0;
        link_rx_data = {4{$urandom}};
        link_rx_last = 1'($urandom);
    endtask

    // Framing: 0 normal, 1 ends at beat `cut`, 2 runs `cut` beats past beat 6
    task automatic send_packet(input logic [63:0] seq, input logic [3:0] slot, input logic [7:0] opcode,
                               input logic [3:0] version = 4'd1, input bit bad_tag = 1'b0,
                               input int framing = 0, input int cut = 0);
        logic [127:0] beats [7];
        logic [127:0] plain [5];
        logic [127:0] hash;
        logic [127:0] h;
        logic [639:0] plain_line;
        bit passes_check;

        plain[0] = {4{$urandom}};
        plain[0][7:0] = opcode;
        for (int i = 1; i < 5; i++) begin
            plain[i] = {4{$urandom}};
        end
        beats[0] = 128'd0;
        for (int i = 0; i < 8; i++) begin
            beats[0][8 * i +: 8] = seq[63 - 8 * i -: 8];
        end
        beats[0][71:64] = {version, slot};

        h = hash_key(slot);
        hash = gf128_mul(reverse_bytes(beats[0]), h);
        for (int i = 1; i <= 5; i++) begin
            beats[i] = plain[i - 1] ^ reverse_bytes(keystream_block(slot, seq, i));
            hash = gf128_mul(hash ^ reverse_bytes(beats[i]), h);
        end
        hash = gf128_mul(hash ^ {64'd128, 64'd640}, h);
        beats[6] = reverse_bytes(hash ^ keystream_block(slot, seq, 0));
        if (bad_tag) begin
            int flipped;
            flipped = $urandom_range(0, 127);
            beats[6][flipped] = ~beats[6][flipped];
        end

        passes_check = framing == 0 && version == 4'd1 && key_valid[slot] && !bad_tag;
        if (enable) begin
            if (seq <= model_last_seq) begin
                expected_outcome.push_back(REPLAY);
            end else if (!passes_check) begin
                expected_outcome.push_back(DROP);
            end else begin
                expected_outcome.push_back(PASS);
                model_last_seq = seq;
                if (opcode == 8'd1 || opcode == 8'd2) begin
                    plain_line = {plain[4], plain[3], plain[2], plain[1], plain[0]};
                    expected_plain.push_back(plain_line);
                end
            end
            expected_seq.push_back(seq);
            expected_slot.push_back(slot);
        end

        for (int i = 0; i < 7; i++) begin
            if (framing == 1 && i == cut) begin
                send_beat(beats[i], 1'b1);
                break;
            end
            send_beat(beats[i], i == 6 && framing != 2);
            if ($urandom_range(0, 7) == 0) begin
                repeat ($urandom_range(1, 3)) @(negedge clk);
            end
        end
        if (framing == 2) begin
            for (int i = 0; i < cut; i++) begin
                send_beat({4{$urandom}}, i == cut - 1);
            end
        end
    endtask

    // Release the pops a while after the ninth packet has started
    int release_countdown = -1;

    always @(negedge clk) begin
        if (release_countdown > 0) begin
            release_countdown--;
        end else if (release_countdown == 0) begin
            if (link_rx_ready !== 1'b0 || expected_outcome.size() != 1) begin
                fail("a ninth packet was taken with staging full");
            end
            hold_pops = 1'b0;
            release_countdown = -1;
        end
    end

    task automatic wait_results(input int limit);
        int cycles;
        cycles = 0;
        while (expected_outcome.size() != 0 && cycles < limit) begin
            @(negedge clk);
            cycles++;
        end
        if (expected_outcome.size() != 0) begin
            fail($sformatf("%0d results missing", expected_outcome.size()));
            expected_outcome.delete();
            expected_seq.delete();
            expected_slot.delete();
        end
    endtask

    // Watchdog
    initial begin
        #2000000;
        $display("FAIL watchdog");
        $fatal(1, "watchdog");
    end

    initial begin
        int seed;
        logic [63:0] seq;
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));

        repeat (4) @(negedge clk);
        if (link_rx_ready !== 1'b0) begin
            fail("link_rx_ready high in reset");
        end
        rst_n = 1'b1;
        repeat (10) @(negedge clk);

        // Predicted packets, one a slot: the link must never stall
        $display("predicted sequence");
        count_stalls = 1'b1;
        seq = 64'd1;
        for (int i = 0; i < 20; i++) begin
            while ((cycle % 96) != 40) begin
                @(negedge clk);
            end
            send_packet(seq, 4'd0, 8'($urandom_range(0, 2)));
            seq++;
        end
        wait_results(400);
        count_stalls = 1'b0;
        if (stalls != 0) begin
            fail($sformatf("link stalled %0d cycles on predicted packets", stalls));
        end
        $display("predicted sequence: %0d passed, %0d stall cycles", passes, stalls);

        // Back-to-back packets after a sequence gap and after a slot change
        $display("unpredicted headers");
        send_packet(seq + 5, 4'd0, 8'd2);
        send_packet(seq + 6, 4'd0, 8'd1);
        send_packet(seq + 7, 4'd3, 8'd2);
        send_packet(seq + 8, 4'd3, 8'd1);
        send_packet(seq + 100, 4'd5, 8'd2);
        send_packet(64'h0000_0000_ffff_fffe, 4'd5, 8'd2);
        send_packet(64'h0000_0000_ffff_ffff, 4'd5, 8'd1);
        send_packet(64'h0000_0001_0000_0000, 4'd5, 8'd2);
        send_packet(64'h0000_0000_ffff_ffff, 4'd5, 8'd1);
        send_packet(64'h0000_0001_0000_0001, 4'd5, 8'd1);
        seq = 64'h0000_0001_0000_0002;
        wait_results(1000);
        $display("unpredicted headers: %0d passed", passes);

        // Replays, a bad tag, a bad version and an invalid slot
        $display("failures");
        send_packet(seq - 1, 4'd5, 8'd1);
        send_packet(64'd3, 4'd0, 8'd1);
        send_packet(seq - 1, 4'd5, 8'd1, 4'd2);
        send_packet(seq - 2, 4'd5, 8'd1, 4'd1, 1'b0, 1, 3);
        send_packet(seq - 3, 4'd5, 8'd1, 4'd1, 1'b0, 2, 2);
        send_packet(seq, 4'd5, 8'd1, 4'd1, 1'b1);
        send_packet(seq, 4'd5, 8'd1, 4'd2);
        send_packet(seq, 4'd12, 8'd1);
        send_packet(seq, 4'd5, 8'd2);
        send_packet(seq, 4'd5, 8'd2);
        seq++;
        wait_results(1000);
        $display("failures: %0d drops, %0d replays", drops, replays);

        // Framing faults
        $display("framing");
        for (int cut = 0; cut < 6; cut++) begin
            send_packet(seq, 4'd1, 8'd1, 4'd1, 1'b0, 1, cut);
            send_packet(seq, 4'd1, 8'd1);
            seq++;
        end
        for (int extra = 1; extra < 4; extra++) begin
            send_packet(seq, 4'd2, 8'd2, 4'd1, 1'b0, 2, extra);
            send_packet(seq, 4'd2, 8'd2);
            seq++;
        end
        wait_results(3000);
        $display("framing: %0d passed, %0d drops", passes, drops);

        // Staging full: the ninth packet waits for a pop
        $display("staging full");
        while (waiting != 0) begin
            @(negedge clk);
        end
        hold_pops = 1'b1;
        for (int i = 0; i < 8; i++) begin
            send_packet(seq, 4'd1, 8'd1);
            seq++;
        end
        wait_results(2000);
        release_countdown = 100;
        send_packet(seq, 4'd1, 8'd2);
        seq++;
        wait_results(1000);
        $display("staging full: %0d pushes", pushes);

        // Disabled: nothing counted, and no wait for keystream of an invalid slot
        $display("disabled");
        enable = 1'b0;
        send_packet(seq, 4'd1, 8'd1);
        send_packet(seq + 1, 4'd14, 8'd1);
        repeat (100) @(negedge clk);
        enable = 1'b1;
        repeat (10) @(negedge clk);
        send_packet(seq, 4'd1, 8'd1);
        seq++;
        wait_results(1000);

        // Random traffic with slow keystream and random failures
        $display("random traffic");
        engine_latency = 90;
        for (int i = 0; i < 150; i++) begin
            int kind;
            kind = $urandom_range(0, 19);
            case (kind)
                0: send_packet(seq - 64'($urandom_range(1, 3)), 4'($urandom_range(0, 7)), 8'd1);
                1: send_packet(seq, 4'($urandom_range(0, 7)), 8'd2, 4'd1, 1'b1);
                2: send_packet(seq, 4'($urandom_range(0, 7)), 8'd1, 4'd1, 1'b0, 1, $urandom_range(0, 5));
                3: send_packet(seq, 4'($urandom_range(0, 7)), 8'd1, 4'd1, 1'b0, 2, $urandom_range(1, 3));
                4: begin
                    seq = seq + 64'($urandom_range(1, 1000));
                    send_packet(seq, 4'($urandom_range(0, 7)), 8'($urandom));
                    seq++;
                end
                default: begin
                    send_packet(seq, (kind < 17) ? rx_last_slot : 4'($urandom_range(0, 7)), 8'($urandom_range(0, 3)));
                    seq++;
                end
            endcase
        end
        wait_results(5000);
        $display("random traffic: %0d passed, %0d drops, %0d replays", passes, drops, replays);

        // Reset in mid-packet
        $display("reset in mid-packet");
        send_beat({120'd0, 8'h7f}, 1'b0);
        send_beat(128'd0, 1'b0);
        send_beat(128'd0, 1'b0);
        rst_n = 1'b0;
        @(negedge clk);
        repeat (7) begin
            @(negedge clk);
            if (link_rx_ready || pass || drop || replay || stage_we || stage_push || gh_in_valid) begin
                fail("receive path active in reset");
            end
        end
        rx_last_seq = 64'd0;
        rx_last_slot = 4'd0;
        model_last_seq = 64'd0;
        expected_outcome.delete();
        expected_seq.delete();
        expected_slot.delete();
        expected_plain.delete();
        occupied = 8'd0;
        bench_tail = 0;
        bench_head = 0;
        waiting = 0;
        rst_n = 1'b1;
        repeat (4) @(negedge clk);
        send_packet(64'd1, 4'd0, 8'd2);
        send_packet(64'd2, 4'd0, 8'd1);
        wait_results(1000);

        $display("totals: %0d passed, %0d drops, %0d replays, %0d pushes", passes, drops, replays, pushes);
        if (errors == 0) begin
            $display("PASS oce_rx_path");
        end else begin
            $display("FAIL oce_rx_path: %0d errors", errors);
            $fatal(1, "oce_rx_path failed");
        end
        $finish;
    end

endmodule
