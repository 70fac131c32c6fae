Release 3.1 sign-off
====================

Release 3.1 is the 3.0 block with a clock gate in front of each of its 16
SRAM clock pins, on the 3.0 die, core and pins (Layout of the 64-cycle grade
with gated macro clocks). This run is its sign-off of record. It was made on
a clean checkout of commit ``3910cec``, cloned beside the project so that
the lock check compared the locked limits, with ``make signoff-3.1
SIGNOFF_ARGS=--release SIGNOFF_JOBS=4``.

The target empties the build folder, builds the 3.0 layout as the start of
the ``frozen`` check, and builds the 3.1 layout from the RTL to the GDS and
its views. It then runs the sign-off command with its release bars, and
every project check on the 3.1 layout. The run took 84 minutes. A clean
clone's ``.ci/run`` shared the machine with its first 23 minutes, and DRC
draws with its last 48 (DRC coverage below). The verdict of record is:

.. code-block:: text

   SIGNOFF PASS oce_endpoint_slot64_lp: 31 passed; not applicable: antenna, rebuilt, levels
   signoff: PASS

Every check passed, with ``lock``, ``frozen`` (against the 3.0 routed
layout), ``faults`` (5 of 5) and ``record`` (16 of 16) judged.
``signoff/pending`` is empty. The goals read:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Goal
     - Specification
     - 3.1
   * - ``bench_packet_cycles``
     - at most 64
     - 64
   * - ``power_mw``
     - at most 50.0
     - 40.34
   * - ``cell_area_um2``
     - at most 15,520
     - 15,063.2
   * - ``die_area_um2``
     - at most 42,045
     - 42,044.2

The project checks of ``make s64lp-checks`` ran in the same target on the
same layout, and every one passed:

.. code-block:: text

   check_floorplan: ok   outline die, core, rows and pins equal the table
   scan-flush: PASS
   reset-clear: PASS, 15661 bits on 8 chains equal the unload after a plain reset, 2 not compared
   clock-report: PASS
   slvt_share: PASS SLVT share 5.08% is within the limit of 35.0%
   fourstate: PASS
   correlate_rc: PASS every layer from M2 to M7 is within 5.0% of extraction
   correlate_slack: PASS every stage margin covers the measured shift
   rx-recovery: PASS 54 cycles, within the bound of 54
   macro_clock_check: 6_final.odb PASS 16 macro clock pins, each behind its own gate and a leaf buffer, with only buffers and inverters from clk
   macro_clock_report: slow PASS 16 gates, worst slew 51.7 ps at u_stage1.u_rclk_gate.u_cell/CLK, limit 80 ps
   macro_clock_report: fast PASS 16 gates, worst slew 40.2 ps at u_stage1.u_rclk_gate.u_cell/CLK, limit 80 ps

The 3.1 DEF's SHA-256 is ``ab7f0dea1a7f3320…`` in this run and in the
project build, and the run rebuilt the 3.0 DEF as ``deadabe974733067…``.
The 3.1 figures in ``runs/signoff.csv`` were written by two runs with
``--record`` on that layout in the project build: ``--only
lock,design,bench,size,routing,power,slack,exceptions,constrained,goals``,
then ``--only placement`` for the die, core and cell area, which the first
run does not measure. Commit ``3910cec`` adds those 14 figures alone.

Figures beside 3.0.1
--------------------

The 3.0.1 column is that of the 3.0.1 release run. Both come from the
sign-off's report.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 3.0.1
     - 3.1
   * - Setup slack SS, TT, FF
     - 90.0, 249.9, 326.5 ps
     - 119.9, 245.2, 313.5 ps
   * - Hold slack FF, SS, TT
     - 10.9, 34.3, 22.5 ps
     - 9.6, 31.6, 19.7 ps
   * - Shift mode, setup and hold at the worst corner
     - 6.97 ns, 10.9 ps
     - 6.98 ns, 9.6 ps
   * - Clock skew, port skew
     - 21.0 ps, 10.5 ps
     - 27.1 ps, 11.4 ps
   * - Clock insertion at SS, mean (clock report)
     - 375.4 ps
     - 384.6 ps (212.4 ps at FF)
   * - Power on the workload, TT
     - 73.91 mW
     - 40.34 mW
   * - Workload energy
     - 333.8 nJ
     - 182.2 nJ
   * - Static IR drop, worst rail
     - 1.15%
     - 0.30%
   * - Cell area
     - 15,215.7 µm²
     - 15,063.2 µm²
   * - Placed cells, synthesized cells
     - 107,900, 86,385
     - 107,017, 86,642
   * - Wire length
     - 846,128 µm
     - 855,992 µm
   * - Coverage, lines and branches
     - 99.7%, 99.7%
     - 99.7%, 99.7%
   * - Mutants, all and control
     - 100%, 95%
     - 100%, 95%

