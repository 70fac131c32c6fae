Nelson-OCE endpoint interface
=============================

The ``oce_endpoint`` block terminates one sealed host link. It receives
packets from the link adapter, opens them with AES-256-GCM, and passes the
commands and write data to the DRAM controller. Read data and write
acknowledgements come back from the controller out of order, and the block
seals them into reply packets, one packet per slot in each direction. This
document specifies everything that can be seen at the ports and registers.
You can verify the block from it alone.

The block has one parameter, ``ROUND_UNITS`` (1, 2 or 3), the number of AES
round units. The slot length is ``S = 192 / ROUND_UNITS`` cycles of ``clk``.
The table gives the receive times of the current source at each value: the
``link_rx_ready`` wait after a header that was not predicted when the
transmit and receive keystream targets move in the same cycle, as the
keystream engine's unit test prints it for each value (``make
s64hr-rx-recovery`` runs it), and a bound on the time from a packet's last
beat to the end of its check (see `Receive`_), derived from the design by
``make receive-check-bound`` (run record "Receive check bound").

.. list-table::
   :header-rows: 1
   :widths: 14 14 20 26 26

   * - ``ROUND_UNITS``
     - Slot
     - Releases
     - Wait after a header that was not predicted, both targets moving together
     - Check ends after the last beat, at most
   * - 1
     - 192 cycles
     - 1.0 and 1.1
     - 162 cycles
     - 192 cycles
   * - 2
     - 96 cycles
     - 2.0 and 2.1
     - 82 cycles
     - 124 cycles
   * - 3
     - 64 cycles
     - 3.0 and later
     - 54 cycles
     - 82 cycles

Each release is one speed grade, built at the default of its source.
Releases 1.0 to 2.1 have earlier keystream engines, whose wait is 176
cycles in 1.0 and 1.1 and 105 cycles in 2.0 and 2.1. At two units that wait can last
past the next slot boundary, so the link adapter of a 2.0 or 2.1 block must
hold its beats under backpressure for up to 105 cycles. The transmit side
keeps its slot in that case, because the transmit keystream is computed
first. Once the receive keystream has caught up, predicted headers are taken
without a stall again. ``make slot96-rx-recovery`` holds releases 2.0 and
2.1 to 105 cycles, and ``make s64-rx-recovery`` and the rules of the later
releases hold release 3.0 and later to 54.

Release 2.1 is release 2.0 with clock gates inside the block. Nothing at
the ports, in the registers or in the cycle-by-cycle behaviour changes, so
every statement about 2.0 holds for 2.1. Release 3.0 is the 2.1 block at
three units, with a wider GHASH digit and a second transmit keystream
buffer inside. Its ports, registers and rules are those of 2.1 at a 64-cycle
slot. Everything else in this document holds for every grade.

Conventions
-----------

