Power of releases 2.0 and 2.1
=============================

This record splits the power of the 2.0 sign-off run of record (DEF SHA-256
``073a67ba...``) into the report's groups, cell classes, units and register
banks, to choose the banks that release 2.1 gates. The figures are at TT on
the workload run (``+test=workload +seed=1``, 5,183 cycles of 1.176 ns),
with the activity that the sign-off command took from the simulation of the
final netlist. You can print every table below again with:

.. code-block:: text

   scripts/power_breakdown.py build/signoff/oce_endpoint_slot96
   scripts/bank_activity.py build/signoff/oce_endpoint_slot96/activity/activity.tcl build/slot96/pnr/6_final.v

Give ``power_breakdown.py`` a second sign-off folder to put the 2.1 figures
beside these.

How the total is made
---------------------

The 80.71 mW of ``power_mw`` is the per-instance power of the layout
(63.71 mW over 210,095 instances) plus the macros' assumed power from the
configuration's ``[power]`` table (17.00 mW: six 64x64 macros at 1.0 mW, two
256x128 at 3.0 mW and two 64x256 at 2.5 mW). The 63.71 mW already holds
38.10 mW that the kit's macro Liberty gives the ten macros, so the report's
macro group reads 55.10 mW. The script stops unless both sums hold to
0.01 mW:

.. code-block:: text

   power-breakdown: 210095 instances draw 63.71 mW, the macros' assumed power is 17.00 mW, together 80.71 mW against power_mw 80.71

The macro Liberty puts its energy on the clock pins (1.345 pJ on each edge of
both clocks of a 64x64 macro), whether or not the macro is read or written.
None of the 55.10 mW therefore moves with the register gates of 2.1. All
macro figures rest on abstract models and are estimates.

Report groups
-------------

.. csv-table::
   :header: "Group", "Power (mW)"

   "Total", "80.71"
   "Internal", "54.22"
   "Switching", "8.13"
   "Leakage", "1.35"
   "Clock", "5.43"
   "Sequential", "14.15"
   "Combinational", "6.04"
   "Macro", "55.10"

Cell classes
------------

A cell is classed by its Liberty: flip-flops by their ``ff`` group, clock
gates by their clock gating attribute and macros by their ``memory`` group.
A logic cell is a clock-tree buffer when its name starts with ``clkbuf`` or
``clkload``, or when the sign-off clock report lists its output as carrying a
clock. That finds the same 283 buffers (209 BUFx12 and 74 BUFx16f) as the
report's clock group. Cells without Liberty are fill, decap and tap cells,
and draw nothing.

.. csv-table::
   :header: "Class", "Cells", "Power (mW)"

   "Flip-flops", "14,141", "14.15"
   "Clock gates", "2", "0.00"
   "Clock-tree buffers", "283", "5.42"
   "Other combinational", "75,771", "6.04"
   "Fill, decap and tap", "119,888", "0.00"
   "Macros", "10", "38.10"
   "Macros, assumed", "10", "17.00"
   "Total", "210,105", "80.71"

The standard cells draw 25.61 mW. Of that, the flip-flops take 14.15 mW and
the clock-tree buffers 5.42 mW, so the clock network and the registers' clock
pins take about three quarters of the cell power that a design change can
move. The remaining logic draws 6.04 mW.

Units
-----

A unit is the instance name up to the first dot. Synthesis flattens the
logic, so most logic cells carry no unit name. Each one is given to the units
whose registers and macros it feeds through logic alone, and its power is
split equally among them. The macro column holds both the Liberty figure and
the assumed power.

