Release 3.2 sign-off
====================

Release 3.2 is a new layout of the 3.1 netlist with the technology set-up's
cell lists, scan chains stitched by clock leaf and hold repair on the set-up's
hold buffers, on the 3.1 die, core, pins and macro placement (Layout of the
64-cycle grade with recovered hold repair). This run is its sign-off of
record. It was made on a clean checkout of commit ``1ab72db``, cloned beside
the project so that the lock check compared the locked limits, with ``make
signoff-3.2 SIGNOFF_ARGS=--release SIGNOFF_JOBS=4``.

The target empties the build folder, builds the 3.1 layout from the locked
3.1 sources as the start of the ``frozen`` check, builds the 3.2 layout from
the RTL to the GDS with its views and its stage-slack correlation, runs the
sign-off command with its release bars, and then every project check on the
3.2 layout. The sign-off command ended 85 minutes after the start, and a
clean clone's ``.ci/run`` shared the machine with its first 19 minutes. The verdict of record is:

.. code-block:: text

   SIGNOFF FAIL oce_endpoint_slot64_ar (not signed off): 30 passed; failed: faults; not applicable: antenna, rebuilt, levels

Every check passed but ``faults``, with ``lock``, ``frozen`` (against the
3.1 routed layout) and ``record`` (16 of 16) judged. Four of the six faults
were caught: the moved pin by ``frozen`` and by the floorplan check, the
global-route margin of 5 ps by the hold-margin correlation (``grt margin 5.0
ps, need 9.8 ps FAIL``), and the removed hold buffer by the sign-off's hold
slack at FF, on ``u_keys0.u_mem/wd_in[47]``. The two chain faults could not
be judged:

.. code-block:: text

   error s64ar_hop_past_flop: the command fails without the fault: scan-prepare: ERROR no netlist .../build/slot64_ar/pnr/3_place.v
   error s64ar_gated_leaves_old_order: the command fails without the fault: make[2]: *** [scripts/hold_checks.mk:13: scan-leaf-order] Error 1

The sign-off copies a build folder of over 3 GB with only the large files
that the run reads or that an entry needs, and runs an entry's command in
the copy without the fault with no build. The two entries named only the
placed DEF, so their commands found no final netlist there. Commit
``91053e7`` adds the final netlist, the chain list and the placed database to
their needs. A run of the faults alone on the project's build at ``91053e7``
(``signoff run ... --only faults``) then passed both commands on the copy
without the fault and caught both faults (``scan-flush: chain 3 FAIL, 131 of
257 bits wrong for a chain of 1958`` and ``8641 cross-leaf hops, 893 leaves,
452 chain splits, limit 1345 FAIL``). That run had not ended when this record
was written, so its verdict on the other four entries, which the release run
had judged, is not recorded. The release run has not been repeated, so 3.2
is not signed off. The goals read:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Goal
     - Specification
     - 3.2
   * - ``bench_packet_cycles``
     - at most 64
     - 64
   * - ``power_mw``
     - at most 40.4
     - 39.82
   * - ``cell_area_um2``
     - at most 14,700
     - 14,277.3
   * - ``die_area_um2``
     - at most 42,045
     - 42,044.2

The project checks of ``make s64ar-checks`` ran in the same target on the
same layout:

.. code-block:: text

   s64ar-source-check: PASS 375 files of the 3.2 copy equal the 3.1 copy's
   cell-lists: PASS the flow's lists match the technology set-up's
   check_floorplan: all checks passed
   scan-flush: PASS
   reset-clear: PASS, 15661 bits on 8 chains equal the unload after a plain reset, 2 not compared
   scan_leaf_order: 891 cross-leaf hops, 893 leaves, 6 chain splits, limit 899 PASS
   clock-report: PASS
   slvt_share: PASS SLVT share 5.33% is within the limit of 35.0%
   fourstate: PASS
   correlate_rc: PASS every layer from M2 to M7 is within 5.0% of extraction
   correlate_slack: PASS every stage margin covers the measured shift
   correlate_hold: PASS every stage hold margin covers its need
   rx-recovery: PASS 54 cycles, within the bound of 54
   macro-clock-check: PASS
   macro-clock-report: PASS
   signoff: FAIL signoff-run:signoff/oce_endpoint_slot64_ar.toml not-signed-off:signoff/oce_endpoint_slot64_ar.toml

Every project check passed, and the target failed on the sign-off run's
verdict alone.