Every port is synchronous to ``clk`` or ``axi_clk``. A transfer on a
valid/ready interface happens at a rising clock edge at which both valid and
ready are high. A sender never withdraws valid or changes data before the
transfer. Byte ``n`` of a 128-bit beat is ``data[8n+7:8n]``. Multi-byte fields
inside a packet are big-endian (the first byte is the most significant), as in
the AES and GCM standards. A 16-byte AES or GCM block is written here as the
sequence of its bytes 0 to 15.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 10 62

   * - Port
     - Dir
     - Clock
     - Use
   * - ``clk``
     - in
     - 
     - Core clock, 850 MHz (1.176 ns). Scan clock at 100 MHz in test mode.
   * - ``rst_n``
     - in
     - async
     - Reset of the ``clk`` domain, active low
   * - ``axi_rst_n``
     - in
     - async
     - Reset of the ``axi_clk`` domain, active low
   * - ``link_rx_data[127:0]``, ``link_rx_valid``, ``link_rx_last``
     - in
     - clk
     - Received packet beats from the link adapter
   * - ``link_rx_ready``
     - out
     - clk
     - Receive ready
   * - ``link_tx_data[127:0]``, ``link_tx_valid``, ``link_tx_last``
     - out
     - clk
     - Transmitted packet beats to the link adapter
   * - ``link_tx_ready``
     - in
     - clk
     - Transmit ready
   * - ``mc_cmd_data[63:0]``, ``mc_cmd_valid``
     - out
     - clk
     - Memory commands to the DRAM controller
   * - ``mc_cmd_ready``
     - in
     - clk
     - Command ready
   * - ``mc_wdata[127:0]``, ``mc_wdata_valid``, ``mc_wdata_last``
     - out
     - clk
     - Write data, four beats a line
   * - ``mc_wdata_ready``
     - in
     - clk
     - Write data ready
   * - ``mc_rdata[127:0]``, ``mc_rdata_tag[5:0]``, ``mc_rdata_valid``, ``mc_rdata_last``
     - in
     - clk
     - Read data, four beats a line
   * - ``mc_rdata_ready``
     - out
     - clk
     - Read data ready
   * - ``s_axil_awaddr[11:0]``, ``s_axil_awvalid``, ``s_axil_awready``
     - in, in, out
     - axi_clk
     - AXI4-Lite write address
   * - ``s_axil_wdata[31:0]``, ``s_axil_wstrb[3:0]``, ``s_axil_wvalid``, ``s_axil_wready``
     - in, in, in, out
     - axi_clk
     - AXI4-Lite write data
   * - ``s_axil_bresp[1:0]``, ``s_axil_bvalid``, ``s_axil_bready``
     - out, out, in
     - axi_clk
     - AXI4-Lite write response
   * - ``s_axil_araddr[11:0]``, ``s_axil_arvalid``, ``s_axil_arready``
     - in, in, out
     - axi_clk
     - AXI4-Lite read address
   * - ``s_axil_rdata[31:0]``, ``s_axil_rresp[1:0]``, ``s_axil_rvalid``, ``s_axil_rready``
     - out, out, out, in
     - axi_clk
     - AXI4-Lite read data
   * - ``irq``
     - out
     - clk
     - Interrupt, active high, level
   * - ``axi_clk_phase``
     - out
     - clk
     - High in every ``clk`` cycle that begins with a rising edge of ``axi_clk``
   * - ``test_mode``, ``scan_en``
     - in
     - static, scan_clk
     - Test mode and scan shift enable. Both are 0 in functional use.
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - scan_clk
     - Scan chains. ``scan_out`` is 0 in the RTL, before the chains are stitched.

Every output is driven from a flip-flop. Every input is captured in a
flip-flop, except that ``link_tx_ready``, ``mc_cmd_ready``, ``mc_wdata_ready``,
``s_axil_bready`` and ``s_axil_rready`` also hold the output registers of their
interface. Where the block drives a ready, a two-entry skid buffer keeps it a
register output.

Clocks
------

``axi_clk`` is made inside the block by gating ``clk`` on every other cycle.
It is a pulse clock: high for the first half of one ``clk`` cycle in two, so
its rising edges are the rising edges of ``clk`` at which ``axi_clk_phase``
becomes 1. The ``s_axil_*`` ports are timed to ``axi_clk``. An AXI4-Lite
master outside the block must change its outputs only after a rising edge
of ``axi_clk`` and sample the block's outputs at those edges. It follows
``axi_clk_phase`` to find them. The phase can change only as a reset of both
domains together ends (see `Resets`_), and a change only ever lengthens one
``axi_clk`` period to three ``clk`` cycles.

Packet format
-------------

A packet is 112 bytes, sent as seven beats of 16 bytes with ``last`` on the
seventh beat (beat 6).

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Beat
     - Contents
   * - 0
     - Clear header, which is also the GCM additional data (AAD)
   * - 1
     - Ciphertext of the command block
   * - 2 to 5
     - Ciphertext of the 64-byte line, bytes 0-15 in beat 2 to bytes 48-63 in beat 5
   * - 6
     - The 16-byte GCM tag