.. csv-table::
   :header: "Unit", "Flip-flops", "Flip-flop mW", "Combinational mW", "Macro mW", "Total mW", "Share %"

   "u_keystream_engine", "3,593", "3.88", "4.25", "0.00", "8.13", "10.1"
   "u_stage0", "0", "0.00", "0.01", "5.71", "5.72", "7.1"
   "u_stage1", "0", "0.00", "0.01", "5.71", "5.72", "7.1"
   "u_cmdq1", "0", "0.00", "0.00", "5.70", "5.70", "7.1"
   "u_cmdq3", "0", "0.00", "0.00", "5.70", "5.70", "7.1"
   "u_cmdq2", "0", "0.00", "0.00", "5.70", "5.70", "7.1"
   "u_cmdq0", "0", "0.00", "0.00", "5.70", "5.70", "7.1"
   "u_rob", "0", "0.00", "0.01", "5.42", "5.43", "6.7"
   "(clock tree)", "0", "0.00", "5.42", "0.00", "5.42", "6.7"
   "u_wdb", "0", "0.00", "0.00", "5.42", "5.42", "6.7"
   "u_keys1", "0", "0.00", "0.01", "5.01", "5.02", "6.2"
   "u_keys0", "0", "0.00", "0.01", "5.01", "5.02", "6.2"
   "u_reorder", "4,012", "4.07", "0.03", "0.00", "4.10", "5.1"
   "u_rx_path", "2,294", "2.25", "0.12", "0.00", "2.37", "2.9"
   "u_ghash", "651", "0.73", "1.42", "0.00", "2.15", "2.7"
   "u_tx_path", "1,020", "0.98", "0.07", "0.00", "1.05", "1.3"
   "u_write_buffer", "834", "0.82", "0.01", "0.00", "0.83", "1.0"
   "u_bank_queues", "394", "0.39", "0.00", "0.00", "0.39", "0.5"
   "u_regs", "575", "0.33", "0.01", "0.00", "0.34", "0.4"
   "u_commit", "325", "0.31", "0.01", "0.00", "0.32", "0.4"
   "u_key_schedule", "273", "0.28", "0.04", "0.00", "0.32", "0.4"
   "u_axil_slave", "156", "0.08", "0.00", "0.00", "0.08", "0.1"
   "(top level)", "0", "0.00", "0.03", "0.00", "0.03", "0.0"
   "u_clock_divider", "2", "0.00", "0.00", "0.00", "0.01", "0.0"
   "u_core_reset", "5", "0.01", "0.00", "0.00", "0.01", "0.0"
   "u_axi_reset", "5", "0.01", "0.00", "0.00", "0.01", "0.0"
   "u_test_guard", "2", "0.00", "0.00", "0.00", "0.00", "0.0"

The reorder table, keystream engine, receive path, transmit path, write
buffer and GHASH hold 12,404 of the 14,141 flip-flops and 12.73 mW of
flip-flop power. Only the keystream engine and GHASH spend more on logic than
on their flip-flops.

Clock-pin power of the flip-flops
---------------------------------

A flip-flop on the full clock whose other pins toggle in at most one cycle in
a thousand draws only its clock-pin and leakage power. The median over those
quiet flip-flops gives each cell's clock-only power:

.. csv-table::
   :header: "Cell", "Flip-flops", "Quiet", "Power (µW)", "Energy a cycle (fJ)", "From"

   "SDFHx1_ASAP7_75t_R", "13,357", "5,360", "1.026", "1.21", "its quiet flip-flops"
   "SDFHx1_ASAP7_75t_L", "497", "51", "1.087", "1.28", "its quiet flip-flops"
   "SDFHx2_ASAP7_75t_R", "262", "57", "1.026", "1.21", "its quiet flip-flops"
   "SDFHx3_ASAP7_75t_R", "10", "0", "1.026", "1.21", "all quiet flip-flops"
   "DFFASRHQNx1_ASAP7_75t_R", "6", "6", "1.043", "1.23", "its quiet flip-flops"
   "DFFHQNx1_ASAP7_75t_R", "5", "5", "0.991", "1.17", "its quiet flip-flops"
   "SDFHx2_ASAP7_75t_SL", "3", "0", "1.026", "1.21", "all quiet flip-flops"
   "DFFHQNx2_ASAP7_75t_R", "1", "1", "1.026", "1.21", "all quiet flip-flops"

