Release 3.2.1 sign-off
======================

Release 3.2.1 is the 3.1 source with one mend in the AXI4-Lite slave, laid
out with the 3.2 settings and two corrections of its own, on the 3.1 die,
core, pins and macro placement, under the 3.2 limits. This record gives its
release run, made on a clean checkout of commit ``b6e046b``, cloned beside
the project so that the lock check compared the locked limits, with ``make
signoff-3.2.1 SIGNOFF_ARGS=--release SIGNOFF_JOBS=4``. The source and the
layout settings of ``b6e046b`` are those of ``b7fc3b1``, on which a first
release run was made; the commits between them changed records alone.

The target empties the build folder, builds the 3.1 layout from the locked
3.1 sources as the start of the ``frozen`` check, builds the 3.2.1 layout
from the patched RTL to the GDS with its views and its stage-slack
correlation, runs the sign-off command with its release bars, and then every
project check on the 3.2.1 layout. The run started at 14:35 and its layouts
were identical to those of the project's build (3.1 DEF ``ab7f0dea…``, 3.2.1
DEF ``e793cd14…``). The sign-off command printed its verdict at 17:45, 3 h
10 min after the start, and the project checks ended at 18:13:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 1 s
   PASS  design       14 of 14 items passed, 284 s
   PASS  frozen       4 of 4 items passed, 447 s
   PASS  slack        39 of 39 items passed, 1177 s
   PASS  coverage     3 of 3 items passed, 1763 s
   PASS  power        3 of 3 items passed, 2263 s
   PASS  ir           2 of 2 items passed, 2902 s
   PASS  gatesim      24 of 24 items passed, 4266 s
   PASS  drc          3 of 3 items passed, 4626 s
   PASS  mutants      2 of 2 items passed, 4769 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       7 of 7 items passed, 5494 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS oce_endpoint_slot64_ar-heldreset: 31 passed; not applicable: antenna, rebuilt, levels

The others (placement, size, grid, structure, equiv, crossings, lvs,
parasitics, electrical, corners, bench, macros, exceptions, constrained,
clocks, sdc, rtl, routing) passed too, ``antenna`` and ``rebuilt`` were not
applicable and ``levels`` had nothing to judge. Coverage was 99.9% of lines
(2,032 of 2,034) and 99.8% of branches (1,072 of 1,074). The mutants were
100% of all and 95% of control. The control mutant that survives is the one
of 1.x, the constant of the receive path's skip pop (release history, Known
limits of 1.0). Every planted fault failed as it should:

.. code-block:: text

   s64hr_gated_leaves_old_order: the command exited with 2 and printed 'FAIL'
   s64hr_hop_past_flop: the command exited with 2 and printed 'scan-flush: chain 3 FAIL'
   s64hr_held_request_unmarked: caught by bench:run/test=reset_clk,seed=8: BENCH FAIL, after: ERROR reset_clk cycle 2527 (2971.752 ns): read of TX_KEY_SLOT ... answered OKAY, expected SLVERR (resets)
   s64hr_pin_moved_floorplan: the command exited with 2 and printed 'location is'
   s64hr_pin_moved_frozen: caught by frozen:pins: 1 changes: irq (was M5 135.36 144.906 135.384 144.99, is M5 135.408 144.906 135.432 144.99)
   s64hr_hold_margin_under_shift: the command exited with 2 and printed 'stage hold margins are under their need'
   s64hr_hold_buffer_removed: caught by slack:hold/func/FF: -0.005439 ns (at least 0), u_key_schedule.window[213]$_DFFE_PP_/QN to u_keys1.u_mem/wd_in[213]

The first release run, on ``b7fc3b1``, had printed every check but
``faults`` and ``record``, all passing, when the project landed before it
ended, so it gave no verdict. This run replaces it.

The mend
--------

A request that the slave holds in its address or data registers behind a
response that the master keeps waiting (``bready`` or ``rready`` low) could
see the ``clk`` domain reset begin and end before it started. It then
started with the domain up, was performed on the freshly reset registers
and was answered OKAY. A ``KEY_CMD`` held this way loaded the cleared key
words, the all-zero AES-256 key, into a valid slot. The slave now marks a
held write or read on every ``axi_clk`` edge at which it sees the domain in
reset, and a marked request performs no register access and is answered
SLVERR when it starts (``slot64_hr/patches/01_axil_held_reset.patch``). The
netlist gains the two marks ``u_axil_slave.write_stale`` and ``read_stale``,
which ``make s64hr-synth`` requires.

