Nelson-OCE endpoint design plan
===============================

``oce_endpoint`` is one obfuscated memory-channel endpoint for the ASAP7 kit.
It sits between a link adapter, which abuts its south edge, and a DRAM
controller, and seals every link packet with AES-256-GCM. Each direction
carries exactly one packet per slot, real or dummy. The block is laid out flat
as a single level with ten SRAM macros and about 81,000 placed instances at
one round unit, and closes at 850 MHz at SS, 0.63 V, 100 C. The ports, packet format, registers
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
The free cycles (ten of 14 a store at one unit, six at two, two at three) carry the key
schedule's writes and the reads of ``H``.

Each unit's job is chosen three cycles before its first read. A job is a
block of the transmit buffer, of the receive buffer, or ``H`` for a key load.
The transmit and receive buffers each hold six blocks for one target
(sequence number, slot, fixed IV field): block 0 is ``E(K, J0)`` and blocks 1
to 5 are ``E(K, J0+i)``, together with the slot's ``H``. When a target changes,
or on a flush, the buffer and any job in flight for it are discarded and the
blocks are computed again.

Protocol models
---------------

The link protocol and the receive commit pipeline were model-checked in
Murphi before their RTL, at the smallest sizes at which requests collide.
``make model`` runs both (it needs the Debian package ``rumur``). The
decisions that the models forced, their counterexamples and what they leave
out are in the Protocol models document, section "Decisions". Each counterexample is a testbench case:
the replayed copy while staging is full (run ``replay``), completions just
before and after the cut-off and a reply still leaving at the next cut-off
(runs ``ordering`` and ``stalls``), and the host's rule for reloading an old
key slot (run ``rotation``).

Unit interfaces
---------------

Signal names are the port names of each module. Widths are given where they
are not 1. Pulses last one cycle. All units below run on ``clk`` with the
``clk`` domain reset ``rst_n``, except where stated.

``oce_keystream_engine`` (parameter ``ROUND_UNITS``, default 1)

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

``oce_tx_path`` (parameter ``ROUND_UNITS``, default 1, which sets the slot to 192 cycles)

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

Clocks and resets
-----------------

There is one clock root, the ``clk`` port. ``oce_clock_divider`` makes
``axi_clk`` with a clock gate whose enable is a toggle register that flips
every cycle and is never held, so ``axi_clk`` runs through every reset and
the ``axi_clk`` domain always samples its own reset. The constraints declare
``axi_clk`` as a generated clock on the gate's output with edges 1, 2 and 5,
and the clock tree balances its registers with the rest. Paths between
``clk`` and ``axi_clk`` are ordinary synchronous paths with no multicycle
exception. The toggle takes no reset. Two cycles before a reset of both
domains ends, a one-cycle pulse clears it, which gives it a known value even
from an unknown start and lengthens at most one ``axi_clk`` period.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Clock
     - Period
     - Registers
   * - ``clk``
     - 1.176 ns
     - Everything but the AXI4-Lite slave
   * - ``axi_clk``
     - 2.352 ns
     - ``oce_axil_slave``
   * - ``scan_clk`` (shift mode)
     - 10 ns
     - Every scan flip-flop, on the ``clk`` port, with the divider's gate
       held open by ``test_mode``

Each reset goes through its own ``oce_reset_sync``: two stages with an
asynchronous clear, which assert at once and release on ``clk``, then three
plain ``clk`` flip-flops. Only the last drives the domain's synchronous
reset, so an asynchronous assertion reaches every register on the same
edge and a live domain never acts on half-reset state. The clock divider
reads the first two plain stages, which release two cycles and one cycle
ahead of the domain, and sets the ``axi_clk`` phase in between, so that
``axi_clk_phase`` is known from the first cycle after the reset even from an
unknown start. Nothing but the next stage reads an asynchronous stage. The
minimum reset length of 8 cycles covers the three plain stages, one
``axi_clk`` period lengthened to three cycles, and two ``axi_clk`` edges
inside the reset.

In test mode both synchronizers are held in reset and the domain resets
follow the test guard alone. The reset ports are left out of that path, so
that in functional mode no path from a raw reset reaches a register outside
its synchronizer, whatever form synthesis gives the test-mode select. The
guard's two flip-flops are cleared while ``test_mode`` is 0, so on the first
two edges after ``test_mode`` rises the domain resets are active and
``scan_en_int`` (the scan enable of every scan flip-flop and clock gate) is
held off. ``test_mode`` has no timing to ``clk``, so the first stage may
already take it at the edge at which it rises, and the second stage keeps
one whole clearing edge. That edge clears every register, keys, ``H`` and keystream included, before any
shift. The round units' key registers never load while ``test_mode`` is 1,
so a capture cycle cannot take key words from the stores.

Timing budget
-------------

At SS, 0.63 V and 100 C the period leaves about 935 ps for logic and wires
after 35 ps of uncertainty, the 5% derate, the scan flip-flop's 109 ps
clock-to-output and 33 ps of setup. The SRAMs' 218 ps clock-to-output,
derated by 10% to 240 ps, is followed by a register before any logic, so the
round keys reach the round units' key registers in a cycle of their own and
never enter the round loop.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Path
     - Budget and structure
   * - AES round
     - Round-key 0 XOR, S-box, MixColumns and round-key XOR in one cycle,
       about 17 cells at the deepest
   * - GHASH digit step
     - Direction select, the AND plane of the digit against ``H`` times
       ``x^j``, a 32-input XOR tree and the fold, about 14 cells
   * - Sequence compare and increment
     - 64 bits split into two registered 32-bit halves
   * - Ready inputs
     - ``link_tx_ready``, ``mc_cmd_ready`` and ``mc_wdata_ready`` drive the
       load enable of their output registers, about 520 ps after the 590 ps
       budget (470 ps on the link)
   * - Oldest-eligible choice
     - Snapshot at the cut-off, eight cycles of pipeline to the boundary