An SDFHx1 flip-flop draws 1.026 µW (1.21 fJ a cycle) with a clock and no data,
somewhat more than the 0.4 to 0.5 fJ an edge that the plan assumed, so the
14,141 clock pins take about 14.2 mW rather than 12 mW. The 256 key-word
flip-flops behind ``u_regs.u_key_gate``, whose clock runs in 0.6% of the
cycles, draw 0.006 µW each. A flip-flop behind a gate therefore saves about
1.02 µW times the share of cycles in which the gate is shut.

.. csv-table::
   :header: "Unit", "Flip-flops", "Flip-flop mW", "Clock-pin estimate mW", "Clock-pin share %"

   "u_keystream_engine", "3,593", "3.88", "3.71", "96"
   "u_reorder", "4,012", "4.07", "4.12", "101"
   "u_rx_path", "2,294", "2.25", "2.35", "105"
   "u_ghash", "651", "0.73", "0.67", "91"
   "u_tx_path", "1,020", "0.98", "1.05", "107"
   "u_write_buffer", "834", "0.82", "0.86", "104"
   "u_bank_queues", "394", "0.39", "0.40", "104"
   "u_regs", "575", "0.33", "0.33", "100"
   "u_commit", "325", "0.31", "0.33", "107"
   "u_key_schedule", "273", "0.28", "0.28", "101"
   "u_axil_slave", "156", "0.08", "0.08", "100"
   "u_clock_divider", "2", "0.00", "0.00", "43"
   "u_core_reset", "5", "0.01", "0.01", "101"
   "u_axi_reset", "5", "0.01", "0.01", "100"
   "u_test_guard", "2", "0.00", "0.00", "76"

The estimate exceeds the flip-flop power of several units by up to 7%. The
Liberty energy of a flip-flop depends on its state and on its data pins, and
the quiet flip-flops, most of which hold a 1, set the figure. Read the table
as showing that practically all the flip-flop power is clock-pin power, not
as a finer split.

Register banks
--------------

A bank is the RTL register name of its flip-flops, without the suffix that
synthesis appends and without bit and word indices. Its highest per-bit
toggle rate on the workload is a lower bound of the share of cycles in which
it loads. The 111 banks of eight or more flip-flops hold 13,544 flip-flops.
Of those, 10,394 sit in banks on the full clock whose bits toggle in fewer
than 0.011 of the cycles, about once a slot, and 11,300 in banks under 0.05.

