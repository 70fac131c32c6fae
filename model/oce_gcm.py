# Reference model of packet sealing

import struct

PACKET_BYTES = 112
BEAT_BYTES = 16
VERSION = 1
SEQ_LIMIT = (1 << 64) - 1

OP_DUMMY = 0
OP_READ = 1
OP_WRITE = 2
OP_READ_REPLY = 3
OP_WRITE_ACK = 4


def _xtime(value):
    value <<= 1
    if value & 0x100:
        value ^= 0x11B
    return value


def _multiply(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a = _xtime(a)
        b >>= 1
    return product


def _make_sbox():
    # Find inverses by search, then apply the affine map of FIPS-197 section 5.1.1
    inverse = [0] * 256
    for a in range(1, 256):
        for b in range(1, 256):
            if _multiply(a, b) == 1:
                inverse[a] = b
                break
    table = []
    for a in range(256):
        x = inverse[a]
        y = x
        for shift in range(1, 5):
            y ^= ((x << shift) | (x >> (8 - shift))) & 0xFF
        table.append(y ^ 0x63)
    return table


SBOX = _make_sbox()
MUL2 = [_multiply(a, 2) for a in range(256)]
MUL3 = [_multiply(a, 3) for a in range(256)]


# AES-256

def aes256_expand(key):
    """Return the 15 round keys of a 32-byte key, each as 16 bytes."""
    if len(key) != 32:
        raise ValueError("AES-256 takes a 32-byte key")
    words = [list(key[4 * i:4 * i + 4]) for i in range(8)]
    rcon = 1
    for i in range(8, 60):
        temp = list(words[i - 1])
        if i % 8 == 0:
            temp = temp[1:] + temp[:1]
            temp = [SBOX[b] for b in temp]
            temp[0] ^= rcon
            rcon = _xtime(rcon)
        elif i % 8 == 4:
            temp = [SBOX[b] for b in temp]
        words.append([a ^ b for a, b in zip(words[i - 8], temp)])
    return [bytes(sum(words[4 * r:4 * r + 4], [])) for r in range(15)]


def aes256_encrypt_expanded(round_keys, block):
    state = [a ^ b for a, b in zip(block, round_keys[0])]
    for round_number in range(1, 15):
        state = [SBOX[b] for b in state]

        # Shift rows, with byte 4c + r in row r, column c
        state = [state[4 * ((c + r) % 4) + r] for c in range(4) for r in range(4)]

        if round_number != 14:
            mixed = []
            for c in range(4):
                a0, a1, a2, a3 = state[4 * c:4 * c + 4]
                mixed += [
                    MUL2[a0] ^ MUL3[a1] ^ a2 ^ a3,
                    a0 ^ MUL2[a1] ^ MUL3[a2] ^ a3,
                    a0 ^ a1 ^ MUL2[a2] ^ MUL3[a3],
                    MUL3[a0] ^ a1 ^ a2 ^ MUL2[a3],
                ]
            state = mixed

        state = [a ^ b for a, b in zip(state, round_keys[round_number])]
    return bytes(state)


def aes256_encrypt(key, block):
    return aes256_encrypt_expanded(aes256_expand(key), block)


# GHASH

GCM_R = 0xE1 << 120


def gf128_multiply(x, y):
    """Multiply two blocks given as integers, bit 0 of the GCM standard in bit 127."""
    product = 0
    v = y
    for i in range(127, -1, -1):
        if (x >> i) & 1:
            product ^= v
        if v & 1:
            v = (v >> 1) ^ GCM_R
        else:
            v >>= 1
    return product


def _blocks(data):
    padded = data + bytes(-len(data) % 16)
    return [padded[i:i + 16] for i in range(0, len(padded), 16)]


def ghash(h, aad, ciphertext):
    h_value = int.from_bytes(h, "big")
    lengths = struct.pack(">QQ", 8 * len(aad), 8 * len(ciphertext))
    x = 0
    for block in _blocks(aad) + _blocks(ciphertext) + [lengths]:
        x = gf128_multiply(x ^ int.from_bytes(block, "big"), h_value)
    return x.to_bytes(16, "big")


# GCM with a 96-bit IV

def _counter_block(iv, count):
    return iv + struct.pack(">I", count & 0xFFFFFFFF)


def gcm_encrypt(key, iv, plaintext, aad=b""):
    if len(iv) != 12:
        raise ValueError("only 96-bit IVs are modelled")
    round_keys = aes256_expand(key)
    h = aes256_encrypt_expanded(round_keys, bytes(16))
    ciphertext = bytearray()
    for index, block in enumerate(_blocks(plaintext)):
        stream = aes256_encrypt_expanded(round_keys, _counter_block(iv, 2 + index))
        ciphertext += bytes(a ^ b for a, b in zip(block, stream))
    ciphertext = bytes(ciphertext[:len(plaintext)])
    mask = aes256_encrypt_expanded(round_keys, _counter_block(iv, 1))
    tag = bytes(a ^ b for a, b in zip(ghash(h, aad, ciphertext), mask))
    return ciphertext, tag


def gcm_decrypt(key, iv, ciphertext, aad, tag):
    """Return the plaintext, or None if the tag does not match."""
    if len(iv) != 12:
        raise ValueError("only 96-bit IVs are modelled")
    round_keys = aes256_expand(key)
    h = aes256_encrypt_expanded(round_keys, bytes(16))
    mask = aes256_encrypt_expanded(round_keys, _counter_block(iv, 1))
    expected = bytes(a ^ b for a, b in zip(ghash(h, aad, ciphertext), mask))
    if expected != tag:
        return None
    plaintext = bytearray()
    for index, block in enumerate(_blocks(ciphertext)):
        stream = aes256_encrypt_expanded(round_keys, _counter_block(iv, 2 + index))
        plaintext += bytes(a ^ b for a, b in zip(block, stream))
    return bytes(plaintext[:len(ciphertext)])


# Packet fields

def make_header(seq, slot, version=VERSION):
    return struct.pack(">QB", seq, ((version & 0xF) << 4) | (slot & 0xF)) + bytes(7)


def parse_header(header):
    seq, byte8 = struct.unpack(">QB", header[:9])
    return seq, byte8 & 0xF, byte8 >> 4


def make_command(opcode, ident, bank, address, status=0):
    return struct.pack(">BBBBI", opcode, ident, bank & 3, status, address) + bytes(8)


def parse_command(command):
    opcode, ident, bank, status, address = struct.unpack(">BBBBI", command[:8])
    return {"opcode": opcode, "id": ident, "bank": bank & 3, "status": status, "address": address}


def packet_iv(iv_fixed, seq):
    return struct.pack(">IQ", iv_fixed, seq)


# Sealing

def seal_packet(key, iv_fixed, seq, slot, command, line):
    """Return the 112 bytes of a packet, in link order (beat 0 first)."""
    if len(command) != 16 or len(line) != 64:
        raise ValueError("a packet carries a 16-byte command and a 64-byte line")
    header = make_header(seq, slot)
    ciphertext, tag = gcm_encrypt(key, packet_iv(iv_fixed, seq), command + line, header)
    return header + ciphertext + tag


def open_packet(key, iv_fixed, packet):
    """Return (command, line) if the tag matches, else None."""
    if len(packet) != PACKET_BYTES:
        raise ValueError("a packet is 112 bytes")
    seq, _, _ = parse_header(packet[:16])
    plaintext = gcm_decrypt(key, packet_iv(iv_fixed, seq), packet[16:96], packet[:16], packet[96:])
    if plaintext is None:
        return None
    return plaintext[:16], plaintext[16:]


def packet_beats(packet):
    return [packet[i:i + BEAT_BYTES] for i in range(0, PACKET_BYTES, BEAT_BYTES)]


def beat_to_int(beat):
    """Link byte order: byte n of a beat in bits 8n+7:8n."""
    return int.from_bytes(beat, "little")


# Receive check

PASS = "pass"
DROP = "drop"
REPLAY = "replay"
IGNORED = "ignored"


class Receiver:
    """The receive check, RX_SEQ and the drop and replay counters."""

    def __init__(self, iv_fixed=0, rx_seq=0, rx_slot=0):
        self.enabled = True
        self.iv_fixed = iv_fixed
        self.keys = {}
        self.rx_seq = rx_seq
        self.rx_slot = rx_slot
        self.drop_count = 0
        self.replay_count = 0
        self.irq_drop = False
        self.irq_replay = False
        self.committed = []
        self._beats = []
        self._discarding = False

    def load_key(self, slot, key):
        self.keys[slot] = key

    def invalidate_keys(self):
        self.keys = {}

    def beat(self, data, last):
        """Take one link beat. Return the verdict when a packet ends, else None."""
        if self._discarding:
            if last:
                self._discarding = False
            return None
        self._beats.append(data)
        if len(self._beats) < 7 and not last:
            return None
        beats = self._beats
        self._beats = []
        if len(beats) == 7 and not last:
            self._discarding = True
        framed = len(beats) == 7 and last
        return self._check(beats, framed)

    def packet(self, packet):
        verdict = None
        for index, data in enumerate(packet_beats(packet)):
            verdict = self.beat(data, index == 6)
        return verdict

    def _check(self, beats, framed):
        if not self.enabled:
            return IGNORED
        seq, slot, version = parse_header(beats[0])
        opened = None
        if framed and version == VERSION and slot in self.keys and seq > self.rx_seq:
            opened = open_packet(self.keys[slot], self.iv_fixed, b"".join(beats))

        # Count an old number as a replay whatever else is wrong with the packet
        if seq <= self.rx_seq:
            self.replay_count = (self.replay_count + 1) & 0xFFFF
            self.irq_replay = True
            return REPLAY
        if opened is None:
            self.drop_count = (self.drop_count + 1) & 0xFFFF
            self.irq_drop = True
            return DROP

        self.rx_seq = seq
        self.rx_slot = slot
        command, line = opened
        fields = parse_command(command)
        if fields["opcode"] in (OP_READ, OP_WRITE):
            self.committed.append((fields, line))
        return PASS