Header (beat 0):

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bytes
     - Field
   * - 0-7
     - Sequence number, 64 bits
   * - 8
     - Bits 7:4 version, which is 1. Bits 3:0 key slot.
   * - 9-15
     - Zero. They are not checked, but the tag covers them.

Command block (beat 1, before encryption):

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bytes
     - Field
   * - 0
     - Opcode: 0 dummy, 1 read, 2 write, 3 read reply, 4 write acknowledge
   * - 1
     - Request identifier, chosen by the host and returned in the reply
   * - 2
     - Bits 1:0 bank group. Bits 7:2 are zero.
   * - 3
     - Status, zero in every reply the block sends
   * - 4-7
     - Line address, 32 bits, in units of 64-byte lines
   * - 8-15
     - Zero

The host sends opcodes 0, 1 and 2. The block sends 0, 3 and 4. A dummy has an
all-zero command block and line before encryption. A read reply carries the
request's identifier, bank group and address, and the line read. A write
acknowledge carries the request's identifier, bank group and address, and a
zero line. Received command fields that are defined as zero are ignored, as
is the line of a read. A received packet with opcode 3 to 255 passes its
check like any other and is then discarded like a dummy.

Sealing
-------

Each direction has a 32-bit fixed IV field, ``TX_IV`` and ``RX_IV``. The
96-bit GCM IV of a packet is the fixed field (bytes 0-3) followed by the
packet's sequence number (bytes 4-11). As in the GCM standard for a 96-bit
IV, the pre-counter block ``J0`` is the IV followed by the 32-bit value 1.
Counter block ``J0+i`` is the IV followed by the 32-bit value ``1+i``.

- Beat ``i`` (1 to 5) of ciphertext is the plaintext XOR ``E(K, J0+i)``.
- ``H = E(K, 0^128)``.
- The tag is ``GHASH_H(A, C) XOR E(K, J0)``, where ``A`` is the header (one
  block) and ``C`` the five ciphertext blocks, with the length block
  ``len(A) = 128`` and ``len(C) = 640`` in bits. The tag is not truncated.

``K`` is the 256-bit key of the packet's key slot. There are 16 key slots,
shared by both directions. Transmit uses the slot in ``TX_KEY_SLOT``, and the
receiver uses the slot named in each packet's header.

Receive
-------

The block accepts beats whenever ``link_rx_ready`` is high. ``link_rx_ready``
is low while the ``clk`` domain is in reset, while eight checked packets wait
to be committed, and while a keystream is computed after a header that was
not predicted. That wait is longer when the transmit keystream is computed
at the same time.

Packets are checked one at a time. While a packet is checked, the skid
buffer takes the next two beats, and ``link_rx_ready`` then stays low until
the check has finished. In a stream of packets, the
keystream wait after a header that was not predicted starts only when the
previous check has ended, and the decryption and the tag check follow it,
so the whole wait can fall after the packet's last beat. The first table
bounds the time from the edge at which a packet's last beat is transferred
to the edge at which ``RX_SEQ``, the counters and ``IRQ_STATUS`` take its
result. The bound holds for every input in which no write that discards the
keystream is accepted and no key load runs from one slot before the
packet's first beat to the end of its check, and, for a packet of one or two
beats, no key load runs from one slot before the first beat of the last
earlier packet of three or more beats and eight checked packets never wait to
be committed from its last beat to the end of its check. Such a write or
load makes the check longer (see `Registers`_). A packet of one or two beats
can be transferred whole while an earlier packet is checked. Its check
starts when that check ends and fewer than eight checked packets wait, so
while eight wait it waits for a commit, and a commit waits for a free
reorder entry.

A packet passes its check only if all of these hold:

- the block is enabled (``CTRL.ENABLE``) from the packet's header to the end
  of its check,
- ``link_rx_last`` is set on the seventh beat and on no earlier one,
- the version is 1,
- the key slot is valid (``KEY_VALID``),
- the sequence number is greater than ``RX_SEQ``, the last accepted number,
- the tag matches.

When a packet passes, ``RX_SEQ`` and ``RX_SLOT`` take its sequence number and
key slot at once, dummies included, before its command is committed. A copy
of a packet that is still waiting to be committed therefore fails as a
replay. A passed read or write is committed to the memory interface in
arrival order. A passed dummy, or a passed packet with opcode 3 to 255, is
discarded.

A packet that fails is dropped whole and never reaches the memory
interface. A sequence number not greater than ``RX_SEQ`` counts in
``REPLAY_COUNT`` and sets ``IRQ_STATUS.REPLAY``, whatever else fails,
framing errors included. Every other failure counts in
``DROP_COUNT`` and sets ``IRQ_STATUS.DROP``. While the block is disabled,
received packets are dropped without counting. A packet that meets a
disable between its header and the end of its check is dropped without
counting.

Framing: a beat with ``link_rx_last`` set ends the packet. A packet that ends
before its seventh beat is dropped, and the next beat starts a new packet. If
the seventh beat lacks ``last``, the packet is dropped and beats are discarded
up to and including the next beat with ``last``.

The receive keystream is computed ahead for ``RX_SEQ + 1`` in key slot
``RX_SLOT``, as the previous packet's check leaves them. A header with any other number or slot is still accepted.
Ciphertext beats then wait in a buffer of four beats until their keystream
has been computed, and ``link_rx_ready`` falls when that buffer is full.

Transmit
--------

Transmit is paced by a slot timer of ``S`` cycles that runs whenever the
``clk`` domain is out of reset. At each slot boundary the block sends one
packet if all of these hold:

- the block is enabled and ``TX_KEY_SLOT`` is valid,
- ``TX_SEQ`` is below ``2^64 - 1``,
- the keystream for ``TX_SEQ`` in ``TX_KEY_SLOT`` is ready,
- the previous packet has fully left (its last beat was transferred at the
  rising edge that begins cycle ``B`` or an earlier one).

If any of these fails, the slot sends nothing, chooses no reply and uses no
sequence number. Otherwise the packet is the oldest eligible reply (see
`Reply order`_) or, if there is none, a dummy. It carries ``TX_SEQ`` and the key
slot of the keystream used, and ``TX_SEQ`` then advances by one, before that
packet's last beat has left, at a cycle that is free, so a ``TX_SEQ`` written
while that packet leaves can end one higher than written.

A write to ``CTRL`` accepted at the rising edge that begins cycle ``A`` (the
edge at which the later of its address and data transfers happens, with
cycles numbered as in `Reply order`_) is seen by every slot boundary from
cycle ``A + 3`` on. A boundary at ``A + 2`` or earlier still decides on the
old value. A boundary one or two cycles after a disable is accepted therefore
still sends, and one that close after an enable stays empty. This holds for
both values, at either ``axi_clk`` phase, and whether the address and data
arrive together or apart, as long as the slave has answered every earlier
access when the write is accepted. The transmit keystream is also computed
while the block is disabled.

The packet's beat 0 is presented on ``link_tx_data`` at cycle ``S - 24`` of
the slot (cycle 0 is the boundary), and its seven beats follow in
consecutive cycles while ``link_tx_ready`` is high. A dummy has the same
length and timing as a reply. When ``TX_SEQ`` reaches ``2^64 - 1``, transmit
stops, ``STATUS.TX_STOPPED`` reads 1, and ``IRQ_STATUS.TX_STOP`` is set in
the first cycle of each enabled period with that value. A new sequence number must then be
written while disabled, which clears every key slot.

Reply order
-----------