Size and round units
--------------------

The first synthesis counted the cells at each ``ROUND_UNITS`` value, with
the same constraints and libraries:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - ``ROUND_UNITS``
     - Cells
     - Flip-flops
     - Cell area (µm²)
   * - 1
     - 70,747
     - 13,560
     - 9,667
   * - 2
     - 80,192
     - 14,250
     - 10,746
   * - 3
     - 89,449
     - 14,940
     - 11,828

The block is built at one round unit, the default, because it comes nearest
the requirements' estimate of about 50,000 placed instances. One unit gives
a slot of 192 cycles, which is the specification's throughput goal. Two
units (96 cycles) and three (64 cycles) stay supported by the RTL, the unit
tests and synthesis for a later speed grade.

The planned size is corrected to what one unit measures. The frozen RTL
synthesizes to 70,253 cells with 13,434 flip-flops, and the placed block
holds 80,967 instances, taps and macros included (``make place`` at commit
``e707ba9``). The estimate was missed in the flip-flops, which the planning
put at 7,700. The round units hold few of them. Three storage structures
hold two thirds:

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Unit
     - Flip-flops
     - Held there
   * - ``oce_reorder``
     - 4,012
     - The reply fields of the 64 reorder entries
   * - ``oce_keystream_engine``
     - 2,887
     - One packet of keystream ahead for each direction, and the round
       unit's state and key registers
   * - ``oce_rx_path``
     - 2,294
     - The beat skid buffer and the four-beat ciphertext buffer
   * - ``oce_tx_path``
     - 1,020
     - The staged header and beats of the next packet
   * - ``oce_write_buffer``
     - 834
     - The write order and its entries' state
   * - Others
     - 2,387
     - GHASH, registers, queues, commit, key schedule, AXI4-Lite and resets

The counts are the registers of the synthesized netlist by the instance
that holds them.

RTL freeze
----------

The RTL is frozen at commit ``b6a70be``, which makes one round unit the
default. It was frozen at two units before, and is frozen again because the
review of the change to one round unit (rows C1 to C3 of the design review
table) found the bench, the equivalence check and the outline tied to two
units. The outline is frozen with it: a die of 271.08 x 135.54 µm around a
core of 262.44 x 131.22 µm. Later RTL changes need a reason from a report,
a review or a failing test.

Floorplan
---------

The block is one flat level on a core of 262.44 x 131.22 µm in a die of
271.08 x 135.54 µm, both twice as wide as tall. You build the floorplan with
``make floorplan`` and the placement with ``make place``. They run the
layout scripts in ``flow/`` on the synthesized netlist and write
``build/pnr/2_floorplan.def`` and ``build/pnr/3_place.def``. The tools
behind each step are listed in the ``tools`` folder.

.. image:: layout_place.png
   :width: 100%

The picture is the placed block, drawn by ``make place-image``.

Outline
~~~~~~~

The outline is sized for 52% utilization of standard cells and macros at the
floorplan, after the scan swap, from the synthesis at one round unit. The
die is the outline that the chip sees in the LEF, so the die itself is 2:1,
and the core sits inside it on the site and row grid.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - Synthesized cells
     - 70,253, of which 13,434 are flip-flops
   * - Cell area after the scan swap
     - 10,585 µm²
   * - Macro area
     - 7,326 µm²
   * - Core area at 52%
     - (10,585 + 7,326) / 0.52 = 34,444 µm²
   * - Core at 2:1
     - 131.23 µm tall, rounded to 486 rows of 0.27 µm: 131.22 µm, and
       twice that wide, 4,860 sites of 0.054 µm: 262.44 µm. 34,437 µm²,
       52.0% utilization
   * - Die
     - 2.16 µm above and below the core, which keeps the edge pins clear of
       the rows, and 4.32 µm east and west, which keeps the die 2:1:
       271.08 x 135.54 µm, 36,742 µm²

The die area lies under the specification's outline goal of 37,400 µm². The
cell area and utilization are those that ``make floorplan`` reports at
commit ``17a8442``. When the floorplan utilization leaves 50% to 54%, the
floorplan check fails and you must derive the outline again.

Macros
~~~~~~

The macros are placed from the data flow at one round unit. The key stores
feed the single round unit and the key schedule between them, the data
buffers stand at the memory buses on the south edge, and the command queues
stand east, next to the commit and issue logic. The macro script finds each
macro as ``u_NAME/u_mem`` and places it relative to the core edges and to
the other macros. All fakeram pins lie on the macro's left edge, so R0 faces
them west and MY faces them east. Every macro stands on the 0.054 µm site
grid in x and on the 0.048 µm M4 track grid in y, so that its pins meet M4
tracks.

.. list-table::
   :header-rows: 1
   :widths: 22 10 22 46

   * - Instance
     - Orient
     - Lower left (µm)
     - Place
   * - ``u_keys0``
     - MY
     - 4.320, 86.544
     - Against the north and west edges, pins toward the round unit
   * - ``u_keys1``
     - R0
     - 81.054, 86.544
     - Against the north edge, closing a key band 110 µm wide
   * - ``u_stage0``
     - MY
     - 41.418, 54.240
     - Under the middle of the key band, pins toward ``u_stage1``
   * - ``u_stage1``
     - R0
     - 68.796, 54.240
     - Across a 19 µm channel from ``u_stage0``
   * - ``u_rob``
     - R0
     - 156.600, 2.160
     - Against the south edge at the east end of the read-data pins, pins
       toward the read-data intake
   * - ``u_wdb``
     - MY
     - 192.294, 16.224
     - Over the write-data pins with a 14 µm channel to the edge, pins
       toward the commit and issue logic
   * - ``u_cmdq0``, ``u_cmdq1``
     - MY
     - 227.988, 16.224 and 45.312
     - West column, pins east into a 22 µm channel
   * - ``u_cmdq2``, ``u_cmdq3``
     - R0
     - 258.390, 16.224 and 45.312
     - East column against the east edge, pins west into the channel

