Release 2.0 sign-off
====================

This run is the sign-off of record of release 2.0, the 96-cycle grade. It
was made on a clean checkout of commit ``7694613``, cloned beside the project
so that the lock check compared the locked limits, with ``make signoff
SIGNOFF_ARGS=--release SIGNOFF_JOBS=4``. At that commit the target empties
the build folder, rebuilds the 1.0 layout, the 1.1 ECO and the 2.0 layout
from the RTL to the GDS and their views, runs the sign-off command with its
release bars on the three configurations side by side, and then every
project check on each layout. It took 75 minutes.

The kernel stopped the run of the 1.0 configuration after its first checks,
out of memory, while three DRC draws of the 2.0 GDS were running on the same
machine (exit 137, the ``python3`` of the sign-off command at 7.9 GB). The
other two configurations and all 20 project checks passed, and the target
ended with ``signoff: FAIL signoff-run:signoff/oce_endpoint.toml``. The 1.0
configuration was then run again in the same checkout, on the same build
folder, with ``signoff run -j 2 --release signoff/oce_endpoint.toml``. The
verdicts of record are:

.. code-block:: text

   SIGNOFF PASS oce_endpoint: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS oce_endpoint-satcount: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS oce_endpoint_slot96: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Later commits run the configurations one after another unless
``SIGNOFF_PARALLEL=1`` is given. ``make handoff-2.0``, ``make handoff-1.1``
and ``make handoff-1.0`` then built the three packages in the same checkout
(245, 218 and 216 MB), each with a clean tree, the commit and a matching
sign-off record in its manifest. The 2.0 manifest lists the settings file,
its die and core, and the six source patches.

The 2.0 figures in ``runs/signoff.csv`` were written by a run with
``--record`` on the 2.0 layout of commit ``5e6c0f4``, which ended in
SIGNOFF PASS with 29 checks passed and record not applicable, because it only
wrote the file. Commit ``7694613`` adds that file alone. The release checkout
rebuilt the same layouts as the runs of record: the DEF's SHA-256 is
``425f6d0f3dd666e3...`` for 1.0, ``bc98f7918869e028...`` for 1.1 and
``073a67ba0c6ee042...`` for 2.0, and every 2.0 figure of the release run
equals the recorded one.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 36 22 22 20

   * - Figure
     - 2.0
     - 1.1
     - Bar
   * - Setup slack, SS (TT, FF), functional mode
     - 75.0 ps (232.8, 308.3)
     - 84.9 ps (251.3, 323.9)
     - at least 0
   * - Hold slack, FF (SS, TT)
     - 12.2 ps (30.8, 21.5)
     - 13.3 ps (35.2, 23.3)
     - at least 0
   * - Scan shift, setup at SS and hold at FF
     - 6.96 ns, 12.2 ps
     - 7.02 ns, 13.3 ps
     - at least 0
   * - Clock skew, port skew
     - 30.9 ps, 17.0 ps
     - 28.4 ps, 13.2 ps
     - 58.8 ps around the mean at the ports
   * - Static IR drop, VDD and VSS
     - 1.15%, 1.06%
     - 1.16%, 1.26%
     - 2%
   * - Power on the workload, TT
     - 80.7 mW
     - 76.7 mW
     - recorded only
   * - Die, core
     - 39,122 µm², 36,742 µm²
     - 36,742 µm², 34,437 µm²
     - die at most 39,900 µm² (2.0) and 37,400 µm² (1.x)
   * - Cell area, wire length
     - 12,609 µm², 680,043 µm
     - 11,472 µm², 604,102 µm
     - recorded only
   * - Placed cells, fill and taps aside
     - 90,197
     - 80,386
     - about 50,000 (an estimate)
   * - Packet cycles on the workload
     - 96
     - 192
     - at most 96 (2.0) and 192 (1.x)
   * - Coverage, lines and branches
     - 99.7%, 99.7%
     - 99.7%, 99.7%
     - 90%
   * - Mutants, all and control
     - 100%, 95%
     - 100%, 95%
     - 85%, 70%
   * - Faults
     - 4 of 4
     - 5 of 5
     - every one caught

