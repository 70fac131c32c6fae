// Transmit path unit bench
`timescale 1ns / 1ps

package oce_tx_path_tb_pkg;

    // Link order has byte 0 in bits 7:0, block order in bits 127:120
    function automatic logic [127:0] swap_bytes(input logic [127:0] value);
        logic [127:0] result;
        for (int n = 0; n < 16; n++) begin
            result[8*n +: 8] = value[127-8*n -: 8];
        end
        return result;
    endfunction

    // Multiply in GF(2^128) with the bit order of GCM
    function automatic logic [127:0] gf_mult(input logic [127:0] x, input logic [127:0] y);
        logic [127:0] z;
        logic [127:0] v;
        z = '0;
        v = y;
        for (int i = 0; i < 128; i++) begin
            if (x[127-i]) begin
                z ^= v;
            end
            v = v[0] ? ((v >> 1) ^ {8'he1, 120'd0}) : (v >> 1);
        end
        return z;
    endfunction

    // Stand-in for E(K, J0 + block) of a target, any fixed mixing will do
    function automatic logic [127:0] ks_block(input logic [63:0] seq, input logic [3:0] slot, input int block);
        logic [63:0] low;
        logic [63:0] high;
        low  = (seq ^ (64'h9e3779b97f4a7c15 * 64'(block + 1))) * 64'hbf58476d1ce4e5b9;
        high = (seq + 64'(slot) * 64'h94d049bb133111eb + 64'(block)) ^ (low >> 29);
        return {high, low};
    endfunction

    function automatic logic [127:0] slot_h(input logic [3:0] slot);
        return {64'h0123456789abcdef ^ 64'(slot), 60'h0fedcba98765432, slot};
    endfunction

endpackage

module oce_tx_path_harness #(
    parameter int ROUND_UNITS = 2
) (
    input  logic clk,
    output bit   done,
    output int   errors
);

    import oce_tx_path_tb_pkg::*;

    localparam int SLOT = 192 / ROUND_UNITS;

    logic         rst_n = 1'b0;
    logic [127:0] link_tx_data;
    logic         link_tx_valid;
    logic         link_tx_last;
    logic         link_tx_ready = 1'b0;
    logic         enable = 1'b0;
    logic [15:0]  key_valid = '0;
    logic [63:0]  tx_seq = 64'd1;
    logic [3:0]   tx_slot = '0;
    logic         seq_advance;
    logic         ks_ready = 1'b0;
    logic [767:0] ks = '0;
    logic [127:0] ks_h = '0;
    logic [3:0]   ks_slot = '0;
    logic         ks_hold;
    logic         gh_in_valid;
    logic         gh_in_ready = 1'b0;
    logic         gh_in_first;
    logic         gh_in_last;
    logic [127:0] gh_in_data;
    logic [127:0] gh_h;
    logic         gh_out_valid = 1'b0;
    logic [127:0] gh_out_data = '0;
    logic         slot_pre;
    logic         slot_start;
    logic         pick_valid = 1'b0;
    logic [5:0]   pick_entry = '0;
    logic         pick_write = 1'b0;
    logic [7:0]   pick_id = '0;
    logic [1:0]   pick_bank = '0;
    logic [31:0]  pick_addr = '0;
    logic         pick_take;
    logic         release_valid;
    logic [5:0]   release_entry;
    logic         rob_rd;
    logic [7:0]   rob_rd_addr;
    logic [127:0] rob_rd_data = '0;
    logic         rob_rd_valid = 1'b0;

    oce_tx_path #(
        .ROUND_UNITS (ROUND_UNITS)
    ) dut (.*);

    task automatic fail(input string message);
        errors++;
        $error("ROUND_UNITS=%0d edge %0d: %s", ROUND_UNITS, edge_number, message);
    endtask

    // Expected packets in send order
    typedef struct {
        int           boundary;
        logic [127:0] beats [0:6];
        bit           reply;
        logic [5:0]   entry;
    } packet_t;

    packet_t      expected [$];
    int           edge_number = 0;
    int           last_boundary = -1;

    // Test controls
    int           stall_percent = 0;
    int           long_stall_percent = 0;
    int           flush_percent = 0;
    int           ks_delay_max = 40;

    // Counters
    int           sent = 0;
    int           replies = 0;
    int           skipped = 0;
    int           advances = 0;

    // Engine stand-in state
    logic [63:0]  buffer_seq = '0;
    logic [3:0]   buffer_slot = '0;
    bit           buffer_valid = 1'b0;
    bit           flush_pending = 1'b0;
    int           compute_left = 0;

    // Hash stand-in state
    logic [127:0] hash_acc = '0;
    logic [127:0] hash_key = '0;
    int           hash_blocks = 0;
    int           hash_busy = 0;
    int           hash_out_delay = -1;

    // Reorder stand-in state
    logic [127:0] rob [0:255];
    int           read_stage_valid = 0;
    logic [7:0]   read_stage_addr = '0;
    int           reads_expected = 0;
    logic [7:0]   read_next_addr = '0;

    // Link receiver state
    logic [127:0] received [0:6];
    int           received_count = 0;
    int           left_edge = 0;
    bit           outstanding = 1'b0;
    int           stall_left = 0;
    logic         last_valid = 1'b0;
    logic         last_ready = 1'b0;
    logic [127:0] last_data = '0;
    int           advance_due = 0;

    function automatic packet_t build_packet(input int boundary_edge);
        packet_t      packet;
        logic [127:0] command;
        logic [127:0] hash;
        logic [7:0]   opcode;
        packet.boundary = boundary_edge;
        packet.reply    = pick_valid;
        packet.entry    = pick_entry;
        opcode  = !pick_valid ? 8'd0 : (pick_write ? 8'd4 : 8'd3);
        command = !pick_valid ? '0 : {64'd0, pick_addr[7:0], pick_addr[15:8], pick_addr[23:16], pick_addr[31:24],
                                      8'd0, 6'd0, pick_bank, pick_id, opcode};
        packet.beats[0] = {56'd0, 4'd1, ks_slot, tx_seq[7:0], tx_seq[15:8], tx_seq[23:16], tx_seq[31:24],
                           tx_seq[39:32], tx_seq[47:40], tx_seq[55:48], tx_seq[63:56]};
        packet.beats[1] = command ^ swap_bytes(ks_block(tx_seq, ks_slot, 1));
        for (int b = 0; b < 4; b++) begin
            logic [127:0] line;
            line = (pick_valid && !pick_write) ? rob[{pick_entry, b[1:0]}] : '0;
            packet.beats[2+b] = line ^ swap_bytes(ks_block(tx_seq, ks_slot, 2 + b));
        end
        hash = '0;
        for (int b = 0; b < 6; b++) begin
            hash = gf_mult(hash ^ swap_bytes(packet.beats[b]), slot_h(ks_slot));
        end
        hash = gf_mult(hash ^ {64'd128, 64'd640}, slot_h(ks_slot));
        packet.beats[6] = swap_bytes(hash ^ ks_block(tx_seq, ks_slot, 0));
        return packet;
    endfunction

    always @(posedge clk) begin
        edge_number++;
        if (!rst_n) begin
            expected.delete();
            last_valid = 1'b0;
            last_ready = 1'b0;
            received_count = 0;
            outstanding = 1'b0;
            buffer_valid = 1'b0;
            compute_left = 0;
            hash_busy = 0;
            hash_blocks = 0;
            hash_out_delay = -1;
            read_stage_valid = 0;
            reads_expected = 0;
            advance_due = 0;
            ks_ready      <= 1'b0;
            gh_in_ready   <= 1'b0;
            gh_out_valid  <= 1'b0;
            rob_rd_valid  <= 1'b0;
            link_tx_ready <= 1'b0;
        end else begin
            // Receive beats and check them against the expected packet
            if (last_valid && !last_ready && (!link_tx_valid || link_tx_data !== last_data)) begin
                fail("link beat changed while stalled");
            end
            if (!link_tx_valid && received_count != 0) begin
                fail($sformatf("gap before beat %0d", received_count));
            end
            if (link_tx_valid && !last_valid && received_count == 0 && expected.size() > 0
                && edge_number - 1 != expected[0].boundary + SLOT - 24) begin
                fail($sformatf("beat 0 presented at B+%0d", edge_number - 1 - expected[0].boundary));
            end
            last_valid = link_tx_valid;
            last_ready = link_tx_ready;
            last_data  = link_tx_data;
            if (link_tx_valid && link_tx_ready) begin
                if (expected.size() == 0) begin
                    fail("beat without a packet");
                end else begin
                    if (link_tx_data !== expected[0].beats[received_count]) begin
                        fail($sformatf("packet of B=%0d beat %0d differs", expected[0].boundary, received_count));
                    end
                    if (link_tx_last !== (received_count == 6)) begin
                        fail($sformatf("last flag wrong on beat %0d", received_count));
                    end
                    received_count++;
                    if (received_count == 7) begin
                        received_count = 0;
                        left_edge = edge_number;
                        outstanding = 1'b0;
                        if (expected[0].reply) begin
                            reads_expected = 0;
                        end
                    end
                end
            end

            // Release follows the last beat of a reply
            if (release_valid) begin
                if (expected.size() == 0 || !expected[0].reply || left_edge != edge_number - 1) begin
                    fail("release without a reply leaving");
                end else if (release_entry !== expected[0].entry) begin
                    fail($sformatf("release of entry %0d, expected %0d", release_entry, expected[0].entry));
                end
            end
            if (expected.size() > 0 && !outstanding && left_edge == edge_number - 1 && received_count == 0) begin
                if (expected[0].reply && !release_valid) begin
                    fail("no release after a reply");
                end
                expected.pop_front();
            end

            // Check the decision at the boundary
            if (slot_start) begin
                automatic bit want;
                last_boundary = edge_number - 1;
                want = enable && key_valid[tx_slot] && (tx_seq != '1) && ks_ready
                       && !outstanding && left_edge <= last_boundary;
                if (pick_take !== (want && pick_valid)) begin
                    fail($sformatf("pick_take %0d, expected %0d", pick_take, want && pick_valid));
                end
                if (advance_due > 0) begin
                    fail("no seq_advance before the next boundary");
                end
                if (want) begin
                    expected.push_back(build_packet(last_boundary));
                    outstanding = 1'b1;
                    sent++;
                    advance_due = 1;
                    if (pick_valid) begin
                        replies++;
                        reads_expected = pick_write ? 0 : 4;
                        read_next_addr = {pick_entry, 2'd0};
                    end
                end else begin
                    skipped++;
                end
            end else if (pick_take) begin
                fail("pick_take away from the boundary");
            end

            // Registers: move the sequence number on
            if (seq_advance) begin
                if (advance_due == 0) begin
                    fail("seq_advance without a packet");
                end
                advance_due = 0;
                advances++;
                tx_seq <= tx_seq + 64'd1;
            end

            // Reorder stand-in: offer a choice before each boundary
            if (slot_pre && ks_hold) begin
                fail("ks_hold still high at slot_pre");
            end
            if (slot_pre) begin
                pick_valid <= $urandom_range(99) < 60;
                pick_write <= $urandom_range(99) < 40;
                pick_entry <= $urandom;
                pick_id    <= $urandom;
                pick_bank  <= $urandom;
                pick_addr  <= $urandom;
            end

            // Reorder stand-in: answer line reads two cycles later
            if (rob_rd) begin
                if (reads_expected == 0) begin
                    fail("unexpected line read");
                end else begin
                    if (rob_rd_addr !== read_next_addr) begin
                        fail($sformatf("line read at %0d, expected %0d", rob_rd_addr, read_next_addr));
                    end
                    reads_expected--;
                    read_next_addr++;
                end
            end
            rob_rd_valid <= read_stage_valid != 0;
            rob_rd_data  <= (read_stage_valid != 0) ? rob[read_stage_addr] : {4{$urandom}};
            read_stage_valid = rob_rd;
            read_stage_addr  = rob_rd_addr;

            // Engine stand-in: a flush or a target change waits while held
            if ($urandom_range(999) < flush_percent) begin
                flush_pending = 1'b1;
                tx_slot <= $urandom_range(3);
            end
            if (buffer_valid && (buffer_seq != tx_seq || buffer_slot != tx_slot || flush_pending)) begin
                ks_ready <= 1'b0;
                if (!ks_hold) begin
                    buffer_valid = 1'b0;
                    ks <= {24{$urandom}};
                end
            end
            if (!buffer_valid && compute_left == 0) begin
                compute_left = 1 + $urandom_range(ks_delay_max);
                flush_pending = 1'b0;
            end
            if (compute_left > 0) begin
                compute_left--;
                if (compute_left == 0 && key_valid[tx_slot]) begin
                    buffer_valid = 1'b1;
                    buffer_seq   = tx_seq;
                    buffer_slot  = tx_slot;
                    for (int b = 0; b < 6; b++) begin
                        ks[128*b +: 128] <= ks_block(tx_seq, tx_slot, b);
                    end
                    ks_h     <= slot_h(tx_slot);
                    ks_slot  <= tx_slot;
                    ks_ready <= 1'b1;
                end
            end

            // Hash stand-in: four cycles a block, sometimes longer
            if (gh_in_valid && gh_in_ready) begin
                if (gh_in_first !== (hash_blocks == 0) || gh_in_last !== (hash_blocks == 6)) begin
                    fail($sformatf("hash block %0d flags first %0d last %0d", hash_blocks, gh_in_first, gh_in_last));
                end
                if (gh_in_first) begin
                    hash_acc = '0;
                    hash_key = gh_h;
                end
                hash_acc = gf_mult(hash_acc ^ gh_in_data, hash_key);
                hash_blocks++;
                hash_busy = 4 + (($urandom_range(9) == 0) ? $urandom_range(4) : 0);
                if (hash_blocks == 7) begin
                    hash_blocks = 0;
                    hash_out_delay = 3;
                end
            end
            gh_out_valid <= 1'b0;
            if (hash_out_delay == 0) begin
                gh_out_valid <= 1'b1;
                gh_out_data  <= hash_acc;
            end
            if (hash_out_delay >= 0) begin
                hash_out_delay--;
            end
            if (hash_busy > 0) begin
                hash_busy--;
            end
            gh_in_ready <= hash_busy == 0;

            // Link receiver: short and long stalls
            if (stall_left > 0) begin
                stall_left--;
                link_tx_ready <= 1'b0;
            end else if ($urandom_range(999) < long_stall_percent) begin
                stall_left = 30 + $urandom_range(120);
                link_tx_ready <= 1'b0;
            end else begin
                link_tx_ready <= $urandom_range(99) >= stall_percent;
            end
        end
    end

    // Ports stay closed from the first reset edge on
    logic reset_seen = 1'b0;

    always @(posedge clk) begin
        reset_seen <= !rst_n;
        if (!rst_n && reset_seen) begin
            if (link_tx_valid || pick_take || release_valid || rob_rd || seq_advance || gh_in_valid || slot_start) begin
                fail("an output is active during reset");
            end
        end
    end

    task automatic run_slots(input int slots);
        repeat (slots * SLOT) @(posedge clk);
    endtask

    task automatic report(input string phase);
        $display("tx path bench ROUND_UNITS=%0d: %s, %0d packets (%0d replies), %0d slots without a packet",
                 ROUND_UNITS, phase, sent, replies, skipped);
    endtask

    initial begin
        for (int a = 0; a < 256; a++) begin
            rob[a] = {$urandom, $urandom, $urandom, $urandom};
        end
        repeat (6) @(posedge clk);
        rst_n <= 1'b1;
        key_valid <= 16'h000f;
        repeat (2) @(posedge clk);

        enable <= 1'b1;
        run_slots(40);
        report("ready always high");
        if (skipped > 1) begin
            fail("slots went without a packet while the link was always ready");
        end

        stall_percent = 20;
        flush_percent = 5;
        run_slots(60);
        report("random stalls and flushes");

        long_stall_percent = 4;
        ks_delay_max = SLOT + 20;
        run_slots(80);
        report("long stalls and a slow engine");

        stall_percent = 0;
        long_stall_percent = 0;
        flush_percent = 0;
        ks_delay_max = 40;
        key_valid <= 16'h000e;
        tx_slot <= 4'd0;
        run_slots(8);
        key_valid <= 16'h000f;
        run_slots(4);
        enable <= 1'b0;
        run_slots(4);
        enable <= 1'b1;
        run_slots(10);
        report("key slot invalid, then disabled");

        rst_n <= 1'b0;
        repeat (8) @(posedge clk);
        tx_seq <= 64'hffff_ffff_ffff_fffd;
        rst_n <= 1'b1;
        repeat (2) @(posedge clk);
        run_slots(10);
        report("reset in mid-traffic and the last sequence numbers");
        if (tx_seq !== '1) begin
            fail($sformatf("sequence number stopped at %h", tx_seq));
        end

        done = 1'b1;
    end

endmodule

module oce_tx_path_tb;

    import oce_tx_path_tb_pkg::*;

    logic clk = 1'b0;
    bit   done [1:3];
    int   errors [1:3];

    always #0.588 clk = !clk;

    oce_tx_path_harness #(.ROUND_UNITS(1)) units1 (.clk(clk), .done(done[1]), .errors(errors[1]));
    oce_tx_path_harness #(.ROUND_UNITS(2)) units2 (.clk(clk), .done(done[2]), .errors(errors[2]));
    oce_tx_path_harness #(.ROUND_UNITS(3)) units3 (.clk(clk), .done(done[3]), .errors(errors[3]));

    // Check the bench's GHASH against "The Galois/Counter Mode of Operation
    // (GCM)", test case 2: H, one ciphertext block and the length block
    initial begin
        logic [127:0] hash;
        hash = gf_mult(128'h0388dace60b6a392f328c2b971b2fe78, 128'h66e94bd4ef8a2c3b884cfa59ca342b2e);
        hash = gf_mult(hash ^ 128'h80, 128'h66e94bd4ef8a2c3b884cfa59ca342b2e);
        if (hash !== 128'hf38cbb1ad69223dcc3457ae5b6b0f885) begin
            $fatal(1, "FAIL oce_tx_path: the bench's GHASH is wrong");
        end
        $display("tx path bench: bench GHASH matches the published vector");
    end

    initial begin
        wait (done[1] && done[2] && done[3]);
        if (errors[1] + errors[2] + errors[3] == 0) begin
            $display("PASS oce_tx_path");
            $finish;
        end else begin
            $fatal(1, "FAIL oce_tx_path: %0d errors", errors[1] + errors[2] + errors[3]);
        end
    end

    initial begin
        #400000;
        $fatal(1, "FAIL oce_tx_path: watchdog");
    end

endmodule