.. csv-table::
   :header: "Bank", "Flip-flops", "With load enable", "Highest toggles a cycle", "Mean toggles a cycle", "Clock edges a cycle"
   :widths: 40 12 12 12 12 12

   "``u_reorder.entry_addr``", 2048, 2048, 0.0017, 0.0001, 1.000
   "``u_keystream_engine.rx_blocks``", 768, 768, 0.0056, 0.0040, 1.000
   "``u_keystream_engine.tx_blocks``", 768, 768, 0.0069, 0.0047, 1.000
   "``u_reorder.entry_id``", 512, 512, 0.0019, 0.0000, 1.000
   "``u_reorder.rank``", 384, 384, 0.0039, 0.0001, 1.000
   "``u_write_buffer.order_entry``", 384, 384, 0.0002, 0.0000, 1.000
   "``u_key_schedule.window``", 256, 256, 0.0041, 0.0028, 1.000
   "``u_keystream_engine.g_unit[0].u_round.key_a``", 256, 256, 0.2074, 0.1038, 1.000
   "``u_keystream_engine.g_unit[0].u_round.key_b``", 256, 256, 0.2076, 0.1074, 1.000
   "``u_keystream_engine.g_unit[1].u_round.key_a``", 256, 256, 0.2061, 0.1030, 1.000
   "``u_keystream_engine.g_unit[1].u_round.key_b``", 256, 256, 0.2061, 0.1066, 1.000
   "``u_regs.key_words``", 256, 256, 0.0004, 0.0002, 0.006
   "``u_rx_path.skid0``", 129, 129, 0.0185, 0.0135, 1.000
   "``u_rx_path.skid1``", 129, 129, 0.0168, 0.0137, 1.000
   "``u_commit.wb_data``", 128, 128, 0.0073, 0.0057, 1.000
   "``u_ghash.acc_rx``", 128, 128, 0.1190, 0.1079, 1.000
   "``u_ghash.acc_tx``", 128, 128, 0.1405, 0.1271, 1.000
   "``u_ghash.digits``", 128, 128, 0.2470, 0.1614, 1.000
   "``u_ghash.h_rx``", 128, 128, 0.0002, 0.0001, 1.000
   "``u_ghash.h_tx``", 128, 128, 0.0002, 0.0001, 1.000
   "``u_keystream_engine.block_in``", 128, 128, 0.1028, 0.0039, 1.000
   "``u_keystream_engine.g_unit[0].u_round.state``", 128, 128, 0.3780, 0.3635, 1.000
   "``u_keystream_engine.g_unit[1].u_round.state``", 128, 128, 0.3749, 0.3611, 1.000
   "``u_keystream_engine.rx_h_value``", 128, 128, 0.0002, 0.0001, 1.000
   "``u_keystream_engine.tx_h_value``", 128, 128, 0.0002, 0.0001, 1.000
   "``u_reorder.entry_bank``", 128, 128, 0.0017, 0.0001, 1.000
   "``u_reorder.rob_rd_data``", 128, 128, 0.0170, 0.0089, 1.000
   "``u_reorder.skid0_data``", 128, 128, 0.0083, 0.0044, 1.000
   "``u_reorder.skid1_data``", 128, 128, 0.0085, 0.0047, 1.000
   "``u_rx_path.block0``", 128, 128, 0.0056, 0.0040, 1.000
   "``u_rx_path.cipher0``", 128, 128, 0.0056, 0.0040, 1.000
   "``u_rx_path.cipher1``", 128, 128, 0.0052, 0.0039, 1.000
   "``u_rx_path.cipher2``", 128, 128, 0.0054, 0.0038, 1.000
   "``u_rx_path.cipher3``", 128, 128, 0.0056, 0.0039, 1.000
   "``u_rx_path.cipher4``", 128, 128, 0.0056, 0.0038, 1.000
   "``u_rx_path.gh_h``", 128, 128, 0.0002, 0.0001, 1.000
   "``u_rx_path.gh_in_data``", 128, 128, 0.0330, 0.0236, 1.000
   "``u_rx_path.hash_result``", 128, 128, 0.0054, 0.0039, 1.000
   "``u_rx_path.header_block``", 128, 128, 0.0077, 0.0001, 1.000
   "``u_rx_path.stage_wdata``", 128, 0, 0.0372, 0.0326, 1.000
   "``u_rx_path.tag_block``", 128, 128, 0.0050, 0.0039, 1.000
   "``u_tx_path.beat1``", 128, 128, 0.0060, 0.0046, 1.000
   "``u_tx_path.beat2``", 128, 128, 0.0062, 0.0046, 1.000
   "``u_tx_path.beat3``", 128, 128, 0.0060, 0.0046, 1.000
   "``u_tx_path.beat4``", 128, 128, 0.0062, 0.0045, 1.000
   "``u_tx_path.beat5``", 128, 128, 0.0068, 0.0045, 1.000
   "``u_tx_path.beat6``", 128, 128, 0.0108, 0.0091, 1.000
   "``u_tx_path.link_tx_data``", 128, 128, 0.0367, 0.0318, 1.000
   "``u_write_buffer.mc_wdata``", 128, 128, 0.0073, 0.0057, 1.000
   "``u_write_buffer.stage0_data``", 128, 128, 0.0044, 0.0030, 1.000
   "``u_write_buffer.stage1_data``", 128, 128, 0.0044, 0.0028, 1.000
   "``u_reorder.stage1_rank``", 96, 0, 0.0154, 0.0002, 1.000
   "``u_bank_queues.mc_cmd_data``", 64, 64, 0.0075, 0.0023, 1.000
   "``u_bank_queues.queue[0].head_word``", 64, 64, 0.0006, 0.0002, 1.000
   "``u_bank_queues.queue[1].head_word``", 64, 64, 0.0017, 0.0006, 1.000
   "``u_bank_queues.queue[2].head_word``", 64, 64, 0.0012, 0.0005, 1.000
   "``u_bank_queues.queue[3].head_word``", 64, 64, 0.0023, 0.0008, 1.000
   "``u_commit.q_data``", 64, 64, 0.0075, 0.0023, 1.000
   "``u_keystream_engine.rx_target_seq``", 64, 64, 0.0079, 0.0002, 1.000
   "``u_keystream_engine.tx_target_seq``", 64, 64, 0.0093, 0.0003, 1.000
   "``u_regs.rx_last_seq``", 64, 64, 0.0077, 0.0002, 1.000
   "``u_regs.tx_seq``", 64, 64, 0.0093, 0.0003, 1.000
   "``u_reorder.busy``", 64, 64, 0.0039, 0.0002, 1.000
   "``u_reorder.complete``", 64, 64, 0.0039, 0.0002, 1.000
   "``u_reorder.sending``", 64, 64, 0.0039, 0.0002, 1.000
   "``u_reorder.write``", 64, 64, 0.0012, 0.0001, 1.000
   "``u_rx_path.ks_seq``", 64, 64, 0.0079, 0.0002, 1.000
   "``u_rx_path.last_seq``", 64, 0, 0.0077, 0.0002, 1.000
   "``u_rx_path.pass_seq``", 64, 64, 0.0077, 0.0002, 1.000
   "``u_rx_path.predict_seq``", 64, 0, 0.0079, 0.0002, 1.000
   "``u_rx_path.seq_next``", 64, 64, 0.0075, 0.0002, 1.000
   "``u_tx_path.header_seq``", 64, 64, 0.0091, 0.0003, 1.000
   "``u_axil_slave.bus_wdata``", 32, 32, 0.0031, 0.0020, 0.500
   "``u_axil_slave.s_axil_rdata``", 32, 32, 0.0008, 0.0001, 0.500
   "``u_axil_slave.w_data``", 32, 32, 0.0031, 0.0020, 0.500
   "``u_commit.alloc_addr``", 32, 32, 0.0048, 0.0038, 1.000
   "``u_commit.command_addr``", 32, 32, 0.0048, 0.0038, 1.000
   "``u_keystream_engine.rx_target_iv``", 32, 32, 0.0002, 0.0001, 1.000
   "``u_keystream_engine.tx_target_iv``", 32, 32, 0.0002, 0.0001, 1.000
   "``u_regs.bus_rdata``", 32, 32, 0.0012, 0.0001, 1.000
   "``u_regs.rx_iv``", 32, 32, 0.0002, 0.0001, 1.000
   "``u_regs.tx_iv``", 32, 32, 0.0002, 0.0001, 1.000
   "``u_reorder.pick_addr``", 32, 32, 0.0050, 0.0039, 1.000
   "``u_reorder.stage1_index``", 32, 0, 0.0087, 0.0006, 1.000
   "``u_rx_path.predict_high``", 32, 0, 0.0000, 0.0000, 1.000
   "``u_rx_path.predict_low``", 32, 0, 0.0079, 0.0005, 1.000
   "``u_rx_path.seq_next_low``", 32, 32, 0.0075, 0.0005, 1.000
   "``u_reorder.stage2_rank``", 24, 0, 0.0150, 0.0007, 1.000
   "``u_commit.command_head``", 18, 18, 0.0077, 0.0017, 1.000
   "``u_regs.drop_count``", 16, 0, 0.0000, 0.0000, 1.000
   "``u_regs.key_valid``", 16, 0, 0.0002, 0.0000, 1.000
   "``u_regs.replay_count``", 16, 0, 0.0000, 0.0000, 1.000
   "``u_regs.stray_count``", 16, 0, 0.0000, 0.0000, 1.000
   "``u_reorder.stage1_valid``", 16, 0, 0.0085, 0.0005, 1.000
   "``u_reorder.stage2_index``", 16, 0, 0.0087, 0.0021, 1.000
   "``u_keystream_engine.phase``", 14, 0, 0.1428, 0.1425, 1.000
   "``u_keystream_engine.g_unit[0].u_round.round``", 13, 0, 0.1038, 0.1038, 1.000
   "``u_keystream_engine.g_unit[1].u_round.round``", 13, 0, 0.1030, 0.1030, 1.000
   "``u_axil_slave.ar_addr``", 12, 12, 0.0019, 0.0005, 0.500
   "``u_axil_slave.aw_addr``", 12, 12, 0.0039, 0.0007, 0.500
   "``u_axil_slave.bus_addr``", 12, 12, 0.0058, 0.0012, 0.500
   "``u_commit.alloc_id``", 8, 8, 0.0077, 0.0019, 1.000
   "``u_commit.wb_addr``", 8, 8, 0.0114, 0.0026, 1.000
   "``u_keystream_engine.next_slot``", 8, 8, 0.0021, 0.0010, 1.000
   "``u_keystream_engine.run_slot``", 8, 8, 0.0021, 0.0010, 1.000
   "``u_keystream_engine.rx_age``", 8, 0, 0.8970, 0.2225, 1.000
   "``u_keystream_engine.tx_age``", 8, 0, 0.9938, 0.2460, 1.000
   "``u_reorder.pick_id``", 8, 8, 0.0077, 0.0019, 1.000
   "``u_rx_path.opcode``", 8, 8, 0.0044, 0.0011, 1.000
   "``u_tx_path.rob_rd_addr``", 8, 8, 0.0193, 0.0052, 1.000
   "``u_tx_path.slot_count``", 8, 0, 0.9973, 0.2467, 1.000

