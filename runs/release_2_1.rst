Release 2.1 sign-off
====================

This run is the sign-off of record of release 2.1, the 96-cycle grade with
clock gates. It was made on a clean checkout of commit ``d59f4c7``, cloned
beside the project so that the lock check compared the locked limits, with
``make signoff-2.1 SIGNOFF_ARGS=--release SIGNOFF_JOBS=4``. The target
empties the build folder, builds the 2.0 layout from the locked 2.0 sources
as the start of the ``frozen`` check, builds the 2.1 layout from the RTL to
the GDS and its views, runs the sign-off command with its release bars, and
then every project check on the 2.1 layout. It took 54 minutes. No DRC draw or
other run shared the machine with it. The verdict of record is:

.. code-block:: text

   SIGNOFF PASS oce_endpoint_slot96_lp: 31 passed; not applicable: antenna, rebuilt, levels
   signoff: PASS

The 2.1 figures in ``runs/signoff.csv`` were written by a run with
``--record`` on the 2.1 layout built at commit ``2fe4fb8``, which ended in
SIGNOFF PASS with 30 checks passed. Commit ``d59f4c7`` adds that file alone.
The release run judged ``record`` against it. It passed, with all 16 items, and every 2.1
figure of the release run equals the recorded one. The release checkout
rebuilt the layout of record: the 2.1 DEF's SHA-256 is
``fdc12403b496ac8a...`` in both, and the 2.0 DEF that ``frozen`` starts from
is ``073a67ba0c6ee042...``, the 2.0 release's. ``lock``, ``goals`` (4 of 4),
``faults`` (5 of 5) and ``frozen`` passed.

Earlier releases
----------------

In the same checkout, ``make release-layouts`` rebuilt the 1.0 layout, the
1.1 ECO and the 2.0 layout and compared their final DEFs with
``runs/release_defs.sha256``:

.. code-block:: text

   build/pnr/6_final.def: OK
   build/eco/pnr/6_final.def: OK
   build/slot96/pnr/6_final.def: OK

The 2.0 layout was the one that the sign-off had built. The 1.0 layout and
the 1.1 ECO were built by the target, which took 3 min 44 s with the hand-off
package below.

Hand-off
--------