Hold at FF fell by 1.3 ps, to 9.6 ps. ``make s64lp-worst-paths`` finds the
worst hold on a scan hop into the keystream buffers. The block's mean clock insertion grew by 9.2 ps at SS, so a chip
that balances its tree to the block's clock pin moves by that much.

Power
-----

By the sign-off's report groups, in mW on the workload at TT:

.. csv-table::
   :header: "Group", "3.0.1", "3.1", "Change"

   "Macros, assumed by the configuration", "17.00", "17.00", "0.00"
   "Macros, from the kit's Liberty", "38.14", "4.72", "-33.42"
   "Sequential", "6.47", "6.43", "-0.04"
   "Combinational", "8.73", "8.78", "+0.06"
   "Clock", "3.57", "3.40", "-0.17"
   "Total", "73.91", "40.34", "-33.57"

``scripts/power_breakdown.py`` reads the two runs' power folders and gives
these figures with cell classes and units. The 140 clock gates of 3.1 draw
0.05 mW in all, against 0.04 mW for the 124 of 3.0.1. By macro clock pin, from
``make macro-pin-power`` on the two runs (``scripts/macro_pin_power.py``,
which takes each pin's edges from its leaf buffer in the activity that the
sign-off annotated):

.. csv-table::
   :header: "Pin", "3.0.1 edges (M/s)", "3.0.1 (mW)", "3.1 edges (M/s)", "3.1 (mW)"

   "u_cmdq0/rclk", "1,700.7", "2.287", "1.3", "0.002"
   "u_cmdq0/wclk", "1,700.7", "2.287", "1.3", "0.002"
   "u_cmdq1/rclk", "1,700.7", "2.287", "7.5", "0.010"
   "u_cmdq1/wclk", "1,700.7", "2.287", "7.5", "0.010"
   "u_cmdq2/rclk", "1,700.7", "2.287", "5.8", "0.008"
   "u_cmdq2/wclk", "1,700.7", "2.287", "5.8", "0.008"
   "u_cmdq3/rclk", "1,700.7", "2.287", "3.1", "0.004"
   "u_cmdq3/wclk", "1,700.7", "2.287", "3.1", "0.004"
   "u_stage0/rclk", "1,700.7", "2.287", "44.3", "0.060"
   "u_stage0/wclk", "1,700.7", "2.287", "88.6", "0.119"
   "u_stage1/rclk", "1,700.7", "2.287", "44.3", "0.060"
   "u_stage1/wclk", "1,700.7", "2.287", "88.6", "0.119"
   "u_wdb/clk", "1,700.7", "2.287", "53.1", "0.071"
   "u_rob/clk", "1,700.7", "2.287", "88.6", "0.119"
   "u_keys0/clk", "1,700.7", "2.287", "984.7", "1.324"
   "u_keys1/clk", "1,700.7", "2.287", "1,004.2", "1.351"
   "All 16 pins", "", "36.599", "", "3.271"

The gate table (Macro clock gates of release 3.1) predicted a saving of
33.33 mW and 40.59 mW for 3.1, or 40.36 mW with the leaf buffers that stop
with their gates. The run reads 33.33 mW saved on the pins and 40.34 mW in
all. Every pin is gated, because each saves at least 0.94 mW against about
1 µW for its gate.

Worst paths
-----------

``make s64lp-worst-paths`` on the same layout in the project build gives the
five worst setup paths at SS (the command port budget into
``mc_cmd_data``, 114.7 to 117.7 ps), the five worst hold paths at FF (scan
hops and link inputs, 9.6 to 10.4 ps), and the worst path into each gate's
enable. These are listed in Layout of the 64-cycle grade with gated macro
clocks. The tightest enable is the reorder buffer's ``ce`` at 227.1 ps of
setup, and the tightest hold at an enable is 91.4 ps, on the second key
store. The sign-off reads 119.9 ps of setup slack at SS and 9.6 ps of hold
slack at FF, within 5.2 ps of those lists.