A read is complete when the last of its four read-data beats has been
transferred on ``mc_rdata``. A write is complete when the last of its four
write-data beats has been transferred on ``mc_wdata``. Number the ``clk`` cycles so that the slot
boundary is cycle ``B``, the cycle in which the slot timer reads 0. A complete
request is eligible at that boundary if its last beat was transferred at the
rising edge that begins cycle ``B - 8`` or an earlier one, and it has not been
chosen before. The slot sends the
reply of the eligible request that was committed first. A request chosen at
a boundary is never eligible again, and its reorder entry is freed when the
reply's last beat has been transferred.

Memory interface
----------------

Each committed read or write takes one of 64 reorder entries, and its command
goes to the queue of its bank group. A command waits if no entry is free. The
four bank-group queues issue to ``mc_cmd`` in round-robin order, and commands
of one bank group leave in commit order.

.. list-table:: ``mc_cmd_data``
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 31:0
     - Line address
   * - 33:32
     - Bank group
   * - 34
     - 1 for a write, 0 for a read
   * - 40:35
     - Tag, the reorder entry of the request
   * - 63:41
     - Zero

Beat ``k`` of a line on ``mc_wdata`` and ``mc_rdata`` carries line bytes
``16k`` to ``16k+15``.

Write data leaves on ``mc_wdata`` as four beats for each write command, in
the order in which the write commands were transferred on ``mc_cmd``, with
``mc_wdata_last`` on the fourth. A write's data never leaves before its
command. The controller must be able to accept a write's data after it has
accepted its command, whatever it does with later commands.

Read data returns on ``mc_rdata`` as four beats for each read, with the read's
tag on every beat and ``mc_rdata_last`` on the fourth. The controller may
return reads in any order, but it does not interleave the beats of two
reads. Read data whose tag names an entry that is not waiting for read data
is accepted, discarded, counted in ``STRAY_COUNT`` and sets
``IRQ_STATUS.STRAY`` by the time its last beat is transferred. A read's entry
waits for data from the moment it is committed, before its command has left
on ``mc_cmd``, so the controller must never return data for a tag that it has
not received in a read command.

Ordering on one line: the controller must execute commands to the same line
address in ``mc_cmd`` order, including a write whose data has not yet
arrived, so that a read that follows a write to its line returns the new
data. The block gives no other ordering. Requests to different lines, and
replies, may complete in any order.

Registers
---------

The registers are in the ``clk`` domain and are reached through the AXI4-Lite
slave. Addresses are byte addresses of 32-bit registers. A read or write of an
address not listed, or a write with ``s_axil_wstrb`` other than ``4'hf``, is
answered with SLVERR and changes nothing. A read is answered with OKAY and
the register's value unless stated. A write to a read-only register is
answered with OKAY and ignored. A register write takes effect before a
hardware update of the same register in the same cycle.

The slave performs one register access at a time. While it holds the
address of a write without its data, or the data without the address, it
takes no read address. A read offered then is performed after that write
and returns the register as the write left it. In every other case a read
and a write that meet in the slave can be performed in either order, so a
master that needs an order must wait for the response to the first access
before it starts the second.