The testbench's ``reset_clk`` run now ends with 48 cases of a read, a
register write or a ``KEY_CMD`` held behind a response through a reset of
``rst_n`` alone, offered before the reset, up to its first ``axi_clk`` edge
or after it, at both ``axi_clk`` phases
(``slot64_hr/patches/02_endpoint_bench_held_reset.patch``). On the 3.1
source the run fails:

.. code-block:: text

   ERROR reset_clk cycle 2527 (2971.752 ns): read of TX_KEY_SLOT taken at clk edge -23 (rst_n falls after edge 0) and held behind a write response through the clk domain reset answered OKAY, expected SLVERR (resets)
   ERROR reset_clk cycle 2629 (3091.704 ns): TX_KEY_SLOT after a write held through a clk domain reset reads 00000005, expected 00000000 under mask 0000000f (registers)
   ERROR reset_clk cycle 2881 (3388.056 ns): KEY_VALID after a KEY_CMD held through a clk domain reset reads 00000200, expected 00000000 under mask 0000ffff (registers)

The cases first stood as a thirteenth run, ``held_reset``, which the
sign-off's design check refused (``bench/runs: 13 runs (at most 12)``), so
they were moved to the end of ``reset_clk``. They still run alone with
``+test=held_reset``. The planted fault ``s64hr_held_request_unmarked``
takes the mend out of its patch.

Layout
------

The 3.2.1 netlist differs from 3.1's only in the slave, but placement and
the tree follow from the whole netlist, so the 3.2 settings gave a layout of
their own. The first one failed twice:

.. code-block:: text

   fail hold/func/FF: -0.001043 ns (at least 0), u_rx_path.stage_waddr[4]$_DFF_P_/QN to u_stage0.u_mem/waddr_in[4]; 2 of 32692 endpoints miss, by 0.001078 ns in all
   clock_report: shift slow scan_clk: slew 85.4 ps at clkbuf_5_9__f_clk/A
   clock_report: shift slow scan_clk FAIL 8 tree pins are over the slew limit of 80 ps

The hold miss came from the global-route stage. Its hold repair reached the
15 ps margin, but the slew and capacitance repair after it sized the hold
buffer ``hold17128`` before both stage stores' ``waddr_in[4]`` to ``BUFx2``
at SLVT, and the stage's own report then read ``worst slack min 2.6``.
Nothing repairs hold after that stage. The 3.2 layout had 16.1 ps there.
``slot64_hr/global_route.tcl`` runs the hold repair once more at the end of
the stage, which put in 152 buffers and left 15.0 ps.

The eight slow pins were all sinks of one tree net, ``clknet_4_1_0_clk``,
whose 13 sinks included the input buffers that the 3.2 tree hook gives the
four ``u_stage`` clock gates. The tree stage's own estimate already read
85.2 ps there. ``slot64_hr/cts_post.tcl`` runs the 3.2 hook and then splits
each tree net whose sinks read over 75 ps at SS: a copy of the net's buffer
on the same input net takes the half of the sinks past the median, so no
sink gains a stage, and setup and hold are repaired again. It split two
nets:

.. code-block:: text

   cts_post: split clknet_4_1_0_clk, 13 sinks, 85.2 ps of slew, 7 moved to clkbuf_4_1_0_clk_split
   cts_post: split clknet_leaf_15_clk, 17 sinks, 82.8 ps of slew, 9 moved to clkbuf_leaf_15_clk_split

Both corrections are 3.2.1 hooks in ``slot64_hr/``, read by
``slot64_hr/config.mk`` after the 3.2 settings, so the 3.2 layout rebuilds
as released. The hold margins stay at 15 and 15 ps. They were not chosen
again from candidate layouts, and on this layout the hold correlation
needs 2.5 and 11.4 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - First 3.2.1 layout
     - 3.2.1 of record
   * - Hold at FF (sign-off)
     - -1.0 ps
     - 14.3 ps
   * - Worst hold after global route (flow)
     - 2.6 ps
     - 15.0 ps
   * - Worst clock-path slew at SS
     - 85.4 ps
     - 69.8 ps
   * - Setup at SS (sign-off)
     - 101.7 ps
     - 126.8 ps

The goals read:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Goal
     - Specification
     - 3.2.1
   * - ``bench_packet_cycles``
     - at most 64
     - 64
   * - ``power_mw``
     - at most 40.4
     - 40.16
   * - ``cell_area_um2``
     - at most 14,700
     - 14,372.5
   * - ``die_area_um2``
     - at most 42,045
     - 42,044.2