The mutant that survives in 2.0 is the one of 1.x, the constant of the
receive path's skip pop (release history, Known limits of 1.0).

Checks with nothing to judge
----------------------------

.. code-block:: text

   oce_endpoint_slot96 (2.0)
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   levels       no macro is a hardened block with a gds and no netlist

Project checks on 2.0
---------------------

Every project check passed on the 2.0 layout and source, and each printed
the layout or source that it judged (``build/slot96/pnr`` and
``build/slot96/tree``).

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Check
     - Result
   * - Floorplan check, at the floorplan and at placement
     - PASS, core 271.08 x 135.54 µm, die 279.720 x 139.860 µm exactly 2:1,
       utilization 52.0% (cells 11,792 µm², macros 7,326 µm²)
   * - Scan flush through the eight chains
     - PASS, chains of 1,766 and 1,767 flip-flops
   * - Clock report, every tree pin in both modes at SS and FF
     - PASS, worst 66.3 ps at SS and 40.0 ps at FF against 80 ps
   * - SLVT share
     - PASS, 3.0%
   * - Layer RC correlation
     - PASS, worst 3.5% (M6 capacitance)
   * - Stage-slack correlation, margins read from the 2.0 flow
     - PASS, needs of 57.7, 60.8 and 14.9 ps against margins of 105, 90
       and 50 ps
   * - Four-state reset run of the 2.0 RTL
     - PASS
   * - Receive recovery at two units
     - PASS, 105 cycles against the bound of 105

Worst paths
-----------

``make slot96-worst-paths`` extracts the 2.0 layout as the stage-slack
correlation does and times it one corner a session, with the
specification's derates. Its worst setup slack, 75.0 ps, and worst hold
slack, 12.2 ps, are the sign-off's. Each row gives the start and end, the
slack and what limits the path.

Setup at SS:

.. list-table::
   :header-rows: 1
   :widths: 28 32 10 30

   * - Start
     - End
     - Slack (ps)
     - Limited by
   * - ``u_regs.tx_seq[2]``
     - ``u_regs.tx_seq[63]``
     - 75.0
     - The 64-bit increment of the transmit sequence register, a carry
       chain of 29 cells. The capture clock arrives 58 ps before the launch
       clock, of which 38 ps return as common-path pessimism.
   * - ``u_regs.tx_seq[2]``
     - ``u_regs.tx_seq[62]``
     - 75.6
     - The same increment, 29 cells.
   * - ``u_key_schedule.window[1]``
     - ``u_key_schedule.window[129]``
     - 79.4
     - Key-schedule logic, S-box and XOR, 19 cells, with a widest stage of
       129.5 ps.
   * - ``u_key_schedule.window[20]``
     - ``u_key_schedule.window[156]``
     - 82.3
     - Key-schedule logic, 20 cells, with a widest stage of 162.5 ps.
   * - ``u_regs.tx_seq[2]``
     - ``u_regs.tx_seq[59]``
     - 88.6
     - The transmit sequence increment, 28 cells.

Hold at FF:

.. list-table::
   :header-rows: 1
   :widths: 28 32 10 30

   * - Start
     - End
     - Slack (ps)
     - Limited by
   * - ``u_keystream_engine.tx_h_value[43]``
     - ``u_keystream_engine.tx_h_value[119]`` (``SI``)
     - 12.2
     - A scan-chain hop, ``QN`` straight to the next flip-flop's ``SI``, with
       the capture clock 32 ps later than the launch clock.
   * - ``u_ghash.h_tx[34]``
     - ``u_keystream_engine.tx_h_value[23]`` (``SI``)
     - 12.3
     - A scan-chain hop, capture clock 32 ps later.
   * - ``link_rx_data[0]``
     - ``u_rx_path.skid1[0]``
     - 12.5
     - The input port at its minimum delay, through three cells, with the
       capture register's clock 35 ps after the clock arrival that the port
       delay counts from.
   * - ``u_commit.q_data[40]``
     - ``u_cmdq2.u_mem`` (``wdata_in[40]``)
     - 12.7
     - A command queue's write data, two cells against the SRAM's hold
       time on its typical-only view.
   * - ``u_tx_path.rob_rd_addr[5]``
     - ``u_reorder.pick_addr[31]`` (``SI``)
     - 12.8
     - A scan-chain hop, capture clock 34 ps later.