.. list-table::
   :header-rows: 1
   :widths: 9 16 8 12 55

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``CTRL``
     - RW
     - 0
     - Bit 0 ``ENABLE``
   * - 0x004
     - ``STATUS``
     - RO
     - 0
     - Bit 0 ``TX_STOPPED``, bit 1 ``KEY_BUSY``
   * - 0x008
     - ``IRQ_STATUS``
     - W1C
     - 0
     - Bit 0 ``DROP``, bit 1 ``REPLAY``, bit 2 ``TX_STOP``, bit 3 ``STRAY``, bit 4 ``KEY_DONE``
   * - 0x00C
     - ``IRQ_ENABLE``
     - RW
     - 0
     - The same bits. ``irq`` is high while any enabled status bit is set.
   * - 0x010
     - ``TX_IV``
     - RW, disabled
     - 0
     - Transmit fixed IV field, bytes 0-3 of the IV, byte 0 in bits 31:24
   * - 0x014
     - ``RX_IV``
     - RW, disabled
     - 0
     - Receive fixed IV field, in the same layout
   * - 0x018
     - ``TX_KEY_SLOT``
     - RW
     - 0
     - Bits 3:0, the key slot used by transmit
   * - 0x01C
     - ``KEY_VALID``
     - RO
     - 0
     - Bits 15:0, one for each key slot
   * - 0x020
     - ``TX_SEQ_LO``
     - RW, disabled
     - 1
     - Bits 31:0 of ``TX_SEQ``, the next transmit sequence number
   * - 0x024
     - ``TX_SEQ_HI``
     - RW, disabled
     - 0
     - Bits 63:32 of ``TX_SEQ``
   * - 0x028
     - ``RX_SEQ_LO``
     - RW, disabled
     - 0
     - Bits 31:0 of ``RX_SEQ``, the last accepted receive sequence number
   * - 0x02C
     - ``RX_SEQ_HI``
     - RW, disabled
     - 0
     - Bits 63:32 of ``RX_SEQ``
   * - 0x030
     - ``RX_SLOT``
     - RW, disabled
     - 0
     - Bits 3:0, the key slot of the last accepted packet
   * - 0x040
     - ``DROP_COUNT``
     - RW
     - 0
     - Bits 15:0, dropped packets, saturating. A write subtracts.
   * - 0x044
     - ``REPLAY_COUNT``
     - RW
     - 0
     - Bits 15:0, replayed packets, saturating. A write subtracts.
   * - 0x048
     - ``STRAY_COUNT``
     - RW
     - 0
     - Bits 15:0, stray read-data lines, saturating. A write subtracts.
   * - 0x080 to 0x09C
     - ``KEY_WORD0`` to ``KEY_WORD7``
     - WO
     - 0
     - The 256-bit key to load. ``KEY_WORDn`` holds key bytes ``4n`` to ``4n+3``, byte ``4n`` in bits 31:24. Reads return 0.
   * - 0x0A0
     - ``KEY_CMD``
     - WO
     - 
     - Writing loads the key words into the slot in bits 3:0. Reads return 0.

Bits that the table does not name read as 0, and writes to them are ignored.

Registers marked "RW, disabled" can be written only while ``CTRL.ENABLE`` is
0. A write to one of them while enabled is answered with SLVERR and changes
nothing. A write while disabled changes the register and clears every bit of
``KEY_VALID``, so that no key can meet a sequence number again. A load that
is running when such a write is accepted still sets its slot's bit when it
ends. Because the
sequence registers change while the block runs, read the halves of a 64-bit
register while disabled, or read the upper half before and after the lower.

The event counters ``DROP_COUNT``, ``REPLAY_COUNT`` and ``STRAY_COUNT`` stop
at 0xFFFF. A write with all four strobes subtracts bits 15:0 of the written
value from the counter, stopping at 0, and is answered OKAY. Bits 31:16 of
the written value are ignored. Following the rule above, an event in the
cycle of the write is counted after the subtraction, and the result still
stops at 0xFFFF. An event sets its ``IRQ_STATUS`` bit whether or not its
counter is saturated. To collect the counts, read a counter and write the
value read back. Every event counted after the read then stays in the
counter, however late the write arrives. A counter that reads 0xFFFF may
have missed events. In release 1.0 the counters wrap at 65,536, and a write
to them is answered OKAY and changes nothing.

