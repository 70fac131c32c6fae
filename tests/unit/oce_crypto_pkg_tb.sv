// Crypto package test

module oce_crypto_pkg_tb;
  import oce_crypto_pkg::*;

  `include "oce_crypto_vectors.svh"

  int errors = 0;
  int checks = 0;

  task automatic expect_equal(input string name, input logic [895:0] seen, input logic [895:0] expected);
    checks++;
    if (seen !== expected) begin
      errors++;
      $display("FAIL %s: expected %h, got %h", name, expected, seen);
    end
  endtask

  initial begin
    logic [255:0] key;
    logic [127:0] cmd;
    logic [511:0] line;
    logic [895:0] packet;
    logic [895:0] expected;
    logic [127:0] opened_cmd;
    logic [511:0] opened_line;
    logic [31:0] iv_fixed;
    logic [63:0] seq;
    logic [3:0] slot;
    gcm_key_t prepared;
    int corrupt;
    int repeats;
    int damaged;

    if (!$value$plusargs("corrupt=%d", corrupt)) corrupt = -1;
    if (!$value$plusargs("repeat=%d", repeats)) repeats = 0;

    // FIPS-197, Appendix C.3, AES-256
    expect_equal("FIPS-197 C.3",
                 aes256_encrypt(256'h000102030405060708090a0b0c0d0e0f101112131415161718191a1b1c1d1e1f,
                                128'h00112233445566778899aabbccddeeff),
                 128'h8ea2b7ca516745bfeafc49904b496089);

    // Check AES blocks
    for (int i = 0; i < AES_CASES; i++) begin
      expect_equal($sformatf("aes case %0d", i),
                   aes256_encrypt(AES_VECTORS[i][511:256], AES_VECTORS[i][255:128]),
                   AES_VECTORS[i][127:0]);
    end
    $display("aes: %0d cases", AES_CASES);

    // Check GHASH multiplies
    for (int i = 0; i < GF_CASES; i++) begin
      expect_equal($sformatf("gf128 case %0d", i), gf128_mul(GF_VECTORS[i][383:256], GF_VECTORS[i][255:128]),
                   GF_VECTORS[i][127:0]);
    end
    $display("gf128: %0d cases", GF_CASES);

    // Check command fields
    for (int i = 0; i < COMMAND_CASES; i++) begin
      cmd = COMMAND_VECTORS[i][127:0];
      expect_equal($sformatf("make_cmd case %0d", i),
                   make_cmd(COMMAND_VECTORS[i][185:178], COMMAND_VECTORS[i][177:170], COMMAND_VECTORS[i][169:168],
                            COMMAND_VECTORS[i][167:160], COMMAND_VECTORS[i][159:128]),
                   cmd);
      expect_equal($sformatf("command fields case %0d", i),
                   {cmd_opcode(cmd), cmd_id(cmd), cmd_bank(cmd), cmd_status(cmd), cmd_addr(cmd)},
                   COMMAND_VECTORS[i][185:128]);
    end
    $display("commands: %0d cases", COMMAND_CASES);

    // Seal and open packets
    for (int i = 0; i < PACKET_CASES; i++) begin
      {key, iv_fixed, seq, slot, cmd, line, expected} = PACKET_VECTORS[i];
      if (i == corrupt) expected[8*((5*i) % 112) +: 8] ^= 8'h01;

      packet = seal_packet(key, iv_fixed, seq, slot, cmd, line);
      expect_equal($sformatf("packet case %0d", i), packet, expected);
      expect_equal($sformatf("header case %0d", i),
                   {header_seq(packet[127:0]), header_slot(packet[127:0]), header_version(packet[127:0])},
                   {seq, slot, 4'd1});
      expect_equal($sformatf("header bytes case %0d", i), make_header(seq, slot), packet[127:0]);

      checks++;
      if (!open_packet(key, iv_fixed, expected, opened_cmd, opened_line)) begin
        errors++;
        $display("FAIL open case %0d: tag does not match", i);
      end
      expect_equal($sformatf("opened command case %0d", i), opened_cmd, cmd);
      expect_equal($sformatf("opened line case %0d", i), opened_line, line);

      // Damage one byte and one bit in turn
      damaged = (7 * i) % 112;
      packet = expected;
      packet[8*damaged + i % 8] ^= 1'b1;
      checks++;
      if (open_packet(key, iv_fixed, packet, opened_cmd, opened_line)) begin
        errors++;
        $display("FAIL damage case %0d: byte %0d flipped and the tag still matches", i, damaged);
      end

      // Open under the wrong IV field
      checks++;
      if (open_packet(key, iv_fixed ^ 32'h1, expected, opened_cmd, opened_line)) begin
        errors++;
        $display("FAIL IV case %0d: opened under another IV field", i);
      end
    end
    $display("packets: %0d cases", PACKET_CASES);

    // Time the prepared-key calls
    if (repeats > 0) begin
      {key, iv_fixed, seq, slot, cmd, line, expected} = PACKET_VECTORS[1];
      prepared = gcm_prepare(key);
      for (int i = 0; i < repeats; i++) begin
        packet = seal_prepared(prepared, iv_fixed, seq, slot, cmd, line);
        void'(open_prepared(prepared, iv_fixed, packet, opened_cmd, opened_line));
      end
      expect_equal("repeated seal", packet, expected);
      $display("sealed and opened %0d packets", repeats);
    end

    if (errors != 0) begin
      $error("CRYPTO PKG FAIL: %0d of %0d checks failed", errors, checks);
    end else begin
      $display("CRYPTO PKG PASS: %0d checks", checks);
    end
    $finish;
  end
endmodule
