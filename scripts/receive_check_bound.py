#!/usr/bin/env python3
"""Bound on the time from a received packet's last beat to the end of its check, derived from the source

The bound is built from the receive path, the keystream engine, GHASH and the transmit path of the source copy
given with --tree. The script first checks that every source line that the model below rests on is still there,
word for word, and stops with FAIL if one is not, because the model would then describe another design. It then
counts the keystream engine's choices exhaustively over every frame phase and every timing of the transmit targets
that the transmit path allows, and writes the record given with --record.
"""

import argparse
import concurrent.futures
import os
import sys

# Source lines the model rests on: module file, exact text, and what the model takes from it
SOURCE_LINES = [
    ("oce_keystream_engine.v", "phase_of = (unit + cycle + 27) % 14;",
     "each unit has a 14-cycle frame, and unit u chooses at phase u + 8, so the units choose on consecutive cycles"),
    ("oce_keystream_engine.v", "choose_now[u] = phase[phase_of(u, -5)];", "a unit chooses five cycles before it starts"),
    ("oce_keystream_engine.v", "start_now[u] = phase[phase_of(u, 0)];", "a block runs from one start to the next"),
    ("oce_keystream_engine.v",
     "localparam [7:0]   TX_URGENT      = SLOT_CYCLES - 14 - 1 - 20 - 13 - 14 * (TX_FRAMES - 1);",
     "transmit age at which more than UNITS open transmit blocks go first"),
    ("oce_keystream_engine.v", "localparam [7:0]   TX_URGENT_LAST = SLOT_CYCLES - 14 - 1 - 20 - 13;",
     "transmit age at which UNITS or fewer open transmit blocks go first"),
    ("oce_keystream_engine.v", "assign tx_limit = (tx_to_choose <= UNITS) ? TX_URGENT_LAST : TX_URGENT;",
     "the limit depends on the open transmit blocks"),
    ("oce_keystream_engine.v", "assign rx_first = (rx_age > tx_age) & (tx_age < tx_limit);",
     "receive goes first only when its target is older and transmit is not urgent"),
    ("oce_keystream_engine.v", "pick_tx    = (|choose_now) & ~h_pending & tx_can & ~(rx_can & rx_first);",
     "transmit takes a choice otherwise"),
    ("oce_keystream_engine.v", "pick_rx    = (|choose_now) & ~h_pending & rx_can & (~tx_can | rx_first);",
     "receive takes the rest, after a pending H"),
    ("oce_keystream_engine.v", "pick_ahead = (|choose_now) & ~h_pending & ahead_can & ~tx_can & ~rx_can;",
     "blocks of the next transmit number never take a choice from an open receive block"),
    ("oce_keystream_engine.v", "tx_age <= tx_discard ? 8'd0 : tx_age + {7'd0, ~&tx_age};",
     "a target's age counts from its discard and saturates at 255"),
    ("oce_keystream_engine.v", "rx_age <= rx_discard ? 8'd0 : rx_age + {7'd0, ~&rx_age};", "the same for receive"),
    ("oce_keystream_engine.v", "assign rx_discard = rx_moved | flush;", "a receive target move is taken a cycle late"),
    ("oce_keystream_engine.v", "assign tx_discard = ~tx_hold & (tx_moved | tx_flush_pending | flush);",
     "a transmit target move waits for the hold"),
    ("oce_keystream_engine.v",
     "assign rx_h_read_ahead = free1_ahead & ~write1_ahead & ~tx_h_wanted & rx_h_wanted;",
     "receive H is read from the key store in a free cycle, after transmit H"),
    ("oce_rx_path.v", "localparam [2:0] TARGET_SETTLE = 3'd4;", "keystream is not used for four cycles after a move"),
    ("oce_rx_path.v", "assign set_target_header = (state == DECIDE) & ~target_match",
     "a header that was not predicted moves the target two cycles after it is taken"),
    ("oce_rx_path.v", "if (state == IDLE && staged != 4'd8) begin",
     "a header is taken only between checks, and only while fewer than eight checked packets wait"),
    ("oce_rx_path.v", "settle_count <= 2'd3;", "three settle cycles follow the result"),
    ("oce_rx_path.v", "link_rx_ready <= (skid_count_next != 2'd2) & (staged_next != 4'd8);",
     "the skid buffer takes a beat while it has a free place"),
    ("oce_rx_path.v", "early_end = head_last;", "a header with last set ends its packet"),
    ("oce_rx_path.v", "failing <= frame_bad | ~enable | ~version_ok | ~slot_ok | ~seq_newer;",
     "a packet that has ended before its seventh beat fails in the decide state"),
    ("oce_rx_path.v", "(failing ? (hash_phase == HASH_HEADER || hash_phase == HASH_DONE)",
     "a failing packet whose GHASH stream has not started ends its body at once"),
    ("oce_rx_path.v", "state <= failing ? RESULT : CHECK;", "a failing packet goes to the result state directly"),
    ("oce_rx_path.v", "assign cipher_space = failing | ((write_count - decrypt_count) != 3'd4);",
     "the fifth ciphertext beat waits for the first decryption"),
    ("oce_ghash.v", "assign rx_goes = rx_waiting & (~tx_waiting | ~last_rx);",
     "GHASH alternates block by block while both directions wait"),
    ("oce_endpoint.v", ".DIGIT_WIDTH (64)", "a GHASH block takes two cycles"),
    ("oce_tx_path.v", "assign send      = slot_start && enable && key_ok && !seq_last && ks_ready && !busy;",
     "at most one packet is sent at each slot boundary"),
    ("oce_tx_path.v", "assign ks_hold   = slot_start || sealing;", "the transmit target moves when sealing ends"),
    ("oce_tx_path.v", "seq_advance <= sealing && line_done && hash_started;",
     "TX_SEQ advances when the line is in and the hash has started"),
    ("oce_reorder.v", "read_pending <= rob_rd;", "reply line data arrives a fixed two cycles after each read"),
    ("oce_reorder.v", "rob_rd_valid <= read_pending;", "the same"),
]