DRC coverage
------------

The sign-off command runs the kit's deck on a sample of the die's 392
windows of 9.99 µm, and ``--seed`` draws other samples. Draws on the 2.0
GDS ran in the background with ``signoff run
signoff/oce_endpoint_slot96.toml --only drc --seed N``, and
``scripts/drc_coverage.py`` reads each run's windows back from their GDS and
counts the union.

Every draw passed. Each draw judged 78 or 79 windows, and the new windows
fell from 50 to 10 a draw, because the draws favour windows that hold cells.
The script could not place one GDS of three draws (``window78.gds``, whose
shapes spread over the die), and does not count it.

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
     - 50
   * - ``--seed 2``
     - 78
     - 39
   * - ``--seed 3``
     - 78
     - 35
   * - ``--seed 4``
     - 79
     - 20
   * - ``--seed 5``
     - 79
     - 14
   * - ``--seed 6``
     - 79
     - 10

The seven runs judged 246 of the 392 windows. The other 146 are unchecked,
71 of them more than half over an SRAM macro, which is a black box with no
layout in the GDS. By column (0 to 27, west to east) and row (0 to 13, south
to north) of 9.99 µm:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Column
     - Unchecked rows
   * - 0
     - 0, 1, 2, 3, 4, 9, 10, 11, 12, 13
   * - 1
     - 0, 1, 2, 9, 10, 11, 12, 13
   * - 2
     - 0, 1, 2, 9, 10, 11, 12, 13
   * - 3
     - 0, 1, 6, 9, 10, 11, 12, 13
   * - 4
     - 6, 7, 8, 13
   * - 5
     - 6, 13
   * - 6
     - 5
   * - 7
     - 3, 6, 7
   * - 8
     - 6, 9, 10, 11, 12, 13
   * - 9
     - 7, 9, 10, 11, 12, 13
   * - 10
     - 9, 10, 11, 12, 13
   * - 11
     - 9, 11, 12, 13
   * - 12
     - 9, 13
   * - 13
     - 0, 4, 13
   * - 14
     - 1
   * - 15
     - 0
   * - 16
     - 1, 3, 5, 6, 7
   * - 17
     - 0, 1, 2, 3, 4, 5, 6, 7, 8, 13
   * - 18
     - 1, 4, 7, 8, 12, 13
   * - 19
     - 0, 2, 3
   * - 20
     - 2, 3, 4, 5, 6, 7, 8, 9
   * - 21
     - 2, 3, 4, 5, 6, 7, 8, 9, 13
   * - 22
     - 0, 3, 4
   * - 23
     - 0, 1, 2, 3, 4, 6, 7, 8
   * - 24
     - 0, 4, 5, 6
   * - 25
     - 6
   * - 26
     - 0, 5, 6, 13
   * - 27
     - 0, 1, 2, 3, 4, 5, 6, 7, 8, 10, 11, 12, 13

The draws ran on the GDS of the 2.0 layout in the project's build folder,
from the same commit's sources as the release. Its DEF has the SHA-256 of the
release checkout's 2.0 DEF (``073a67ba0c6ee042...``), and ``strmcmp`` finds
the two GDS files equal; their bytes differ only in the stream's dates.

Landing run
-----------

A clean clone of commit ``dcf251e`` ran ``.ci/run`` with an empty ``HOME`` in
13 min 34 s, the 1.x and 2.0 steps side by side. Its first try, at commit
``00f2389``, failed after six minutes: the side-by-side landing run passed
parallel jobs down to the layout flow, whose floorplan stage then found no
rule for its own SDC. Each landing step now runs on one job.

After the release, the patch of the fault ``slot96_synth_one_unit_unchecked``
was planted again through the grade's unit setting, because its old context
lines named a tool. ``signoff run signoff/oce_endpoint_slot96.toml --only
faults`` at commit ``52c3442`` caught all four faults again (``PASS faults 4 of
4 items passed``).