The key band keeps the width it had at two round units, 110 µm, although
one unit needs less logic between the stores. A band of 100 µm was tried:
the east store's corner then overhung the east staging buffer by 1 µm, and
the 4.3 µm gap between them overflowed at global routing by two or three
tracks in two layouts of three (runs table). At 110 µm the stores clear the
staging buffers by 3.9 µm.

Rows stop 2.16 µm short of each macro's sides and 1.08 µm short of its top
and bottom, and no cell stands in those keep-outs. Macros side by side keep
at least 19 µm apart, so every row segment between them is at least 14 µm
long and gets its own taps. The two queues of a column stand 1.08 µm apart,
because abutted ones lose the vias on their facing edge rails.

Pins
~~~~

All signal pins are on M5 at the die edge. No south pin lies under
``u_rob``, which stands on that edge.

.. list-table::
   :header-rows: 1
   :widths: 14 66 20

   * - Edge
     - Pins, west to east
     - Pitch
   * - South
     - ``link_rx_valid``, ``link_rx_last``, ``link_rx_ready``,
       ``link_tx_valid``, ``link_tx_last``, ``link_tx_ready``, the link
       bytes interleaved (``link_rx_data[7:0]``, ``link_tx_data[7:0]``,
       ``link_rx_data[15:8]`` and so on), then ``mc_rdata_valid``,
       ``mc_rdata_last``, ``mc_rdata_ready``, ``mc_rdata_tag[5:0]`` and
       ``mc_rdata[127:0]``. Bits run in ascending order.
     - 0.384 µm, ending 2.16 µm west of ``u_rob``
   * - South
     - ``mc_wdata_valid``, ``mc_wdata_last``, ``mc_wdata_ready``,
       ``mc_wdata[127:0]``, ``mc_cmd_valid``, ``mc_cmd_ready`` and
       ``mc_cmd_data[63:0]``
     - 0.432 µm, starting 2.16 µm east of ``u_rob``
   * - North
     - The test, reset, status and scan pins in name order, then ``clk`` at
       the middle of the edge, then the ``s_axil`` pins in the order of the
       write address, write data, write response, read address and read
       data channels
     - 0.48 µm