# Key-store words read in each block cycle, as the engine's read_cycle function gives them
def read_cycle(units, unit, word):
    if word == 0:
        return -1 if (units == 3 and unit == 2) else -2
    if word == 1:
        return -1
    if word == 2:
        return 1 if (units == 3 and unit >= 1) else 0
    return 2 * word - 4


READ_CYCLE_LINES = [
    "0:       read_cycle = (units == 3 && unit == 2) ? -1 : -2;",
    "1:       read_cycle = -1;",
    "2:       read_cycle = (units == 3 && unit >= 1) ? 1 : 0;",
    "default: read_cycle = 2 * word - 4;",
]

# Cycle counts read from the source (see the record for each)
CHOOSE_TO_VALID = 21    # a block chosen in cycle c is in rx_valid from the edge c + 21
MOVE_TO_CHOICE = 2      # after ks_seq moves at edge S, the first choice for the new target is in cycle S + 2
TARGET_TO_LAST = 3      # a header that moves the target at edge S has its last beat at edge S + 3 or later
VALID_TO_END = 5        # the check ends five edges after the last keystream block is in rx_valid
SEALING_SPREAD = 5      # sealing ends between 2 and 7 cycles after the send, so transmit moves spread by 5
H_LOAD_GUARD = 27       # an H job chosen more than 27 cycles before the first receive choice ends its load in time
GHASH_AFTER_H = 36      # from h_taken to the end of the check when every GHASH block waits for a transmit block
GHASH_AFTER_LAST = 35   # from the last beat to the end of the check when ciphertext beats come late
GHASH_AFTER_BLOCK1 = 18  # from block 1 in rx_valid to the end of the check through the fifth ciphertext beat
SHORT_SECOND = 16       # the second header waiting in the skid buffer at the end of a check takes its result 16 edges later
SECOND_AFTER_LAST = 2   # it is transferred at least two edges after the last beat of that check's packet
SECOND_AFTER_BLOCK1 = 4  # and at least four edges after block 1 is in rx_valid, when that packet has not failed
SHORT_LATER = 20        # a short packet transferred after a short packet's header is taken ends within 20 edges


def fail(message):
    print(f"receive-check-bound: FAIL {message}")
    sys.exit(1)


def note(message):
    print(f"receive-check-bound: {message}", flush=True)