The large idle banks are the reorder entries (``entry_addr``, ``entry_id``,
``rank``, ``entry_bank`` and the entry flags, 3,328 flip-flops), the
keystream buffers (``rx_blocks`` and ``tx_blocks``, 1,536), the write-buffer
order entries (384), the receive staging and cipher registers, the transmit
beats, the key schedule window and the 64-bit sequence registers. The round
units' state and key registers, the GHASH digits and accumulators and the
keystream engine's ages and phase move in 10% to 99% of the cycles and are
left ungated.

What this means for 2.1
-----------------------

The goal of 72.0 mW asks for 8.71 mW. At 1.02 µW for each flip-flop behind a
shut gate, that is about 8,500 flip-flops gated in every cycle, before the
gate cells' own power and the clock-tree buffers that gating leaves idle.
The idle banks above hold more than that, provided their enable duty on the
workload stays near their toggle rate. The table of gates measures that duty.

Table of gates on the 2.0 source
--------------------------------

The generator of the table of gates was run on the 2.0 source and its
synthesized netlist:

.. code-block:: text

   scripts/gate_table.py --tree build/slot96/tree --netlist build/slot96/synth/oce_endpoint.v

.. code-block:: text

   gate-table: running +test=workload +seed=1
   gate-table: 2 gates reported by the probe
   gate-table: reading build/slot96/synth/oce_endpoint.v
   gate-table: hold multiplexer AO32x1_ASAP7_75t_R, the cell that synthesis uses most for a hold multiplexer (11,713 of the 13,002 flip-flops that hold through their D)
   gate-table: u_clock_divider.u_gate: 156 flip-flops, 149 still holding, enable duty 50.00%, not open in reset
   gate-table: u_regs.u_key_gate: 256 flip-flops, 256 still holding, enable duty 0.41%, open in reset
   gate-table: wrote doc/gate_table.rst
   gate-table: PASS

