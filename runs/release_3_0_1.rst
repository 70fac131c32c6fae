Release 3.0.1 sign-off
======================

Release 3.0.1 is the 3.0 block, with the 3.0 source, patches, settings and
layout, signed off with the corrected throughput workload (Throughput
workload that measures the steady state). The testbench differs from
release 3.0 in ``run_workload``, in the memory model's hook for the three
slowest reads, and in the enable allowance (CTRL.ENABLE at the slot
boundary). This run is its sign-off of record. It was made on a clean
checkout of commit ``cbf7300``, cloned beside the project so that the lock
check compared the locked limits, with ``make signoff-3.0
SIGNOFF_ARGS=--release SIGNOFF_JOBS=4``.

The target empties the build folder and builds the 3.0 layout from the RTL
to the GDS and its views. It then runs the sign-off command with its release
bars, and every project check on the 3.0 layout. The run took 82 minutes. A
clean clone's ``.ci/run`` shared the machine with its first 18 minutes, and
three DRC draws with its last 22 (DRC coverage below). The verdict of record
is:

.. code-block:: text

   SIGNOFF PASS oce_endpoint_slot64: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   signoff: PASS

Every check passed, with ``lock``, ``faults`` (7 of 7) and ``record`` (16
of 16) judged. ``signoff/pending`` is empty. The goal
``bench_packet_cycles`` reads 64 against at most 64. The die is 42,044 µm²
against 45,000, and power is 73.9 mW against 80.7.

The project checks of ``make s64-checks`` ran in the same target on the same
layout, and every one passed:

.. code-block:: text

   scan-flush: PASS
   reset-clear: PASS, 15661 bits on 8 chains equal the unload after a plain reset, 2 not compared
   clock-report: PASS
   slvt_share: PASS SLVT share 4.61% is within the limit of 35.0%
   fourstate: PASS
   correlate_rc: PASS every layer from M2 to M7 is within 5.0% of extraction
   correlate_slack: PASS every stage margin covers the measured shift
   rx-recovery: PASS 54 cycles, within the bound of 54

The floorplan check passed too.

The layout is release 3.0's. The 3.0 DEF's SHA-256 is ``deadabe974733067…``
in the 3.0 release run, in this run and in the project build.

The 3.0 figures in ``runs/signoff.csv`` that the corrected workload moves
were written by ``signoff run signoff/oce_endpoint_slot64.toml --record
--only bench,power,goals`` on that layout in the project build. Commit
``cbf7300`` adds those two figures alone: ``bench_packet_cycles`` from 67 to
64, and ``power_mw`` from 74.07 to 73.91. The run's ``goals`` item failed
there only because a run with ``--only`` measures no die area. The release
run judged ``record`` against every 3.0 figure, and it passed.

Figures beside 3.0
------------------

The 3.0 figures are from the 3.0 release run (Release 3.0 sign-off). A
script compared every figure of the two runs' reports. Only these moved:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 3.0
     - 3.0.1
   * - Packet cycles on ``workload``
     - 67
     - 64
   * - Workload length
     - 4,401.8 ns
     - 4,517.0 ns
   * - Power on the workload, TT
     - 74.07 mW
     - 73.91 mW
   * - Switching, internal power
     - 8.24, 47.45 mW
     - 8.14, 47.39 mW
   * - Combinational, sequential, clock power
     - 8.86, 6.49, 3.57 mW
     - 8.73, 6.47, 3.57 mW
   * - Static drop, worst rail
     - 1.1534%
     - 1.1530%

Power is taken over the whole ``workload`` run, so it moves with the new
start. The run is 115 ns longer, because its first three reads wait the
memory's 140 cycles. The start now has reads instead of a random mix, so
the activity differs too. The static drop follows the power. Every other
figure is equal. These include setup slack 90.0, 249.9 and 326.5 ps at SS,
TT and FF, hold slack 10.9 ps at FF, 34.3 at SS and 22.5 at TT, shift-mode
slack 6.97 ns and 10.9 ps, clock skew 21.0 ps and port skew 10.5 ps. Cell
area is 15,216 µm², 107,900 cells are placed, coverage is 99.7% of lines
and branches, and mutants are 100% and 95%, with the receive skip pop as
the one survivor.

Function on every grade
-----------------------

Every release's copy was run with the new testbench in the project build,
with ``signoff run CONFIG --only lock,design,bench,coverage,mutants``, and on
the 3.0 copy with ``gatesim`` too. The earlier releases' netlists were not
simulated:

