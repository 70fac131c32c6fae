Nelson-OCE endpoint design plan
===============================

``oce_endpoint`` is one obfuscated memory-channel endpoint for the ASAP7 kit.
It sits between a link adapter, which abuts its south edge, and a DRAM
controller, and seals every link packet with AES-256-GCM. Each direction
carries exactly one packet per slot, real or dummy. The block is laid out flat
as a single level with ten SRAM macros and about 50,000 placed instances, and
closes at 850 MHz at SS, 0.63 V, 100 C. The ports, packet format, registers
and resets are specified in the Nelson-OCE endpoint interface document, which
you should read first.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Function
   * - ``oce_keystream_engine``
     - Runs the round units on a fixed 14-cycle frame, keeps one packet of
       keystream ahead for each direction, computes ``H`` after a key load,
       and owns the key stores' ports.
   * - ``oce_aes_round_unit``
     - One AES-256 round a cycle, 14 cycles a block, with two 256-bit key
       registers loaded straight from the stores.
   * - ``oce_key_schedule``
     - Expands a 256-bit key into 15 round keys with four S-boxes, one round
       key a cycle, writes them through the engine, and stores ``H``.
   * - ``oce_ghash``
     - Digit-serial GHASH with a 32-bit digit, four cycles a block, one
       accumulator and one ``H`` register for each direction, transmit first.
   * - ``oce_rx_path``
     - Beat intake with a skid buffer, framing, header prediction, the
       four-beat ciphertext buffer, decryption into staging, tag and sequence
       check, and pass or drop.
   * - ``oce_commit``
     - Takes passed packets from staging in order, allocates reorder
       entries, writes lines into the write-data buffer, and pushes commands
       to the bank queues.
   * - ``oce_bank_queues``
     - Four 64-entry command queues in SRAM and the round-robin issue to
       ``mc_cmd``.
   * - ``oce_write_buffer``
     - The write-data buffer, addressed by reorder entry, the order of issued
       writes, and the egress to ``mc_wdata``.
   * - ``oce_reorder``
     - The 64-entry reorder table, read-data intake into the reorder data
       buffer, completion, and the oldest-eligible choice at each boundary.
   * - ``oce_tx_path``
     - Slot timer, reply or dummy, encryption, tag, packet buffer and
       ``link_tx``.
   * - ``oce_axil_slave``
     - The AXI4-Lite protocol, in the ``axi_clk`` domain.
   * - ``oce_regs``
     - Configuration, key loading, sequence numbers, counters and interrupt,
       in the ``clk`` domain.
   * - ``oce_test_guard``
     - Holds scan shifting off until a reset has cleared the registers in
       test mode.
   * - Wrappers
     - ``oce_clock_divider``, ``oce_clock_gate``, ``oce_reset_sync``,
       ``oce_sram_64x64``, ``oce_sram_256x128`` and ``oce_sram_64x256``.

The ten SRAM wrappers are instantiated in ``oce_endpoint`` itself, under the
instance names of the memory table, so that the floorplan finds each macro
as ``u_NAME/u_mem``. Each unit reaches its memories through ports.

Design rules
------------

- One module per file, ``rtl/NAME.v``, Verilog-2005, one statement per line.
- One clock edge (rising ``clk``, or rising ``axi_clk`` in the AXI4-Lite
  slave). Every flip-flop has a synchronous active-low reset ``rst_n`` from
  its domain's ``oce_reset_sync``, except the reset synchronizers and the
  test guard. No latch, no initial block, no system task.
- Every output port comes from a flip-flop and every input port goes into
  one, with the ready exception given in the interface document.
- SRAM read data is registered before any logic, except a load enable.
- Logic between flip-flops fits in about 935 ps at SS, roughly 14 gate levels.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 20 16 42

   * - Instances
     - Macro
     - Size (µm)
     - Use
   * - ``u_cmdq0`` to ``u_cmdq3``
     - fakeregfile_64x64
     - 8.36 x 28.0
     - Command queues, one for each bank group, one 64-bit ``mc_cmd_data`` word an entry
   * - ``u_stage0``, ``u_stage1``
     - fakeregfile_64x64
     - 8.36 x 28.0
     - Receive staging, side by side as 64 words of 128 bits: eight packets of eight words, of which words 0 to 4 hold the command block and the line
   * - ``u_wdb``
     - fakeram_256x128
     - 16.72 x 84.0
     - Write-data buffer, line of entry ``e`` at words ``4e`` to ``4e+3``
   * - ``u_rob``
     - fakeram_256x128
     - 16.72 x 84.0
     - Reorder data buffer, line of entry ``e`` at words ``4e`` to ``4e+3``
   * - ``u_keys0``, ``u_keys1``
     - fakeram7_64x256
     - 33.25 x 46.8
     - Round keys and ``H`` of 16 slots