Mutants in the 3.1 lines
------------------------

The sign-off draws 52 mutants from the 3.1 source. None falls on a line
that patch 01 adds: the gate instances, the wrappers' ``scan_en`` ports and
the top's ``scan_en`` connections. Two fall on lines that patch 01 keeps in
the wrappers, on nets that the gates now share with the macro pins:

.. code-block:: text

   13,all,caught,"test=reset_clk,seed=8",.../rtl/oce_sram_64x64.v:33: u_bank_queues.queue[3].push_here inverted at pin wen_in of u_cmdq3.u_mem
   19,all,set aside,,.../rtl/oce_sram_256x128.v:23: u_wdb.u_clk_gate.EN stuck at 1 at pin ce_in of u_wdb.u_mem

Mutant 19 holds the write data buffer's ``ce_in`` high at the macro alone.
With the gate in front of the clock, the macro sees an edge only when
``ce`` is high anyway, and the sign-off set it aside by its rule for a RAM's
idle pins and redrew. The survivor is the receive path's skip pop, as in
3.0.

DRC coverage
------------

The release draw ran the deck on 87 of the die's 435 windows, with no
marker outside the stock rules. Draws with ``--seed`` 1 to 8 ran on the
release GDS (SHA-256 ``9f2fbeed…``) in the same checkout.
``scripts/drc_coverage.py`` counts the windows of each draw and their
union:

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Run
     - Windows judged
     - Not judged by an earlier run
   * - Release run, default draw
     - 85
     - 85
   * - ``--seed 1``
     - 87
     - 57
   * - ``--seed 2``
     - 86
     - 45
   * - ``--seed 3``
     - 87
     - 37
   * - ``--seed 4``
     - 87
     - 24
   * - ``--seed 5``
     - 86
     - 11
   * - ``--seed 6``
     - 85
     - 16
   * - ``--seed 7``
     - 87
     - 10
   * - ``--seed 8``
     - 85
     - 9

Each draw was ``signoff run signoff/oce_endpoint_slot64_lp.toml -j 2 --only
drc --seed N``, two at a time. Seeds 1 and 2 shared the machine with the
release run, and seeds 7 and 8 with a clean clone's CI. Every draw passed,
with no marker outside the 14 to 17 rules that stock blocks break too. The
script could not place the GDS files of windows 85 and 86 in three draws,
and does not count them. It lists the 141 windows that no draw judged:

.. code-block:: text

   drc-coverage: 294 of 435 windows judged by 9 runs, 141 unchecked

Release layouts and hand-off
----------------------------

In the same checkout, after the release run, ``make release-layouts``
rebuilt the 1.0, 1.1, 2.0 and 2.1 layouts, found the 3.0 and 3.1 layouts of
the release run current, and compared every final DEF with
``runs/release_defs.sha256``:

.. code-block:: text

   build/pnr/6_final.def: OK
   build/eco/pnr/6_final.def: OK
   build/slot96/pnr/6_final.def: OK
   build/slot96_lp/pnr/6_final.def: OK
   build/slot64/pnr/6_final.def: OK

The 3.1 line (``ab7f0dea…  build/slot64_lp/pnr/6_final.def``) was then added
to that file, and it checks OK against the same build.

``make handoff-3.1`` built the 3.1 package in the same checkout at the
release commit, into ``build/slot64_lp/handoff`` (286 MB), with a clean
tree. Its checks passed (``handoff: PASS``), and its LEF equals 3.0's:

.. code-block:: text

   18d32499f1158ec5023dfcf96fc53f1892f03ccd3a7612cdf71a88b3444b63c0  build/slot64/views/oce_endpoint.lef
   18d32499f1158ec5023dfcf96fc53f1892f03ccd3a7612cdf71a88b3444b63c0  build/slot64_lp/handoff/oce_endpoint.lef
   handoff-3.1: the LEF equals 3.0's

The released 1.0, 1.1, 2.0 and 2.1 final netlists each passed the
gate-level bench with the 3.0.1 testbench, 24 of 24 items (Earlier netlists
on the 3.0.1 testbench).

Not checked
-----------

The release run judged one 3.1 layout at one set of margins. Hold at FF was
not made larger than the 3.0 figure. The macro power rests on the kit's
typical-only macro Liberty and on the assumed 17.0 mW. The DRC windows left
undrawn are listed by ``scripts/drc_coverage.py``.