.. list-table::
   :header-rows: 1
   :widths: 22 14 22 22 20

   * - Configuration
     - Bench
     - Coverage, lines and branches
     - Mutants, all and control
     - Packet cycles
   * - 1.0 (``oce_endpoint``)
     - 15 of 15
     - 99.69%, 99.71%
     - 100%, 95%
     - 192
   * - 1.1 (``oce_endpoint-satcount``)
     - 15 of 15
     - 99.69%, 99.72%
     - 100%, 95%
     - 192
   * - 2.0 (``oce_endpoint_slot96``)
     - 15 of 15
     - 99.69%, 99.72%
     - 100%, 95%
     - 96
   * - 2.1 (``oce_endpoint_slot96_lp``)
     - 15 of 15
     - 99.70%, 99.72%
     - 100%, 95%
     - 96
   * - 3.0 (``oce_endpoint_slot64``)
     - 15 of 15, ``gatesim`` 24 of 24
     - 99.70%, 99.72%
     - 100%, 95%
     - 64

Each one's survivor is the receive path's skip pop. ``lock`` passed on every
configuration.

Earlier releases
----------------

In the same checkout, ``make release-layouts`` rebuilt the 1.0 layout, the
1.1 ECO, the 2.0 layout and the 2.1 layout. It then compared their final
DEFs and the 3.0 DEF with ``runs/release_defs.sha256``, to which the 3.0
DEF (``deadabe9…``) was added for 3.0.1:

.. code-block:: text

   build/pnr/6_final.def: OK
   build/eco/pnr/6_final.def: OK
   build/slot96/pnr/6_final.def: OK
   build/slot96_lp/pnr/6_final.def: OK
   build/slot64/pnr/6_final.def: OK

A full ``make signoff`` of every release was not run. The 1.x and 2.x
configurations were judged on ``lock``, ``design``, ``bench``, ``coverage``
and ``mutants`` with the new testbench, as the table above gives.

Hand-off
--------

In the same checkout, at commit ``cbf7300`` with a clean tree, ``make
handoff-3.0`` built the 3.0.1 package into ``build/slot64/handoff`` (284
MB). Its first attempt stopped when the machine's disk filled up, because
DRC draws and earlier build folders shared it. The second attempt, after
older build folders outside the checkout were removed, passed:

.. code-block:: text

   handoff: oce_endpoint.lef is 289.98 x 144.99 um with 727 pins
   handoff: technology set-up, 263 barred cells, margins 105, 90 and 50 ps
   handoff: settings file slot64/config.mk, 62 settings, die 0 0 289.98 144.99
   handoff: 14 layout hooks
   handoff: 17 source patches
   handoff: PASS

The LEF's SHA-256 is ``18d32499f1158ec5…``, the same as release 3.0's.

DRC coverage
------------

The 3.0.1 GDS has another SHA-256 than the 3.0 release GDS (``e19fa3fe…``
against ``f7447791…``), although the DEFs are equal. The 3.0 seed windows
are therefore not cited. The draws of release 3.0 were repeated on the
3.0.1 release GDS, in the release checkout, with ``signoff run
signoff/oce_endpoint_slot64.toml -j 2 --only drc --seed N`` for seeds 1 to 8,
three at a time. Seeds 1 to 3 shared the machine with the release run's
last 22 minutes. Seeds 4 to 8 stopped once when the disk filled up, and were
run again from the start. ``scripts/drc_coverage.py`` counts the union:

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
     - 59
   * - ``--seed 2``
     - 86
     - 47
   * - ``--seed 3``
     - 87
     - 39
   * - ``--seed 4``
     - 87
     - 26
   * - ``--seed 5``
     - 85
     - 12
   * - ``--seed 6``
     - 84
     - 12
   * - ``--seed 7``
     - 87
     - 9
   * - ``--seed 8``
     - 85
     - 7

Every draw passed, with no marker outside the 14 rules that stock blocks
break too. The union is 296 of the die's 435 windows, with the same counts
for each draw as for release 3.0. The script could not place the GDS files
of windows 85 and 86 in three draws, and does not count them. It lists the
139 windows that no draw judged. They were not compared one by one with the
3.0 list.

.. code-block:: text

   drc-coverage: 296 of 435 windows judged by 9 runs, 139 unchecked
