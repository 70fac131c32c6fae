Counter ECO on the 1.0 routed database
======================================

This run made the event counters saturate (release 1.1) as an ECO on the
routed database of release 1.0. ``make eco-layout`` built the 1.0 layout from
the frozen RTL and scripts, copied the checkout with the patches of ``eco/``
applied, synthesized the patched copy with the 1.0 script and settings, and
ran the ECO stage (``eco/eco.tcl``) on the 1.0 ``6_final.odb``. The stock
flow then wrote the final database, parasitics and GDS into
``build/eco/pnr``. The whole ECO, from the copy to the GDS, took 50 s on
eight threads.

The start database is the layout of record: its DEF has the SHA-256
``425f6d0f3dd666e3...``, the same as the 1.0 release. The ECO's final DEF has
``bc98f7918869e028...``. The ECO was built again after its build folder
moved, and again in the release checkout, and each build gave the same DEF.
The figures below come from the sign-off run with ``--record`` on this
layout (commit ``0c927ae``), unless another run is named.

What the stage did
------------------

.. code-block:: text

   eco: start oce_endpoint, 189648 instances, 81399 nets
   eco: 13434 registers in the database
   eco: 48 changed registers
   eco: removed 104741 fill cells for the placement
   eco: removed 152 gates of the old cones
   eco: added 515 gates of the new cones
   [WARNING DPL-9537] On the routed layout 275 cell(s) moved over 12 rows, eco_105107 by 8.0 um ...
   worst slack max -218.6
   [INFO RSZ-0040] Inserted 126 buffers.
   [INFO RSZ-0051] Resized 508 instances: 174 up, 0 up match, 103 down, 231 VT
   worst slack max 64.0
   eco: put back 104192 of 104741 fill cells
   [INFO DRT-0199]   Number of violations = 0.
   eco: 640 gates added, 152 removed, 776 nets routed again
   eco: 0 unchanged cells resized

The cones of the 48 counter registers hold 515 cells in the patched netlist.
They were copied into the database by register name, and each counter's
``D`` pin was connected to its new cone. ``SI`` and ``SE`` were left as the
scan stitch made them, so the eight chains keep their order. The 152 gates
that then drove nothing were removed: the 1.0 incrementers, enable
multiplexers and the repair buffers on them. The old cones held 205 cells in
the 1.0 netlist, and the rest still feed other logic, such as the read
multiplexer.

Each new gate was seeded at the mean of the pins it connects to and
legalized with every unchanged cell locked. The fill was taken out for the
placement, and afterwards every fill cell that no new gate overlaps was put
back under its own name. 549 fill cells gave way, and 278 new ones (named
``ECO_FILLER_*``) fill the gaps. The sign-off's frozen check does not count
fill.

Cause and fix of the setup miss
-------------------------------

On the global routes the new cones missed setup by 218.6 ps at the slow
corner. The synthesized cones are a 16-bit subtraction, a comparison with
the written value, a multiplexer, an increment and a test for 0xFFFF in
series, 34 cells deep, and they were placed at their neighbours' mean, up to
8 µm from the first choice. Timing repair ran on the new gates alone, with
every unchanged cell and net marked do-not-touch: it resized 508 gates (231
of them to another threshold voltage) and inserted 126 buffers, and the
estimate rose to +64.0 ps. After routing and extraction the counters'
worst setup slack at SS is 115.6 ps.

Size of the change
------------------

The sign-off's frozen figures, against the ECO configuration's goals, which
were set from the size of the cones before the first layout run:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Measured
     - Goal
     - Basis of the goal
   * - Cells added
     - 640
     - at most 775
     - 1.5 times the 515 cells of the new cones
   * - Cells removed
     - 152
     - at most 256
     - 1.25 times the 205 cells of the old cones
   * - Cells resized (unchanged cells)
     - 0
     - 0
     - every unchanged cell is do-not-touch
   * - Cells moved (unchanged cells)
     - 0
     - 0
     - every unchanged cell is locked
   * - Nets rerouted
     - 988
     - at most 1,728
     - twice the nets of 775 added cells and 89 leaf nets

The ECO stage counted 776 nets whose wires it removed. The sign-off counts
988, because the router also moved neighbouring wires aside.

Timing before and after
-----------------------