``make handoff-2.1`` in the release checkout first built a package without
the two 2.1 floorplan hooks, because its list of hooks had been written
before they were added. Commit ``6291ba3`` changes that list alone, and the
checkout was moved to it and the package built again, on the same layout
(the DEF's SHA-256 stayed ``fdc12403b496ac8a...``). The package of record is
that one, 222 MB, with a clean tree and commit ``6291ba3`` in its manifest:

.. code-block:: text

   handoff: settings file slot96_lp/config.mk, 61 settings, die 0 0 279.72 139.86
   handoff: 14 source patches
   handoff: PASS
   184f548faa6c9dff81fcd104738f3c415827abe174f9144b17036e1729f219a6  build/slot96/views/oce_endpoint.lef
   184f548faa6c9dff81fcd104738f3c415827abe174f9144b17036e1729f219a6  build/slot96_lp/handoff/oce_endpoint.lef
   handoff-2.1: the LEF equals 2.0's

Its hooks are the 2.1 settings file as ``config.mk``, the 2.0 settings file,
the three 2.1 hooks and the 1.0 layout scripts, and its patches are the 14
of 1.1, 2.0 and 2.1. The LEF is the 2.0 LEF, byte for byte, so the
integration notes name no change of the abstract.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 36 22 22 20

   * - Figure
     - 2.1
     - 2.0
     - Bar
   * - Setup slack, SS (TT, FF), functional mode
     - 117.0 ps (252.2, 321.0)
     - 75.0 ps (232.8, 308.3)
     - at least 0
   * - Hold slack, FF (SS, TT)
     - 13.4 ps (34.7, 24.9)
     - 12.2 ps (30.8, 21.5)
     - at least 0
   * - Scan shift, setup at SS and hold at FF
     - 7.02 ns, 13.4 ps
     - 6.96 ns, 12.2 ps
     - at least 0
   * - Clock skew, port skew
     - 25.6 ps, 11.7 ps
     - 30.9 ps, 17.0 ps
     - 58.8 ps around the mean at the ports
   * - Static IR drop, VDD and VSS
     - 1.15%, 1.06%
     - 1.15%, 1.06%
     - 2%
   * - Power on the workload, TT
     - 69.7 mW
     - 80.7 mW
     - at most 72.0 mW (2.1)
   * - Die, core
     - 39,122 µm², 36,742 µm²
     - 39,122 µm², 36,742 µm²
     - die at most 39,122 µm² (2.1)
   * - Cell area, wire length
     - 12,226 µm², 653,829 µm
     - 12,609 µm², 680,043 µm
     - cell area at most 12,610 µm² (2.1)
   * - Utilization at the floorplan, at placement
     - 48.9%, 50.0%
     - 52.0%, 53.2%
     - recorded for 2.1
   * - Placed cells, fill and taps aside
     - 83,802
     - 90,197
     - about 50,000 (an estimate)
   * - Packet cycles on the workload
     - 96
     - 96
     - at most 96
   * - Coverage, lines and branches
     - 99.7%, 99.7%
     - 99.7%, 99.7%
     - 90%
   * - Mutants, all and control
     - 100%, 95%
     - 100%, 95%
     - 85%, 70%
   * - Faults
     - 5 of 5
     - 4 of 4
     - every one caught

Power by group and by unit
--------------------------

The power record gives every group, class and unit of both releases. In
short, by ``scripts/power_breakdown.py`` on the two runs of record:

.. csv-table::
   :header: "Group or unit", "2.0 (mW)", "2.1 (mW)", "Change (mW)"

   "Total", "80.71", "69.67", "-11.04"
   "Sequential", "14.15", "5.53", "-8.62"
   "Clock", "5.43", "3.04", "-2.39"
   "Combinational", "6.04", "5.98", "-0.05"
   "Macro", "55.10", "55.11", "+0.02"
   "Leakage (in the above)", "1.35", "1.36", "+0.01"
   "u_reorder", "4.10", "0.90", "-3.20"
   "Clock tree", "5.42", "3.00", "-2.42"
   "u_keystream_engine", "8.13", "6.17", "-1.97"
   "u_rx_path", "2.37", "0.69", "-1.68"
   "u_write_buffer", "0.83", "0.06", "-0.77"
   "u_tx_path", "1.05", "0.29", "-0.76"
   "u_commit", "0.32", "0.04", "-0.28"

Table of gates
--------------

.. include:: ../doc/gate_table.rst

Project checks on 2.1
---------------------

Every project check ran on the 2.1 layout and source in the release
checkout, and each printed the layout or source that it judged
(``build/slot96_lp/pnr`` and ``build/slot96_lp/tree``).

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Check
     - Result
   * - Floorplan check, at the floorplan and at placement, against the
       table of the released 2.0 DEF
     - PASS, die, core, rows and all 727 pins equal the table, utilization
       48.9% at the floorplan (cells 10,642 µm², macros 7,326 µm²) and 50.0%
       at placement
   * - Scan flush through the eight chains
     - PASS, chains of 1,766 and 1,767 flip-flops, as in 2.0
   * - Reset clear after the test-mode entry
     - PASS, 14,127 bits on 8 chains equal the unload after a plain reset,
       the divider's 2 free-running flip-flops not compared
   * - Clock report, every tree pin and clock gate in both modes at SS and
       FF
     - PASS, worst 61.4 ps at SS and 41.1 ps at FF against 80 ps. Gated
       sinks arrive 0.8 ps (SS) and 5.2 ps (FF) before the ungated ones on
       average
   * - SLVT share
     - PASS, 3.9%
   * - Layer RC correlation
     - PASS, worst 4.5% (M3 capacitance)
   * - Stage-slack correlation, margins read from the 2.1 flow
     - PASS, needs of 15.0, 0.0 and 8.1 ps against margins of 105, 90 and
       50 ps. No margin was set again.
   * - Four-state reset run of the 2.1 RTL
     - PASS
   * - Receive recovery at two units
     - PASS, 105 cycles against the bound of 105

Worst paths
-----------

``make lp-worst-paths`` extracts the 2.1 layout as the stage-slack
correlation does and times it one corner a session, with the specification's
derates. Its worst setup slack is 117.9 ps, 0.9 ps over the sign-off's, and
its worst hold slack is the sign-off's 13.4 ps. The rows are from the layout
of record in the project build, whose DEF the release run rebuilt.

Setup at SS:

.. list-table::
   :header-rows: 1
   :widths: 30 34 10 26

   * - Start
     - End
     - Slack (ps)
     - Limited by
   * - ``g_unit[1].u_round.key_a[168]``
     - ``g_unit[1].u_round.state[104]``
     - 117.9
     - The round unit's key addition and S-box, 18 cells, with a widest
       stage of 160.5 ps. The capture clock arrives 52 ps before the launch.
   * - ``g_unit[1].u_round.key_a[168]``
     - ``g_unit[1].u_round.state[126]``
     - 120.5
     - The same round, 19 cells.
   * - ``g_unit[1].u_round.key_a[168]``
     - ``g_unit[1].u_round.state[108]``
     - 120.5
     - The same round, 18 cells.
   * - ``g_unit[1].u_round.key_a[168]``
     - ``g_unit[1].u_round.state[122]``
     - 121.3
     - The same round, 20 cells.
   * - ``g_unit[1].u_round.key_a[250]``
     - ``g_unit[1].u_round.state[121]``
     - 122.8
     - The same round, 21 cells, widest stage 117.6 ps.

The round units are ``u_keystream_engine.g_unit[1].u_round``. The transmit
sequence increment, 2.0's worst path, is no longer among the five.

Hold at FF:

.. list-table::
   :header-rows: 1
   :widths: 30 34 10 26

   * - Start
     - End
     - Slack (ps)
     - Limited by
   * - ``u_key_schedule.window[228]``
     - ``u_regs.key_words[228]`` (``SI``)
     - 13.4
     - A scan-chain hop, capture clock 26 ps later.
   * - ``u_keystream_engine.rx_target_seq[36]``
     - ``u_regs.tx_seq[36]`` (``SI``)
     - 13.4
     - A scan-chain hop, capture clock 36 ps later.
   * - ``g_block[0].rx_block[81]``
     - ``u_tx_path.beat6[60]`` (``SI``)
     - 13.5
     - A scan-chain hop from a gated keystream buffer to a gated beat,
       capture clock 30 ps later.
   * - ``u_reorder.fields[36].field_addr[4]``
     - ``u_reorder.fields[38].field_addr[11]`` (``SI``)
     - 13.5
     - A scan-chain hop between two gated reorder entries, capture clock
       34 ps later.
   * - ``u_reorder.fields[62].field_addr[24]``
     - ``u_reorder.fields[33].field_addr[16]`` (``SI``)
     - 13.6
     - A scan-chain hop, capture clock 36 ps later.

Clock gate enable checks at SS:

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Start
     - Gate enable
     - Slack (ps)
   * - ``mc_wdata_ready``
     - ``u_write_buffer.u_out_gate``
     - 151.9
   * - ``mc_rdata_valid``
     - ``u_reorder.u_skid0_gate``
     - 172.3
   * - ``mc_rdata_valid``
     - ``u_reorder.u_skid1_gate``
     - 194.8
   * - ``u_keystream_engine.done_valid[1]``
     - ``u_keystream_engine.g_block[3].u_rx_block_gate``
     - 230.0
   * - ``u_keystream_engine.done_valid[1]``
     - ``u_keystream_engine.g_block[3].u_tx_block_gate``
     - 239.5

The two worst start at inputs at their 590 ps budget. The clock report gives
the gated and ungated arrivals apart: at SS the 9,414 gated register and
macro clock pins arrive 0.8 ps before the 4,587 ungated ones on average, and
the whole tree's skew is 28.9 ps.

Mutants in the changed lines
----------------------------

``scripts/patch_mutants.py`` reads the mutants of the record run and keeps
those that land in lines that the 2.0 patches or the 2.1 patches changed,
against the 1.1 source:

.. code-block:: text

   patch-mutants: 2.1 line, mutant 5, caught, oce_commit.v:219: u_commit.alloc_bank[0] inverted (Yosys's $dff, pin Q, bit 0 of 2) (test=testmode,seed=12)
   patch-mutants: 2.0 line, mutant 92, caught, oce_ghash.v:186: '~tx_waiting | ~last_rx' stuck at 1 in 'rx_waiting & (~tx_waiting | ~last_rx)', in the logic of u_ghash.rx_goes (test=reset_both,seed=10,verilator+rand+reset+2,verilator+seed+10)
   patch-mutants: 2.1 line, mutant 100, caught, oce_reorder.v:212: '~rst_n' stuck at 1 in 'alloc_hit[g] | ~rst_n', in the logic of u_reorder.fields[16].u_entry_gate.EN (test=stalls,seed=2)
   patch-mutants: 2.1 line, mutant 102, caught, oce_rx_path.v:803: 'hash_phase == HASH_HEADER' stuck at 1, in the logic of u_rx_path.gh_in_first (test=testmode,seed=12)
   patch-mutants: 1 mutants in lines of the 2.0 patches, 1 caught
   patch-mutants: 3 mutants in lines of the 2.1 patches, 3 caught

Four of the 52 drawn mutants land in changed lines, and each is caught. One
of them is in a gate enable. The draw is too small to judge the gates, so the
enables were also mutated by hand while the patches were written: each
gate's load term removed, one at a time, with the bench and the unit
testbenches run. Every such mutant failed the bench except the receive target
gate's prediction term, which only its unit testbench catches, and the reset
terms, which are left to the reset-clear check (release history, Known limits of 2.0 and 2.1).

DRC coverage
------------

The sign-off command runs the kit's deck on a sample of the die's 392
windows of 9.99 µm, and ``--seed`` draws other samples. After the release
run had ended, draws ran on the 2.1 GDS of the project build with ``signoff
run signoff/oce_endpoint_slot96_lp.toml --only drc --seed N``, three and then
four side by side. That GDS comes from the same DEF as the release run's, and
KLayout's ``strmcmp`` finds the two GDS files equal (exit 0).
``scripts/drc_coverage.py`` reads each run's windows back from their GDS and
counts the union. The draws stopped when one added fewer than ten new
windows.

Every draw passed. The script could not place one GDS of four draws
(``window78.gds``, whose shapes spread over the die), and does not count it.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Run
     - Windows judged
     - Not judged by an earlier run
   * - Release run, default draw
     - 78
     - 78
   * - ``--seed 1``
     - 79
     - 53
   * - ``--seed 2``
     - 78
     - 42
   * - ``--seed 3``
     - 78
     - 30
   * - ``--seed 4``
     - 79
     - 16
   * - ``--seed 5``
     - 78
     - 16
   * - ``--seed 6``
     - 79
     - 10
   * - ``--seed 7``
     - 79
     - 9

The eight runs judged 254 of the 392 windows. The other 138 are unchecked,
70 of them more than half over an SRAM macro, which is a black box with no
layout in the GDS. By column (0 to 27, west to east) and row (0 to 13, south
to north) of 9.99 µm:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Column
     - Unchecked rows
   * - 0
     - 0, 1, 2, 3, 4, 5, 9, 10, 11, 12, 13
   * - 1
     - 0, 1, 2, 9, 10, 11, 12, 13
   * - 2
     - 0, 1, 2, 9, 10, 11, 12, 13
   * - 3
     - 0, 9, 10, 11, 12, 13
   * - 4
     - 0, 6, 7, 8, 13
   * - 5
     - 4, 6, 13
   * - 7
     - 0, 3, 6, 7, 13
   * - 8
     - 4, 6, 9, 10, 11, 12, 13
   * - 9
     - 9, 10, 11, 12, 13
   * - 10
     - 9, 10, 11, 12, 13
   * - 11
     - 11, 12
   * - 12
     - 9, 13
   * - 15
     - 0
   * - 16
     - 1, 3, 5, 6, 7
   * - 17
     - 0, 1, 2, 3, 4, 5, 6, 7, 8
   * - 18
     - 3, 4, 7
   * - 19
     - 0, 1, 2
   * - 20
     - 1, 2, 3, 4, 5, 6, 7, 8, 9, 12, 13
   * - 21
     - 2, 3, 4, 5, 6, 7, 8, 9, 13
   * - 22
     - 4, 13
   * - 23
     - 2, 3, 4, 6, 7, 8, 13
   * - 24
     - 0, 4, 6, 13
   * - 25
     - 4
   * - 26
     - 0, 5, 6, 12, 13
   * - 27
     - 0, 1, 2, 3, 4, 5, 6, 7, 10, 12, 13

Columns 6, 13 and 14 have every window judged.