The release run rebuilt the 3.1 DEF (``ab7f0dea…``) and the 3.2 DEF of the
record runs (``8f72b63e…``), and judged its figures against
``runs/signoff.csv``. The 3.2 GDS of the run is ``471f7e94…``.

3.1 and 3.2
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 3.1
     - 3.2
   * - Setup at SS, TT, FF
     - 119.9, 245.2, 313.5 ps
     - 92.7, 242.8, 315.7 ps
   * - Hold at SS, TT, FF (both modes)
     - 31.6, 19.7, 9.6 ps
     - 40.7, 26.2, 14.5 ps
   * - Hold buffers (tree stage, global route)
     - 12,502 (10,534, 1,968)
     - 2,852 (1,278, 1,574)
   * - Hold-buffer area
     - 1,003.5 µm²
     - 177.9 µm²
   * - Cell area
     - 15,063.2 µm²
     - 14,277.3 µm²
   * - Cells, fill and taps aside
     - 107,017
     - 97,853
   * - Power on the workload at TT
     - 40.34 mW
     - 39.82 mW
   * - Hold margins, tree stage and global route
     - 15 and 15 ps, not derived
     - 15 and 15 ps, needs 1.9 and 9.8 ps
   * - Scan hops across leaves (limit)
     - 11,182 (1,048)
     - 891 (899)
   * - SLVT share
     - 5.08%
     - 5.33%
   * - DRC windows judged
     - 294 of 435 over nine draws
     - 87 of 435, release draw

The hold buffers by class, cell and stage are in ``runs/hold_3_1`` and
``runs/hold_3_2`` (``make hold-buffer-table``) and in the 3.2 layout record.
The 3.2 tables by cell:

.. csv-table::
   :header: "Cell", "3.1", "3.2"

   "BUFx2", "9,344", "12"
   "BUFx4", "3,158", "0"
   "HB1xp67", "0", "2,272"
   "HB2xp67", "0", "357"
   "HB3xp67", "0", "210"
   "HB4xp67", "0", "1"

Power
-----

By the sign-off's report groups, in mW on the workload at TT:

.. csv-table::
   :header: "Group", "3.1", "3.2", "Change"

   "Macros, assumed by the configuration", "17.00", "17.00", "0.00"
   "Macros, from the kit's Liberty", "4.72", "4.74", "+0.02"
   "Sequential", "6.43", "6.45", "+0.02"
   "Combinational", "8.78", "8.60", "-0.18"
   "Clock", "3.40", "3.02", "-0.38"
   "Total", "40.34", "39.82", "-0.52"

Worst paths
-----------

``make s64ar-worst-paths`` on the 3.2 layout of the project's build (the
release DEF), setup at SS and hold at FF in each mode, with extraction of
its own:

.. code-block:: text

   setup at SS
   u_keystream_engine.g_unit[1].u_round.key_a[210]$_DFFE_PP_ u_keystream_engine.g_unit[1].u_round.state[113]$_DFFE_PP_/D slack    92.7 ps, 18 cells, widest stage 131.6 ps, clock at launch 436.0 ps, at capture 374.5 ps
   u_keystream_engine.g_unit[2].u_round.key_a[210]$_DFFE_PP_ u_keystream_engine.g_unit[2].u_round.state[97]$_DFFE_PP_/D slack    96.4 ps, 20 cells, widest stage 134.0 ps, clock at launch 436.2 ps, at capture 371.3 ps
   u_keystream_engine.block_in[9]$_DFF_P_        u_keystream_engine.g_unit[0].u_round.state[81]$_DFFE_PP_/D slack    98.1 ps, 22 cells, widest stage  95.5 ps, clock at launch 410.8 ps, at capture 358.5 ps
   u_keystream_engine.g_unit[2].u_round.round_first$_DFF_P_ u_keystream_engine.g_unit[2].u_round.state[68]$_DFFE_PP_/D slack    98.6 ps, 22 cells, widest stage  89.9 ps, clock at launch 440.2 ps, at capture 358.1 ps
   u_keystream_engine.g_unit[1].u_round.key_a[210]$_DFFE_PP_ u_keystream_engine.g_unit[1].u_round.state[121]$_DFFE_PP_/D slack    99.1 ps, 18 cells, widest stage 131.6 ps, clock at launch 436.0 ps, at capture 374.3 ps
   hold at FF, functional mode
   u_write_buffer.stage0_entry[3]$_DFF_P_        u_write_buffer.stage1_data[113]$_DFF_P_/SI                 slack    14.5 ps,  1 cells, widest stage  41.6 ps, clock at launch 192.6 ps, at capture 228.8 ps
   u_reorder.fields[20].field_addr[20]$_DFF_P_   u_reorder.fields[24].field_addr[26]$_DFF_P_/SI             slack    14.8 ps,  1 cells, widest stage  40.8 ps, clock at launch 197.0 ps, at capture 233.4 ps
   u_reorder.fields[49].field_addr[20]$_DFF_P_   u_reorder.fields[55].field_addr[2]$_DFF_P_/SI              slack    15.8 ps,  1 cells, widest stage  40.1 ps, clock at launch 190.9 ps, at capture 220.2 ps
   u_reorder.fields[52].field_id[3]$_DFF_P_      u_reorder.fields[45].field_bank[1]$_DFF_P_/SI              slack    15.9 ps,  1 cells, widest stage  43.4 ps, clock at launch 189.6 ps, at capture 223.6 ps
   u_reorder.fields[28].field_bank[1]$_DFF_P_    u_reorder.fields[29].field_bank[1]$_DFF_P_/SI              slack    15.9 ps,  1 cells, widest stage  37.6 ps, clock at launch 198.8 ps, at capture 224.1 ps
   hold at FF, shift mode
   u_write_buffer.stage0_entry[3]$_DFF_P_        u_write_buffer.stage1_data[113]$_DFF_P_/SI                 slack    14.5 ps,  1 cells, widest stage  41.6 ps, clock at launch 192.6 ps, at capture 228.8 ps
   u_reorder.fields[20].field_addr[20]$_DFF_P_   u_reorder.fields[24].field_addr[26]$_DFF_P_/SI             slack    14.8 ps,  1 cells, widest stage  40.8 ps, clock at launch 197.0 ps, at capture 233.4 ps
   u_reorder.fields[49].field_addr[20]$_DFF_P_   u_reorder.fields[55].field_addr[2]$_DFF_P_/SI              slack    15.8 ps,  1 cells, widest stage  40.1 ps, clock at launch 190.9 ps, at capture 220.2 ps
   u_reorder.fields[52].field_id[3]$_DFF_P_      u_reorder.fields[45].field_bank[1]$_DFF_P_/SI              slack    15.9 ps,  1 cells, widest stage  43.4 ps, clock at launch 189.6 ps, at capture 223.6 ps
   u_reorder.fields[28].field_bank[1]$_DFF_P_    u_reorder.fields[29].field_bank[1]$_DFF_P_/SI              slack    15.9 ps,  1 cells, widest stage  37.6 ps, clock at launch 198.8 ps, at capture 224.1 ps

The worst hold paths are scan hops with one hold buffer, the same in both
modes, and the worst setup paths are the round units' state updates, as in
3.1.

DRC
---

The deck ran on 87 of the die's 435 windows in the release draw, with no
marker outside the 15 rules that stock blocks break too. Two more draws
(seeds 1 and 2) were started on the release GDS and stopped before they
ended, to leave the machine to the release run, so 348 windows were never
drawn.

Hand-off and earlier layouts
----------------------------

``make release-layouts`` in the project's build at commit ``c51acb1`` rebuilt
the 1.0, 1.1, 2.0, 2.1, 3.0 and 3.1 layouts, each to the DEF of its release
run, and the 3.2 DEF, which equals the release run's, was added to
``runs/release_defs.sha256`` (``594944d``). ``make handoff-3.2`` at
``594944d`` built the 3.2 package, 280 MB from a clean tree, and its LEF
equals 3.1's (``18d32499…``). The package carries the scan chain description
(``scan_chains.txt``) and the cell lists in effect (``cells_dont_use.txt``,
``cells_hold_buffers.txt``).

CI
--

``.ci/run`` on a clean clone of ``1ab72db`` with an empty ``HOME`` passed in
1,138 s (19 min) while the release run shared the machine. The lanes of
1.x, 2.0, 2.1, 3.0 and 3.1 with 3.2 run side by side. The last runs the 3.1
unit tests, the unpatched SRAM testbench and the 3.1 function sign-off,
since the sources are equal, then the 3.2 source check, placement,
floorplan check, cell-list check and its negative, equivalence of the placed
netlist, the early sign-off of the 3.2 configuration and the chain-order
negative. The 3.1 flow no longer runs in CI, and ``make release-layouts``
rebuilds the 3.1 layout outside it. The enable probe and the trace comparison
run after the lanes.

Not run
-------

The release run was not repeated after the fault entries were corrected, so
3.2 has no SIGNOFF PASS. The hold margins' candidate layouts were not signed
off. The DRC deck did not reach every window.