Writing ``KEY_CMD`` clears the slot's ``KEY_VALID`` bit, sets
``STATUS.KEY_BUSY`` and expands the key. The key words are taken at the
``KEY_CMD`` write. When the round keys and ``H`` are
stored, the slot's bit is set, ``KEY_BUSY`` clears and ``IRQ_STATUS.KEY_DONE``
is set. A load takes fewer than 200 cycles. A write to ``KEY_CMD`` while
``KEY_BUSY`` is 1 is answered with SLVERR and ignored. A key may be loaded
while the block is enabled, into a slot not in use, to rotate keys. A slot is
not in use once no request sealed with it is outstanding and a reply sealed
under the new ``TX_KEY_SLOT`` has arrived. A reply already chosen is sealed
with the slot that was current when its keystream was computed, so reloading
the old slot any earlier can lose that reply at the host.

Any accepted write to ``TX_KEY_SLOT``, ``TX_IV``, ``RX_IV``, ``RX_SLOT``, the
sequence registers or ``KEY_CMD`` discards every keystream block computed
ahead or in progress, so that no block computed with an old key or IV is
used. Each is computed again before use. A receive wait for keystream starts
again at such a write. After such a write at most one slot boundary stays
empty, because the transmit keystream is ready again within a slot. For a
``KEY_CMD`` that boundary can come up to a slot after the load has ended. A
load of the key slot in ``TX_KEY_SLOT`` leaves every boundary empty until the
load has ended and the transmit keystream has been computed again, which is
at most four boundaries at 64 cycles, three at 96 and two at 192.

Resets
------

Both resets are asserted asynchronously and must be held low for at least 8
cycles of ``clk`` with ``clk`` running. A reset asserted between ``clk`` edges 0
and 1 clears the registers at edge 4, and those of the ``axi_clk`` domain at
the first ``axi_clk`` edge from edge 4 on. A reset released between edges 0 and 1
ends after edge 5, and edge 6 is the first functional edge. Each port of a domain in reset accepts no transfer: its readies and
valids are 0.

A reset of the ``clk`` domain (``rst_n``) clears the datapath, the queues, the
reorder table, the staging buffer, every register and the ``KEY_VALID`` bits,
so no key is used again with a restarted sequence number. Keys in the key
stores are not erased, but a slot must be loaded again before use. The link
adapter and the DRAM controller must be reset with ``rst_n``: no
transaction on ``link_*`` or ``mc_*`` survives it. During a ``clk`` domain
reset the AXI4-Lite slave starts no new transaction and performs no register
access. Because its readies are registered, it can still accept a write
address, write data and a read address at the first ``axi_clk`` edge of that
reset, each where its ready is high at that edge. After that edge it accepts only
the missing half of a write that it holds, so that it can answer the write.
Every transaction accepted during the reset, or before it and not yet
answered, is completed with SLVERR and performs no register access. This
includes a transaction that waits in the slave behind a response that the
master takes only after the reset, and a write whose address or data was
accepted before the reset ends and whose other half follows it. Releases
before 3.2.1 perform a transaction held this way after the reset and answer
it OKAY (release history).

A reset of the ``axi_clk`` domain alone (``axi_rst_n``) clears only the
AXI4-Lite protocol state. A transaction in progress on ``s_axil_*`` is
abandoned; a register write that had been accepted before the reset is
either performed whole or not at all. Packet traffic goes on.

When both resets are asserted together, the ``axi_clk`` phase is set again
in the cycle in which the first of them begins to end, which lengthens at
most one ``axi_clk`` period to three ``clk`` cycles. If the first release
falls between ``clk`` edges 0 and 1, ``axi_clk`` rises at edge 6 and at every
second edge after it, and not at edge 5. A master must follow
``axi_clk_phase`` after every reset.

An access can start in the first ``axi_clk`` cycle after a reset ends.

Test mode
---------

In test mode (``test_mode`` = 1) both reset synchronizers are held in reset,
and the reset inputs have no effect. The first two ``clk``
edges after ``test_mode`` rises clear every register, with scan shifting held
off, so no key, ``H``, keystream or data can be shifted out. Key-store outputs are
never captured while ``test_mode`` is 1. Leaving test mode always passes
through a reset of both domains.
