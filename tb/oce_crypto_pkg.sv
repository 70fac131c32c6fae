// Crypto functions for the testbench

package oce_crypto_pkg;

  // Round keys 0 to 14, key r in bits 128r+127:128r, and H = E(K, 0)
  typedef struct packed {
    logic [127:0] h;
    logic [1919:0] round_keys;
  } gcm_key_t;

  localparam logic [7:0] SBOX [256] = '{
    8'h63, 8'h7c, 8'h77, 8'h7b, 8'hf2, 8'h6b, 8'h6f, 8'hc5, 8'h30, 8'h01, 8'h67, 8'h2b, 8'hfe, 8'hd7, 8'hab, 8'h76,
    8'hca, 8'h82, 8'hc9, 8'h7d, 8'hfa, 8'h59, 8'h47, 8'hf0, 8'had, 8'hd4, 8'ha2, 8'haf, 8'h9c, 8'ha4, 8'h72, 8'hc0,
    8'hb7, 8'hfd, 8'h93, 8'h26, 8'h36, 8'h3f, 8'hf7, 8'hcc, 8'h34, 8'ha5, 8'he5, 8'hf1, 8'h71, 8'hd8, 8'h31, 8'h15,
    8'h04, 8'hc7, 8'h23, 8'hc3, 8'h18, 8'h96, 8'h05, 8'h9a, 8'h07, 8'h12, 8'h80, 8'he2, 8'heb, 8'h27, 8'hb2, 8'h75,
    8'h09, 8'h83, 8'h2c, 8'h1a, 8'h1b, 8'h6e, 8'h5a, 8'ha0, 8'h52, 8'h3b, 8'hd6, 8'hb3, 8'h29, 8'he3, 8'h2f, 8'h84,
    8'h53, 8'hd1, 8'h00, 8'hed, 8'h20, 8'hfc, 8'hb1, 8'h5b, 8'h6a, 8'hcb, 8'hbe, 8'h39, 8'h4a, 8'h4c, 8'h58, 8'hcf,
    8'hd0, 8'hef, 8'haa, 8'hfb, 8'h43, 8'h4d, 8'h33, 8'h85, 8'h45, 8'hf9, 8'h02, 8'h7f, 8'h50, 8'h3c, 8'h9f, 8'ha8,
    8'h51, 8'ha3, 8'h40, 8'h8f, 8'h92, 8'h9d, 8'h38, 8'hf5, 8'hbc, 8'hb6, 8'hda, 8'h21, 8'h10, 8'hff, 8'hf3, 8'hd2,
    8'hcd, 8'h0c, 8'h13, 8'hec, 8'h5f, 8'h97, 8'h44, 8'h17, 8'hc4, 8'ha7, 8'h7e, 8'h3d, 8'h64, 8'h5d, 8'h19, 8'h73,
    8'h60, 8'h81, 8'h4f, 8'hdc, 8'h22, 8'h2a, 8'h90, 8'h88, 8'h46, 8'hee, 8'hb8, 8'h14, 8'hde, 8'h5e, 8'h0b, 8'hdb,
    8'he0, 8'h32, 8'h3a, 8'h0a, 8'h49, 8'h06, 8'h24, 8'h5c, 8'hc2, 8'hd3, 8'hac, 8'h62, 8'h91, 8'h95, 8'he4, 8'h79,
    8'he7, 8'hc8, 8'h37, 8'h6d, 8'h8d, 8'hd5, 8'h4e, 8'ha9, 8'h6c, 8'h56, 8'hf4, 8'hea, 8'h65, 8'h7a, 8'hae, 8'h08,
    8'hba, 8'h78, 8'h25, 8'h2e, 8'h1c, 8'ha6, 8'hb4, 8'hc6, 8'he8, 8'hdd, 8'h74, 8'h1f, 8'h4b, 8'hbd, 8'h8b, 8'h8a,
    8'h70, 8'h3e, 8'hb5, 8'h66, 8'h48, 8'h03, 8'hf6, 8'h0e, 8'h61, 8'h35, 8'h57, 8'hb9, 8'h86, 8'hc1, 8'h1d, 8'h9e,
    8'he1, 8'hf8, 8'h98, 8'h11, 8'h69, 8'hd9, 8'h8e, 8'h94, 8'h9b, 8'h1e, 8'h87, 8'he9, 8'hce, 8'h55, 8'h28, 8'hdf,
    8'h8c, 8'ha1, 8'h89, 8'h0d, 8'hbf, 8'he6, 8'h42, 8'h68, 8'h41, 8'h99, 8'h2d, 8'h0f, 8'hb0, 8'h54, 8'hbb, 8'h16
  };

  localparam logic [127:0] GCM_LENGTHS = {64'd128, 64'd640};

  // Byte order
  function automatic logic [127:0] byte_swap(input logic [127:0] value);
    return {value[7:0], value[15:8], value[23:16], value[31:24],
            value[39:32], value[47:40], value[55:48], value[63:56],
            value[71:64], value[79:72], value[87:80], value[95:88],
            value[103:96], value[111:104], value[119:112], value[127:120]};
  endfunction

  // AES-256
  function automatic logic [7:0] xtime(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1b : 8'h00);
  endfunction

  function automatic logic [31:0] sub_word(input logic [31:0] word);
    return {SBOX[word[31:24]], SBOX[word[23:16]], SBOX[word[15:8]], SBOX[word[7:0]]};
  endfunction

  function automatic logic [1919:0] aes256_expand(input logic [255:0] key);
    logic [31:0] words [60];
    logic [31:0] temp;
    logic [7:0] rcon;
    logic [1919:0] round_keys;

    for (int i = 0; i < 8; i++) begin
      words[i] = key[255-32*i -: 32];
    end

    rcon = 8'h01;
    for (int i = 8; i < 60; i++) begin
      temp = words[i-1];
      if (i % 8 == 0) begin
        temp = sub_word({temp[23:0], temp[31:24]}) ^ {rcon, 24'h0};
        rcon = xtime(rcon);
      end else if (i % 8 == 4) begin
        temp = sub_word(temp);
      end
      words[i] = words[i-8] ^ temp;
    end

    for (int r = 0; r < 15; r++) begin
      round_keys[128*r +: 128] = {words[4*r], words[4*r+1], words[4*r+2], words[4*r+3]};
    end
    return round_keys;
  endfunction

  // MixColumns on one column, row 0 in the top byte
  function automatic logic [31:0] mix_column(input logic [31:0] column);
    logic [31:0] pairs;
    logic [31:0] doubled;

    pairs = column ^ {column[23:0], column[31:24]};
    doubled = {pairs[30:24], 1'b0, pairs[22:16], 1'b0, pairs[14:8], 1'b0, pairs[6:0], 1'b0}
              ^ ({7'h0, pairs[31], 7'h0, pairs[23], 7'h0, pairs[15], 7'h0, pairs[7]} * 32'h1b);
    return doubled ^ {column[23:0], column[31:24]} ^ {column[15:0], column[31:16]} ^ {column[7:0], column[31:8]};
  endfunction

  // Hold the state as four column words and unroll the rows, because a testbench build without
  // optimization spends most of its time in array and loop helpers otherwise.
  function automatic logic [127:0] aes256_encrypt_expanded(input logic [1919:0] round_keys,
                                                           input logic [127:0] block);
    logic [127:0] round_key;
    logic [31:0] s0, s1, s2, s3;
    logic [31:0] t0, t1, t2, t3;

    round_key = round_keys[127:0];
    s0 = block[127:96] ^ round_key[127:96];
    s1 = block[95:64] ^ round_key[95:64];
    s2 = block[63:32] ^ round_key[63:32];
    s3 = block[31:0] ^ round_key[31:0];

    for (int round = 1; round < 15; round++) begin
      // Substitute bytes and shift rows
      t0 = {SBOX[s0[31:24]], SBOX[s1[23:16]], SBOX[s2[15:8]], SBOX[s3[7:0]]};
      t1 = {SBOX[s1[31:24]], SBOX[s2[23:16]], SBOX[s3[15:8]], SBOX[s0[7:0]]};
      t2 = {SBOX[s2[31:24]], SBOX[s3[23:16]], SBOX[s0[15:8]], SBOX[s1[7:0]]};
      t3 = {SBOX[s3[31:24]], SBOX[s0[23:16]], SBOX[s1[15:8]], SBOX[s2[7:0]]};

      if (round != 14) begin
        t0 = mix_column(t0);
        t1 = mix_column(t1);
        t2 = mix_column(t2);
        t3 = mix_column(t3);
      end

      round_key = round_keys[128*round +: 128];
      s0 = t0 ^ round_key[127:96];
      s1 = t1 ^ round_key[95:64];
      s2 = t2 ^ round_key[63:32];
      s3 = t3 ^ round_key[31:0];
    end
    return {s0, s1, s2, s3};
  endfunction

  function automatic logic [127:0] aes256_encrypt(input logic [255:0] key, input logic [127:0] block);
    return aes256_encrypt_expanded(aes256_expand(key), block);
  endfunction

  // GHASH multiply, bit 0 of the GCM standard in bit 127, worked in 64-bit halves for speed
  function automatic logic [127:0] gf128_mul(input logic [127:0] x, input logic [127:0] y);
    logic [63:0] product_high;
    logic [63:0] product_low;
    logic [63:0] v_high;
    logic [63:0] v_low;
    logic [63:0] bits;
    logic carry;

    product_high = '0;
    product_low = '0;
    v_high = y[127:64];
    v_low = y[63:0];
    bits = x[127:64];
    for (int half = 0; half < 2; half++) begin
      for (int i = 0; i < 64; i++) begin
        if (bits[63]) begin
          product_high = product_high ^ v_high;
          product_low = product_low ^ v_low;
        end
        bits = {bits[62:0], 1'b0};
        carry = v_low[0];
        v_low = {v_high[0], v_low[63:1]};
        v_high = {1'b0, v_high[63:1]} ^ (carry ? 64'he100000000000000 : 64'h0);
      end
      bits = x[63:0];
    end
    return {product_high, product_low};
  endfunction

  // Key preparation
  function automatic gcm_key_t gcm_prepare(input logic [255:0] key);
    gcm_key_t prepared;

    prepared.round_keys = aes256_expand(key);
    prepared.h = aes256_encrypt_expanded(prepared.round_keys, 128'h0);
    return prepared;
  endfunction

  // Register word n of a key, as written to KEY_WORDn
  function automatic logic [31:0] key_word(input logic [255:0] key, input int n);
    return key[255-32*n -: 32];
  endfunction

  // Packet fields, link byte order
  function automatic logic [127:0] make_header(input logic [63:0] seq, input logic [3:0] slot);
    return byte_swap({seq, 4'd1, slot, 56'h0});
  endfunction

  function automatic logic [63:0] header_seq(input logic [127:0] beat);
    logic [127:0] header;

    header = byte_swap(beat);
    return header[127:64];
  endfunction

  function automatic logic [3:0] header_slot(input logic [127:0] beat);
    return beat[67:64];
  endfunction

  function automatic logic [3:0] header_version(input logic [127:0] beat);
    return beat[71:68];
  endfunction

  function automatic logic [127:0] make_cmd(input logic [7:0] opcode, input logic [7:0] id,
                                            input logic [1:0] bank, input logic [7:0] status,
                                            input logic [31:0] addr);
    return byte_swap({opcode, id, 6'h0, bank, status, addr, 64'h0});
  endfunction

  function automatic logic [7:0] cmd_opcode(input logic [127:0] cmd);
    return cmd[7:0];
  endfunction

  function automatic logic [7:0] cmd_id(input logic [127:0] cmd);
    return cmd[15:8];
  endfunction

  function automatic logic [1:0] cmd_bank(input logic [127:0] cmd);
    return cmd[17:16];
  endfunction

  function automatic logic [7:0] cmd_status(input logic [127:0] cmd);
    return cmd[31:24];
  endfunction

  function automatic logic [31:0] cmd_addr(input logic [127:0] cmd);
    return {cmd[39:32], cmd[47:40], cmd[55:48], cmd[63:56]};
  endfunction

  // Sealing with a prepared key
  function automatic logic [895:0] seal_prepared(input gcm_key_t key, input logic [31:0] iv_fixed,
                                                 input logic [63:0] seq, input logic [3:0] slot,
                                                 input logic [127:0] cmd, input logic [511:0] line);
    logic [895:0] packet;
    logic [127:0] header;
    logic [127:0] plain;
    logic [127:0] cipher;
    logic [127:0] hash;

    header = {seq, 4'd1, slot, 56'h0};
    packet[127:0] = byte_swap(header);
    hash = gf128_mul(header, key.h);

    for (int i = 1; i < 6; i++) begin
      plain = (i == 1) ? byte_swap(cmd) : byte_swap(line[128*(i-2) +: 128]);
      cipher = plain ^ aes256_encrypt_expanded(key.round_keys, {iv_fixed, seq, 32'(i + 1)});
      packet[128*i +: 128] = byte_swap(cipher);
      hash = gf128_mul(hash ^ cipher, key.h);
    end

    hash = gf128_mul(hash ^ GCM_LENGTHS, key.h);
    packet[895:768] = byte_swap(hash ^ aes256_encrypt_expanded(key.round_keys, {iv_fixed, seq, 32'd1}));
    return packet;
  endfunction

  // Open with a prepared key. The plaintext is given even when the tag fails.
  function automatic bit open_prepared(input gcm_key_t key, input logic [31:0] iv_fixed,
                                       input logic [895:0] pkt, output logic [127:0] cmd,
                                       output logic [511:0] line);
    logic [127:0] header;
    logic [127:0] cipher;
    logic [127:0] plain;
    logic [127:0] hash;
    logic [127:0] tag;

    header = byte_swap(pkt[127:0]);
    hash = gf128_mul(header, key.h);

    for (int i = 1; i < 6; i++) begin
      cipher = byte_swap(pkt[128*i +: 128]);
      plain = cipher ^ aes256_encrypt_expanded(key.round_keys, {iv_fixed, header[127:64], 32'(i + 1)});
      if (i == 1) begin
        cmd = byte_swap(plain);
      end else begin
        line[128*(i-2) +: 128] = byte_swap(plain);
      end
      hash = gf128_mul(hash ^ cipher, key.h);
    end

    hash = gf128_mul(hash ^ GCM_LENGTHS, key.h);
    tag = hash ^ aes256_encrypt_expanded(key.round_keys, {iv_fixed, header[127:64], 32'd1});
    return byte_swap(tag) === pkt[895:768];
  endfunction

  // Sealing from the plain key
  function automatic logic [895:0] seal_packet(input logic [255:0] key, input logic [31:0] iv_fixed,
                                               input logic [63:0] seq, input logic [3:0] slot,
                                               input logic [127:0] cmd, input logic [511:0] line);
    return seal_prepared(gcm_prepare(key), iv_fixed, seq, slot, cmd, line);
  endfunction

  function automatic bit open_packet(input logic [255:0] key, input logic [31:0] iv_fixed,
                                     input logic [895:0] pkt, output logic [127:0] cmd,
                                     output logic [511:0] line);
    return open_prepared(gcm_prepare(key), iv_fixed, pkt, cmd, line);
  endfunction

endpackage
