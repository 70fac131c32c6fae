// Transmit path
module oce_tx_path #(
    parameter ROUND_UNITS = 1
) (
    input  wire         clk,
    input  wire         rst_n,

    output reg  [127:0] link_tx_data,
    output reg          link_tx_valid,
    output reg          link_tx_last,
    input  wire         link_tx_ready,

    input  wire         enable,
    input  wire [15:0]  key_valid,
    input  wire [63:0]  tx_seq,
    input  wire [3:0]   tx_slot,
    output reg          seq_advance,

    input  wire         ks_ready,
    input  wire [767:0] ks,
    input  wire [127:0] ks_h,
    input  wire [3:0]   ks_slot,
    output wire         ks_hold,

    output wire         gh_in_valid,
    input  wire         gh_in_ready,
    output wire         gh_in_first,
    output wire         gh_in_last,
    output wire [127:0] gh_in_data,
    output wire [127:0] gh_h,
    input  wire         gh_out_valid,
    input  wire [127:0] gh_out_data,

    output reg          slot_pre,
    output reg          slot_start,
    input  wire         pick_valid,
    input  wire [5:0]   pick_entry,
    input  wire         pick_write,
    input  wire [7:0]   pick_id,
    input  wire [1:0]   pick_bank,
    input  wire [31:0]  pick_addr,
    output wire         pick_take,
    output reg          release_valid,
    output reg  [5:0]   release_entry,

    output reg          rob_rd,
    output reg  [7:0]   rob_rd_addr,
    input  wire [127:0] rob_rd_data,
    input  wire         rob_rd_valid
);

    localparam integer SLOT       = 192 / ROUND_UNITS;
    localparam integer SLOT_LAST  = SLOT - 1;
    localparam integer PRE_CYCLE  = SLOT - 9;
    localparam integer EMIT_CYCLE = SLOT - 26;

    // Link order has byte 0 in bits 7:0, block order in bits 127:120
    function [127:0] swap_bytes;
        input [127:0] value;
        integer n;
        begin
            for (n = 0; n < 16; n = n + 1) begin
                swap_bytes[8*n +: 8] = value[127-8*n -: 8];
            end
        end
    endfunction

    // Count the slot
    reg [7:0] slot_count;
    reg       emit_start;

    always @(posedge clk) begin
        if (!rst_n) begin
            slot_count <= 8'd0;
            slot_pre   <= 1'b0;
            slot_start <= 1'b0;
            emit_start <= 1'b0;
        end else begin
            slot_count <= (slot_count == SLOT_LAST[7:0]) ? 8'd0 : slot_count + 8'd1;
            slot_pre   <= slot_count == PRE_CYCLE[7:0];
            slot_start <= slot_count == SLOT_LAST[7:0];
            emit_start <= slot_count == EMIT_CYCLE[7:0];
        end
    end

    // Register the wide checks
    reg key_ok;
    reg seq_last;

    always @(posedge clk) begin
        if (!rst_n) begin
            key_ok   <= 1'b0;
            seq_last <= 1'b0;
        end else begin
            key_ok   <= key_valid[tx_slot];
            seq_last <= &tx_seq;
        end
    end

    // Decide at the boundary
    reg  busy;
    reg  sealing;
    reg  reply;
    reg  [5:0] entry;
    wire send;
    wire send_read;

    assign send      = slot_start && enable && key_ok && !seq_last && ks_ready && !busy;
    assign send_read = pick_valid && !pick_write;
    assign pick_take = send && pick_valid;
    assign ks_hold   = slot_start || sealing;
    assign gh_h      = ks_h;

    // Build the plain command block
    wire [127:0] command;
    wire [7:0]   opcode;

    assign opcode  = !pick_valid ? 8'd0 : (pick_write ? 8'd4 : 8'd3);
    assign command = !pick_valid ? 128'd0 :
                     {64'd0, pick_addr[7:0], pick_addr[15:8], pick_addr[23:16], pick_addr[31:24],
                      8'd0, 6'd0, pick_bank, pick_id, opcode};

    // Packet buffer, with the header kept as its two fields
    reg  [63:0]  header_seq;
    reg  [3:0]   header_slot;
    wire [127:0] beat0;
    reg  [127:0] beat1;
    reg  [127:0] beat2;
    reg  [127:0] beat3;
    reg  [127:0] beat4;
    reg  [127:0] beat5;
    reg  [127:0] beat6;
    reg  [3:0]   line_ready;
    reg          tag_ready;
    wire [6:0]   ready_beats;
    reg  [1:0]   land_count;
    reg  [2:0]   hash_index;
    reg          hash_started;
    reg  [2:0]   emit_index;
    reg          emitting;
    wire [127:0] line_data;
    wire [3:0]   line_load;
    wire         hash_take;
    wire         tag_load;
    wire         line_done;

    assign beat0       = {56'd0, 4'd1, header_slot,
                          header_seq[7:0], header_seq[15:8], header_seq[23:16], header_seq[31:24],
                          header_seq[39:32], header_seq[47:40], header_seq[55:48], header_seq[63:56]};
    assign line_data   = rob_rd_valid ? rob_rd_data : 128'd0;
    assign line_load   = ({4{send && !send_read}}) |
                         ({4{rob_rd_valid}} & (4'd1 << land_count));
    assign ready_beats = {tag_ready, line_ready, busy, busy};
    assign hash_take   = gh_in_valid && gh_in_ready;
    assign tag_load    = gh_out_valid && busy && !tag_ready;
    assign line_done   = &line_ready;

    always @(posedge clk) begin
        if (!rst_n) begin
            header_seq  <= 64'd0;
            header_slot <= 4'd0;
            beat1       <= 128'd0;
        end else if (send) begin
            header_seq  <= tx_seq;
            header_slot <= ks_slot;
            beat1       <= command ^ swap_bytes(ks[255:128]);
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            beat2 <= 128'd0;
        end else if (line_load[0]) begin
            beat2 <= line_data ^ swap_bytes(ks[383:256]);
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            beat3 <= 128'd0;
        end else if (line_load[1]) begin
            beat3 <= line_data ^ swap_bytes(ks[511:384]);
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            beat4 <= 128'd0;
        end else if (line_load[2]) begin
            beat4 <= line_data ^ swap_bytes(ks[639:512]);
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            beat5 <= 128'd0;
        end else if (line_load[3]) begin
            beat5 <= line_data ^ swap_bytes(ks[767:640]);
        end
    end

    // Beat 6 holds E(K, J0) until the hash arrives
    always @(posedge clk) begin
        if (!rst_n) begin
            beat6 <= 128'd0;
        end else if (send) begin
            beat6 <= swap_bytes(ks[127:0]);
        end else if (tag_load) begin
            beat6 <= beat6 ^ swap_bytes(gh_out_data);
        end
    end

    // Fetch the line of a read reply
    always @(posedge clk) begin
        if (!rst_n) begin
            rob_rd      <= 1'b0;
            rob_rd_addr <= 8'd0;
            land_count  <= 2'd0;
        end else begin
            if (send && send_read) begin
                rob_rd      <= 1'b1;
                rob_rd_addr <= {pick_entry, 2'd0};
            end else if (rob_rd) begin
                rob_rd      <= rob_rd_addr[1:0] != 2'd3;
                rob_rd_addr <= rob_rd_addr + 8'd1;
            end
            if (send) begin
                land_count <= 2'd0;
            end else if (rob_rd_valid) begin
                land_count <= land_count + 2'd1;
            end
        end
    end

    // Track the packet
    always @(posedge clk) begin
        if (!rst_n) begin
            busy        <= 1'b0;
            reply       <= 1'b0;
            entry       <= 6'd0;
            line_ready  <= 4'd0;
            tag_ready   <= 1'b0;
        end else if (send) begin
            busy        <= 1'b1;
            reply       <= pick_valid;
            entry       <= pick_entry;
            line_ready  <= {4{!send_read}};
            tag_ready   <= 1'b0;
        end else if (link_tx_valid && link_tx_ready && link_tx_last) begin
            busy        <= 1'b0;
            line_ready  <= 4'd0;
            tag_ready   <= 1'b0;
        end else begin
            line_ready  <= line_ready | line_load;
            tag_ready   <= tag_ready | tag_load;
        end
    end

    // Let the engine go once the line is sealed and the hash has H
    always @(posedge clk) begin
        if (!rst_n) begin
            sealing     <= 1'b0;
            seq_advance <= 1'b0;
        end else begin
            seq_advance <= sealing && line_done && hash_started;
            if (send) begin
                sealing <= 1'b1;
            end else if (line_done && hash_started) begin
                sealing <= 1'b0;
            end
        end
    end

    // Feed the hash: header, five ciphertext blocks, lengths
    reg [127:0] hash_block;

    always @(*) begin
        case (hash_index)
            3'd0:    hash_block = swap_bytes(beat0);
            3'd1:    hash_block = swap_bytes(beat1);
            3'd2:    hash_block = swap_bytes(beat2);
            3'd3:    hash_block = swap_bytes(beat3);
            3'd4:    hash_block = swap_bytes(beat4);
            3'd5:    hash_block = swap_bytes(beat5);
            default: hash_block = {64'd128, 64'd640};
        endcase
    end

    assign gh_in_valid = busy && (hash_index != 3'd7) && ((hash_index == 3'd6) || ready_beats[hash_index]);
    assign gh_in_first = hash_index == 3'd0;
    assign gh_in_last  = hash_index == 3'd6;
    assign gh_in_data  = hash_block;

    always @(posedge clk) begin
        if (!rst_n) begin
            hash_index   <= 3'd0;
            hash_started <= 1'b0;
        end else if (send) begin
            hash_index   <= 3'd0;
            hash_started <= 1'b0;
        end else if (hash_take) begin
            hash_index   <= hash_index + 3'd1;
            hash_started <= 1'b1;
        end
    end

    // Send the beats from cycle S - 24
    reg  [127:0] emit_beat;
    wire         emit_load;
    wire         emit_next;

    always @(*) begin
        case (emit_index)
            3'd0:    emit_beat = beat0;
            3'd1:    emit_beat = beat1;
            3'd2:    emit_beat = beat2;
            3'd3:    emit_beat = beat3;
            3'd4:    emit_beat = beat4;
            3'd5:    emit_beat = beat5;
            default: emit_beat = beat6;
        endcase
    end

    assign emit_load = !link_tx_valid || link_tx_ready;
    assign emit_next = (emitting || (emit_start && busy)) && (emit_index != 3'd7) && ready_beats[emit_index];

    always @(posedge clk) begin
        if (!rst_n) begin
            link_tx_data  <= 128'd0;
            link_tx_valid <= 1'b0;
            link_tx_last  <= 1'b0;
        end else if (emit_load) begin
            link_tx_valid <= emit_next;
            if (emit_next) begin
                link_tx_data <= emit_beat;
                link_tx_last <= emit_index == 3'd6;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            emit_index <= 3'd0;
            emitting   <= 1'b0;
        end else if (send) begin
            emit_index <= 3'd0;
            emitting   <= 1'b0;
        end else if (emit_load && emit_next) begin
            emit_index <= emit_index + 3'd1;
            emitting   <= emit_index != 3'd6;
        end
    end

    // Free the reorder entry after the last beat
    always @(posedge clk) begin
        if (!rst_n) begin
            release_valid <= 1'b0;
            release_entry <= 6'd0;
        end else begin
            release_valid <= link_tx_valid && link_tx_ready && link_tx_last && reply;
            release_entry <= entry;
        end
    end

endmodule
