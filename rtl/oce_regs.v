// Configuration and status registers
module oce_regs (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         bus_req,
    input  wire         bus_write,
    input  wire [11:0]  bus_addr,
    input  wire [31:0]  bus_wdata,
    input  wire [3:0]   bus_wstrb,
    output reg          bus_ack,
    output reg  [31:0]  bus_rdata,
    output reg          bus_error,

    output reg          enable,
    output reg  [15:0]  key_valid,
    output reg  [31:0]  tx_iv,
    output reg  [31:0]  rx_iv,
    output reg  [3:0]   tx_slot,
    output reg  [63:0]  tx_seq,
    output reg  [63:0]  rx_last_seq,
    output reg  [3:0]   rx_last_slot,
    output reg          flush,

    input  wire         seq_advance,
    input  wire         pass,
    input  wire [63:0]  pass_seq,
    input  wire [3:0]   pass_slot,
    input  wire         drop,
    input  wire         replay,
    input  wire         stray,

    output reg          load,
    output reg  [3:0]   load_slot,
    output wire [255:0] load_key,
    input  wire         busy,
    input  wire         done,
    input  wire [3:0]   done_slot,

    output reg          irq
);

    localparam [11:0] ADDR_CTRL         = 12'h000;
    localparam [11:0] ADDR_STATUS       = 12'h004;
    localparam [11:0] ADDR_IRQ_STATUS   = 12'h008;
    localparam [11:0] ADDR_IRQ_ENABLE   = 12'h00C;
    localparam [11:0] ADDR_TX_IV        = 12'h010;
    localparam [11:0] ADDR_RX_IV        = 12'h014;
    localparam [11:0] ADDR_TX_KEY_SLOT  = 12'h018;
    localparam [11:0] ADDR_KEY_VALID    = 12'h01C;
    localparam [11:0] ADDR_TX_SEQ_LO    = 12'h020;
    localparam [11:0] ADDR_TX_SEQ_HI    = 12'h024;
    localparam [11:0] ADDR_RX_SEQ_LO    = 12'h028;
    localparam [11:0] ADDR_RX_SEQ_HI    = 12'h02C;
    localparam [11:0] ADDR_RX_SLOT      = 12'h030;
    localparam [11:0] ADDR_DROP_COUNT   = 12'h040;
    localparam [11:0] ADDR_REPLAY_COUNT = 12'h044;
    localparam [11:0] ADDR_STRAY_COUNT  = 12'h048;
    localparam [11:0] ADDR_KEY_CMD      = 12'h0A0;

    reg [4:0]   irq_status;
    reg [4:0]   irq_enable;
    reg [15:0]  drop_count;
    reg [15:0]  replay_count;
    reg [15:0]  stray_count;
    reg [255:0] key_words;
    wire        key_clk;
    wire        key_word_write;
    reg         loading;
    reg         tx_at_end;
    reg         tx_stop_seen;

    wire        access;
    wire        key_word_hit;
    wire        protected_hit;
    wire        listed;
    wire        refused;
    wire        write_ok;
    wire        protected_write;
    wire        key_cmd_write;
    wire        tx_stop_now;
    wire        key_busy;
    wire [15:0] key_clear;
    wire [15:0] key_set;
    wire [4:0]  irq_events;
    wire [4:0]  irq_clear;
    wire [31:0] read_value;

    // Take each request once, acknowledge until it is dropped
    assign access = bus_req & ~bus_ack;

    // Decode
    assign key_word_hit = (bus_addr[11:5] == 7'b0000100) & (bus_addr[1:0] == 2'b00);

    assign protected_hit = (bus_addr == ADDR_TX_IV)
                         | (bus_addr == ADDR_RX_IV)
                         | (bus_addr == ADDR_TX_SEQ_LO)
                         | (bus_addr == ADDR_TX_SEQ_HI)
                         | (bus_addr == ADDR_RX_SEQ_LO)
                         | (bus_addr == ADDR_RX_SEQ_HI)
                         | (bus_addr == ADDR_RX_SLOT);

    assign listed = protected_hit
                  | key_word_hit
                  | (bus_addr == ADDR_CTRL)
                  | (bus_addr == ADDR_STATUS)
                  | (bus_addr == ADDR_IRQ_STATUS)
                  | (bus_addr == ADDR_IRQ_ENABLE)
                  | (bus_addr == ADDR_TX_KEY_SLOT)
                  | (bus_addr == ADDR_KEY_VALID)
                  | (bus_addr == ADDR_DROP_COUNT)
                  | (bus_addr == ADDR_REPLAY_COUNT)
                  | (bus_addr == ADDR_STRAY_COUNT)
                  | (bus_addr == ADDR_KEY_CMD);

    // Refuse unlisted addresses, partial writes, protected writes while
    // enabled and a key command during a load
    assign refused = ~listed
                   | (bus_write & (bus_wstrb != 4'hf))
                   | (bus_write & protected_hit & enable)
                   | (bus_write & (bus_addr == ADDR_KEY_CMD) & key_busy);

    assign write_ok = access & bus_write & ~refused;
    assign protected_write = write_ok & protected_hit;
    assign key_cmd_write = write_ok & (bus_addr == ADDR_KEY_CMD);

    // Bus handshake
    always @(posedge clk) begin
        if (!rst_n) begin
            bus_ack <= 1'b0;
            bus_error <= 1'b0;
            bus_rdata <= 32'd0;
        end else if (access) begin
            bus_ack <= 1'b1;
            bus_error <= refused;
            bus_rdata <= (bus_write || refused) ? 32'd0 : read_value;
        end else if (!bus_req) begin
            bus_ack <= 1'b0;
        end
    end

    // Read multiplexer
    assign read_value = (bus_addr == ADDR_CTRL)         ? {31'd0, enable}
                      : (bus_addr == ADDR_STATUS)       ? {30'd0, key_busy, tx_at_end}
                      : (bus_addr == ADDR_IRQ_STATUS)   ? {27'd0, irq_status}
                      : (bus_addr == ADDR_IRQ_ENABLE)   ? {27'd0, irq_enable}
                      : (bus_addr == ADDR_TX_IV)        ? tx_iv
                      : (bus_addr == ADDR_RX_IV)        ? rx_iv
                      : (bus_addr == ADDR_TX_KEY_SLOT)  ? {28'd0, tx_slot}
                      : (bus_addr == ADDR_KEY_VALID)    ? {16'd0, key_valid}
                      : (bus_addr == ADDR_TX_SEQ_LO)    ? tx_seq[31:0]
                      : (bus_addr == ADDR_TX_SEQ_HI)    ? tx_seq[63:32]
                      : (bus_addr == ADDR_RX_SEQ_LO)    ? rx_last_seq[31:0]
                      : (bus_addr == ADDR_RX_SEQ_HI)    ? rx_last_seq[63:32]
                      : (bus_addr == ADDR_RX_SLOT)      ? {28'd0, rx_last_slot}
                      : (bus_addr == ADDR_DROP_COUNT)   ? {16'd0, drop_count}
                      : (bus_addr == ADDR_REPLAY_COUNT) ? {16'd0, replay_count}
                      : (bus_addr == ADDR_STRAY_COUNT)  ? {16'd0, stray_count}
                      : 32'd0;

    // Control and interrupt enable
    always @(posedge clk) begin
        if (!rst_n) begin
            enable <= 1'b0;
            irq_enable <= 5'd0;
            tx_slot <= 4'd0;
        end else if (write_ok) begin
            if (bus_addr == ADDR_CTRL) begin
                enable <= bus_wdata[0];
            end
            if (bus_addr == ADDR_IRQ_ENABLE) begin
                irq_enable <= bus_wdata[4:0];
            end
            if (bus_addr == ADDR_TX_KEY_SLOT) begin
                tx_slot <= bus_wdata[3:0];
            end
        end
    end

    // Fixed IV fields
    always @(posedge clk) begin
        if (!rst_n) begin
            tx_iv <= 32'd0;
            rx_iv <= 32'd0;
        end else if (protected_write) begin
            if (bus_addr == ADDR_TX_IV) begin
                tx_iv <= bus_wdata;
            end
            if (bus_addr == ADDR_RX_IV) begin
                rx_iv <= bus_wdata;
            end
        end
    end

    // Transmit sequence number, advanced after each packet
    always @(posedge clk) begin
        if (!rst_n) begin
            tx_seq <= 64'd1;
        end else if (protected_write && bus_addr == ADDR_TX_SEQ_LO) begin
            tx_seq[31:0] <= bus_wdata;
        end else if (protected_write && bus_addr == ADDR_TX_SEQ_HI) begin
            tx_seq[63:32] <= bus_wdata;
        end else if (seq_advance) begin
            tx_seq <= tx_seq + 64'd1;
        end
    end

    // Last accepted receive number and slot, moved by each pass
    always @(posedge clk) begin
        if (!rst_n) begin
            rx_last_seq <= 64'd0;
            rx_last_slot <= 4'd0;
        end else if (protected_write && bus_addr == ADDR_RX_SEQ_LO) begin
            rx_last_seq[31:0] <= bus_wdata;
        end else if (protected_write && bus_addr == ADDR_RX_SEQ_HI) begin
            rx_last_seq[63:32] <= bus_wdata;
        end else if (protected_write && bus_addr == ADDR_RX_SLOT) begin
            rx_last_slot <= bus_wdata[3:0];
        end else if (pass) begin
            rx_last_seq <= pass_seq;
            rx_last_slot <= pass_slot;
        end
    end

    // Discard precomputed keystream after a target or key change
    always @(posedge clk) begin
        if (!rst_n) begin
            flush <= 1'b0;
        end else begin
            flush <= protected_write | key_cmd_write | (write_ok & (bus_addr == ADDR_TX_KEY_SLOT));
        end
    end

    // Gate the key words, which change only on their own writes. The gate
    // stays open in reset so that the words clear on the test-mode edge.
    assign key_word_write = write_ok & key_word_hit;

    oce_clock_gate u_key_gate (
        .CLK  (clk),
        .EN   (key_word_write | ~rst_n),
        .TE   (scan_en),
        .GCLK (key_clk)
    );

    // Key words
    always @(posedge key_clk) begin
        if (!rst_n) begin
            key_words <= 256'd0;
        end else if (key_word_write) begin
            case (bus_addr[4:2])
                3'd0: key_words[255:224] <= bus_wdata;
                3'd1: key_words[223:192] <= bus_wdata;
                3'd2: key_words[191:160] <= bus_wdata;
                3'd3: key_words[159:128] <= bus_wdata;
                3'd4: key_words[127:96] <= bus_wdata;
                3'd5: key_words[95:64] <= bus_wdata;
                3'd6: key_words[63:32] <= bus_wdata;
                default: key_words[31:0] <= bus_wdata;
            endcase
        end
    end

    assign load_key = key_words;

    // Start a key load
    always @(posedge clk) begin
        if (!rst_n) begin
            load <= 1'b0;
            load_slot <= 4'd0;
        end else begin
            load <= key_cmd_write;
            if (key_cmd_write) begin
                load_slot <= bus_wdata[3:0];
            end
        end
    end

    // Keep the load busy from the command until the schedule is done
    always @(posedge clk) begin
        if (!rst_n) begin
            loading <= 1'b0;
        end else if (key_cmd_write) begin
            loading <= 1'b1;
        end else if (done) begin
            loading <= 1'b0;
        end
    end

    assign key_busy = loading | busy;

    // Key slot valid bits. A protected write clears them all, and wins
    // over a load that finishes in the same cycle.
    assign key_clear = key_cmd_write ? (16'd1 << bus_wdata[3:0]) : 16'd0;
    assign key_set = done ? (16'd1 << done_slot) : 16'd0;

    always @(posedge clk) begin
        if (!rst_n) begin
            key_valid <= 16'd0;
        end else if (protected_write) begin
            key_valid <= 16'd0;
        end else begin
            key_valid <= (key_valid & ~key_clear) | key_set;
        end
    end

    // Event counters, wrapping
    always @(posedge clk) begin
        if (!rst_n) begin
            drop_count <= 16'd0;
            replay_count <= 16'd0;
            stray_count <= 16'd0;
        end else begin
            if (drop) begin
                drop_count <= drop_count + 16'd1;
            end
            if (replay) begin
                replay_count <= replay_count + 16'd1;
            end
            if (stray) begin
                stray_count <= stray_count + 16'd1;
            end
        end
    end

    // Flag the last transmit number, then raise TX_STOP once
    always @(posedge clk) begin
        if (!rst_n) begin
            tx_at_end <= 1'b0;
            tx_stop_seen <= 1'b0;
        end else begin
            tx_at_end <= &tx_seq;
            tx_stop_seen <= enable & tx_at_end;
        end
    end

    assign tx_stop_now = enable & tx_at_end & ~tx_stop_seen;

    // Interrupt status, write one to clear, events first
    assign irq_events = {done, stray, tx_stop_now, replay, drop};
    assign irq_clear = (write_ok && bus_addr == ADDR_IRQ_STATUS) ? bus_wdata[4:0] : 5'd0;

    always @(posedge clk) begin
        if (!rst_n) begin
            irq_status <= 5'd0;
            irq <= 1'b0;
        end else begin
            irq_status <= (irq_status & ~irq_clear) | irq_events;
            irq <= |(irq_status & irq_enable);
        end
    end

endmodule