def check_source(tree):
    rtl = os.path.join(tree, "rtl")
    texts = {}
    for name, line, _ in SOURCE_LINES:
        if name not in texts:
            try:
                texts[name] = open(os.path.join(rtl, name)).read()
            except OSError as error:
                fail(f"cannot read {name}: {error}")
        if line not in texts[name]:
            fail(f"{name} no longer holds the line the model rests on: {line}")
    for line in READ_CYCLE_LINES:
        if line not in texts["oce_keystream_engine.v"]:
            fail(f"oce_keystream_engine.v no longer holds the key-store read line: {line}")
    note(f"the {len(SOURCE_LINES) + len(READ_CYCLE_LINES)} source lines of the model are in {rtl}")


def limits(units):
    slot = 192 // units
    frames = (6 + units - 1) // units
    return slot - 14 - 1 - 20 - 13 - 14 * (frames - 1), slot - 14 - 1 - 20 - 13


def is_choice(cycle, phi, units):
    return ((cycle + phi) % 14) < units


def k_open(units, phi, age0):
    """Open blocks that a transmit target live since cycle -age0 can still have at cycle 0

    The target starts with six open blocks. It surely takes every choice at which it is urgent, except one that a
    key load's H job may take, and only an H job chosen by cycle -H_LOAD_GUARD belongs to a load that ended before
    the packet's first beat. Every other choice is counted as lost.
    """
    urgent, last = limits(units)
    open_tx = 6
    spare = 1
    for cycle in range(-age0, 0):
        if not is_choice(cycle, phi, units) or open_tx == 0:
            continue
        if min(cycle + age0, 255) >= (last if open_tx <= units else urgent):
            if spare and cycle <= -H_LOAD_GUARD:
                spare -= 1
            else:
                open_tx -= 1
    return open_tx


def sixth_choice(units, phi, age0, open0, moves):
    """Cycle, counted from the first receive choice, of the receive target's sixth block

    The transmit target live at cycle 0 has age age0 and open0 open blocks. Each later transmit target goes live at
    a cycle in moves with six open blocks, the worst case, since blocks computed ahead only lower the count.
    """
    urgent, last = limits(units)
    rx_open = 6
    tx_open = open0
    tx_live = -age0
    index = 0
    for cycle in range(0, 4000):
        while index < len(moves) and moves[index] <= cycle:
            tx_open = 6
            tx_live = moves[index]
            index += 1
        if not is_choice(cycle, phi, units):
            continue
        tx_age = min(cycle - tx_live, 255)
        rx_age = min(cycle, 255)
        rx_first = rx_age > tx_age and tx_age < (last if tx_open <= units else urgent)
        if tx_open > 0 and not rx_first:
            tx_open -= 1
        else:
            rx_open -= 1
            if rx_open == 0:
                return cycle
    fail("a receive target was not served within 4000 cycles")


def keystream_term(units, free_first=False):
    """Longest cycle of the sixth receive choice, and the case that gives it

    With free_first, the first later transmit move may come at any time, as after a discarding write.
    """
    slot = 192 // units
    spacing = slot - SEALING_SPREAD
    worst = (-1, None)
    for phi in range(14):
        for age0 in range(0, 400):
            open0 = k_open(units, phi, age0)
            base = sixth_choice(units, phi, age0, open0, [])
            if base > worst[0]:
                worst = (base, (phi, age0, open0, ()))
            # A target made by a discarding write a slot or more before the first beat may be followed by a
            # transmit move at any time. Otherwise the next move comes a spacing after this one.
            first = 1 if (free_first or age0 >= slot) else max(1, spacing - age0)
            for move1 in range(first, base + 61):
                end1 = sixth_choice(units, phi, age0, open0, [move1])
                if end1 > worst[0]:
                    worst = (end1, (phi, age0, open0, (move1,)))
                for move2 in range(move1 + spacing, end1 + 1):
                    end2 = sixth_choice(units, phi, age0, open0, [move1, move2])
                    if end2 > worst[0]:
                        worst = (end2, (phi, age0, open0, (move1, move2)))
    return worst


def h_term(units):
    """Latest h_taken after the move, counted from edge S: the fourth free key-store cycle after the first choice"""
    free1 = set(range(14))
    for unit in range(units):
        for word in range(1, 8, 2):
            free1.discard((unit + read_cycle(units, unit, word) + 27) % 14)
    if not free1:
        fail(f"{units} units: no free key-store cycle for H")
    worst = 0
    for start in range(14):
        found = [cycle for cycle in range(0, 200) if (start + cycle + 1) % 14 in free1]
        # transmit H of up to three transmit targets may take the earlier free cycles
        worst = max(worst, found[3])
    return MOVE_TO_CHOICE + worst + 4


