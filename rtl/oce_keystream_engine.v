// Keystream engine
module oce_keystream_engine #(
    parameter ROUND_UNITS = 1
) (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         test_mode,
    input  wire         flush,
    input  wire [15:0]  key_valid,

    input  wire [63:0]  tx_seq,
    input  wire [3:0]   tx_slot,
    input  wire [31:0]  tx_iv,
    input  wire         tx_hold,
    output reg          tx_ready,
    output wire [767:0] tx_ks,
    output wire [127:0] tx_h,
    output wire [3:0]   tx_ks_slot,

    input  wire [63:0]  rx_seq,
    input  wire [3:0]   rx_slot,
    input  wire [31:0]  rx_iv,
    output reg  [5:0]   rx_valid,
    output reg          rx_h_valid,
    output wire [767:0] rx_ks,
    output wire [127:0] rx_h,

    input  wire         kw_valid,
    input  wire [3:0]   kw_slot,
    input  wire [2:0]   kw_word,
    input  wire [255:0] kw_data,
    output reg          kw_ack,

    input  wire         h_req,
    input  wire [3:0]   h_slot,
    output wire         h_done,
    output wire [127:0] h_value,

    output reg          keys0_ce,
    output reg          keys0_we,
    output reg  [5:0]   keys0_addr,
    output wire [255:0] keys0_wdata,
    input  wire [255:0] keys0_rdata,

    output reg          keys1_ce,
    output reg          keys1_we,
    output reg  [5:0]   keys1_addr,
    output wire [255:0] keys1_wdata,
    input  wire [255:0] keys1_rdata
);

    localparam UNITS = ROUND_UNITS;

    localparam [1:0] KIND_TX = 2'd0;
    localparam [1:0] KIND_RX = 2'd1;
    localparam [1:0] KIND_H  = 2'd2;

    genvar  g;

    // Block cycle in which unit u addresses key word k
    function integer read_cycle;
        input integer units;
        input integer unit;
        input integer word;
        begin
            case (word)
                0:       read_cycle = (units == 3 && unit == 2) ? -1 : -2;
                1:       read_cycle = -1;
                2:       read_cycle = (units == 3 && unit >= 1) ? 1 : 0;
                default: read_cycle = 2 * word - 4;
            endcase
        end
    endfunction

    // Frame phase of block cycle c of unit u; cycle 1 falls on phase u
    function integer phase_of;
        input integer unit;
        input integer cycle;
        begin
            phase_of = (unit + cycle + 27) % 14;
        end
    endfunction

    // Phases at which a store has no round-key read
    function [13:0] free_phases;
        input integer units;
        input integer store;
        integer unit;
        integer word;
        begin
            free_phases = 14'h3fff;
            for (unit = 0; unit < units; unit = unit + 1) begin
                for (word = store; word < 8; word = word + 2) begin
                    free_phases[phase_of(unit, read_cycle(units, unit, word))] = 1'b0;
                end
            end
        end
    endfunction

    localparam [13:0] FREE0 = free_phases(UNITS, 0);
    localparam [13:0] FREE1 = free_phases(UNITS, 1);

    // Frame phase, one-hot
    reg  [13:0] phase;
    wire [13:0] phase_next;

    assign phase_next = {phase[12:0], phase[13]};

    always @(posedge clk) begin
        if (!rst_n) begin
            phase <= 14'd1;
        end else begin
            phase <= phase_next;
        end
    end

    // Targets and registered compares
    reg  [63:0] tx_target_seq;
    reg  [3:0]  tx_target_slot;
    reg  [31:0] tx_target_iv;
    reg  [63:0] rx_target_seq;
    reg  [3:0]  rx_target_slot;
    reg  [31:0] rx_target_iv;
    reg         tx_moved;
    reg         rx_moved;
    reg         tx_flush_pending;
    wire        tx_differs;
    wire        rx_differs;
    wire        tx_discard;
    wire        rx_discard;
    wire        tx_stale;
    wire        rx_stale;

    assign tx_differs = ({tx_seq, tx_slot, tx_iv} != {tx_target_seq, tx_target_slot, tx_target_iv});
    assign rx_differs = ({rx_seq, rx_slot, rx_iv} != {rx_target_seq, rx_target_slot, rx_target_iv});

    // Hold off a transmit discard while the path still reads the buffer
    assign tx_discard = ~tx_hold & (tx_moved | tx_flush_pending | flush);
    assign rx_discard = rx_moved | flush;
    assign tx_stale   = tx_moved | tx_flush_pending | flush;
    assign rx_stale   = rx_moved | flush;

    always @(posedge clk) begin
        if (!rst_n) begin
            tx_target_seq    <= 64'd0;
            tx_target_slot   <= 4'd0;
            tx_target_iv     <= 32'd0;
            rx_target_seq    <= 64'd0;
            rx_target_slot   <= 4'd0;
            rx_target_iv     <= 32'd0;
            tx_moved         <= 1'b0;
            rx_moved         <= 1'b0;
            tx_flush_pending <= 1'b0;
        end else begin
            tx_moved         <= tx_differs & ~tx_discard;
            rx_moved         <= rx_differs & ~rx_discard;
            tx_flush_pending <= (tx_flush_pending | flush) & ~tx_discard;
            if (tx_discard) begin
                tx_target_seq  <= tx_seq;
                tx_target_slot <= tx_slot;
                tx_target_iv   <= tx_iv;
            end
            if (rx_discard) begin
                rx_target_seq  <= rx_seq;
                rx_target_slot <= rx_slot;
                rx_target_iv   <= rx_iv;
            end
        end
    end

    assign tx_ks_slot = tx_target_slot;

    // Buffered blocks
    reg  [5:0]   tx_have;
    reg  [5:0]   tx_busy;
    reg          tx_have_h;
    reg  [5:0]   rx_have;
    reg  [5:0]   rx_busy;
    reg          rx_have_h;
    reg  [767:0] tx_blocks;
    reg  [767:0] rx_blocks;
    reg  [127:0] tx_h_value;
    reg  [127:0] rx_h_value;

    assign tx_ks = tx_blocks;
    assign rx_ks = rx_blocks;
    assign tx_h  = tx_h_value;
    assign rx_h  = rx_h_value;

    // Job records: chosen, running, finished
    reg  [UNITS-1:0]   next_valid;
    reg  [2*UNITS-1:0] next_kind;
    reg  [3*UNITS-1:0] next_index;
    reg  [4*UNITS-1:0] next_slot;
    reg  [UNITS-1:0]   run_valid;
    reg  [2*UNITS-1:0] run_kind;
    reg  [3*UNITS-1:0] run_index;
    reg  [4*UNITS-1:0] run_slot;
    reg  [UNITS-1:0]   done_valid;
    reg  [2*UNITS-1:0] done_kind;
    reg  [3*UNITS-1:0] done_index;

    // Pending H request
    reg         h_pending;
    reg  [3:0]  h_job_slot;

    // Choose a job for the unit whose turn it is.
    // H goes first, since a key load waits for it. Transmit goes before
    // receive because its buffer must be full by the next slot boundary, while
    // the blocks of the next received packet have most of a slot to arrive.
    // Blocks 1 to 5 come before block 0, which only the tag needs.
    reg  [UNITS-1:0] choose_now;
    reg  [5:0]       tx_open;
    reg  [5:0]       rx_open;
    reg              tx_can;
    reg              rx_can;
    reg              pick_h;
    reg              pick_tx;
    reg              pick_rx;
    reg  [2:0]       tx_pick_index;
    reg  [2:0]       rx_pick_index;
    reg  [1:0]       pick_kind;
    reg  [2:0]       pick_index;
    reg  [3:0]       pick_slot;

    always @(*) begin : choose_logic
        integer u;
        integer i;

        for (u = 0; u < UNITS; u = u + 1) begin
            choose_now[u] = phase[phase_of(u, -5)];
        end

        tx_open = ~tx_have & ~tx_busy;
        rx_open = ~rx_have & ~rx_busy;
        tx_can  = (|tx_open) & key_valid[tx_target_slot] & ~tx_stale;
        rx_can  = (|rx_open) & key_valid[rx_target_slot] & ~rx_stale;
        pick_h  = (|choose_now) & h_pending;
        pick_tx = (|choose_now) & ~h_pending & tx_can;
        pick_rx = (|choose_now) & ~h_pending & ~tx_can & rx_can;

        tx_pick_index = 3'd0;
        rx_pick_index = 3'd0;
        for (i = 5; i >= 1; i = i - 1) begin
            if (tx_open[i]) begin
                tx_pick_index = i[2:0];
            end
            if (rx_open[i]) begin
                rx_pick_index = i[2:0];
            end
        end

        pick_kind  = pick_h ? KIND_H : (pick_tx ? KIND_TX : KIND_RX);
        pick_index = pick_tx ? tx_pick_index : rx_pick_index;
        pick_slot  = pick_h ? h_job_slot : (pick_tx ? tx_target_slot : rx_target_slot);
    end

    // Start, run and finish on the unit's frame phase
    reg  [UNITS-1:0] start_now;

    always @(*) begin : start_logic
        integer u;

        for (u = 0; u < UNITS; u = u + 1) begin
            start_now[u] = phase[phase_of(u, 0)];
        end
    end

    // Keep a record unless its direction is discarded
    function kept;
        input [1:0] kind;
        input       drop_tx;
        input       drop_rx;
        begin
            kept = ~((kind == KIND_TX) & drop_tx) & ~((kind == KIND_RX) & drop_rx);
        end
    endfunction

    // Advance the job records
    always @(posedge clk) begin : record_update
        integer u;

        if (!rst_n) begin
            next_valid <= {UNITS{1'b0}};
            next_kind  <= {2*UNITS{1'b0}};
            next_index <= {3*UNITS{1'b0}};
            next_slot  <= {4*UNITS{1'b0}};
            run_valid  <= {UNITS{1'b0}};
            run_kind   <= {2*UNITS{1'b0}};
            run_index  <= {3*UNITS{1'b0}};
            run_slot   <= {4*UNITS{1'b0}};
            done_valid <= {UNITS{1'b0}};
            done_kind  <= {2*UNITS{1'b0}};
            done_index <= {3*UNITS{1'b0}};
        end else begin
            for (u = 0; u < UNITS; u = u + 1) begin
                if (choose_now[u]) begin
                    next_valid[u]         <= pick_h | pick_tx | pick_rx;
                    next_kind[2*u +: 2]   <= pick_kind;
                    next_index[3*u +: 3]  <= pick_index;
                    next_slot[4*u +: 4]   <= pick_slot;
                end else if (start_now[u]) begin
                    next_valid[u]         <= 1'b0;
                end else begin
                    next_valid[u]         <= next_valid[u] & kept(next_kind[2*u +: 2], tx_discard, rx_discard);
                end

                if (start_now[u]) begin
                    run_valid[u]          <= next_valid[u] & kept(next_kind[2*u +: 2], tx_discard, rx_discard);
                    run_kind[2*u +: 2]    <= next_kind[2*u +: 2];
                    run_index[3*u +: 3]   <= next_index[3*u +: 3];
                    run_slot[4*u +: 4]    <= next_slot[4*u +: 4];
                    done_valid[u]         <= run_valid[u] & kept(run_kind[2*u +: 2], tx_discard, rx_discard);
                    done_kind[2*u +: 2]   <= run_kind[2*u +: 2];
                    done_index[3*u +: 3]  <= run_index[3*u +: 3];
                end else begin
                    run_valid[u]          <= run_valid[u] & kept(run_kind[2*u +: 2], tx_discard, rx_discard);
                    done_valid[u]         <= 1'b0;
                end
            end
        end
    end

    // Counter block for the unit that starts next
    reg  [127:0] block_in;
    reg  [1:0]   start_kind;
    reg  [2:0]   start_index;
    reg  [31:0]  start_counter;

    always @(*) begin : counter_logic
        integer u;

        start_kind  = KIND_H;
        start_index = 3'd0;
        for (u = 0; u < UNITS; u = u + 1) begin
            if (start_now[u]) begin
                start_kind  = next_kind[2*u +: 2];
                start_index = next_index[3*u +: 3];
            end
        end
        start_counter = {29'd0, start_index} + 32'd1;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            block_in <= 128'd0;
        end else if (|(start_now & next_valid)) begin
            case (start_kind)
                KIND_TX: block_in <= {tx_target_iv, tx_target_seq, start_counter};
                KIND_RX: block_in <= {rx_target_iv, rx_target_seq, start_counter};
                default: block_in <= 128'd0;
            endcase
        end
    end

    // Key word reads, decided a cycle ahead
    reg  [8*UNITS-1:0] read_ahead;
    reg  [4*UNITS-1:0] store0_reads;
    reg  [4*UNITS-1:0] store1_reads;
    reg  [UNITS-1:0]   owner0_ahead;
    reg  [UNITS-1:0]   owner1_ahead;
    reg  [5:0]         read0_addr;
    reg  [5:0]         read1_addr;
    reg  [3:0]         read_slot;

    always @(*) begin : read_logic
        integer u;
        integer k;
        integer cycle;

        owner0_ahead = {UNITS{1'b0}};
        owner1_ahead = {UNITS{1'b0}};
        read0_addr   = 6'd0;
        read1_addr   = 6'd0;
        for (u = 0; u < UNITS; u = u + 1) begin
            for (k = 0; k < 8; k = k + 1) begin
                cycle = read_cycle(UNITS, u, k);

                // A read up to cycle 1 is decided before the block starts
                if (cycle <= 1) begin
                    read_ahead[8*u+k] = phase[phase_of(u, cycle - 1)] & next_valid[u];
                    read_slot = next_slot[4*u +: 4];
                end else begin
                    read_ahead[8*u+k] = phase[phase_of(u, cycle - 1)] & run_valid[u];
                    read_slot = run_slot[4*u +: 4];
                end

                if (k % 2 == 0) begin
                    store0_reads[4*u + k/2] = read_ahead[8*u+k];
                end else begin
                    store1_reads[4*u + k/2] = read_ahead[8*u+k];
                end

                if (read_ahead[8*u+k]) begin
                    if (k % 2 == 0) begin
                        owner0_ahead[u] = 1'b1;
                        read0_addr = {read_slot, k[2:1]};
                    end else begin
                        owner1_ahead[u] = 1'b1;
                        read1_addr = {read_slot, k[2:1]};
                    end
                end
            end
        end
    end

    // Writes and H reads take the free cycles
    wire free0_ahead;
    wire free1_ahead;
    wire write0_ahead;
    wire write1_ahead;
    wire tx_h_wanted;
    wire rx_h_wanted;
    wire tx_h_read_ahead;
    wire rx_h_read_ahead;
    reg  tx_h_read;
    reg  rx_h_read;
    reg  tx_h_land;
    reg  rx_h_land;

    assign free0_ahead  = |(FREE0 & phase_next);
    assign free1_ahead  = |(FREE1 & phase_next);
    assign write0_ahead = free0_ahead & kw_valid & ~kw_ack & ~kw_word[0];
    assign write1_ahead = free1_ahead & kw_valid & ~kw_ack & kw_word[0];

    assign tx_h_wanted = ~tx_have_h & ~tx_h_read & ~tx_h_land & key_valid[tx_target_slot] & ~tx_stale;
    assign rx_h_wanted = ~rx_have_h & ~rx_h_read & ~rx_h_land & key_valid[rx_target_slot] & ~rx_stale;
    assign tx_h_read_ahead = free1_ahead & ~write1_ahead & tx_h_wanted;
    assign rx_h_read_ahead = free1_ahead & ~write1_ahead & ~tx_h_wanted & rx_h_wanted;

    // Store ports
    reg  [UNITS-1:0] owner0;
    reg  [UNITS-1:0] owner1;
    reg  [UNITS-1:0] load_a;
    reg  [UNITS-1:0] load_b;

    assign keys0_wdata = kw_data;
    assign keys1_wdata = kw_data;

    always @(posedge clk) begin
        if (!rst_n) begin
            keys0_ce   <= 1'b0;
            keys0_we   <= 1'b0;
            keys0_addr <= 6'd0;
            keys1_ce   <= 1'b0;
            keys1_we   <= 1'b0;
            keys1_addr <= 6'd0;
            kw_ack     <= 1'b0;
            owner0     <= {UNITS{1'b0}};
            owner1     <= {UNITS{1'b0}};
            load_a     <= {UNITS{1'b0}};
            load_b     <= {UNITS{1'b0}};
            tx_h_read  <= 1'b0;
            rx_h_read  <= 1'b0;
            tx_h_land  <= 1'b0;
            rx_h_land  <= 1'b0;
        end else begin
            keys0_ce   <= (|owner0_ahead) | write0_ahead;
            keys0_we   <= write0_ahead;
            keys0_addr <= write0_ahead ? {kw_slot, kw_word[2:1]} : read0_addr;
            keys1_ce   <= (|owner1_ahead) | write1_ahead | tx_h_read_ahead | rx_h_read_ahead;
            keys1_we   <= write1_ahead;
            keys1_addr <= write1_ahead ? {kw_slot, kw_word[2:1]}
                        : tx_h_read_ahead ? {tx_target_slot, 2'd3}
                        : rx_h_read_ahead ? {rx_target_slot, 2'd3}
                        : read1_addr;
            kw_ack     <= write0_ahead | write1_ahead;
            owner0     <= owner0_ahead;
            owner1     <= owner1_ahead;
            load_a     <= owner0;
            load_b     <= owner1;
            tx_h_read  <= tx_h_read_ahead & ~tx_discard;
            rx_h_read  <= rx_h_read_ahead & ~rx_discard;
            tx_h_land  <= tx_h_read & ~tx_discard;
            rx_h_land  <= rx_h_read & ~rx_discard;
        end
    end

    // Round units
    wire [128*UNITS-1:0] unit_result;

    generate
        for (g = 0; g < UNITS; g = g + 1) begin : g_unit
            oce_aes_round_unit u_round (
                .clk         (clk),
                .rst_n       (rst_n),
                .start       (start_now[g] & next_valid[g]),
                .block_in    (block_in),
                .load_a      (load_a[g] & ~test_mode),
                .load_b      (load_b[g] & ~test_mode),
                .keys0_rdata (keys0_rdata),
                .keys1_rdata (keys1_rdata),
                .result      (unit_result[128*g +: 128])
            );
        end
    endgenerate

    // Pick the finished block
    reg  [127:0] result;
    reg          result_valid;
    reg  [1:0]   result_kind;
    reg  [2:0]   result_index;

    always @(*) begin : result_pick
        integer u;

        result       = 128'd0;
        result_valid = 1'b0;
        result_kind  = KIND_H;
        result_index = 3'd0;
        for (u = 0; u < UNITS; u = u + 1) begin
            if (done_valid[u]) begin
                result       = result | unit_result[128*u +: 128];
                result_valid = 1'b1;
                result_kind  = done_kind[2*u +: 2];
                result_index = done_index[3*u +: 3];
            end
        end
    end

    // Buffer the blocks
    reg  [5:0] tx_have_next;
    reg  [5:0] tx_busy_next;
    reg        tx_have_h_next;
    reg  [5:0] rx_have_next;
    reg  [5:0] rx_busy_next;
    reg        rx_have_h_next;
    reg  [5:0] tx_store;
    reg  [5:0] rx_store;

    always @(*) begin : store_logic
        integer i;

        for (i = 0; i < 6; i = i + 1) begin
            tx_store[i] = result_valid & (result_kind == KIND_TX) & (result_index == i[2:0]);
            rx_store[i] = result_valid & (result_kind == KIND_RX) & (result_index == i[2:0]);
        end

        tx_have_next   = tx_have | tx_store;
        tx_busy_next   = (tx_busy & ~tx_store) | ({6{pick_tx}} & (6'd1 << tx_pick_index));
        tx_have_h_next = tx_have_h | (tx_h_land & ~test_mode);
        rx_have_next   = rx_have | rx_store;
        rx_busy_next   = (rx_busy & ~rx_store) | ({6{pick_rx}} & (6'd1 << rx_pick_index));
        rx_have_h_next = rx_have_h | (rx_h_land & ~test_mode);

        if (tx_discard) begin
            tx_have_next   = 6'd0;
            tx_busy_next   = 6'd0;
            tx_have_h_next = 1'b0;
        end
        if (rx_discard) begin
            rx_have_next   = 6'd0;
            rx_busy_next   = 6'd0;
            rx_have_h_next = 1'b0;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            tx_have    <= 6'd0;
            tx_busy    <= 6'd0;
            tx_have_h  <= 1'b0;
            rx_have    <= 6'd0;
            rx_busy    <= 6'd0;
            rx_have_h  <= 1'b0;
            tx_ready   <= 1'b0;
            rx_valid   <= 6'd0;
            rx_h_valid <= 1'b0;
        end else begin
            tx_have    <= tx_have_next;
            tx_busy    <= tx_busy_next;
            tx_have_h  <= tx_have_h_next;
            rx_have    <= rx_have_next;
            rx_busy    <= rx_busy_next;
            rx_have_h  <= rx_have_h_next;
            tx_ready   <= (&tx_have_next) & tx_have_h_next & ~tx_differs;
            rx_valid   <= rx_have_next & {6{~rx_differs}};
            rx_h_valid <= rx_have_h_next & ~rx_differs;
        end
    end

    always @(posedge clk) begin : buffer_update
        integer i;

        if (!rst_n) begin
            tx_blocks  <= 768'd0;
            rx_blocks  <= 768'd0;
            tx_h_value <= 128'd0;
            rx_h_value <= 128'd0;
        end else begin
            for (i = 0; i < 6; i = i + 1) begin
                if (tx_store[i]) begin
                    tx_blocks[128*i +: 128] <= result;
                end
                if (rx_store[i]) begin
                    rx_blocks[128*i +: 128] <= result;
                end
            end
            if (tx_h_land & ~test_mode) begin
                tx_h_value <= keys1_rdata[127:0];
            end
            if (rx_h_land & ~test_mode) begin
                rx_h_value <= keys1_rdata[127:0];
            end
        end
    end

    // H for a key load.
    // A flush leaves the H job alone, because H does not depend on a target
    // and the key schedule would otherwise wait for h_done forever.
    always @(posedge clk) begin
        if (!rst_n) begin
            h_pending  <= 1'b0;
            h_job_slot <= 4'd0;
        end else if (h_req) begin
            h_pending  <= 1'b1;
            h_job_slot <= h_slot;
        end else if (pick_h) begin
            h_pending  <= 1'b0;
        end
    end

    // Hand H over straight from the unit, which holds it for this cycle
    assign h_done  = result_valid & (result_kind == KIND_H);
    assign h_value = result;

    // Check that no store is accessed twice in a cycle
    wire [4*UNITS:0]   store0_users;
    wire [4*UNITS+2:0] store1_users;

    assign store0_users = {store0_reads, write0_ahead};
    assign store1_users = {store1_reads, write1_ahead, tx_h_read_ahead, rx_h_read_ahead};

    // Arm the check at the first reset, since a random start state can
    // hold any jobs until then. The register feeds nothing but the check.
    reg check_armed;

    initial check_armed = 1'b0;

    always @(posedge clk) begin
        if (!rst_n) begin
            check_armed <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (rst_n && check_armed) begin
            assert ((store0_users & (store0_users - 1'b1)) == 0);
            assert ((store1_users & (store1_users - 1'b1)) == 0);
        end
    end

endmodule