3.2 and 3.2.1
-------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 3.2
     - 3.2.1
   * - Setup at SS, TT, FF
     - 92.7, 242.8, 315.7 ps
     - 126.8, 269.6, 334.1 ps
   * - Hold at SS, TT, FF (functional mode)
     - 40.7, 26.2, 14.5 ps
     - 46.8, 28.4, 14.3 ps
   * - Scan shift setup at SS, hold at FF
     - 6.95 ns, 14.5 ps
     - 6.96 ns, 14.3 ps
   * - Hold buffers, their area
     - 2,852, 177.9 µm²
     - 2,782, 175.4 µm²
   * - Cell area, placed cells (fill and taps aside)
     - 14,277.3 µm², 97,853
     - 14,372.5 µm², 97,734
   * - Power on the workload, typical corner
     - 39.82 mW
     - 40.16 mW
   * - Worst clock-path slew at SS, on the macro clock gates at SS
     - 77.5 ps, 68.6 ps
     - 69.8 ps, 55.7 ps
   * - Cross-leaf scan hops, leaves, chain splits
     - 891, 893, 6
     - 898, 899, 7
   * - SLVT share
     - 5.33%
     - 5.27%
   * - Wire length
     - 868,275 µm
     - 884,735 µm
   * - Stage-slack needs (floorplan, tree, global route)
     - 74.5, 37.2, 13.3 ps
     - 0.0, 0.0, 13.8 ps
   * - Hold-margin needs (tree, global route)
     - 1.9, 9.8 ps
     - 2.5, 11.4 ps

The 3.2 figures are those of the 3.2 release run, and the 3.2.1 figures
those of this run, which its ``record`` check judged against the ones that
two runs with ``--record --only`` wrote to ``runs/signoff.csv``. Power rose
by 0.34 mW, with the tree's two split buffers, the 14 macro clock gates that
now take an input buffer of their own against 5 in 3.2, and the 152 hold
buffers of the second global-route repair. It stays under the goal of
40.4 mW.

The 15 project checks of ``make s64hr-checks`` ran in the release target
on the same layout and passed (``signoff: PASS``):

.. code-block:: text

   s64hr-source-check: PASS the 3.2.1 copy equals the 3.1 copy but for rtl/oce_axil_slave.v tb/oce_endpoint_tb.sv
   cell-lists: PASS the flow's lists match the technology set-up's
   check_floorplan: all checks passed
   scan-flush: PASS
   reset-clear: PASS, 15663 bits on 8 chains equal the unload after a plain reset, 2 not compared
   scan_leaf_order: 898 cross-leaf hops, 899 leaves, 7 chain splits, limit 906 PASS
   clock_report: func slow clk: 18351 tree pins, worst slew 69.8 ps at clkbuf_leaf_4__016879_/A, limit 80 ps
   slvt_share: PASS SLVT share 5.27% is within the limit of 35.0%
   fourstate: PASS
   correlate_rc: PASS every layer from M2 to M7 is within 5.0% of extraction
   correlate_slack: PASS every stage margin covers the measured shift
   correlate_hold: grt margin 15.0 ps, need 11.4 ps PASS
   rx-recovery: PASS 54 cycles, within the bound of 54
   macro-clock-check: PASS
   macro_clock_report: slow PASS 16 gates, worst slew 55.7 ps at u_rob.u_clk_gate.u_cell/CLK, limit 80 ps
   signoff: PASS



Not checked
-----------

- The hold margins were not chosen again from candidate 3.2.1 layouts. The
  correlation on the layout of record needs 2.5 and 11.4 ps against 15 and 15.
- The planted hold-buffer fault was chosen with a timer session on the final
  database and its SPEF, which is not a make target.
- The held-request cases cover resets of ``rst_n`` alone, of the minimum
  length. Held requests under a reset of both domains or of ``axi_rst_n``,
  and longer resets, are not offered.
- A first write accepted before the reset and answered between ``clk`` edges
  1 and 3 of the reset may still read OKAY, as the testbench has allowed
  since 1.0, because the registers clear only at edge 4.
- The tree split is judged by the clock report on this layout alone. Why
  the 3.2.1 placement puts 14 macro clock gates over 70 ps, against 5 in
  3.2, was not looked into.
- The DRC deck ran on 87 of the die's 435 windows of the 3.2.1 GDS, in the
  release draw alone, with no marker outside the stock rules. No more seeds
  were drawn.