The pin script spreads each south group over the stretch that the macros
leave, in whole M5 tracks of 0.048 µm. On the one-unit die the 399 west
pins have 153.36 µm between the die corner and ``u_rob``, just enough for
eight tracks (153.22 µm in all), and the 197 east pins have 94.52 µm, which
gives nine. The floorplan log of ``make floorplan`` prints both pitches.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 54

   * - Layer
     - Width (µm)
     - Pitch (µm)
     - Use
   * - M1, M2
     - 0.018
     - 0.54
     - Rails along the rows
   * - M5
     - 0.12
     - 2.7
     - Straps, and straps at 2.7 µm over each macro to its M4 supply rails
   * - M6
     - 0.288
     - 5.4
     - Straps
   * - M8
     - 0.8
     - 21.6
     - Mesh
   * - M9
     - 0.8
     - 10.8, offset 6.9
     - Mesh, and the block's supply pins. The offset puts the last pair over
       the east column of command queues (at 259.62 to 262.22 µm from the
       die's west edge, over the column at 258.39 to 266.75 µm).

M6 and M8 both run horizontally, so M6 reaches the mesh through via stacks
where it crosses M9. Those stacks and the vias between M8 and M9 use a cut
pitch of 0.114 µm, because the grid generator's own pitch breaks the V6
spacing rule. Its wide V6 cuts break the same rule, so the stacks use plain
cuts in at most five columns, which also keeps each stack's M7 pad under the
0.64 µm width limit of M7. The mesh straps stay under 1 µm wide. M8 wider than that
takes 1 µm of spacing along long runs, and the generator then drops most
stacks beside it.

The pitches come from a static drop estimate on the placed block at the
typical corner (0.7 V). The cells took 91.6 mW with 0.1 toggles per cycle at
the inputs and no clock tree, the macros took the powers of the
specification's limits (3, 2.5 and 1 mW), and every M9 strap was a source.
The figures rest on typical-only macro views and a vectorless activity, so
they are estimates.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - M5 pitch
     - M6 pitch
     - M9 pitch
     - VDD drop
     - VSS drop
   * - 5.4
     - 10.8
     - 10.8
     - 1.88%
     - 1.95%
   * - 5.4
     - 5.4
     - 10.8
     - 1.36%
     - 1.31%
   * - 2.7
     - 10.8
     - 10.8
     - 1.20%
     - 1.42%
   * - 2.7
     - 5.4
     - 10.8
     - 0.74%
     - 0.76%

The drop grows in proportion to the power, so the chosen grid stays under
the 2% limit up to about 240 mW. Sign-off's own analysis, with the
workload's activity, read 2.34% on VSS at ``u_cmdq2`` with the M9 offset at
2.0 µm and macro straps every 5.4 µm, because no M9 pair stood over the east
column of command queues. With the offset of 6.9 µm and macro straps every
2.7 µm it read 1.15% on VDD and 1.06% on VSS (second full sign-off record).

Clock tree and routing
~~~~~~~~~~~~~~~~~~~~~~

One tree of BUFx12 and BUFx16f cells is built from ``clk`` with a skew bound
of 25 ps. Both clock gates (the divider's and the key-word registers') sit
inside it, so ``axi_clk`` and the gated registers are balanced with the
rest. The 16 SRAM clock pins are taken off the clock net before the tree is
built, because the builder would otherwise put them on a macro tree of
their own clocked well before the registers. Afterwards each SRAM clock pin
gets its own BUFx12, driven from the net that drives its nearest register
leaf, so that it stands at the depth of the registers. An SRAM clock pin
takes 25 fF, about 40 flip-flop clock pins. Hanging the pins straight on the
leaves raised the clock-pin slew to 85.5 ps at the typical corner, and a
register file's two pins on one buffer read 84.5 ps at the slow corner.

The constraints limit the slew on every clock path to 80 ps in both modes
(``set_max_transition -clock_path``). The flip-flops' clock pins are
characterized from 5 to 320 ps of input slew, with table points at 40, 80
and 160 ps, and the SRAMs' clock pins from 9 to 227 ps. Up to 80 ps the
flip-flops' clock-to-output, setup and hold are read between table points at
most 40 ps apart, and the SRAMs stay far inside their range. The limit is
also under 7% of the period, which keeps the clock's duty and the gated
branches' edges sharp. ``make clock-report`` reads the slew at every pin of
the tree (buffers, clock gates and the register and SRAM clock pins) at
both corners in both modes, and fails where one is over the limit or where
the constraints set none.

After the tree the constraints are read again with the tree built, timing
is repaired with the clock tree margin, and the cells are legalized. Signal
nets route on M2 to M7 and clock trunks on M5 to M7. Global routing keeps
the stock reserve of 0.25 on every layer but M4 (0.15) and M6 (none),
because M4 and M6 run east to west into the pin edges of the staging
buffers and the key stores, where the stock reserve overflowed by up to 23
tracks. The placement's target density of 0.56 spreads the cells enough that
no gcell edge is over capacity. The flow stops on any global routing
overflow and any detailed routing violation. The stage margins are derived
in the correlation record (``make correlate-slack``): 105 ps at the
floorplan, 90 ps after the tree and 50 ps at global route.

Scan
~~~~

After the floorplan, every ``DFFHQNxN`` becomes its scan twin ``SDFHxN``,
with its scan enable on the net that drives the clock gates' test inputs
(``scan_en_int`` from the test guard). The test guard and the reset
synchronizers stay out of the chains, since a scanned synchronizer stage
would hold shifted data as test mode ends. That leaves 12 plain flip-flops
and 13,422 scan ones at one round unit.

After global placement the scan flip-flops are split into eight strips of
equal count from west to east. Each chain runs up its strip in bands
10.8 µm tall, turning at each band, from the south edge to the north edge
where the scan pins stand. Chains are 1,677 or 1,678 long. No chain holds
``u_core_reset`` or ``u_axi_reset``. ``SDFHxN`` has only a QN
output, so each stage inverts the shifted data. Each ``scan_in`` and
``scan_out`` port gets its own ``BUFx4_ASAP7_75t_R`` beside the pin, the
buffer that the other ports get.

Checks
~~~~~~

``make place`` stops when a constraint matches nothing, when an endpoint is
unconstrained or a register unclocked, when a macro is not fixed, not R0 or
MY, off the manufacturing grid, outside the core or overlapping another,
when VDD or VSS does not reach every cell and macro, or when SLVT cells are
over 35% of the cells. ``make check-floorplan`` then holds both DEFs to the
rules below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Rule
   * - Outline
     - Core aspect 2.00 within 0.01. Die exactly 2:1, with the core on the
       0.054 µm site and 0.27 µm row grid inside it. Floorplan utilization
       of cells and macros 52% within two points.
   * - Macros
     - All ten present, R0 or MY, fixed, on the manufacturing grid and the
       M4 tracks, inside the core, apart, and side by side at least 14 µm of
       rows apart
   * - Keep-outs
     - No cell within 2.16 µm beside or 1.08 µm above and below a macro
   * - Pins
     - The south order above, all other signal pins on the north edge,
       ``clk`` within 0.5 µm of the middle, supply pins on M9 alone
   * - Layers
     - Signals route on M2 to M7
   * - Chains
     - Eight chains from ``scan_in[i]`` to ``scan_out[i]``, lengths within
       one of each other, every scan flip-flop in one, none ending in a reset
       synchronizer, and one scan enable for the scan flip-flops and the
       clock gates

The 96-cycle grade (release 2.0)
--------------------------------

Release 2.0 is the 1.1 block at two round units, which carries one packet a
96-cycle slot in each direction. It keeps the function, registers, ports,
pin order, clocks, constraints and every limit of 1.x, and has an outline of
its own. Releases 1.0 and 1.1 stay buildable from the same checkout.

Source
~~~~~~

The 2.0 source is the checkout with the patches of ``eco/patches`` applied in
name order, then those of ``slot96/patches``. You build it with
``make slot96-tree``, which copies the checkout to ``build/slot96/tree`` and
keeps a file's date unless its content changed. The 2.0 patches are:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Patch
     - Change and reason
   * - ``01_round_units_default``
     - The default of ``ROUND_UNITS`` in ``oce_endpoint`` is 2. The sign-off
       bench, coverage, mutants, the equivalence reference and the four-state
       runs elaborate the top at its defaults.
   * - ``02_keystream_receive_first``
     - The receive target goes before the transmit target when it moved
       earlier, until transmit has waited 20 cycles. At two units, transmit
       first left every predicted packet's receive blocks late and the bench
       failed ``gaps``.
   * - ``03_ghash_take_turns``
     - GHASH takes turns block by block while both directions wait. At two
       units a receive tag waited for seven transmit blocks, and a read reply
       missed its slot in ``workload``.

The run record of the two-unit bench gives the reports behind patches 02
and 03. ``make slot96-synth`` synthesizes the copy with the 1.0 script and
settings at two round units. It fails unless its log shows the RTL read at
two units, its run record shows the copy's patched ``oce_endpoint.v`` read,
and the netlist holds ``u_keystream_engine.g_unit[1]``. ``make slot96-equiv``
checks a 2.0 netlist against the copy's RTL elaborated at its defaults, so a
netlist synthesized at one unit fails it.

Slot budget at two units
~~~~~~~~~~~~~~~~~~~~~~~~

Each slot needs six transmit blocks and six receive blocks, 12 jobs for the
round units, and 14 GHASH blocks. Two units choose two jobs every 14-cycle
frame, so a slot of 96 cycles holds 13.7 jobs. The key stores have six free
cycles a frame at two units (the table of the Keystream engine section),
which carry the key schedule's writes and the reads of ``H``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Work in a 96-cycle slot
     - Cycles
     - Measured
   * - Six transmit blocks after the target moves
     - 64
     - Keystream unit test, both targets moving together
   * - Transmit hold at the boundary
     - 12
     - Unit test model, 5 to 10 in the bench
   * - Receive blocks 1 to 5 after a header that was not predicted
     - 105
     - Keystream unit test, the bound of the interface document
   * - GHASH, seven blocks each way
     - 56
     - Four cycles a block, one multiplier
   * - Receive tag after the last beat
     - 46
     - ``workload``, median of 40 packets

The receive target moves to the next sequence number once a packet is
decrypted, so the next packet's receive blocks and the slot's transmit blocks
share the frames until the next header. The engine serves the older target
first and transmit on a tie, and gives transmit priority once it has waited
20 cycles, which still leaves its blocks ready before the next boundary. A
header that was not predicted waits up to 105 cycles for its keystream, longer
than the slot. The link adapter then holds its beats, and the next predicted
packets are served on time again.

Outline
~~~~~~~

The 2.0 outline is derived by the method of the Outline section, from the
two-unit netlist with the scheduling patches after the scan swap.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - Synthesized cells
     - 80,626, of which 14,141 are flip-flops
   * - Cell area after the scan swap
     - 11,792 µm²
   * - Macro area
     - 7,326 µm²
   * - Core area at 52%
     - (11,792 + 7,326) / 0.52 = 36,765 µm²
   * - Core at 2:1
     - 135.58 µm tall, rounded to 502 rows of 0.27 µm: 135.54 µm, and
       twice that wide, 5,020 sites of 0.054 µm: 271.08 µm. 36,742 µm²,
       52.0% utilization
   * - Die
     - The 1.0 margins, 2.16 µm above and below and 4.32 µm east and west:
       279.72 x 139.86 µm, 39,122 µm²

The die lies under the grade's outline goal of 39,900 µm². Note that the 2.0
core has the size of the 1.0 die. The figures are those that
``make slot96-floorplan`` reports at commit ``47b8f79``. The settings file
``slot96/config.mk`` holds the core and the die, and reads the 1.0 settings
for the rest.

Floorplan
~~~~~~~~~

The 2.0 floorplan is built by the 1.0 layout scripts on the new core, so the
macros keep their places relative to the core edges and to each other, and
the pins keep their order and pitches (0.384 µm for the 399 west pins and
0.432 µm for the 197 east pins, ``clk`` at 139.86 µm).

.. list-table::
   :header-rows: 1
   :widths: 22 10 22 46

   * - Instance
     - Orient
     - Lower left (µm)
     - Place
   * - ``u_keys0``, ``u_keys1``
     - MY, R0
     - 4.320 and 81.054, 90.864
     - The key band, 110 µm wide, against the north edge
   * - ``u_stage0``, ``u_stage1``
     - MY, R0
     - 41.418 and 68.796, 58.560
     - Under the middle of the key band
   * - ``u_rob``
     - R0
     - 165.240, 2.160
     - Against the south edge at the east end of the read-data pins
   * - ``u_wdb``
     - MY
     - 200.934, 16.224
     - Over the write-data pins
   * - ``u_cmdq0`` to ``u_cmdq3``
     - MY, R0
     - 236.628 and 267.030, 16.224 and 45.312
     - Two columns against the east edge

Both round units are placed in the key band between the key stores' pin
edges, 43.5 µm apart. The placer interleaves their registers there, and the
centre of each unit's registers lies about 20 µm from ``u_keys0``'s pins and
23 µm from ``u_keys1``'s. The key band keeps its width of 110 µm. The key
words reach both units' key registers in one cycle with 588 ps of setup slack
at SS or more, while the paths inside each unit, from its state back to its
state, have 92 ps. A narrower band would not shorten those, and global routing
already finds its tightest spot inside the band.

.. image:: slot96_units.png
   :width: 100%

The picture is the placed 2.0 block with the registers of ``g_unit[0]`` in
red and ``g_unit[1]`` in blue, drawn by ``make slot96-unit-place``. The slacks
are from ``make slot96-worst-paths`` on the routed layout at commit
``47b8f79``.

Checks
~~~~~~

The floorplan check holds the 2.0 floorplan and placement to the rules of the
Checks section, with the settings of ``slot96/config.mk`` over the 1.0 ones.
It runs in CI on the 2.0 floorplan and placed databases, straight after the
2.0 placement, and in the sign-off with every other project check on the 2.0
layout.

Power recovery at the 96-cycle grade (release 2.1)
--------------------------------------------------

Release 2.1 is the 2.0 block with clock gates on its idle register banks. It
keeps the function, registers, ports, the 96-cycle slot, the outline, core,
pins and M9 supply pins of 2.0, so a chip built around 2.0 takes it with new
timing and power views alone. Releases 1.0, 1.1 and 2.0 stay buildable from
the same checkout.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The 2.0 sign-off reads 80.7 mW at TT on the workload. The record of that
breakdown, "Power breakdown of release 2.0" in ``runs/``, gives it by group,
cell class, unit and register bank. In short:

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Part
     - Power (mW)
     - Moved by
   * - Macros, assumed by the sign-off configuration
     - 17.00
     - nothing in the design
   * - Macros, from the kit's Liberty (clock pins, every edge)
     - 38.10
     - nothing that gates registers
   * - Flip-flops (14,141)
     - 14.15
     - clock gates
   * - Clock-tree buffers (283)
     - 5.42
     - clock gates, behind which the leaf buffers are quiet
   * - Other logic
     - 6.04
     - sizing and threshold swaps

A flip-flop on the free clock draws 1.03 µW with no data at all, so nearly
all flip-flop power is clock-pin power. The goal of 72.0 mW asks for 8.7 mW,
about 8,500 flip-flops behind gates that are shut most of the time. In the
2.0 workload, 10,394 flip-flops sit in banks of eight or more whose bits
toggle in under 1.1% of the cycles, about once a slot.

Gates
~~~~~

Each idle bank with a load enable gets a gate through ``oce_clock_gate``
and loads on every edge of its gated clock, so synthesis leaves no hold
multiplexer. The gate's enable is the bank's 2.0 load condition, ORed with
the inverted synchronous reset, so that reset still clears the bank. Its test
input is the unit's new ``scan_en`` port, driven by ``scan_en_int``, so the
chains shift through every gate. A gate serves eight flip-flops or more.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Patch in ``slot96_lp/patches``
     - Change
   * - ``01_scan_enable_ports``
     - A ``scan_en`` input on the six gated units, wired to ``scan_en_int``
   * - ``02_unit_benches_scan_enable``
     - ``scan_en`` tied low in the six units' testbenches, nothing else
   * - ``03_reorder_clock_gates``
     - One gate per table entry (43 flip-flops each), and gates on the read
       skids, read data and pick registers
   * - ``04_commit_clock_gates``
     - Gates on the command, decode, allocation and beat captures
   * - ``05_keystream_engine_clock_gates``
     - One gate per keystream buffer slot in each direction, and gates on
       the targets, H values and counter block
   * - ``06_tx_path_clock_gates``
     - Gates on the header and each of the six beats
   * - ``07_rx_path_clock_gates``
     - Gates on the skids, header, tag, each ciphertext buffer, compare,
       sequence, target, H, first block, hash and result registers
   * - ``08_write_buffer_clock_gates``
     - Gates on the order table, both stages and the output register

The enables come from flip-flops or a few levels of logic. The deepest, the
receive path's ciphertext buffers, run through a 3-bit subtraction. On the
2.1 layout the worst gate enable checks at SS keep 151.9 ps, on the write
buffer's output gate, whose enable comes from the input ``mc_wdata_ready`` at
its 590 ps budget, and 172.3 ps on the reorder table's read skids from
``mc_rdata_valid``. Of the enables from inside the block, those of the
keystream buffer slots keep the least, 230.0 ps (``make lp-worst-paths``). The banks left on the free clock either load in most
cycles (AES round state and keys, GHASH accumulators, search stages, the
receive sequence compare), have an enable that fans out per flip-flop (the
reorder ranks and the busy, complete and sending bits, six or fewer
flip-flops an entry), or lie in units that keep their ports (the key
schedule window and GHASH H values, 512 flip-flops, about 0.5 mW). The write
buffer's order table keeps its per-entry select under one gate, because a
gate an entry would serve six flip-flops.

The table below gives every gate with its flip-flops, its enable duty on the
workload and the area it saves and adds. It is generated by
``scripts/gate_table.py`` from the 2.1 copy and its synthesized netlist,
which runs the workload with a probe bound to every ``oce_clock_gate``.

.. include:: gate_table.rst

Layout
~~~~~~

The 2.1 layout is a full implementation in ``build/slot96_lp`` with the 2.0
settings and scripts. ``slot96_lp/config.mk`` reads ``slot96/config.mk`` and
changes three things:

- Floorplan hooks keep the clock gates' test-input net whole through the
  floorplan's timing repair and free it for the scan swap, which finds the
  scan enable by its driver. A netlist whose repaired net had no copy left
  on that driver stopped the flow.

- The target density falls from 0.56 to 0.51. The gates take the hold
  multiplexers out, so the placer sees 39.1% of the free area filled where
  2.0 had 43.3%, and at 0.56 the cells gathered more tightly and left one M3
  gcell edge at the pin edge of ``u_stage1`` one track over capacity. 0.51
  keeps 2.0's ratio of density to fill.
- A detailed-placement hook renames the tie net that the scan stitch leaves
  with a scan output's name, and recovers power once: downsizing and
  threshold swaps under the placement margin, before the placement checks
  record the stage's slack. No later stage trades slack for power, so the
  stage-slack correlation reads only estimation error.

The die, core, rows, pins and supply grid are those of 2.0. The floorplan
check holds them to ``slot96_lp/outline_2_0.tsv``, a table generated once
from the released 2.0 DEF by ``scripts/outline_table.py``, which names that
DEF's SHA-256, and records the utilization instead of holding it to 52%.
The clock tree is built through the gates by the 2.0 tree settings, and the
clock report gives the arrivals of gated and ungated registers apart.

The 64-cycle grade at three round units (release 3.0)
-----------------------------------------------------

Release 3.0 is the 2.1 block at three round units, which carries one packet
a 64-cycle slot in each direction, on an outline of its own. It keeps the
function, registers, ports, pin sides and order, clocks, constraints, the
2.1 clock gates and every timing, layer, drop and macro-power limit of 2.x.
Its goals replace those of 2.1: at most 64 cycles a packet on the workload,
a die of at most 45,000 µm² and at most 80.7 mW, the figure of 2.0. Releases
1.0 to 2.1 stay buildable from the same checkout.

Source
~~~~~~

The 3.0 source is the checkout with the patches of ``eco/patches``,
``slot96/patches``, ``slot96_lp/patches`` and ``slot64/patches`` applied in
that order, which ``make s64-tree`` builds in ``build/slot64/tree``. A 3.0
patch changes RTL only, and ``make s64-patch-check`` refuses one that touches
anything else.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Patch
     - Change and reason
   * - ``01_round_units_default``
     - The default of ``ROUND_UNITS`` in ``oce_endpoint`` is 3. With this
       patch alone every bench run failed, because the transmit tag was not
       ready when the tag beat had to leave at cycle 46.
   * - ``02_ghash_64_bit_digit``
     - GHASH takes a 64-bit digit, two cycles a block, through the parameter
       ``DIGIT_WIDTH`` of ``oce_ghash``, whose default stays 32. The rule of
       turns of 2.0 is unchanged.
   * - ``03_keystream_second_transmit_buffer``
     - A second buffer of six transmit keystream blocks holds the next
       transmit number, filled in the frames that receive leaves and copied
       into the transmit buffer when the number steps. The receive-first limit
       is 2 cycles while transmit has four to six blocks to choose and 16 with
       at most three.

The slot record and the Second transmit keystream buffer at three round units give the measurements behind
patches 02 and 03. Two new unit testbenches in ``tests/slot64`` run against
the copy: ``oce_ghash_slot_tb`` drives GHASH with both directions at every
phase of the slot, and ``oce_keystream_slot_tb`` runs the engine in 64-cycle
slot traffic at every phase. A third, ``oce_h_gate_tb``, checks that the hash
key registers never load in test mode, in the 2.1 and 3.0 copies.

Slot budget at three units
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Work in a 64-cycle slot
     - Limit
     - Measured
   * - Keystream, 12 blocks, three a 14-cycle frame
     - 56 of 64 cycles
     - ``oce_keystream_slot_tb``: the receive target moves at least once a
       slot at every phase, transmit ready by cycle 44
   * - Transmit header taken by GHASH
     - cycle 7
     - cycle 3 at the latest, ``oce_ghash_slot_tb``
   * - Transmit tag ready
     - cycle 45
     - cycle 31 at the latest, ``oce_ghash_slot_tb``
   * - Receive tag after the last beat
     - 40 cycles
     - 29 at the latest, ``oce_ghash_slot_tb``. 20 (median) in ``workload``
   * - GHASH, seven blocks each way
     - 28 of 64 cycles
     - two cycles a block
   * - Receive blocks 1 to 5 after a header that was not predicted
     - 54 cycles
     - keystream unit test, the bound of the interface document

In release 3.0 the ``workload`` run read 67 cycles a packet, not 64. While
the replies lead their requests by two slots, the window from a request's
last beat to its reply's cut-off is 134 cycles, and the memory model alone
can take up to 140, so one reply after packet 8 missed its slot. This lies in
the run's warm-up and not in the block. Release 3.0.1 starts the run with
three reads at the memory's maximum latency, so every grade has the requests
in flight it needs before the window opens, and the 3.0 block reads 64 at
every seed (Throughput workload that measures the steady state). The Second
transmit keystream buffer at three round units gives the three attempts at
64 in the RTL and why none was kept.

Outline and floorplan
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - Synthesized cells
     - 86,395, of which 15,675 are flip-flops and 124 clock gates
   * - Cell area after the scan swap
     - 13,268 µm²
   * - Macro area
     - 7,326 µm²
   * - Core area at 52%
     - (13,268 + 7,326) / 0.52 = 39,604 µm²
   * - Core at 2:1
     - 521 rows of 0.27 µm (140.67 µm) and 5,210 sites of 0.054 µm
       (281.34 µm), 52.0% utilization
   * - Die
     - The 1.0 margins: 289.98 x 144.99 µm, 42,044 µm²

The macros keep their places relative to the core's edges, and the pins keep
their sides and order, spread to the new width. The key band is 130 µm wide
(``slot64/macros.tcl`` with ``OCE_KEY_BAND``), so 63.5 µm lie between the key
stores' pin edges for the three units. At 110 µm placement missed a unit's
state path by 117 ps, and at 150 µm global routing ended 11 ps worse than at
130 µm (Layout of the 64-cycle grade). The stage margins stay at 105, 90 and 50 ps,
derived from 3.0 layouts built at candidate margins (3.0 correlation
record).

Checks
~~~~~~

Every project check runs on the 3.0 layout and source through ``make
s64-checks``: the floorplan check at 52%, the scan flush, the reset-clear
check, the clock report, the SLVT share, the four-state run, the layer RC and
stage-slack correlations, and the receive recovery at 54 cycles, which
``make s64-rx-recovery-negative`` sees fail at 53. CI runs the 3.0 unit tests,
the function sign-off, the flow through placement, the floorplan check, the
equivalence check and the early sign-off in a lane of its own.

Macro clock gating at the 64-cycle grade (release 3.1)
------------------------------------------------------

Release 3.1 is the 3.0 block with a clock gate in front of each of its 16
SRAM clock pins. It keeps the function, registers, ports, the 64-cycle slot,
the outline, core, pins and M9 supply pins of 3.0, so a chip built around
3.0 takes it with new timing and power views alone. Every earlier release
stays buildable from the same checkout.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Release 3.0.1 reads 73.9 mW at TT on the workload, and the ten macros draw
55.1 mW of it. 17.0 mW is the power that the sign-off configuration assumes
for each macro, which no design change moves. 36.6 mW is what the kit's
macro Liberty puts on the 16 clock pins, 1.345 pJ at every edge whether the
port is used or not, so 2.29 mW a pin at 850 MHz. Most ports are idle in
most cycles of the workload. A command queue is read and written in under
0.5% of the cycles, the staging buffers in 3 to 5%, the data buffers in 3
to 5%, and only the key stores in 58 to 59%.

Gates
~~~~~

Patch 01 of ``slot64_lp/patches`` gives each SRAM wrapper a ``scan_en``
input and one ``oce_clock_gate`` for each macro clock pin. The wrapper keeps
its ports otherwise, and the top drives the new input from ``scan_en_int``,
so shift mode clocks the macros as 3.0 does.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Wrapper
     - Pin
     - Gate enable
   * - ``oce_sram_64x64`` (command queues, staging buffers)
     - ``rclk``, ``wclk``
     - ``re`` and ``we``
   * - ``oce_sram_256x128`` (write data, reorder data)
     - ``clk``
     - ``ce``
   * - ``oce_sram_64x256`` (key stores)
     - ``clk``
     - ``ce``

The strobe still reaches its macro pin, so the macro samples the same edges
as in 3.0, and every read and write happens in the same cycle with the same
data. The gate samples the strobe one stage of the tree earlier than the
macro does, so a strobe that would miss at the gate is computed a cycle
earlier in its unit. None needed it: the reorder buffer's ``ce``, the
tightest, kept 232.7 ps at its macro on 3.0 and 227.1 ps at its gate on
3.1. The gate table (``slot64_lp/gate_table.tsv``, generated by
``scripts/macro_gate_table.py``) gives each pin's power, duty, saving, gate
cost and strobe slack. Every pin saves at least 0.94 mW against about
1 µW for its gate, so all 16 are gated, for a predicted 40.6 mW.

Patch 02 ties the new input low in the SRAM unit testbench, which would
otherwise leave it floating. A floating test input makes the gated clock go
to X every cycle, which the macro models take as an edge, so any enable
would pass (design review, row M3).

Clock tree
~~~~~~~~~~

The 3.0 hooks hang each macro clock pin on a buffer of its own beside the
nearest register leaf, after a walk that stops at clock gates, and they
stay for the earlier releases. 3.1 has hooks of its own in ``slot64_lp``.
They take the gates' clock pins off the tree before it is built, then hang
each gate on the net one stage above the leaf that 3.0 hangs its macro pin
at, and insert a ``BUFx12`` between the gate and the pin, placed beside the
pin. The gate takes the place of a tree buffer, so the macro pin keeps about
its 3.0 latency, and the gate cell never drives the 25 fF pin alone, which
would break the 80 ps clock slew limit (design review, rows M1 and M2).

Layout
~~~~~~

``slot64_lp/config.mk`` reads the 3.0 settings and changes only the two
tree hooks. The macro placement, key band, placement density and the stage
margins of 105, 90 and 50 ps stay, with the 3.0 correlation record as their
reason. The floorplan check holds die, core, rows and pins to
``slot64_lp/outline_3_0.tsv``, generated once from the released 3.0 DEF by
``scripts/outline_table.py``, which names its SHA-256.

Checks
~~~~~~

Every project check of 3.0 runs on the 3.1 layout and source through ``make
s64lp-checks``, with two more. ``make s64lp-macro-clock-check`` shows that
each macro clock pin reaches ``clk`` only through its own gate and a leaf
buffer, on the tree, global-route and final databases. ``make
s64lp-macro-clock-report`` lists the slew of every gate output, leaf buffer
and macro pin at SS and FF, and each pin's latency beside 3.0's. ``make
s64lp-trace-compare`` runs every bench run on the 3.0 and 3.1 copies at the
same seeds and requires equal cycles, addresses and data at every macro
port. With gated clocks the locked macro models no longer drive X after an
edge without a read, so stale read data is no longer flagged in 3.1 runs.
The consumers of read data are those of 3.0, and the 3.0 runs keep that
check. CI runs the 3.1 unit tests, the unpatched SRAM testbench, the
function sign-off, the flow through placement, the floorplan check, the
equivalence check and the early sign-off in a lane of its own, and the
trace comparison after the lanes.

Hold-repair area recovery at the 64-cycle grade (release 3.2)
--------------------------------------------------------------

Release 3.2 is a new layout of the 3.1 netlist. It keeps the source,
netlist, function, outline, core, pins, supply pins, macro placement and LEF
of 3.1, so a chip built around 3.1 changes only its timing, power and test
views. 3.1 has 12,502 hold buffers (1,003 µm²), and 9,835 of them sit on scan
hops between flip-flops on different clock leaves, because the chains are
stitched at placement, before the tree exists.

Cell lists
~~~~~~~~~~

The stock platform settings overwrite the flow's ``DONT_USE_CELLS`` with
their own list, which bars the hold buffers ``HB1xp67`` to ``HB4xp67``, so
every earlier layout was built with the stock list. 3.2 gives the technology
set-up's list on make's command line and sets it in the floorplan and
detailed placement stages, which otherwise resize cells with no list. ``make
s64ar-cell-lists`` compares the lists that the flow reads with the set-up's
and holds the floorplan, placed and final layouts to it. The set-up's list
offers the larger scan cells, which timing-driven global placement took for
3,864 flip-flops in the first 3.2 layout, which read 40.65 mW against the
goal of 40.4 mW with a tree built for them. The register cells are barred for
that stage alone, as the stock list barred the scan cells in 3.1.

Chains by clock leaf
~~~~~~~~~~~~~~~~~~~~

The 3.2 tree hook (``slot64_ar/cts_post.tcl``) stitches the chains again
after the tree is built and before its repair. The flip-flops on one leaf
follow each other, found by a walk through buffers, inverters and clock
gates, and the leaves follow the strips that placement stitched. Each chain
keeps its ports, its length and the rule on which flip-flops may not end it.
A macro clock gate whose clock input reads over 70 ps on the placement
estimate gets a leaf buffer of its own, to keep the 80 ps clock slew limit.
``make s64ar-scan-leaf-order`` fails when the hops across leaves outnumber
the leaves plus the chain splits. The scan flush and the reset-clear check
read the 3.2 chains from the tree stage's log.

Hold margins
~~~~~~~~~~~~

Hold repair uses the set-up's hold buffers alone, with one margin for the
tree stage and one for global route. The tree stage needs the mean hold
shift to sign-off plus one sigma, and global route the mean plus three
sigmas plus 6 ps for flat chip timing (``make s64ar-correlate-hold``). The
margins are chosen from layouts built at candidate margins as the covering
pair with the least cell area, and both stay at 15 ps (3.2 layout record).
The earlier releases keep 15 ps.

Checks
~~~~~~

Every project check of 3.1 runs on the 3.2 layout through ``make
s64ar-checks``, with the source check, the cell-list check, the chain-order
check and the hold-margin correlation added. CI runs the 3.1 unit tests and
function sign-off, since the sources are equal, and the 3.2 flow through
placement with its checks and early sign-off in place of the 3.1 flow.
``make release-layouts`` rebuilds the 3.1 layout outside CI.
