// AES-256 key schedule
module oce_key_schedule (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         load,
    input  wire [3:0]   load_slot,
    input  wire [255:0] load_key,
    output reg          busy,
    output reg          done,
    output wire [3:0]   done_slot,

    output wire         kw_valid,
    output wire [3:0]   kw_slot,
    output wire [2:0]   kw_word,
    output wire [255:0] kw_data,
    input  wire         kw_ack,

    output reg          h_req,
    output wire [3:0]   h_slot,
    input  wire         h_done,
    input  wire [127:0] h_value
);

    localparam [1:0] IDLE   = 2'd0;
    localparam [1:0] WRITE  = 2'd1;
    localparam [1:0] EXPAND = 2'd2;
    localparam [1:0] H_WAIT = 2'd3;

    genvar b;

    reg  [1:0]   state;
    reg  [3:0]   slot;
    reg  [2:0]   word;
    reg  [3:0]   round;
    reg          have_h;
    reg  [255:0] window;

    assign kw_valid  = (state == WRITE);
    assign kw_slot   = slot;
    assign kw_word   = word;
    assign kw_data   = window;
    assign h_slot    = slot;
    assign done_slot = slot;

    // Substitute the last word of the newer round key
    wire [31:0] last_word;
    wire [31:0] substituted;

    assign last_word = window[31:0];

    generate
        for (b = 0; b < 4; b = b + 1) begin : g_sbox
            oce_aes_sbox u_sbox (
                .data_in  (last_word[31-8*b -: 8]),
                .data_out (substituted[31-8*b -: 8])
            );
        end
    endgenerate

    // Round constant for an even round key
    reg [7:0] rcon;

    always @(*) begin
        case (round[3:1])
            3'd1:    rcon = 8'h01;
            3'd2:    rcon = 8'h02;
            3'd3:    rcon = 8'h04;
            3'd4:    rcon = 8'h08;
            3'd5:    rcon = 8'h10;
            3'd6:    rcon = 8'h20;
            3'd7:    rcon = 8'h40;
            default: rcon = 8'h00;
        endcase
    end

    // Next round key, from the two before it
    wire [31:0]  temp;
    wire [31:0]  new_word0;
    wire [31:0]  new_word1;
    wire [31:0]  new_word2;
    wire [31:0]  new_word3;
    wire [127:0] new_key;

    assign temp      = round[0] ? substituted : ({substituted[23:0], substituted[31:24]} ^ {rcon, 24'd0});
    assign new_word0 = window[255:224] ^ temp;
    assign new_word1 = window[223:192] ^ window[255:224] ^ temp;
    assign new_word2 = window[191:160] ^ window[223:192] ^ window[255:224] ^ temp;
    assign new_word3 = window[159:128] ^ window[191:160] ^ window[223:192] ^ window[255:224] ^ temp;
    assign new_key   = {new_word0, new_word1, new_word2, new_word3};

    // Expand one round key a cycle and write each word once it is complete.
    // Word 7 is written twice, first with H zero so that the engine can
    // compute H, and again with H.
    always @(posedge clk) begin
        if (!rst_n) begin
            state  <= IDLE;
            slot   <= 4'd0;
            word   <= 3'd0;
            round  <= 4'd0;
            have_h <= 1'b0;
            window <= 256'd0;
            busy   <= 1'b0;
            done   <= 1'b0;
            h_req  <= 1'b0;
        end else begin
            done  <= 1'b0;
            h_req <= 1'b0;
            case (state)
                IDLE: begin
                    if (load) begin
                        state  <= WRITE;
                        slot   <= load_slot;
                        word   <= 3'd0;
                        round  <= 4'd2;
                        have_h <= 1'b0;
                        window <= load_key;
                        busy   <= 1'b1;
                    end
                end

                WRITE: begin
                    if (kw_ack) begin
                        if (word != 3'd7) begin
                            state <= EXPAND;
                            word  <= word + 3'd1;
                        end else if (!have_h) begin
                            state <= H_WAIT;
                            h_req <= 1'b1;
                        end else begin
                            state <= IDLE;
                            busy  <= 1'b0;
                            done  <= 1'b1;
                        end
                    end
                end

                EXPAND: begin
                    round <= round + 4'd1;
                    if (round == 4'd14) begin
                        state  <= WRITE;
                        window <= {new_key, 128'd0};
                    end else begin
                        window <= {window[127:0], new_key};
                        if (round[0]) begin
                            state <= WRITE;
                        end
                    end
                end

                default: begin
                    if (h_done) begin
                        state         <= WRITE;
                        have_h        <= 1'b1;
                        window[127:0] <= h_value;
                    end
                end
            endcase
        end
    end

endmodule
