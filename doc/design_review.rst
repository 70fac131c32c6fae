Nelson-OCE endpoint design review
=================================

The plan was reviewed against the requirements before design work began, and
reviewed again later by reading the plan alone. When the block moved to one
round unit, the change was reviewed by working cases at one unit. Each row
gives a case that broke the plan, its severity, the change that closes it,
and the test or run that covers it. Rows 1 to 12 come from the first review,
rows 13 to 17 from the second, rows C1 to C3 from the review of the
change to one round unit, rows E1 to E4 from the review of the
functional ECO to saturating event counters (release 1.1), rows G1 to G4
from the review of the 96-cycle grade (release 2.0), rows P1 to P5 from
the review of the power recovery at the 96-cycle grade (release 2.1), and
rows T1 to T5 from the review of the 64-cycle grade at three round units
(release 3.0), row T6 from the review of the throughput workload after
release 3.0 (release 3.0.1), rows M1 to M3 from the review of the macro
clock gating at the 64-cycle grade (release 3.1), and rows H1 to H5 from the
review of the hold-repair area recovery at that grade (release 3.2). The
status column says whether the test or run exists.

Row 16 was found open once more on the RTL: with ``test_mode`` changing at a
clock edge the guard armed on that same edge, so no clearing edge came and
the transmit path kept its state through test mode. The guard now arms on
the second edge.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 22 8

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - 1
     - A ready input that only reaches a flip-flop sees a transfer one cycle
       late, so a beat on ``link_tx``, ``mc_cmd`` or ``mc_wdata`` is sent twice
       or lost when the neighbour drops ready.
     - high
     - Ready inputs drive the load enable of their interface's output
       registers. Skid buffers stand only where the block drives ready.
     - Bench run ``stalls`` (random stalls on every interface, each beat
       exactly once). Placed and routed timing of the ready paths.
     - exists
   * - 2
     - A header with an unpredicted number or slot is found late, so the
       first ciphertext beats are decrypted with the wrong keystream while
       the tag still matches.
     - high
     - Ciphertext waits in a four-beat buffer ahead of decryption, and each
       beat is released only when its keystream block is valid.
     - Bench run ``gaps`` (back-to-back packets after a gap and after a
       slot change).
     - exists
   * - 3
     - If the last accepted number moved only at commit, an idle dummy would
       be mispredicted every slot, and a replayed copy waiting in staging
       would commit twice.
     - high
     - The number and slot move when a packet passes, dummies included.
     - Murphi commit model with a full table and a replayed copy. Bench runs
       ``gaps`` (idle dummies, no stall) and ``replay`` (copy while staging
       is full).
     - exists
   * - 4
     - With one key register a round unit reads each store on a fixed
       parity, so three units cannot share two stores.
     - medium
     - Key words interleave over the stores in order of use, each unit has
       two key registers, and the plan gives a conflict-free read table for
       one, two and three units.
     - RTL assertion in the keystream engine that no store is accessed twice
       in a cycle, run in every bench run. The keystream unit testbench at
       one, two and three units, and synthesis at each.
     - exists
   * - 5
     - A slot-long oldest-complete search passes an entry just before it
       completes, then picks it at two boundaries, so one reply is sent twice.
     - high
     - The chosen entry is marked as sending at the boundary, and the choice
       is exact with an eight-cycle cut-off.
     - Murphi commit model with the cut-off removed. Bench run ``ordering``
       (replies completing around a boundary, one reply per request).
     - exists
   * - 6
     - A counter rewound under a valid key, a wrapped counter, or a scan
       shift can repeat an IV under one key.
     - high
     - Counter and IV writes clear every key slot. Transmit stops at
       ``2^64 - 1``. Both reset synchronizers are held in reset in test mode.
     - Bench runs ``counters`` and ``testmode``. Scan flush through every
       chain of the routed netlist (``make scan-flush``).
     - exists. A functional start after a flush was run on the RTL only.
   * - 7
     - A toggle register held in reset stops ``axi_clk``, so the ``axi_clk``
       domain never sees its synchronous reset.
     - high
     - The toggle is never held. A one-cycle pulse sets its phase when both
       resets are asserted, and can only lengthen a period.
     - Four-state reset simulation with both resets together. Bench run
       ``reset_both`` from a random start state.
     - exists
   * - 8
     - The ``axi_clk`` phase after reset is unknown outside the block, so a
       master on the other phase misses every transfer.
     - high
     - The registered output ``axi_clk_phase`` shows the phase.
     - Bench master that follows ``axi_clk_phase`` in every run, and runs
       ``reset_both`` and ``reset_sweep``. Integration notes.
     - exists
   * - 9
     - ``rst_n`` alone clears the reorder table while the controller holds a
       reply, which is then delivered to the entry's next owner.
     - high
     - The link adapter and the controller are reset with ``rst_n``. Read data
       for an entry that is not waiting is discarded and counted.
     - Bench run ``reset_clk`` with the controller model reset too, and a
       stray reply after the reset.
     - exists
   * - 10
     - The data SRAMs are 84 µm tall in a 118 µm core, so a key store cannot
       stand above them.
     - high
     - The key band takes the north-west, clear of the data SRAMs' stretch.
     - Floorplan and placement run, layout picture, floorplan check in CI.
     - exists
   * - 11
     - The cell area of the first plan was about 15% low.
     - medium
     - The outline is derived from the first synthesis with the final
       flip-flop cell.
     - First synthesis cell count and area, recorded in the plan.
     - exists
   * - 12
     - Four command queues in one column are 112 µm tall, more than the core
       at one round unit.
     - medium
     - The queues stand as two columns of two, 56 µm tall.
     - Floorplan run at the chosen ``ROUND_UNITS``.
     - exists
   * - 13
     - An asynchronously asserted reset reaches synchronous-reset flip-flops
       on different edges, so a live domain can act on half-reset state (a
       write of zero to address 0, a lost SLVERR).
     - high
     - Each synchronizer is followed by two plain ``clk`` flip-flops, and only
       the last drives the domain's reset, so every register sees it on one
       edge. The minimum reset length counts these cycles.
     - Bench runs ``reset_axi``, ``reset_clk`` and ``reset_sweep`` (reset in
       each cycle of a transfer).
     - exists
   * - 14
     - Keystream computed ahead survives a key reload or an IV write and is
       used with the new key, so a valid command is lost and a reply fails.
     - high
     - Any write of a key, an IV, a counter or the transmit slot discards
       every buffered and in-flight keystream block. The transmit header
       takes its slot from the keystream used.
     - Bench run ``rotation`` (reload of the slot in use with unchanged
       numbers).
     - exists
   * - 15
     - A slot boundary while ``link_tx_ready`` still holds the previous packet
       can leave an entry marked as sending but never sent.
     - high
     - The slot timer always runs. A slot whose previous packet has not left
       chooses no reply, marks no entry and uses no sequence number.
     - Bench run ``stalls`` with ``link_tx_ready`` low for more than a slot.
     - exists
   * - 16
     - Raising ``test_mode`` and ``scan_en`` together shifts out the live round
       keys.
     - high
     - The first two edges in test mode clear every register with shifting held
       off (test guard), and key-store outputs are never captured in test mode.
     - Bench run ``testmode``, the clock unit testbench (no shift before the
       second edge) and the scan flush on the routed netlist. From 3.0 the
       hash key gate testbench ``oce_h_gate_tb`` holds ``H`` through test mode
       in the 2.1 and 3.0 copies, and the planted fault
       ``s64_h_gate_loads_in_test_mode`` fails it.
     - exists
   * - 17
     - A write and a later read of the same line can be reordered by the
       controller, which returns the old line.
     - medium
     - The interface document makes the controller execute same-line
       commands in ``mc_cmd`` order, writes with pending data included, and
       write data follows write-command order.
     - Bench run ``ordering`` with a controller model that reorders
       everything else.
     - exists
   * - C1
     - The bench, coverage, mutants and the RTL side of the equivalence check
       see only the RTL's parameter default. With two units as that default
       and one passed to synthesis, the endpoint bench never runs one unit,
       and the final netlist (slot counter wrapping at 191) fails
       equivalence against the RTL (95). The keystream unit test checks
       sustained traffic only at two units.
     - high
     - One unit is the default in the RTL, the Makefile and the synthesis
       script, and the documents say so. The keystream unit test checks
       sustained traffic at one unit too.
     - CI at one unit, the equivalence check of the placed netlist
       (``make equiv``), and the keystream unit test at each unit count.
     - exists
   * - C2
     - The testbench times every run on a 96-cycle slot. At one unit
       ``replay`` waits too little for 72 writes, ``gaps`` expects idle
       dummies 96 cycles apart to pass without a stall, the reply-order check
       puts the boundary 96 cycles off, and ``workload`` reads 192 against a
       96-cycle goal.
     - high
     - The testbench takes the slot length from the block and checks that
       consecutive transmitted packets start exactly one slot apart. The
       goal is 192 at one unit.
     - Every bench run at one unit, ``FIGURE packet_cycles 192``.
     - exists
   * - C3
     - The outline frozen at two units is 48.9% full at one unit, so the
       floorplan check fails, its die of 38,532 µm² is over the outline goal,
       and the die is 1.97:1 because only its core is 2:1.
     - high
     - The outline is derived again from the one-unit synthesis at 52%, with
       the die itself 2:1 (271.08 x 135.54 µm, 36,742 µm²), and the RTL is
       frozen again. The macros, pins and grid are placed again from the new
       edges.
     - The floorplan check (utilization, die aspect and core grid, seen to
       fail on the 1.97:1 die), placement and the full sign-off at one unit.
     - exists
   * - E1
     - A host reads ``DROP_COUNT`` as 100 and then clears it. The clear is
       performed at the earliest eight ``clk`` cycles after the read, so a
       drop counted in between is cleared with the rest and lost. Every
       clear-on-write scheme loses those events. A 1.0 driver that adds read
       differences modulo 65,536 stops counting once a counter saturates.
     - high
     - A write with all strobes subtracts the written value, stopping at 0,
       and an event in the same cycle is counted after it, still stopping
       at 0xFFFF. The host writes back the value it read. The integration
       notes say that 1.0 drivers must change.
     - The patched ``oce_regs`` unit testbench (write-back with events in
       every cycle between the read and the write, subtraction at 0 and at
       0xFFFF, event in the cycle of the write, saturation of all three
       counters). The ``counters`` run of the patched testbench (read and
       write-back with traffic, strobe answers). The planted faults
       ``eco_clear_on_write`` and ``eco_counters_wrap``, both caught by the
       bench.
     - exists
   * - E2
     - The locked synthesis script reads ``rtl/`` relative to the project
       root. If the patches go to a copy but synthesis runs in the checkout,
       the ECO copies cones equal to the ones it removes, the layout keeps
       wrapping counters, ``equiv`` passes, and only ``rtl`` fails at the
       end. Editing a patch later triggers nothing.
     - medium
     - The patches are applied to a whole copy of the checkout, and the
       ECO's synthesis, unit testbenches and four-state run work inside it
       with an absolute build path. The copy is made again when any file's
       content changes, and synthesis follows it.
     - The synthesis log names the ``oce_regs.v`` that was read with its
       SHA-256, and ``make eco-synth`` fails if it is not the patched one
       (planted fault ``eco_synth_reads_checkout``). With that check taken
       out too, the ECO's ``rtl`` check fails (planted fault
       ``eco_synth_reads_checkout_unchecked``). ``rtl`` and ``equiv`` pass
       on the ECO configuration.
     - exists
   * - E3
     - ``make signoff`` runs the floorplan check and the stage-slack
       correlation, which need the floorplan and placement databases. With
       the ECO's build folder, make would run the floorplan again on the
       resynthesized netlist, and the checks would judge a layout that is
       not the ECO's.
     - medium
     - The scan flush, clock report, SLVT share, layer RC correlation and
       four-state run are run on the ECO's files by their own targets. The
       floorplan check and the stage-slack correlation stand from 1.0,
       because the ECO's frozen check holds the outline, pins, pin order and
       placement, and the ECO runs no stage before routing.
     - ``make signoff`` with both configurations, each project check
       printing the layout it judged.
     - exists
   * - E4
     - The top-level testbench already has twelve runs and a 60,000-cycle
       watchdog. Saturating the drop and replay counters through the link
       takes about 1.05 million cycles, 16 to 27 s of simulation against 40
       s for all runs, repeated at gate level and for every mutant.
     - medium
     - Saturation of all three counters is checked in the patched unit
       testbench. At the top level an existing run checks a read and
       write-back with traffic, an event in the cycle of the write and the
       strobe answers.
     - The patched unit testbench, and the ``counters`` run within the 40 s
       budget of the sign-off command's bench check.
     - exists
   * - G1
     - The 2.0 source sets the ``ROUND_UNITS`` default to 2, but the 1.0
       synthesis settings pass ``ROUND_UNITS`` (1) to the synthesis script
       and to the equivalence reference, which overrides the default. The
       2.0 netlist would have one unit and a 192-cycle slot, the function
       sign-off would see 96 cycles at the RTL default, and only the full
       sign-off's ``rtl`` check would fail after the whole layout.
     - high
     - The 2.0 rules pass 2 to synthesis. ``make slot96-synth`` fails unless
       its log shows the RTL read at two units, its run record shows the
       copy's patched ``oce_endpoint.v`` read, and the netlist holds
       ``u_keystream_engine.g_unit[1]``. ``make slot96-equiv`` elaborates the
       reference at the copy's RTL default.
     - The planted fault ``slot96_synth_one_unit_unchecked`` synthesizes the
       correct 2.0 source at one unit with the synthesis check taken out, and
       ``make slot96-equiv`` fails on it. CI runs ``make slot96-equiv`` on
       the 2.0 placed netlist.
     - exists
   * - G2
     - CI holds the 1.0 placement to the floorplan targets, but the 2.0 CI
       steps would end at placement, early sign-off and equivalence. A
       one-unit netlist placed in a 2.0 core is 48.9% full, outside the band,
       and CI would stay green.
     - medium
     - CI runs the floorplan check on the 2.0 floorplan and placed
       databases, straight after the 2.0 placement, with the settings of
       ``slot96/config.mk`` over the 1.0 ones.
     - The planted faults ``slot96_die_not_two_to_one`` (die 1.97:1) and
       ``slot96_core_off_utilization`` (core sized for 47%), both caught by
       ``make slot96-check-floorplan``. The check runs in CI and in the full
       sign-off.
     - exists
   * - G3
     - After a header that was not predicted, the receive keystream takes
       105 cycles at two units, longer than the 96-cycle slot, while the plan
       said ``link_rx_ready`` falls for at most one slot. The locked unit test
       enforces the bound at one unit only, and the top-level testbench counts
       only consecutive low cycles.
     - medium
     - The interface document and the integration notes state the two-unit
       bound of 105 cycles. Transmit keeps priority when both targets move
       together, so it is never late.
     - ``make slot96-rx-recovery`` reads the keystream unit test's printed
       two-unit figure and fails above 105 cycles.
       ``make slot96-rx-recovery-negative`` shows it failing on a bound of
       104. Both run in CI.
     - exists
   * - G4
     - The hand-off script copied ``flow/*.tcl`` and ``flow/*.mk`` as the
       hooks, so a 2.0 package would ship the 1.0 die and core next to a
       larger LEF and label itself an ECO with the counter ECO stage, without
       the 2.0 patches. A 2.0 margin set in its own settings would not be
       judged, because the stage-slack correlation read the margins of the
       technology set-up. A configuration named ``oce_endpoint_fast`` would
       collide with the package's FF Liberty.
     - medium
     - The packaging script takes the settings file, the settings that the
       flow read, the technology folder and the patches of the layout it
       packages, and copies the ECO stage only when asked. The stage-slack
       correlation reads the margins back from the flow with the layout's
       own settings. The configuration is named ``oce_endpoint_slot96``.
     - ``make handoff-2.0`` writes a manifest that lists its settings file,
       die, core and patches and checks the die in the settings against the
       layout. ``make handoff-1.0`` and ``make handoff-1.1`` build their
       packages from their own databases in the release run.
     - exists
   * - P1
     - A gate's test input needs ``scan_en`` in units that have no such port
       (reorder, transmit and receive paths, write buffer, commit, keystream
       engine). The locked unit testbenches that connect with ``.*`` fail to
       elaborate, and those that connect by name leave the port floating, so
       the gate's enable is X and a bank without its hold multiplexer reloads
       every cycle. The receive-recovery bound reads the keystream unit test.
     - high
     - 2.1 patch 02, applied only in the 2.1 copy, ties ``scan_en`` low in the
       six affected unit testbenches and changes nothing else. The unit tests
       read the clock gate wrapper as a library module, so the locked file
       lists stay as they are. ``make lp-patch-check`` refuses a 2.1 patch
       that touches ``tb/``, an earlier patch or a unit testbench beyond that
       tie.
     - Every unit testbench passes in the 2.1 copy (``make lp-unit-test``),
       and ``make lp-rx-recovery`` reads 105 cycles. Each locked unit
       testbench of the six units was run once against the 2.1 RTL and
       failed, either at elaboration (reorder, transmit path, write buffer)
       or on wrong data with the enable at X (commit, receive path,
       keystream). Both run in CI.
     - exists
   * - P2
     - Power recovered after routing slows paths on purpose, and those
       endpoints join the 1,000 worst that the stage-slack correlation
       reads, so the global-route need would pass its 50 ps margin, or
       margins re-derived from it would grow every stage's sizing.
     - high
     - Downsizing and threshold swaps for power run once, in the detailed
       placement hook, under the placement margin and before the placement
       checks record the stage's slack. No later stage trades slack for
       power.
     - The stage-slack correlation on the 2.1 layout passes with its needs
       under the margins, in the same sign-off run that reads ``power_mw``
       at most 72.
     - exists
   * - P3
     - A gate that stays shut while reset is asserted, on the transmit
       keystream buffer, passes the four-state run, because the enable is X
       before the first reset and the bank clears anyway. On silicon the
       keystream survives the test-mode clearing edges and can be shifted
       out.
     - high
     - A reset-clear check starts the final netlist from a random two-state
       state, applies the test-mode entry, unloads every chain and requires
       the unload to equal the one after a plain reset from another random
       start. The clock divider's two free-running flip-flops are not
       compared.
     - The planted fault ``lp_keystream_gate_shut_in_reset`` is caught by
       ``make lp-reset-clear``, which passes on the clean 2.1 netlist.
       ``make reset-clear-negative`` ties one gate's enable low in a copy of
       a netlist and must find that gate's flip-flops.
     - exists
   * - P4
     - Spare flip-flops created after global placement are either plain
       flip-flops, which the floorplan check reports as not swapped, or scan
       flip-flops in no chain, which the check and the chain preparation
       refuse. Spare cells also serve no function.
     - medium
     - 2.1 adds no spare cells.
     - The floorplan check and the scan flush pass on the 2.1 layout with
       8 chains of 1,766 and 1,767 flip-flops, as in 2.0.
     - exists
   * - P5
     - The 2.1 floorplan check compares pins with 2.0's, which exist only in
       the 2.0 DEF. In CI's side-by-side lanes it would read a missing or
       stale 2.0 DEF, or two lanes would run layout stages in one folder.
     - medium
     - ``slot96_lp/outline_2_0.tsv``, generated once from the released 2.0
       DEF and naming its SHA-256, is what the 2.1 floorplan check compares
       die, core, rows and pins with. 2.1 builds in ``build/slot96_lp``, and
       CI runs its placement, floorplan check and early sign-off in a lane of
       its own.
     - ``make ci`` on a clean clone with the three lanes side by side, and
       the planted fault ``lp_pin_moved`` caught by
       ``make lp-check-floorplan`` and by the sign-off's ``frozen`` check.
     - exists
   * - T1
     - ``workload`` queues three requests and then offers one a slot, so a
       read reply has two slots and the phase from its request's last beat.
       About half the reads miss a slot, and after one miss the lead of three
       slots holds only if the receive tag passes within about 40 cycles of
       the last beat. With the 32-bit digit a receive packet that ends near
       cycle 3 and a transmit packet that needs 28 GHASH cycles before cycle
       45 cannot both be served.
     - high
     - 3.0 patch 02 gives GHASH a 64-bit digit (two cycles a block, 28 busy
       cycles a slot) through the parameter ``DIGIT_WIDTH``, whose default
       stays 32, with the 2.0 rule of turns. The budgets are the transmit
       header taken by cycle 7, the transmit tag by cycle 45 and the receive
       tag within 40 cycles of the last beat.
     - The slot record of the copy with patch 01 alone and after each fix
       (transmit tag latest at cycle 49, then 21). The GHASH slot testbench
       ``oce_ghash_slot_tb`` at all 64 phases (transmit tag by cycle 31,
       receive tag within 29 cycles), which failed at 33 of 64 phases with the
       32-bit digit. The planted fault ``s64_ghash_left_at_32`` fails every
       bench run. ``make s64-ghash-synth`` gives GHASH's cells and area at
       both digits. With the workload start of release 3.0 the figure of
       ``workload`` was 67 at seed 1, and it is 64 with the start of row T6.
     - exists
   * - T2
     - A transmit target that moves at cycle 11 is ready at cycle 59 of 64 at
       the worst frame alignment, so the receive-first limit works out to 2
       cycles at three units. Receive waits behind transmit frames and its
       target moves every 70 cycles against the 64-cycle slot.
     - high
     - 3.0 patch 03 adds a second transmit keystream buffer of six blocks for
       the next transmit number, behind six clock gates that are open in
       reset, so the engine computes the next slot's transmit blocks a slot
       ahead. The receive-first limit is derived again: 2 cycles with four to
       six transmit blocks left to choose, 16 with at most three.
     - The slot record (receive target period 68 to 70 cycles with patches 01
       and 02, 64 at most after patch 03). The engine slot testbench
       ``oce_keystream_slot_tb`` at all 64 phases, which failed at every phase
       without patch 03. The planted faults ``s64_engine_one_buffer`` (bench
       run ``gaps``) and ``s64_ahead_gate_shut_in_reset``
       (``make s64-reset-clear``).
     - exists
   * - T3
     - Keeping every 2.x limit read as keeping 2.1's goals of at most
       72.0 mW and 12,610 µm² of cells, which three units cannot meet.
     - high
     - The 3.0 goals replace 2.1's: ``bench_packet_cycles`` at most 64,
       ``die_area_um2`` at most 45,000 and ``power_mw`` at most 80.7. No cell
       area goal is carried over.
     - The goals item of the 3.0 sign-off.
     - exists
   * - T4
     - The margin rule allows needs measured at other margins, but a need
       depends on the margin a layout was built with, so a 3.0 layout at the
       rule's floor would fail its stage-slack check.
     - medium
     - The 3.0 margins are derived from 3.0 layouts built at candidate
       margins, each margin at or above the largest need of any layout built
       at or below it, and the layout of record is judged against the
       margins it used.
     - The Correlation and stage margins of the 3.0 layout with every candidate's needs, and
       ``make s64-correlate-slack`` on the layout of record.
     - exists
   * - T5
     - A 3.0 source that leaves ``ROUND_UNITS`` at 2 passes the 3.0 synthesis
       check, because synthesis is given the unit count and the 2.x patches
       already change ``oce_endpoint.v``.
     - medium
     - The 3.0 equivalence check elaborates its reference at the copy's RTL
       default.
     - The planted fault ``s64_units_left_at_two``, caught by
       ``make s64-equiv``.
     - exists
   * - T6
     - ``workload`` offers one request a slot, so its requests in flight
       reach the three that a 64-cycle slot needs only when a read outlasts
       a two-slot window (134 cycles from the last beat to the pick) while no
       younger request is complete. That falls at a random packet. After
       packet 8 the run reads 67 cycles a packet, in 16 of 24 seeds of the
       3.0 copy. No RTL change removes it, and a faster receive path makes
       it later.
     - high
     - The first three requests of ``workload`` are reads that the memory
       model answers at its maximum latency of 140 cycles, so the warm-up
       ends before the window at every grade. Every later request, the
       window from packet 8, the rounding and every check stay, and every
       slot without a reply in the window counts. The run prints the
       requests in flight at packet 8 and at the end, and each slot without
       a reply.
     - ``make workload-seeds``: ``workload`` at seeds 1 to 24 on the 1.0,
       1.1, 2.0, 2.1 and 3.0 copies with the released and the corrected
       start (3.0 reads 64 in 24 of 24, against 8 of 24). ``make
       workload-lost-rate``: 3.0 copies that take a packet every 72 cycles
       or leave one transmit slot in 16 empty read 72 and 69. The 3.0.1
       release run (Throughput workload that measures the steady state,
       Workload figure of 3.0 copies that lose rate).
     - exists
   * - M1
     - The 3.0 clock-tree hooks take every macro clock pin off the tree and
       hang it on its own buffer beside the nearest register leaf, found by a
       walk that stops at clock gates. With a gate in front of the pin, the
       recorded root is the gate's output, the walk finds no leaf and the tree
       stage stops. Recording the gate's input instead hangs the pin on an
       ungated buffer and leaves the gate driving nothing, so function,
       ``equiv`` and every trace pass while the power stays near 74 mW. The
       3.0 hooks build the earlier release layouts and stay as they are.
     - high
     - 3.1 has clock-tree hooks of its own (``slot64_lp/cts_pre.tcl`` and
       ``slot64_lp/cts_post.tcl``). They take the sixteen gates' clock pins
       off the tree and hang each gate one stage above the leaf at which 3.0
       hangs its macro pin.
     - The tree log names the 16 hung gates. ``make
       s64lp-macro-clock-check`` shows that each macro clock pin reaches
       ``clk`` only through its own gate and a leaf buffer, and fails on a
       planted bypass (``make s64lp-macro-clock-check-negative`` and the
       planted fault ``s64lp_macro_pin_on_ungated_tree``). ``make
       release-layouts`` rebuilds the earlier layouts to their release DEFs,
       and the 3.1 release run reads ``power_mw`` against at most 50.0.
     - exists
   * - M2
     - ``oce_clock_gate`` is an ``ICGx1``. A macro clock pin takes 25 fF, so a
       gate that drives it directly gives about 184 ps of delay and 357 ps of
       slew at SS (79 and 150 ps at FF), against the 80 ps clock slew limit.
       The macro clock then lands late enough that about 1,270 macro inputs
       need hold buffers. ``ICGx4``, the largest gate in the clock-cell list,
       still gives about 95 ps.
     - high
     - Each gate drives its macro pin through a leaf buffer of its own,
       placed beside the pin, and hangs one stage earlier, so the macro pin
       keeps about its 3.0 latency. The clock-cell list stays as it is.
     - ``make s64lp-macro-clock-report`` at SS and FF lists every gate
       output, leaf buffer and macro pin at 80 ps or less, with each macro
       pin's latency beside 3.0's, and fails on a lowered limit (``make
       s64lp-macro-clock-report-negative``). The 3.1 release run holds hold
       at FF positive, and the 3.1 release record counts the hold buffers and
       the cell area.
     - exists
   * - M3
     - The SRAM unit testbench connects the wrappers by name and leaves the
       new test input open. The floating input ORed with an idle strobe gives
       X in the gate model, the gated clock goes from 0 to X every cycle, and
       the macro models take that as an edge and act every cycle as in 3.0.
       A read gate enabled by the write strobe, or an enable stuck at 0,
       then passes.
     - medium
     - A 3.1 test patch (``slot64_lp/patches/02_sram_bench_scan_enable.patch``),
       applied only in the 3.1 copy, ties the test input low in that
       testbench and changes nothing else.
     - ``make s64lp-unit-test`` passes on the 3.1 copy. The planted fault
       ``s64lp_read_gate_on_write_strobe`` fails the patched testbench, and
       ``make s64lp-sram-bench-unpatched`` shows it passing the unpatched
       one.
     - exists
   * - H1
     - The stock platform settings are read after the design's and assign
       their own ``DONT_USE_CELLS``, so the technology set-up's list never
       took effect in a layout. The stock list bars ``HB1xp67`` to
       ``HB4xp67``, which left ``BUFx2`` as the only hold buffer of the
       set-up's hold-buffer list, and every earlier layout was built with a
       list that its hand-off does not ship. The stock floorplan and detailed
       placement stages also resize cells before any list is set.
     - high
     - 3.2 gives the set-up's list on make's command line, for 3.2 alone, and
       its floorplan and detailed placement hooks set it before those stages
       resize. The earlier layouts stay as built, and the release history
       says which list each one read.
     - ``make s64ar-cell-lists`` compares the lists that the flow reads with
       the set-up's and holds the floorplan, placed and final layouts to the
       set-up's list. It fails on the stock list (``make
       s64ar-cell-lists-negative``). The hold buffer table gives the cells
       of 3.1 and 3.2, and the 3.2 release run reads ``cell_area_um2``
       against at most 14,700.
     - exists
   * - H2
     - A restitch that finds leaves with the 3.1 walk, which stops at clock
       gates, finds none for the flip-flops behind register gates, and those
       keep the order of placement. The scan flush, reset-clear, hold slack,
       the hold-margin correlation and ``frozen`` all pass on such a layout.
     - medium
     - The 3.2 tree hook finds leaves by a walk through buffers, inverters
       and clock gates. A project check walks every chain of the final
       netlist and fails when the hops across leaves outnumber the leaves
       plus the chain splits.
     - ``make s64ar-scan-leaf-order`` on the 3.2 layout, and the planted fault
       ``s64ar_gated_leaves_old_order``, whose walk stops at clock gates.
     - exists
   * - H3
     - 3.2 must name its own hooks and margins in its settings file, and the
       floorplan stage depends on that file and empties the build folder, so
       3.2 cannot share the 3.1 placement. An early sign-off "on the shared
       placement" would judge 3.1's.
     - medium
     - 3.2 is a full layout with its own placement in build/slot64_ar. CI runs
       its flow through placement and its early sign-off in place of the 3.1
       flow, and ``make release-layouts`` rebuilds 3.1 outside CI. A change
       to a hold margin restarts the 3.2 build at the tree stage.
     - CI on a clean clone, with its lanes and time in the release history.
     - exists
   * - H4
     - A global-route hold margin set at the measured shift leaves about 0.6
       ps at sign-off, and hold inside a block reads 4 to 6 ps worse in flat
       chip timing than alone. A bare hop on one leaf has about 28 ps of hold
       slack at FF, not 15, so no 3.1 buffer serves a same-leaf hop.
     - medium
     - The global-route need is the shift plus 6 ps, so the worst FF hold at
       sign-off stays at 6 ps or more. The buffers are sought on hops across
       leaves, macro inputs, ports and data paths.
     - ``make s64ar-correlate-hold`` with its negative, the margin table of
       the layouts built at candidate margins, and the worst FF hold of the
       3.2 release run against 6 ps.
     - exists
   * - H5
     - Sign-off writes its own netlist from the routed DEF, so a hold buffer
       removed from the final netlist alone never reaches its hold check, and
       one removed from the routed database without routing its net again
       fails routing first. A hop of two buffers, or of one buffer with a
       few ps of bare slack, still passes hold with one removed.
     - low
     - The planted fault removes the buffer of a one-buffer hop whose bare FF
       slack is negative, routes the joined net again on the routed database,
       and names that endpoint in its expected message.
     - The planted fault ``s64ar_hold_buffer_removed`` in the 3.2
       configuration.
     - exists