The block's worst figures come from the sign-off command on each layout. The
counters' figures are the worst slack at the 48 counter ``D`` pins,
measured with ``ENDPOINTS='u_regs.*_count*/D'`` by ``scripts/worst_paths.tcl``
on each final DEF, one corner a session, with the specification's derates.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Slack (ps)
     - Block, 1.0
     - Block, ECO
     - Counters, 1.0
     - Counters, ECO
   * - Setup, SS
     - 84.9
     - 84.9
     - 370.7
     - 115.6
   * - Setup, TT
     - 250.9
     - 251.3
     - 624.0
     - 410.5
   * - Setup, FF
     - 324.0
     - 323.9
     - 762.8
     - 571.1
   * - Hold, SS
     - 34.8
     - 35.2
     - 109.5
     - 155.2
   * - Hold, TT
     - 23.3
     - 23.3
     - 70.8
     - 97.4
   * - Hold, FF
     - 13.3
     - 13.3
     - 49.3
     - 65.7

The block's 1.0 figures are those of the 1.0 configuration in the 1.1
release run. The worst setup path at SS and the worst hold path at FF are
untouched by the change and did not move. Hold at SS moved by 0.4 ps and
setup at TT and FF by less than 0.5 ps, on paths whose wires the router
moved aside. The counters lost 255 ps of setup at SS to the deeper logic and
keep 115.6 ps.

DRC windows
-----------

The sign-off runs the DRC deck on 79 of the die's 392 windows of 9.681 µm,
drawn at random. ``eco/windows.py`` maps the 640 added cells of the ECO and
the 152 removed cells of 1.0 onto the window grid, and reads from each run's
window files which windows it judged. The changed cells lie in ten windows.
The default draw judged three of them, so ``signoff run
signoff/oce_endpoint-satcount.toml --only drc --seed 1`` and ``--seed 6``
were run on the same GDS (SHA-256 ``465dffde15cd3ee2...``). Both passed,
and together the three draws judged all ten. The release checkout's GDS has
another SHA-256, because its header holds the time it was written, and
KLayout's layout comparison found its content identical to that GDS.

.. list-table::
   :header-rows: 1
   :widths: 14 36 14 36

   * - Window
     - Box (µm)
     - Cells
     - Judged by
   * - 13, 9
     - 125.86, 87.13 to 135.54, 96.81
     - 1
     - seed 6
   * - 13, 10
     - 125.86, 96.81 to 135.54, 106.50
     - 2
     - seed 1
   * - 13, 11
     - 125.86, 106.50 to 135.54, 116.18
     - 3
     - seed 6
   * - 14, 11
     - 135.54, 106.50 to 145.22, 116.18
     - 4
     - seed 6
   * - 14, 12
     - 135.54, 116.18 to 145.22, 125.86
     - 272
     - default, seeds 1 and 6
   * - 14, 13
     - 135.54, 125.86 to 145.22, 135.54
     - 39
     - seed 6
   * - 15, 11
     - 145.22, 106.50 to 154.90, 116.18
     - 2
     - default, seed 1
   * - 15, 12
     - 145.22, 116.18 to 154.90, 125.86
     - 411
     - seed 1
   * - 15, 13
     - 145.22, 125.86 to 154.90, 135.54
     - 90
     - default, seeds 1 and 6
   * - 16, 12
     - 154.90, 116.18 to 164.58, 125.86
     - 13
     - seed 1

Pictures
--------

The added cells are marked in red, on the whole block with its wires and on
the changed region without them (``make eco-image``). They sit in the north
centre beside the registers and the AXI4-Lite slave, with a few repair
buffers further south.

.. image:: ../doc/eco_route.png
   :width: 480

.. image:: ../doc/eco_cells.png
   :width: 360

Open items
----------

- No mutant of the default draw falls in the changed counter lines, so the
  mutant score says nothing about the change. Sixteen hand-made variants of
  the counter logic were run against the ``counters`` run, and fifteen were
  caught. The one that survives makes ``DROP_COUNT`` alone wrap, because
  saturating it through the link is out of the bench's time. The unit
  testbench caught all ten variants tried on it.
- Saturation of ``DROP_COUNT`` and ``REPLAY_COUNT``, and the written value's
  upper bits, are checked in the unit testbench only, which the sign-off
  command does not run. ``make eco-unit-test`` runs it in CI.
- The floorplan check and the stage-slack correlation were not run on the
  ECO's layout. They stand from 1.0, as the design review's row E3 says.
