#!/usr/bin/env python3
# Reference model tests

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import oce_gcm as gcm

failures = 0


def check(name, seen, expected):
    global failures
    if seen == expected:
        print(f"ok    {name}")
    else:
        failures += 1
        print(f"FAIL  {name}: expected {expected!r}, got {seen!r}")


def unhex(text):
    return bytes.fromhex("".join(text.split()))


# FIPS-197, Appendix C.3, AES-256 (Nk=8, Nr=14)

fips_key = unhex("000102030405060708090a0b0c0d0e0f101112131415161718191a1b1c1d1e1f")
fips_plain = unhex("00112233445566778899aabbccddeeff")
fips_cipher = unhex("8ea2b7ca516745bfeafc49904b496089")
check("FIPS-197 C.3 cipher", gcm.aes256_encrypt(fips_key, fips_plain), fips_cipher)

# FIPS-197, Appendix A.3, last round key of the AES-256 expansion

a3_key = unhex("603deb1015ca71be2b73aef0857d77811f352c073b6108d72d9810a30914dff4")
check("FIPS-197 A.3 round key 14", gcm.aes256_expand(a3_key)[14],
      unhex("fe4890d1e6188d0b046df344706c631e"))

# McGrew and Viega, "The Galois/Counter Mode of Operation (GCM)", Appendix B, test cases 13 to 16

zero_key = bytes(32)
zero_iv = bytes(12)
key_15 = unhex("feffe9928665731c6d6a8f9467308308 feffe9928665731c6d6a8f9467308308")
iv_15 = unhex("cafebabefacedbaddecaf888")
plain_15 = unhex("""
    d9313225f88406e5a55909c5aff5269a 86a7a9531534f7da2e4c303d8a318a72
    1c3c0c95956809532fcf0e2449a6b525 b16aedf5aa0de657ba637b391aafd255""")
cipher_15 = unhex("""
    522dc1f099567d07f47f37a32a84427d 643a8cdcbfe5c0c97598a2bd2555d1aa
    8cb08e48590dbb3da7b08b1056828838 c5f61e6393ba7a0abcc9f662898015ad""")
aad_16 = unhex("feedfacedeadbeeffeedfacedeadbeef abaddad2")

cases = [
    (13, zero_key, zero_iv, b"", b"", b"", unhex("530f8afbc74536b9a963b4f1c4cb738b")),
    (14, zero_key, zero_iv, bytes(16), b"", unhex("cea7403d4d606b6e074ec5d3baf39d18"),
     unhex("d0d1c8a799996bf0265b98b5d48ab919")),
    (15, key_15, iv_15, plain_15, b"", cipher_15, unhex("b094dac5d93471bdec1a502270e3cc6c")),
    (16, key_15, iv_15, plain_15[:60], aad_16, cipher_15[:60], unhex("76fc6ece0f4e1768cddf8853bb2d551b")),
]

check("GCM test case 13 H", gcm.aes256_encrypt(zero_key, bytes(16)),
      unhex("dc95c078a2408989ad48a21492842087"))
check("GCM test case 15 H", gcm.aes256_encrypt(key_15, bytes(16)),
      unhex("acbef20579b4b8ebce889bac8732dad7"))

for number, key, iv, plain, aad, cipher, tag in cases:
    check(f"GCM test case {number} seal", gcm.gcm_encrypt(key, iv, plain, aad), (cipher, tag))
    check(f"GCM test case {number} open", gcm.gcm_decrypt(key, iv, cipher, aad, tag), plain)
    bad_tag = bytes([tag[0] ^ 0x80]) + tag[1:]
    check(f"GCM test case {number} wrong tag", gcm.gcm_decrypt(key, iv, cipher, aad, bad_tag), None)

# Packet layout