The wrappers give every macro the same behaviour: a read (enable high, write
low) at a rising edge presents the word from that edge until the next access
edge. Read data is defined only in the cycle after a read. The regfile's read
and write ports are independent, and a read of the word being written returns
the old word. The project's simulation models behave exactly so and drive X
after any cycle that is not a read.

Key store layout
~~~~~~~~~~~~~~~~

Slot ``s`` holds eight 256-bit words. Word ``k`` holds round keys ``2k``
(bits 255:128) and ``2k+1`` (bits 127:0), and word 7 holds round key 14 and
``H``. Even words are in ``u_keys0`` and odd words in ``u_keys1``, both at
address ``4s + k/2`` (integer division). A round unit uses word 0 in block
cycle 1 and word ``k`` in cycles ``2k`` and ``2k+1``, so reads alternate
between the stores in the order of use.

Round keys, bytes and bits follow FIPS-197: round key ``r`` is the 128-bit
value ``w[4r] .. w[4r+3]`` with ``w[4r]`` in bits 127:96. Every 128-bit AES or
GCM block inside the engine and GHASH is held with byte 0 in bits 127:120.
The paths convert to link byte order (byte 0 in bits 7:0) at their edges.

Keystream engine and round units
--------------------------------

The engine counts a frame of 14 cycles. Unit ``u`` starts a block at frame
phase ``u`` and then every 14 cycles, and computes round ``r`` of the block in
block cycle ``r`` (1 to 14). Cycle 1 applies round key 0 to the input block
and then round 1, so a unit finishes one block every 14 cycles and its result
is held for the following cycle. The unit has two 256-bit key registers: A
is loaded only from ``u_keys0`` and B only from ``u_keys1``. A key word is
addressed in one cycle and captured in the register at the end of the next,
and used from the cycle after that.

