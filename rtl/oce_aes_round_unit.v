// AES-256 round unit
module oce_aes_round_unit (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         start,
    input  wire [127:0] block_in,

    input  wire         load_a,
    input  wire         load_b,
    input  wire [255:0] keys0_rdata,
    input  wire [255:0] keys1_rdata,

    output wire [127:0] result
);

    genvar b;
    genvar c;

    // Double a byte in GF(2^8)
    function [7:0] xtime;
        input [7:0] value;
        begin
            xtime = {value[6:0], 1'b0} ^ (value[7] ? 8'h1b : 8'h00);
        end
    endfunction

    // Round sequence, one-hot by round
    reg  [12:0]  round;
    reg          round_first;
    reg          round_last;
    reg          running;
    reg          use_a_high;
    reg          use_a_low;
    reg          use_b_high;
    reg          use_b_low;
    wire [13:0]  round_next;

    assign round_next = {round, start};

    // Register the selects one cycle ahead to keep them off the round path
    always @(posedge clk) begin
        if (!rst_n) begin
            round       <= 13'd0;
            round_first <= 1'b0;
            round_last  <= 1'b0;
            running     <= 1'b0;
            use_a_high  <= 1'b0;
            use_a_low   <= 1'b0;
            use_b_high  <= 1'b0;
            use_b_low   <= 1'b0;
        end else begin
            round       <= round_next[12:0];
            round_first <= round_next[0];
            round_last  <= round_next[13];
            running     <= |round_next;
            use_a_high  <= round_next[3] | round_next[7] | round_next[11];
            use_a_low   <= round_next[0] | round_next[4] | round_next[8] | round_next[12];
            use_b_high  <= round_next[1] | round_next[5] | round_next[9] | round_next[13];
            use_b_low   <= round_next[2] | round_next[6] | round_next[10];
        end
    end

    // Key registers
    reg  [255:0] key_a;
    reg  [255:0] key_b;

    always @(posedge clk) begin
        if (!rst_n) begin
            key_a <= 256'd0;
            key_b <= 256'd0;
        end else begin
            if (load_a) begin
                key_a <= keys0_rdata;
            end
            if (load_b) begin
                key_b <= keys1_rdata;
            end
        end
    end

    // Select the round key
    wire [127:0] round_key;

    assign round_key = ({128{use_a_high}} & key_a[255:128])
                     | ({128{use_a_low}}  & key_a[127:0])
                     | ({128{use_b_high}} & key_b[255:128])
                     | ({128{use_b_low}}  & key_b[127:0]);

    // Add round key 0 to a new block
    reg  [127:0] state;
    wire [127:0] round_in;

    assign round_in = round_first ? (block_in ^ key_a[255:128]) : state;

    // SubBytes
    wire [127:0] substituted;

    generate
        for (b = 0; b < 16; b = b + 1) begin : g_sbox
            oce_aes_sbox u_sbox (
                .data_in  (round_in[127-8*b -: 8]),
                .data_out (substituted[127-8*b -: 8])
            );
        end
    endgenerate

    // ShiftRows and MixColumns
    wire [127:0] shifted;
    wire [127:0] mixed;

    generate
        for (b = 0; b < 16; b = b + 1) begin : g_shift
            assign shifted[127-8*b -: 8] = substituted[127-8*((b + 4*(b%4)) % 16) -: 8];
        end

        for (c = 0; c < 4; c = c + 1) begin : g_mix
            wire [7:0] a0 = shifted[127-32*c -: 8];
            wire [7:0] a1 = shifted[119-32*c -: 8];
            wire [7:0] a2 = shifted[111-32*c -: 8];
            wire [7:0] a3 = shifted[103-32*c -: 8];

            assign mixed[127-32*c -: 8] = xtime(a0 ^ a1) ^ a1 ^ a2 ^ a3;
            assign mixed[119-32*c -: 8] = xtime(a1 ^ a2) ^ a2 ^ a3 ^ a0;
            assign mixed[111-32*c -: 8] = xtime(a2 ^ a3) ^ a3 ^ a0 ^ a1;
            assign mixed[103-32*c -: 8] = xtime(a3 ^ a0) ^ a0 ^ a1 ^ a2;
        end
    endgenerate

    // AddRoundKey, without MixColumns in round 14
    always @(posedge clk) begin
        if (!rst_n) begin
            state <= 128'd0;
        end else if (running) begin
            state <= (round_last ? shifted : mixed) ^ round_key;
        end
    end

    assign result = state;

endmodule