command = gcm.make_command(gcm.OP_WRITE, 0x5A, 3, 0x12345678)
check("command bytes", command, unhex("025a0300 12345678 0000000000000000"))
check("command fields", gcm.parse_command(command),
      {"opcode": 2, "id": 0x5A, "bank": 3, "status": 0, "address": 0x12345678})
check("header bytes", gcm.make_header(0x0102030405060708, 9), unhex("0102030405060708 19 00000000000000"))
check("link byte order", gcm.beat_to_int(unhex("01" + "00" * 14 + "ff")), (0xFF << 120) | 1)

# Packet sealing matches plain GCM with the header as AAD

line = bytes(range(64))
packet = gcm.seal_packet(key_15, 0xCAFEBABE, 0x1122334455667788, 5, command, line)
cipher, tag = gcm.gcm_encrypt(key_15, unhex("cafebabe 1122334455667788"), command + line,
                              gcm.make_header(0x1122334455667788, 5))
check("packet length", len(packet), 112)
check("packet body", packet[16:], cipher + tag)
check("packet opens", gcm.open_packet(key_15, 0xCAFEBABE, packet), (command, line))
check("packet under another IV field", gcm.open_packet(key_15, 0xCAFEBABF, packet), None)

# Flip each byte in turn
broken = 0
for index in range(112):
    damaged = bytearray(packet)
    damaged[index] ^= 0x01
    if gcm.open_packet(key_15, 0xCAFEBABE, bytes(damaged)) is None:
        broken += 1
check("every damaged byte fails", broken, 112)

# Receive rules

def sealed(seq, opcode=gcm.OP_READ, slot=2, key=key_15, ident=0):
    return gcm.seal_packet(key, 7, seq, slot, gcm.make_command(opcode, ident, 1, 0x40), bytes(64))


receiver = gcm.Receiver(iv_fixed=7)
receiver.load_key(2, key_15)
check("read passes", receiver.packet(sealed(1)), gcm.PASS)
check("copy is a replay", receiver.packet(sealed(1)), gcm.REPLAY)
check("dummy passes", receiver.packet(sealed(2, gcm.OP_DUMMY)), gcm.PASS)
check("dummy moves RX_SEQ", receiver.rx_seq, 2)
check("gap passes", receiver.packet(sealed(9, gcm.OP_WRITE)), gcm.PASS)
check("older number after a gap", receiver.packet(sealed(5)), gcm.REPLAY)
check("invalid slot drops", receiver.packet(sealed(10, slot=3)), gcm.DROP)

tampered = bytearray(sealed(10))
tampered[40] ^= 0x10
check("damaged line drops", receiver.packet(bytes(tampered)), gcm.DROP)

versioned = bytearray(sealed(10))
versioned[8] = 0x22
check("version 2 drops", receiver.packet(bytes(versioned)), gcm.DROP)

check("reply opcode passes", receiver.packet(sealed(10, gcm.OP_READ_REPLY)), gcm.PASS)
check("committed reads and writes", [entry[0]["opcode"] for entry in receiver.committed], [1, 2])
check("counters", (receiver.drop_count, receiver.replay_count), (3, 2))

# Framing errors
beats = gcm.packet_beats(sealed(11))
check("short packet drops", [receiver.beat(beat, index == 2) for index, beat in enumerate(beats[:3])],
      [None, None, gcm.DROP])
check("seventh beat without last drops", [receiver.beat(beat, False) for beat in beats][-1], gcm.DROP)
check("beats discarded up to last", [receiver.beat(beat, index == 1) for index, beat in enumerate(beats[:2])],
      [None, None])
check("next packet passes", receiver.packet(sealed(11)), gcm.PASS)

receiver.enabled = False
check("disabled ignores", receiver.packet(sealed(12)), gcm.IGNORED)
check("disabled counts nothing", (receiver.drop_count, receiver.replay_count, receiver.rx_seq), (5, 2, 11))

if failures:
    print(f"MODEL FAIL: {failures} checks failed")
    sys.exit(1)
print("MODEL PASS")