Reads, in block cycles of each unit (cycle 1 is the first round, negative
cycles belong to the previous block's frame):

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 10 10 10 10 10 10

   * - Unit
     - w0
     - w1
     - w2
     - w3
     - w4
     - w5
     - w6
     - w7
   * - 0 (all)
     - -2
     - -1
     - 0
     - 2
     - 4
     - 6
     - 8
     - 10
   * - 1 (two, three)
     - -2
     - -1
     - 0 (two), 1 (three)
     - 2
     - 4
     - 6
     - 8
     - 10
   * - 2 (three)
     - -1
     - -1
     - 1
     - 2
     - 4
     - 6
     - 8
     - 10

Unit ``u`` starts at frame phase ``u``, so its reads land at frame phase
``(cycle + u) mod 14`` in store ``k mod 2``. No store is read twice in a
cycle for one, two or three units, and a testbench assertion checks it.
The free cycles (six of 14 a store at two units, two at three) carry the key
schedule's writes and the reads of ``H``.

Each unit's job is chosen three cycles before its first read. A job is a
block of the transmit buffer, of the receive buffer, or ``H`` for a key load.
The transmit and receive buffers each hold six blocks for one target
(sequence number, slot, fixed IV field): block 0 is ``E(K, J0)`` and blocks 1
to 5 are ``E(K, J0+i)``, together with the slot's ``H``. When a target changes,
or on a flush, the buffer and any job in flight for it are discarded and the
blocks are computed again.

Unit interfaces
---------------

Signal names are the port names of each module. Widths are given where they
are not 1. Pulses last one cycle. All units below run on ``clk`` with the
``clk`` domain reset ``rst_n``, except where stated.

``oce_keystream_engine`` (parameter ``ROUND_UNITS``)

.. list-table::
   :header-rows: 1
   :widths: 32 8 60

   * - Port
     - Dir
     - Use
   * - ``test_mode``
     - in
     - Blocks every key register load
   * - ``flush``
     - in
     - Pulse: discard both buffers and every job in flight
   * - ``key_valid[15:0]``
     - in
     - Valid slots. No block is computed for an invalid slot.
   * - ``tx_seq[63:0]``, ``tx_slot[3:0]``, ``tx_iv[31:0]``
     - in
     - Transmit target
   * - ``tx_hold``
     - in
     - While high, the transmit buffer is not discarded; a flush or a
       target change takes effect when it falls
   * - ``tx_ready``
     - out
     - All six transmit blocks and ``H`` are valid for the current target
   * - ``tx_ks[767:0]``, ``tx_h[127:0]``, ``tx_ks_slot[3:0]``
     - out
     - Transmit blocks (block ``b`` in bits ``128b+127:128b``), ``H``, and the slot they were computed with
   * - ``rx_seq[63:0]``, ``rx_slot[3:0]``, ``rx_iv[31:0]``
     - in
     - Receive target
   * - ``rx_valid[5:0]``, ``rx_h_valid``
     - out
     - Receive blocks and ``H`` valid for the current target
   * - ``rx_ks[767:0]``, ``rx_h[127:0]``
     - out
     - Receive blocks and ``H``
   * - ``kw_valid``, ``kw_slot[3:0]``, ``kw_word[2:0]``, ``kw_data[255:0]``
     - in
     - Key schedule write, held until ``kw_ack``
   * - ``kw_ack``
     - out
     - Pulse: the word is written
   * - ``h_req``, ``h_slot[3:0]``
     - in
     - Pulse: compute ``H`` for the slot (its words 0 to 7 are stored)
   * - ``h_done``, ``h_value[127:0]``
     - out
     - Pulse with ``H``
   * - ``keys0_*``, ``keys1_*``
     - out, in
     - Key store ports: ``ce``, ``we``, ``addr[5:0]``, ``wdata[255:0]`` out, ``rdata[255:0]`` in

``oce_aes_round_unit`` is internal to the engine, which chooses its ports.

``oce_key_schedule``

.. list-table::
   :header-rows: 1
   :widths: 32 8 60

   * - Port
     - Dir
     - Use
   * - ``load``, ``load_slot[3:0]``, ``load_key[255:0]``
     - in
     - Pulse: start a load (the key with byte 0 in bits 255:248)
   * - ``busy``
     - out
     - A load is in progress
   * - ``done``, ``done_slot[3:0]``
     - out
     - Pulse: words 0 to 7 with ``H`` are stored
   * - ``kw_*``, ``h_*``
     - 
     - To the engine, as above

``oce_ghash``

.. list-table::
   :header-rows: 1
   :widths: 32 8 60

   * - Port
     - Dir
     - Use
   * - ``tx_in_valid``, ``tx_in_ready``
     - in, out
     - Block handshake
   * - ``tx_in_first``, ``tx_in_last``
     - in
     - First block (the accumulator starts from zero and ``tx_h`` is taken), last block (the result follows)
   * - ``tx_in_data[127:0]``, ``tx_h[127:0]``
     - in
     - Block and ``H``, AES byte order
   * - ``tx_out_valid``, ``tx_out_data[127:0]``
     - out
     - Pulse with ``GHASH`` after the last block
   * - ``rx_*``
     - 
     - The same for receive. Transmit wins when both are waiting.

``oce_rx_path``

.. list-table::
   :header-rows: 1
   :widths: 32 8 60

   * - Port
     - Dir
     - Use
   * - ``link_rx_*``
     - 
     - The ports
   * - ``enable``, ``key_valid[15:0]``, ``rx_last_seq[63:0]``, ``rx_last_slot[3:0]``
     - in
     - From the registers
   * - ``pass``, ``pass_seq[63:0]``, ``pass_slot[3:0]``
     - out
     - Pulse: a packet passed
   * - ``drop``, ``replay``
     - out
     - Pulse: a packet failed, counted as a drop or a replay
   * - ``ks_seq[63:0]``, ``ks_slot[3:0]``
     - out
     - Receive target for the engine
   * - ``ks_valid[5:0]``, ``ks_h_valid``, ``ks[767:0]``, ``ks_h[127:0]``
     - in
     - From the engine
   * - ``gh_*``
     - 
     - The receive side of ``oce_ghash``
   * - ``stage_we``, ``stage_waddr[5:0]``, ``stage_wdata[127:0]``
     - out
     - Staging write port, link byte order
   * - ``stage_push``
     - out
     - Pulse: the packet in staging slot ``tail`` passed and is a read or a write
   * - ``stage_pop``
     - in
     - Pulse: the oldest staged packet has been committed

``oce_commit``

.. list-table::
   :header-rows: 1
   :widths: 32 8 60

   * - Port
     - Dir
     - Use
   * - ``stage_push``, ``stage_pop``
     - in, out
     - As above. Commit keeps its own copy of the count and the head slot.
   * - ``stage_re``, ``stage_raddr[5:0]``, ``stage_rdata[127:0]``
     - out, out, in
     - Staging read port
   * - ``free_valid``, ``free_entry[5:0]``
     - in
     - A free reorder entry
   * - ``alloc``, ``alloc_write``, ``alloc_id[7:0]``, ``alloc_bank[1:0]``, ``alloc_addr[31:0]``
     - out
     - Pulse: take ``free_entry`` for this request
   * - ``wb_valid``, ``wb_ready``, ``wb_addr[7:0]``, ``wb_data[127:0]``
     - out, in, out, out
     - Write of one line beat into the write-data buffer
   * - ``q_push``, ``q_bank[1:0]``, ``q_data[63:0]``
     - out
     - Pulse: append a command word to a bank queue

``oce_bank_queues``

.. list-table::
   :header-rows: 1
   :widths: 32 8 60

   * - Port
     - Dir
     - Use
   * - ``q_push``, ``q_bank[1:0]``, ``q_data[63:0]``
     - in
     - From commit
   * - ``mc_cmd_*``
     - 
     - The ports
   * - ``wr_issued``, ``wr_entry[5:0]``
     - out
     - Pulse: a write command was transferred on ``mc_cmd``
   * - ``cmdq0_*`` to ``cmdq3_*``
     - 
     - Regfile ports: ``we``, ``waddr[5:0]``, ``wdata[63:0]``, ``re``, ``raddr[5:0]`` out, ``rdata[63:0]`` in

``oce_write_buffer``

.. list-table::
   :header-rows: 1
   :widths: 32 8 60

   * - Port
     - Dir
     - Use
   * - ``wb_*``
     - 
     - From commit
   * - ``wr_issued``, ``wr_entry[5:0]``
     - in
     - From the bank queues
   * - ``mc_wdata*``
     - 
     - The ports
   * - ``wack``, ``wack_entry[5:0]``
     - out
     - Pulse: the last beat of that entry's line was transferred
   * - ``wdb_*``
     - 
     - ``ce``, ``we``, ``addr[7:0]``, ``wdata[127:0]`` out, ``rdata[127:0]`` in

``oce_reorder``

.. list-table::
   :header-rows: 1
   :widths: 32 8 60

   * - Port
     - Dir
     - Use
   * - ``free_valid``, ``free_entry[5:0]``, ``alloc``, ``alloc_*``
     - 
     - From commit. ``free_entry`` holds while ``free_valid`` is high and
       changes only after it is taken, and ``free_valid`` is low for one
       cycle after each allocation, so commit takes the entry in the cycle
       in which it pulses ``alloc``.
   * - ``wack``, ``wack_entry[5:0]``
     - in
     - From the write buffer
   * - ``mc_rdata*``
     - 
     - The ports
   * - ``stray``
     - out
     - Pulse: a stray line was discarded
   * - ``slot_pre``, ``slot_start``
     - in
     - Pulses from the slot timer at cycle ``S - 8`` and at the boundary
   * - ``pick_valid``, ``pick_entry[5:0]``, ``pick_write``, ``pick_id[7:0]``, ``pick_bank[1:0]``, ``pick_addr[31:0]``
     - out
     - The choice, valid at ``slot_start``
   * - ``pick_take``
     - in
     - Pulse with ``slot_start``: mark the choice as sending
   * - ``release_valid``, ``release_entry[5:0]``
     - in
     - Pulse: the reply has left, free the entry
   * - ``rob_rd``, ``rob_rd_addr[7:0]``
     - in
     - Read of the reorder data buffer for transmit. It is never refused, and
       the read-data intake waits.
   * - ``rob_rd_data[127:0]``, ``rob_rd_valid``
     - out
     - Registered read data, two cycles after ``rob_rd``
   * - ``rob_*``
     - 
     - The macro port: ``ce``, ``we``, ``addr[7:0]``, ``wdata[127:0]``, ``rdata[127:0]``

``oce_tx_path`` (parameter ``ROUND_UNITS``)

.. list-table::
   :header-rows: 1
   :widths: 32 8 60

   * - Port
     - Dir
     - Use
   * - ``link_tx_*``
     - 
     - The ports
   * - ``enable``, ``key_valid[15:0]``, ``tx_seq[63:0]``, ``tx_slot[3:0]``
     - in
     - From the registers
   * - ``seq_advance``
     - out
     - Pulse: ``TX_SEQ`` moves on by one
   * - ``ks_ready``, ``ks[767:0]``, ``ks_h[127:0]``, ``ks_slot[3:0]``, ``ks_hold``
     - 
     - To and from the engine
   * - ``gh_*``
     - 
     - The transmit side of ``oce_ghash``
   * - ``slot_pre``, ``slot_start``, ``pick_*``, ``release_valid``, ``release_entry``, ``rob_rd*``
     - 
     - To and from the reorder table

``oce_regs`` holds the registers of the interface document and drives the
``enable``, key, IV and sequence inputs above. It takes ``pass``, ``drop``,
``replay``, ``stray``, ``seq_advance`` and the key schedule's ``busy`` and
``done``, and drives ``flush`` and the key schedule's ``load``. Its bus port
to ``oce_axil_slave`` is a request and acknowledge pair that crosses from
``axi_clk`` to ``clk`` as ordinary synchronous paths.
