// GHASH with a 32-bit digit
module oce_ghash (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         tx_in_valid,
    output reg          tx_in_ready,
    input  wire         tx_in_first,
    input  wire         tx_in_last,
    input  wire [127:0] tx_in_data,
    input  wire [127:0] tx_h,
    output reg          tx_out_valid,
    output wire [127:0] tx_out_data,

    input  wire         rx_in_valid,
    output reg          rx_in_ready,
    input  wire         rx_in_first,
    input  wire         rx_in_last,
    input  wire [127:0] rx_in_data,
    input  wire [127:0] rx_h,
    output reg          rx_out_valid,
    output wire [127:0] rx_out_data
);

    genvar  m;
    integer j;

    // Multiply by x^n in GCM bit order, n up to 32
    function [127:0] times_x_power;
        input [127:0] value;
        input [31:0]  n;
        integer       degree;
        integer       folded;
        begin
            times_x_power = value >> n;
            for (degree = 0; degree < 128; degree = degree + 1) begin
                if (degree + n >= 128) begin
                    folded = degree + n - 128;
                    times_x_power[127-folded] = times_x_power[127-folded] ^ value[127-degree];
                    times_x_power[126-folded] = times_x_power[126-folded] ^ value[127-degree];
                    times_x_power[125-folded] = times_x_power[125-folded] ^ value[127-degree];
                    times_x_power[120-folded] = times_x_power[120-folded] ^ value[127-degree];
                end
            end
        end
    endfunction

    // Block in progress
    reg          busy;
    reg  [1:0]   step;
    reg          block_rx;
    reg          block_first;
    reg          block_last;
    reg  [127:0] digits;

    // Per-direction H and accumulator
    reg  [127:0] h_tx;
    reg  [127:0] h_rx;
    reg  [127:0] acc_tx;
    reg  [127:0] acc_rx;

    wire take_tx;
    wire take_rx;

    assign take_tx = tx_in_valid & tx_in_ready;
    assign take_rx = rx_in_valid & rx_in_ready;

    // Select the direction's operands
    wire [127:0] h_active;
    wire [127:0] acc_active;

    assign h_active   = block_rx ? h_rx : h_tx;
    assign acc_active = block_rx ? acc_rx : acc_tx;

    // Add the block to the accumulator in the first step
    wire         step_first;
    wire [127:0] opened;
    wire [31:0]  digit;

    assign step_first = (step == 2'd0);
    assign opened     = digits ^ (block_first ? 128'd0 : acc_active);
    assign digit      = step_first ? opened[31:0] : digits[31:0];

    // Multiply the accumulator by x^32 and add the digit times H.
    // Digits are taken from bit 0 upwards because the low bits hold the
    // highest powers of x in the GCM bit order.
    wire [4095:0] h_powers;
    reg  [127:0]  acc_next;

    generate
        for (m = 0; m < 32; m = m + 1) begin : g_power
            assign h_powers[128*m +: 128] = times_x_power(h_active, m);
        end
    endgenerate

    always @(*) begin
        acc_next = step_first ? 128'd0 : times_x_power(acc_active, 32);
        for (j = 0; j < 32; j = j + 1) begin
            acc_next = acc_next ^ ({128{digit[31-j]}} & h_powers[128*j +: 128]);
        end
    end

    // Step through the block
    wire step_done;

    assign step_done = busy & (step == 2'd3);

    always @(posedge clk) begin
        if (!rst_n) begin
            busy        <= 1'b0;
            step        <= 2'd0;
            block_rx    <= 1'b0;
            block_first <= 1'b0;
            block_last  <= 1'b0;
            digits      <= 128'd0;
        end else if (take_tx | take_rx) begin
            busy        <= 1'b1;
            step        <= 2'd0;
            block_rx    <= take_rx;
            block_first <= take_rx ? rx_in_first : tx_in_first;
            block_last  <= take_rx ? rx_in_last : tx_in_last;
            digits      <= take_rx ? rx_in_data : tx_in_data;
        end else if (busy) begin
            busy        <= ~step_done;
            step        <= step + 2'd1;
            digits      <= (step_first ? opened : digits) >> 32;
        end
    end

    // Accumulate
    always @(posedge clk) begin
        if (!rst_n) begin
            acc_tx <= 128'd0;
            acc_rx <= 128'd0;
        end else if (busy) begin
            if (block_rx) begin
                acc_rx <= acc_next;
            end else begin
                acc_tx <= acc_next;
            end
        end
    end

    // Take H with the first block
    always @(posedge clk) begin
        if (!rst_n) begin
            h_tx <= 128'd0;
            h_rx <= 128'd0;
        end else begin
            if (take_tx & tx_in_first) begin
                h_tx <= tx_h;
            end
            if (take_rx & rx_in_first) begin
                h_rx <= rx_h;
            end
        end
    end

    // Grant the next free step, transmit first
    wire busy_next;
    wire free_next;
    wire tx_waiting;
    wire rx_waiting;

    assign busy_next  = (take_tx | take_rx) | (busy & ~step_done);
    assign free_next  = ~busy_next | (busy & (step == 2'd2) & ~(take_tx | take_rx));
    assign tx_waiting = tx_in_valid & ~take_tx;
    assign rx_waiting = rx_in_valid & ~take_rx;

    always @(posedge clk) begin
        if (!rst_n) begin
            tx_in_ready <= 1'b0;
            rx_in_ready <= 1'b0;
        end else begin
            tx_in_ready <= free_next & (tx_waiting | ~rx_waiting);
            rx_in_ready <= free_next & rx_waiting & ~tx_waiting;
        end
    end

    // Report the result after the last block
    always @(posedge clk) begin
        if (!rst_n) begin
            tx_out_valid <= 1'b0;
            rx_out_valid <= 1'b0;
        end else begin
            tx_out_valid <= step_done & block_last & ~block_rx;
            rx_out_valid <= step_done & block_last & block_rx;
        end
    end

    assign tx_out_data = acc_tx;
    assign rx_out_data = acc_rx;

endmodule
