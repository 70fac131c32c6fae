// Receive path

module oce_rx_path (
    input  wire         clk,
    input  wire         rst_n,

    input  wire [127:0] link_rx_data,
    input  wire         link_rx_valid,
    input  wire         link_rx_last,
    output reg          link_rx_ready,

    input  wire         enable,
    input  wire [15:0]  key_valid,
    input  wire [63:0]  rx_last_seq,
    input  wire [3:0]   rx_last_slot,

    output reg          pass,
    output reg  [63:0]  pass_seq,
    output reg  [3:0]   pass_slot,
    output reg          drop,
    output reg          replay,

    output reg  [63:0]  ks_seq,
    output reg  [3:0]   ks_slot,
    input  wire [5:0]   ks_valid,
    input  wire         ks_h_valid,
    input  wire [767:0] ks,
    input  wire [127:0] ks_h,

    output reg          gh_in_valid,
    input  wire         gh_in_ready,
    output reg          gh_in_first,
    output reg          gh_in_last,
    output reg  [127:0] gh_in_data,
    output reg  [127:0] gh_h,
    input  wire         gh_out_valid,
    input  wire [127:0] gh_out_data,

    output reg          stage_we,
    output reg  [5:0]   stage_waddr,
    output reg  [127:0] stage_wdata,
    output reg          stage_push,
    input  wire         stage_pop
);

    localparam [2:0] IDLE   = 3'd0;
    localparam [2:0] HEADER = 3'd1;
    localparam [2:0] DECIDE = 3'd2;
    localparam [2:0] BODY   = 3'd3;
    localparam [2:0] CHECK  = 3'd4;
    localparam [2:0] RESULT = 3'd5;
    localparam [2:0] SETTLE = 3'd6;

    localparam [1:0] HASH_HEADER = 2'd0;
    localparam [1:0] HASH_CIPHER = 2'd1;
    localparam [1:0] HASH_LENGTH = 2'd2;
    localparam [1:0] HASH_DONE   = 2'd3;

    // The engine compares its target through a register, so its valid bits can still describe the
    // old target for a few cycles after ks_seq or ks_slot moves. Keystream is not used until then.
    localparam [2:0] TARGET_SETTLE = 3'd4;

    // len(A) = 128 bits and len(C) = 640 bits
    localparam [127:0] LENGTH_BLOCK = {64'd128, 64'd640};

    function [127:0] reverse_bytes;
        input [127:0] value;
        integer i;
        begin
            for (i = 0; i < 16; i = i + 1) begin
                reverse_bytes[8*i +: 8] = value[120-8*i +: 8];
            end
        end
    endfunction

    reg  [2:0]   state;
    reg  [1:0]   settle_count;

    reg  [128:0] skid0;
    reg  [128:0] skid1;
    reg          skid_read;
    reg          skid_write;
    reg  [1:0]   skid_count;
    wire [128:0] skid_head;
    wire         head_valid;
    wire         head_last;
    wire         take;
    reg          pop;
    wire [1:0]   skid_count_next;

    reg  [3:0]   staged;
    wire [3:0]   staged_next;
    reg  [2:0]   tail;

    reg          in_packet;
    reg          skipping;
    reg          ended;
    reg          frame_bad;
    reg  [2:0]   beat;
    reg          header_take;
    reg          cipher_take;
    reg          tag_take;
    reg          early_end;
    reg          late_end;

    reg  [127:0] header_block;
    wire [63:0]  header_seq;
    wire [3:0]   header_version;
    wire [3:0]   header_slot;
    reg  [127:0] tag_block;
    reg  [127:0] cipher0;
    reg  [127:0] cipher1;
    reg  [127:0] cipher2;
    reg  [127:0] cipher3;
    reg  [127:0] cipher4;
    reg  [2:0]   write_count;
    reg  [2:0]   decrypt_count;
    reg  [2:0]   hash_count;
    wire         cipher_space;

    reg          high_greater;
    reg          high_equal;
    reg          low_greater;
    wire         seq_newer;
    reg          target_match;
    reg          slot_ok;
    reg          version_ok;
    reg  [31:0]  seq_next_low;
    reg          seq_next_carry;
    reg  [63:0]  seq_next;
    reg  [63:0]  last_seq;
    reg  [31:0]  predict_low;
    reg          predict_carry;
    reg  [31:0]  predict_high;
    reg  [63:0]  predict_seq;
    reg          failing;
    reg          abort;
    reg          disabled_seen;
    reg          target_moved;
    reg  [2:0]   target_guard;
    wire         keystream_ok;
    wire         consume;

    reg          h_taken;
    reg          block0_taken;
    reg  [127:0] block0;
    reg  [7:0]   opcode;
    reg  [127:0] cipher_selected;
    reg  [127:0] cipher_hashed;
    reg  [127:0] keystream_selected;
    reg          keystream_valid;
    wire [127:0] plain;
    wire         decrypt;

    reg  [1:0]   hash_phase;
    reg          hash_pending;
    reg  [127:0] hash_result;
    reg          hash_avail;
    wire         hash_load;
    reg          tag_match;

    wire         pass_now;
    wire         silent;
    wire         body_done;
    wire         set_target_header;
    wire         set_target_next;
    wire         set_target_predict;

    assign header_seq = {header_block[7:0], header_block[15:8], header_block[23:16], header_block[31:24],
                         header_block[39:32], header_block[47:40], header_block[55:48], header_block[63:56]};
    assign header_version = header_block[71:68];
    assign header_slot = header_block[67:64];

    // Link skid buffer
    assign take = link_rx_valid & link_rx_ready;
    assign skid_head = skid_read ? skid1 : skid0;
    assign head_valid = skid_count != 2'd0;
    assign head_last = skid_head[128];
    assign skid_count_next = skid_count + {1'b0, take} - {1'b0, pop};

    // Load the free entry while ready is high, so link_rx_valid enables no data flops
    always @(posedge clk) begin
        if (!rst_n) begin
            skid0 <= 129'd0;
            skid1 <= 129'd0;
        end else begin
            if (link_rx_ready & ~skid_write) begin
                skid0 <= {link_rx_last, link_rx_data};
            end
            if (link_rx_ready & skid_write) begin
                skid1 <= {link_rx_last, link_rx_data};
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            skid_read <= 1'b0;
            skid_write <= 1'b0;
            skid_count <= 2'd0;
            link_rx_ready <= 1'b0;
        end else begin
            skid_count <= skid_count_next;
            if (take) begin
                skid_write <= ~skid_write;
            end
            if (pop) begin
                skid_read <= ~skid_read;
            end
            link_rx_ready <= (skid_count_next != 2'd2) & (staged_next != 4'd8);
        end
    end

    // Count packets waiting in staging
    assign staged_next = staged + {3'd0, stage_push} - {3'd0, stage_pop};

    always @(posedge clk) begin
        if (!rst_n) begin
            staged <= 4'd0;
            tail <= 3'd0;
        end else begin
            staged <= staged_next;
            if (stage_push) begin
                tail <= tail + 3'd1;
            end
        end
    end

    // Every ciphertext beat stays in its register for GHASH until the packet ends, but at most
    // four beats may wait for keystream.
    assign cipher_space = failing | ((write_count - decrypt_count) != 3'd4);

    // Frame the beats
    always @(*) begin
        header_take = 1'b0;
        cipher_take = 1'b0;
        tag_take = 1'b0;
        early_end = 1'b0;
        late_end = 1'b0;
        pop = 1'b0;
        if (head_valid) begin
            if (skipping) begin
                pop = 1'b1;
            end else if (!in_packet) begin
                if (state == IDLE && staged != 4'd8) begin
                    pop = 1'b1;
                    header_take = 1'b1;
                    early_end = head_last;
                end
            end else if (beat == 3'd6) begin
                pop = 1'b1;
                tag_take = head_last;
                late_end = ~head_last;
            end else if (head_last) begin
                pop = 1'b1;
                early_end = 1'b1;
            end else if (cipher_space) begin
                pop = 1'b1;
                cipher_take = 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            in_packet <= 1'b0;
            skipping <= 1'b0;
            beat <= 3'd0;
        end else begin
            if (skipping & pop & head_last) begin
                skipping <= 1'b0;
            end
            if (late_end) begin
                skipping <= 1'b1;
            end
            if (header_take) begin
                in_packet <= ~head_last;
                beat <= 3'd1;
            end else if (early_end | tag_take | late_end) begin
                in_packet <= 1'b0;
            end else if (cipher_take) begin
                beat <= beat + 3'd1;
            end
        end
    end

    // Capture header, ciphertext and tag
    always @(posedge clk) begin
        if (!rst_n) begin
            header_block <= 128'd0;
        end else if (header_take) begin
            header_block <= skid_head[127:0];
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            tag_block <= 128'd0;
        end else if (tag_take) begin
            tag_block <= skid_head[127:0];
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            cipher0 <= 128'd0;
            cipher1 <= 128'd0;
            cipher2 <= 128'd0;
            cipher3 <= 128'd0;
            cipher4 <= 128'd0;
        end else if (cipher_take) begin
            case (write_count)
                3'd0: cipher0 <= skid_head[127:0];
                3'd1: cipher1 <= skid_head[127:0];
                3'd2: cipher2 <= skid_head[127:0];
                3'd3: cipher3 <= skid_head[127:0];
                default: cipher4 <= skid_head[127:0];
            endcase
        end
    end

    // Track the end of the packet
    always @(posedge clk) begin
        if (!rst_n) begin
            ended <= 1'b0;
            frame_bad <= 1'b0;
            write_count <= 3'd0;
        end else if (header_take) begin
            ended <= head_last;
            frame_bad <= head_last;
            write_count <= 3'd0;
        end else begin
            if (early_end | late_end) begin
                frame_bad <= 1'b1;
            end
            if (early_end | late_end | tag_take) begin
                ended <= 1'b1;
            end
            if (cipher_take) begin
                write_count <= write_count + 3'd1;
            end
        end
    end

    // Compare the header with the registers and the target
    // The 64-bit compare and increment are split into halves over two cycles to keep them short.
    always @(posedge clk) begin
        if (!rst_n) begin
            high_greater <= 1'b0;
            high_equal <= 1'b0;
            low_greater <= 1'b0;
            target_match <= 1'b0;
            slot_ok <= 1'b0;
            version_ok <= 1'b0;
            seq_next_low <= 32'd0;
            seq_next_carry <= 1'b0;
        end else if (state == HEADER) begin
            high_greater <= header_seq[63:32] > last_seq[63:32];
            high_equal <= header_seq[63:32] == last_seq[63:32];
            low_greater <= header_seq[31:0] > last_seq[31:0];
            target_match <= (header_seq == ks_seq) & (header_slot == ks_slot);
            slot_ok <= key_valid[header_slot];
            version_ok <= header_version == 4'd1;
            seq_next_low <= header_seq[31:0] + 32'd1;
            seq_next_carry <= &header_seq[31:0];
        end
    end

    assign seq_newer = high_greater | (high_equal & low_greater);

    always @(posedge clk) begin
        if (!rst_n) begin
            seq_next <= 64'd0;
        end else if (state == DECIDE) begin
            seq_next <= {header_seq[63:32] + {31'd0, seq_next_carry}, seq_next_low};
        end
    end

    // Copy RX_SEQ before the compare and the increment, because it arrives from the register block
    // across the floorplan. A new header waits out the settle cycles after a pass, so the copy is
    // current by then.
    always @(posedge clk) begin
        if (!rst_n) begin
            last_seq <= 64'd0;
            predict_low <= 32'd1;
            predict_carry <= 1'b0;
            predict_high <= 32'd0;
            predict_seq <= 64'd1;
            abort <= 1'b0;
        end else begin
            last_seq <= rx_last_seq;
            predict_low <= last_seq[31:0] + 32'd1;
            predict_carry <= &last_seq[31:0];
            predict_high <= last_seq[63:32];
            predict_seq <= {predict_high + {31'd0, predict_carry}, predict_low};
            abort <= ~enable | ~key_valid[header_slot];
        end
    end

    // Sequence the packet
    assign consume = (state == BODY) & ~failing;
    assign keystream_ok = consume & (target_guard == 3'd0);

    assign body_done = ended & ~gh_in_valid & ~hash_pending &
                       (failing ? (hash_phase == HASH_HEADER || hash_phase == HASH_DONE)
                                : (hash_phase == HASH_DONE && decrypt_count == 3'd5 && block0_taken && h_taken));

    assign silent = disabled_seen | ~enable;
    assign pass_now = ~silent & seq_newer & ~failing & ~abort & tag_match;

    always @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            settle_count <= 2'd0;
            failing <= 1'b0;
            disabled_seen <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (header_take) begin
                        failing <= 1'b0;
                        disabled_seen <= ~enable;
                        state <= HEADER;
                    end
                end

                HEADER: begin
                    state <= DECIDE;
                end

                DECIDE: begin
                    failing <= frame_bad | ~enable | ~version_ok | ~slot_ok | ~seq_newer;
                    state <= BODY;
                end

                BODY: begin
                    if (frame_bad | abort) begin
                        failing <= 1'b1;
                    end
                    if (body_done) begin
                        state <= failing ? RESULT : CHECK;
                    end
                end

                CHECK: begin
                    state <= RESULT;
                end

                RESULT: begin
                    settle_count <= 2'd3;
                    state <= SETTLE;
                end

                SETTLE: begin
                    settle_count <= settle_count - 2'd1;
                    if (settle_count == 2'd1) begin
                        state <= IDLE;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
            if (state != IDLE && !enable) begin
                disabled_seen <= 1'b1;
            end
        end
    end

    // Steer the engine target
    assign set_target_header = (state == DECIDE) & ~target_match & ~frame_bad & enable & version_ok & slot_ok & seq_newer;
    assign set_target_next = consume & ~target_moved & (decrypt_count == 3'd5) & block0_taken & h_taken;
    assign set_target_predict = ((state == RESULT) & ~pass_now) | ((state == IDLE) & ~enable);

    always @(posedge clk) begin
        if (!rst_n) begin
            ks_seq <= 64'd1;
            ks_slot <= 4'd0;
            target_guard <= TARGET_SETTLE;
        end else begin
            if (set_target_header) begin
                ks_seq <= header_seq;
                ks_slot <= header_slot;
            end else if (set_target_next) begin
                ks_seq <= seq_next;
                ks_slot <= header_slot;
            end else if (set_target_predict) begin
                ks_seq <= predict_seq;
                ks_slot <= rx_last_slot;
            end
            if (set_target_header | set_target_next | set_target_predict) begin
                target_guard <= TARGET_SETTLE;
            end else if (target_guard != 3'd0) begin
                target_guard <= target_guard - 3'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            target_moved <= 1'b0;
        end else if (header_take) begin
            target_moved <= 1'b0;
        end else if (set_target_next) begin
            target_moved <= 1'b1;
        end
    end

    // Copy H and E(K, J0) for the tag check
    always @(posedge clk) begin
        if (!rst_n) begin
            h_taken <= 1'b0;
            gh_h <= 128'd0;
        end else if (header_take) begin
            h_taken <= 1'b0;
        end else if (keystream_ok & ks_h_valid & ~h_taken) begin
            h_taken <= 1'b1;
            gh_h <= ks_h;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            block0_taken <= 1'b0;
            block0 <= 128'd0;
        end else if (header_take) begin
            block0_taken <= 1'b0;
        end else if (keystream_ok & ks_valid[0] & ~block0_taken) begin
            block0_taken <= 1'b1;
            block0 <= ks[127:0];
        end
    end

    // Decrypt into staging
    always @(*) begin
        case (decrypt_count)
            3'd0: cipher_selected = cipher0;
            3'd1: cipher_selected = cipher1;
            3'd2: cipher_selected = cipher2;
            3'd3: cipher_selected = cipher3;
            default: cipher_selected = cipher4;
        endcase
        case (hash_count)
            3'd0: cipher_hashed = cipher0;
            3'd1: cipher_hashed = cipher1;
            3'd2: cipher_hashed = cipher2;
            3'd3: cipher_hashed = cipher3;
            default: cipher_hashed = cipher4;
        endcase
        case (decrypt_count)
            3'd0: keystream_selected = ks[255:128];
            3'd1: keystream_selected = ks[383:256];
            3'd2: keystream_selected = ks[511:384];
            3'd3: keystream_selected = ks[639:512];
            default: keystream_selected = ks[767:640];
        endcase
        case (decrypt_count)
            3'd0: keystream_valid = ks_valid[1];
            3'd1: keystream_valid = ks_valid[2];
            3'd2: keystream_valid = ks_valid[3];
            3'd3: keystream_valid = ks_valid[4];
            3'd4: keystream_valid = ks_valid[5];
            default: keystream_valid = 1'b0;
        endcase
    end

    assign plain = cipher_selected ^ reverse_bytes(keystream_selected);
    assign decrypt = keystream_ok & (decrypt_count != write_count) & keystream_valid;

    always @(posedge clk) begin
        if (!rst_n) begin
            decrypt_count <= 3'd0;
            opcode <= 8'd0;
        end else if (header_take) begin
            decrypt_count <= 3'd0;
        end else if (decrypt) begin
            decrypt_count <= decrypt_count + 3'd1;
            if (decrypt_count == 3'd0) begin
                opcode <= plain[7:0];
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            stage_we <= 1'b0;
            stage_waddr <= 6'd0;
            stage_wdata <= 128'd0;
        end else begin
            stage_we <= decrypt;
            stage_waddr <= {tail, decrypt_count};
            stage_wdata <= plain;
        end
    end

    // Feed GHASH with the header, the ciphertext and the lengths
    always @(*) begin
        case (hash_phase)
            HASH_HEADER: hash_avail = h_taken;
            HASH_CIPHER: hash_avail = failing | (hash_count != write_count);
            HASH_LENGTH: hash_avail = 1'b1;
            default: hash_avail = 1'b0;
        endcase
    end

    // A stream already started is finished with filler blocks when the packet fails, so GHASH
    // always sees a last block and no result is left behind for the next packet.
    assign hash_load = (state == BODY) & (~gh_in_valid | gh_in_ready) & hash_avail &
                       (~failing | (hash_phase != HASH_HEADER));

    always @(posedge clk) begin
        if (!rst_n) begin
            gh_in_valid <= 1'b0;
            gh_in_first <= 1'b0;
            gh_in_last <= 1'b0;
            gh_in_data <= 128'd0;
            hash_phase <= HASH_HEADER;
            hash_count <= 3'd0;
        end else begin
            if (hash_load) begin
                gh_in_valid <= 1'b1;
                gh_in_first <= hash_phase == HASH_HEADER;
                gh_in_last <= hash_phase == HASH_LENGTH;
                case (hash_phase)
                    HASH_HEADER: gh_in_data <= reverse_bytes(header_block);
                    HASH_CIPHER: gh_in_data <= reverse_bytes(cipher_hashed);
                    default: gh_in_data <= LENGTH_BLOCK;
                endcase
            end else if (gh_in_ready) begin
                gh_in_valid <= 1'b0;
            end

            if (header_take) begin
                hash_phase <= HASH_HEADER;
                hash_count <= 3'd0;
            end else if (hash_load) begin
                case (hash_phase)
                    HASH_HEADER: hash_phase <= HASH_CIPHER;
                    HASH_CIPHER: begin
                        hash_count <= hash_count + 3'd1;
                        if (hash_count == 3'd4) begin
                            hash_phase <= HASH_LENGTH;
                        end
                    end
                    default: hash_phase <= HASH_DONE;
                endcase
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            hash_pending <= 1'b0;
            hash_result <= 128'd0;
        end else begin
            if (hash_load & (hash_phase == HASH_LENGTH)) begin
                hash_pending <= 1'b1;
            end else if (gh_out_valid) begin
                hash_pending <= 1'b0;
            end
            if (gh_out_valid) begin
                hash_result <= gh_out_data;
            end
        end
    end

    // Check the tag
    always @(posedge clk) begin
        if (!rst_n) begin
            tag_match <= 1'b0;
        end else if (state == CHECK) begin
            tag_match <= (hash_result ^ block0) == reverse_bytes(tag_block);
        end else if (state == IDLE) begin
            tag_match <= 1'b0;
        end
    end

    // Report the result
    always @(posedge clk) begin
        if (!rst_n) begin
            pass <= 1'b0;
            drop <= 1'b0;
            replay <= 1'b0;
            stage_push <= 1'b0;
            pass_seq <= 64'd0;
            pass_slot <= 4'd0;
        end else begin
            pass <= (state == RESULT) & pass_now;
            drop <= (state == RESULT) & ~silent & seq_newer & ~pass_now;
            replay <= (state == RESULT) & ~silent & ~seq_newer;
            stage_push <= (state == RESULT) & pass_now & ((opcode == 8'd1) | (opcode == 8'd2));
            if ((state == RESULT) & pass_now) begin
                pass_seq <= header_seq;
                pass_slot <= header_slot;
            end
        end
    end

endmodule