The key-word gate was open in 21 of the 5,174 cycles after reset release.
Each key word is written alone, so the 256 flip-flops still hold through
their D and the gate saves no area. It adds 0.350 µm² (the gate cell and the
two-input OR that keeps it open in reset). Synthesis uses AO32x1 for the hold
multiplexer of 11,713 of the 13,002 flip-flops that hold through their D.
On the 2.1 source the generator finds 117 bank gates on 9,414 flip-flops
(the design plan's table of gates).

Release 2.1 beside 2.0
----------------------

The 2.1 figures are those of the 2.1 sign-off run with ``--record`` on the
layout built at commit ``2fe4fb8`` (SIGNOFF PASS, 30 passed), set beside the
2.0 run of record by ``scripts/power_breakdown.py
build/signoff/oce_endpoint_slot96 build/signoff/oce_endpoint_slot96_lp``:

.. code-block:: text

   power-breakdown: 210095 instances draw 63.71 mW, the macros' assumed power is 17.00 mW, together 80.71 mW against power_mw 80.71
   power-breakdown: 203196 instances draw 52.67 mW, the macros' assumed power is 17.00 mW, together 69.67 mW against power_mw 69.67

.. csv-table::
   :header: "Group", "2.0 (mW)", "2.1 (mW)", "Change (mW)"

   "Total", "80.71", "69.67", "-11.04"
   "Internal", "54.22", "45.36", "-8.86"
   "Switching", "8.13", "5.95", "-2.19"
   "Leakage", "1.35", "1.36", "+0.01"
   "Clock", "5.43", "3.04", "-2.39"
   "Sequential", "14.15", "5.53", "-8.62"
   "Combinational", "6.04", "5.98", "-0.05"
   "Macro", "55.10", "55.11", "+0.02"

.. csv-table::
   :header: "Class", "Cells, 2.0", "Cells, 2.1", "2.0 (mW)", "2.1 (mW)", "Change (mW)"

   "Flip-flops", "14,141", "14,141", "14.15", "5.53", "-8.62"
   "Clock gates", "2", "118", "0.00", "0.04", "+0.04"
   "Clock-tree buffers", "283", "1,169", "5.42", "3.00", "-2.42"
   "Other combinational", "75,771", "68,374", "6.04", "5.98", "-0.05"
   "Fill, decap and tap", "119,888", "119,384", "0.00", "0.00", "+0.00"
   "Macros", "10", "10", "38.10", "38.11", "+0.02"
   "Macros, assumed", "10", "10", "17.00", "17.00", "+0.00"
   "Total", "210,105", "203,206", "80.71", "69.67", "-11.04"

.. csv-table::
   :header: "Unit", "Flip-flop mW, 2.0", "Flip-flop mW, 2.1", "Total mW, 2.0", "Total mW, 2.1", "Change mW"

   "u_reorder", "4.07", "0.86", "4.10", "0.90", "-3.20"
   "(clock tree)", "0.00", "0.00", "5.42", "3.00", "-2.42"
   "u_keystream_engine", "3.88", "1.94", "8.13", "6.17", "-1.97"
   "u_rx_path", "2.25", "0.58", "2.37", "0.69", "-1.68"
   "u_write_buffer", "0.82", "0.05", "0.83", "0.06", "-0.77"
   "u_tx_path", "0.98", "0.22", "1.05", "0.29", "-0.76"
   "u_commit", "0.31", "0.03", "0.32", "0.04", "-0.28"
   "u_ghash", "0.73", "0.74", "2.15", "2.15", "-0.00"

The gates save 8.62 mW at the flip-flops' clock pins and 2.42 mW in the
clock tree. The tree has four times as many buffers, because each gated
branch has its own, but the buffers behind a shut gate are quiet. The other
logic draws about the same, so the hold multiplexers that went drew little:
their inputs hardly toggled. The macros' 55.1 mW do not move, and are now 79%
of the total. An earlier record run on the layout of commit ``c821616``,
before the floorplan hooks, read 69.82 mW.

Not covered
-----------

The activity comes from a run without cell delays, so glitch power is left
out. Giving the flattened logic to units by the registers it feeds is an
approximation, and so is the equal split. The toggle rate of a bank is only a
lower bound of its load rate. Each of the three scripts was seen to fail on a bad input: a missing
file, a missing figure, an unparsed line or a probe line that does not
parse.