def first_to_sixth(units):
    """Fewest cycles from the first to the sixth of six choices"""
    return min(
        [c for c in range(0, 200) if is_choice(c, phi, units)][5] - [c for c in range(0, 200) if is_choice(c, phi, units)][0]
        for phi in range(14))


def bound(units):
    sixth, case = keystream_term(units)
    keystream = MOVE_TO_CHOICE + sixth + CHOOSE_TO_VALID + VALID_TO_END - TARGET_TO_LAST
    hash_h = h_term(units) + GHASH_AFTER_H - TARGET_TO_LAST
    spread = first_to_sixth(units)
    if GHASH_AFTER_BLOCK1 - spread > VALID_TO_END:
        fail(f"{units} units: the fifth ciphertext beat can end the check after the keystream")
    total = max(keystream, hash_h, GHASH_AFTER_LAST)
    # A discarding write a slot or more before the first beat starts the receive keystream again no earlier than
    # the write, and the last beat comes at least a slot and five cycles after the first receive choice then.
    free_sixth, _ = keystream_term(units, free_first=True)
    # The same count with transmit moves spread three cycles more than the transmit path allows
    global SEALING_SPREAD
    allowed = SEALING_SPREAD
    SEALING_SPREAD = allowed + 3
    wider_sixth, _ = keystream_term(units)
    SEALING_SPREAD = allowed
    after_write = MOVE_TO_CHOICE + free_sixth + CHOOSE_TO_VALID + VALID_TO_END - (192 // units + 5)
    if after_write > total:
        fail(f"{units} units: a discarding write a slot before the first beat can end the check {after_write} cycles "
             f"after the last beat, over the bound of {total}")
    # A packet of one or two beats, the second of two headers waiting behind the check of a longer packet
    short_terms = {
        "keystream": sixth + VALID_TO_END + SHORT_SECOND - SECOND_AFTER_BLOCK1,
        "hash": hash_h + SHORT_SECOND - SECOND_AFTER_LAST,
        "late": GHASH_AFTER_LAST + SHORT_SECOND - SECOND_AFTER_LAST,
        "block1": GHASH_AFTER_BLOCK1 + SHORT_SECOND - SECOND_AFTER_BLOCK1,
        "write": MOVE_TO_CHOICE + free_sixth + CHOOSE_TO_VALID + VALID_TO_END + SHORT_SECOND - 192 // units,
        "later": SHORT_LATER,
    }
    short = max(short_terms.values())
    if short > total:
        fail(f"{units} units: a packet of one or two beats behind a longer check can end {short} cycles after its "
             f"last beat, over the bound of {total}")
    return {"units": units, "slot": 192 // units, "sixth": sixth, "case": case, "keystream": keystream,
            "hash": hash_h, "late": GHASH_AFTER_LAST, "spread": spread, "free_sixth": free_sixth,
            "after_write": after_write, "wider_sixth": wider_sixth, "short": short, "short_terms": short_terms,
            "bound": total}


RECORD_HEAD = """\
Receive check bound
===================

Generated by ``scripts/receive_check_bound.py --tree build/slot64_hr/tree --record runs/receive_check_bound.rst``.
Do not edit.

The bound is on the time from the edge at which a packet's last beat is transferred to the edge at which
``RX_SEQ``, the counters and ``IRQ_STATUS`` take the packet's result. It holds for the inputs that the
interface specification ("Nelson-OCE endpoint interface", section Receive) names with it, called the condition
below. It is derived from the 3.2.1 source at each ``ROUND_UNITS`` value, by reading the receive path, the
keystream engine, GHASH and the transmit path, and by counting the keystream engine's choices over every case
that the source allows. No simulation made these figures. The script checks that the source still holds each
line that the model rests on, and stops if one is missing.

Reading of the source
---------------------

Edges are numbered as ``clk`` edges, and cycle ``n`` runs from edge ``n`` to edge ``n + 1``.

- Receive path. A header is taken only between checks, and only while fewer than eight checked packets wait to
  be committed. A header that was not predicted moves ``ks_seq`` at edge ``S``, three edges after it is taken.
  At that moment the skid buffer holds at most the header and the next beat, so in a packet of three or more
  beats, beats 2 to 6 are transferred at edge ``S - 1`` or later and the last beat at ``S + 3`` or later. A
  predicted header moved the target earlier, which only shortens the check. A packet of one or two beats is
  read below.
- Keystream engine. After the move at ``S`` the engine takes the new receive target at edge ``S + 2``, so the
  first choice for it falls in cycle ``S + 2``. Each of the ``ROUND_UNITS`` units chooses once in its 14-cycle
  frame, the units on consecutive cycles. A block chosen in cycle ``c`` is in ``rx_valid`` from edge ``c + 21``.
  The receive target needs six blocks, counter blocks 1 to 5 and then block 0.
- Choices. A pending H job goes first, but only a key load has one. Blocks of the next transmit number are
  chosen only when no receive block is open. So every choice until the sixth receive block goes to receive or to
  transmit. Transmit goes first unless the receive target is older and transmit is not urgent. The current
  transmit target is never younger than the new receive target, so it goes first with all its open blocks. A
  transmit target that moves later goes first once its age reaches the urgency limit of the engine, which is
  2, 20 and 74 cycles at three, two and one units with more than ``ROUND_UNITS`` blocks open, and 16, 48 and 144
  cycles with fewer. Each later transmit target is counted with six open blocks, the most it can have, since
  blocks computed ahead only lower the count.
- Transmit moves. At most one packet is sent at each slot boundary, and the transmit target moves when its
  sealing ends: 2 cycles after the send for a packet without a reply line, and 7 cycles after it when the line
  is read from the reorder buffer, whose reads take a fixed time. So consecutive moves are at least the slot less
  5 cycles apart. A discarding write also moves the target, which the condition keeps a slot away from the
  first beat, so a transmit target older than a slot may have come from such a write, and the next move may
  then come at any time. The count takes the transmit target live at the first receive choice at every age up to
  400 cycles and every frame offset, and the next two moves at every allowed time. That target starts with six
  open blocks and surely takes each choice at which it is urgent, except one that the H job of a load may take,
  and each other choice is counted as lost to it; the blocks it still has open are counted as the first choices.
- End of the check. Once the last of the six blocks is in ``rx_valid`` at edge ``V``, the last decryption and
  the copy of block 0 are made at ``V + 1``, the check state follows at ``V + 2``, the result state at ``V + 3``,
  the result pulse at ``V + 4``, and the registers take it at ``V + 5``.
- GHASH. Receive H is read from the key store in a free cycle after any transmit H. GHASH takes a block in two
  cycles and alternates between the directions block by block while both wait, so each receive block waits for
  at most one transmit block. The seven receive blocks then end the check at most 36 edges after ``h_taken``,
  at most 35 edges after the last beat when ciphertext beats come late, and at most 18 edges after block 1 is in
  ``rx_valid`` through the fifth ciphertext beat, which waits for the first decryption. The last case ends
  before the keystream case, because block 1 comes at least the spread below before the sixth block.
- Packets of one or two beats. Such a packet can be transferred whole while an earlier packet is checked. It
  fails in the decide state and goes from its first body cycle to the result state, without keystream or GHASH,
  so the registers take its result 6 edges after its header is taken. A check leaves the receive path idle 2
  edges after the registers take its result, and a header waiting in the skid buffer is taken then, so the two
  headers that can wait there take their results 8 and 16 edges after that check's. Behind a packet of three or
  more beats the second of them is transferred at least 2 edges after that packet's last beat, and, when that
  packet has not failed, at least 4 edges after block 1 is in ``rx_valid``, because the packet's fifth ciphertext
  beat and its tag fill the skid buffer until its first decryption. For the last beat of the first of them these
  limits are at most 1 edge earlier, and its result is 8 edges earlier, so its figures are at least 7 edges less
  than the second's, which follow. The sixth block comes at most the latest sixth choice after block 1, so
  through the keystream the time is at most the latest sixth choice + 5 + 16 - 4 edges. Through H and GHASH and
  with late ciphertext it is the packet's figure + 16 - 2, and through the fifth ciphertext beat 18 + 16 - 4. A
  discarding write that the condition allows comes at least a slot before the short packet's beat, not a slot and
  five cycles as for a longer packet, so after such a write it is the figure of that case below + 5 + 16. A short
  packet transferred after a short packet's header is taken ends at most 20 edges after its beat. These figures
  rest on the count for the longer packet's check, so for a short packet the condition on key loads starts one
  slot before the first beat of the last earlier packet of three or more beats: the count has no figure for a
  check that meets a load. They also need the header to be taken when the check before it ends, so eight checked
  packets must not wait to be committed from the short packet's beat to the end of its check.

Bound
-----

.. list-table::
   :header-rows: 1

   * - ROUND_UNITS
     - Slot
     - Latest sixth receive choice after the first
     - Through the keystream
     - Through H and GHASH
     - Ciphertext late
     - Block 1 to block 0, at least
     - Packet of one or two beats
     - Bound
"""


WORDS = {1: "one unit", 2: "two units", 3: "three units"}


def write_record(path, rows):
    lines = [RECORD_HEAD]
    for row in rows:
        phi, age0, open0, moves = row["case"]
        lines.append(f"   * - {row['units']}\n"
                     f"     - {row['slot']} cycles\n"
                     f"     - {row['sixth']} cycles\n"
                     f"     - {row['keystream']} cycles\n"
                     f"     - {row['hash']} cycles\n"
                     f"     - {row['late']} cycles\n"
                     f"     - {row['spread']} cycles\n"
                     f"     - {row['short']} cycles\n"
                     f"     - {row['bound']} cycles\n")
    lines.append("\nThrough the keystream, the bound is 2 + the latest sixth choice + 21 + 5 - 3 edges. Through H and GHASH it is the \
latest ``h_taken`` after ``S`` (the fourth free key-store cycle after the first receive choice, since transmit H of \
up to three transmit targets may take the earlier ones, and four edges more) + 36 - 3 edges. The longest "
                 "case at each value, with cycles counted from the first receive choice:\n\n")
    for row in rows:
        phi, age0, open0, moves = row["case"]
        later = ("later transmit moves at " + ", ".join(f"cycle {move}" for move in moves)) if moves \
            else "no later transmit move"
        lines.append(f"- {WORDS[row['units']]}: choices at frame offset {phi}, a transmit target {age0} cycles old with "
                     f"{open0} open block{'s' if open0 != 1 else ''} at the first receive choice, {later}.\n")
    lines.append("\nA discarding write a slot or more before the first beat starts the receive keystream again no earlier "
                 "than the write, with the next transmit move at any time after it. The count of that case, less the "
                 "slot and five cycles that then pass before the last beat, stays within the bound: ")
    lines.append(", ".join(f"{row['after_write']} cycles at {WORDS[row['units']]}" for row in rows) + ".\n")
    lines.append("\nWith transmit moves spread three cycles more than the transmit path allows, the latest sixth receive "
                 "choice is " + ("the same: " if all(row["wider_sixth"] == row["sixth"] for row in rows) else "longer: "))
    lines.append(", ".join(f"{row['wider_sixth']} cycles at {WORDS[row['units']]}" for row in rows) + ".\n")
    lines.append("\nFor a packet of one or two beats the terms are, through the keystream, H and GHASH, late "
                 "ciphertext, the fifth ciphertext beat, a discarding write and a later short packet: ")
    lines.append(", ".join(f"{', '.join(str(value) for value in row['short_terms'].values())} cycles at "
                           f"{WORDS[row['units']]}" for row in rows) + ".\n")
    lines.append("\nWhat the bound does not cover: the inputs outside the condition. A discarding write starts the "
                 "keystream again, a load's H job takes a choice before both directions, and a packet of one or two "
                 "beats that meets eight checked packets waiting is checked only after a commit.\n")
    with open(path, "w") as record:
        record.write("".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--tree", required=True, help="the source copy whose rtl/ is read")
    parser.add_argument("--units", default="1,2,3", help="ROUND_UNITS values")
    parser.add_argument("--record", help="record to write")
    args = parser.parse_args()
    check_source(args.tree)
    units = [int(value) for value in args.units.split(",")]
    if any(value not in (1, 2, 3) for value in units):
        fail(f"ROUND_UNITS must be 1, 2 or 3: {args.units}")
    with concurrent.futures.ProcessPoolExecutor(max_workers=len(units)) as pool:
        rows = list(pool.map(bound, units))
    for row in rows:
        note(f"{row['units']} units: sixth receive choice at most {row['sixth']} cycles after the first, "
             f"bound {row['bound']} cycles (keystream {row['keystream']}, H and GHASH {row['hash']}, "
             f"late ciphertext {row['late']})")
    if args.record:
        write_record(args.record, rows)
        note(f"wrote {args.record}")


if __name__ == "__main__":
    main()
