2.1 layout and closure
======================

The 2.1 layout is a full implementation of the 2.1 netlist with the 2.0
settings and scripts, the 2.1 settings file and its detailed-placement hook.
``make lp-final`` takes it from synthesis to the GDS in ``build/slot96_lp``
in about two and a half minutes on eight threads. This record follows the
gated netlists from the first one to the layout of record, and what was
changed on the way.

Synthesis
---------

The 2.1 copy synthesizes with the 1.0 script and settings at two round
units, like 2.0. ``make lp-synth`` fails unless the run record shows the
copy's patched ``oce_reorder.v`` read, and counts the clock gate cells.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Netlist
     - Cells
     - Flip-flops
     - Cell area after the scan swap
   * - 2.0
     - 80,626
     - 14,141
     - 11,792 µm²
   * - 2.1, 118 clock gates
     - 66,258
     - 14,141
     - 10,646 µm²

The gates remove 14,368 cells, most of them hold multiplexers, and 1,146 µm²
of cell area before the layout. The flip-flops are the same.

First gated netlist
-------------------

The first gated netlist held the gates of the reorder table, commit, receive
path and write buffer (95 gate cells). It was run through the sign-off's
gate-level bench before the other units were gated, because the simulator had
put registers behind a gated clock in the wrong order at gate level before:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 689 s

Every run passed on the synthesized and the final netlist, from three random
starts and from all ones.

Placement and global route
--------------------------

The layout was judged at placement and global route before it was routed.
With all 118 gates, the first global route left one M3 gcell edge one track
over capacity, at the pin edge of the receive staging buffer ``u_stage1``:

.. code-block:: text

   M3             1061791        282143           26.57%             0 /  1 /  1
   [INFO GRT-9011] Tightest area (74.1, 76.4) (76.4, 78.7) um: 119% of what detailed routing can fill; 0.8% of the die is above 100%.

The gates take out the hold multiplexers, so the placer saw 39.1% of the free
area filled where 2.0 had 43.3%, and at 2.0's target density of 0.56 the
cells gathered more tightly. The 2.1 settings lower the target to 0.51, which
keeps 2.0's ratio of density to fill. Global route then had no overflow:

.. code-block:: text

   Total          5210020       1154806           22.17%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (69.5, 79.8) (71.8, 82.1) um: 120% of what detailed routing can fill; 0.6% of the die is above 100%.

The placed timing at SS with ideal clocks has its worst path from
``test_mode``, which the flow's constraints leave free with the input budget,
to the keystream engine's counter block, whose gate enable the placer times
for the tree to come. Sign-off holds ``test_mode`` low in the functional
mode. The clock tree stage's repair takes the flow's worst slack to
112.5 ps.

.. image:: ../doc/slot96_lp_place.png
   :width: 100%

The small round clusters in the west are taken to be the reorder table's
entries, each a gate with its 43 flip-flops. That is read from their number
and place in the picture, not traced cell by cell. The picture is of the
layout of record, with the floorplan hooks.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Stage (flow report)
     - Worst setup (ps)
     - Hold (ps)
     - Overflow or violations
   * - Placement, ideal clocks
     - -39.6
     - not repaired
     - not counted
   * - Clock tree
     - 112.5
     - 14.5
     - not counted
   * - Global route
     - 74.8
     - 15.0
     - 0
   * - Detailed route and final report
     - 79.4
     - 9.0
     - 0

The tree builder made 1,127 clock buffers, where 2.0 had 267, because each
gated branch gets its own buffers.

Power recovery at placement
---------------------------

The detailed-placement hook runs ``repair_timing -recover_power 100`` under
the placement margin of 105 ps. On the 2.1 placement it changed no cell: the
placement misses that margin with ideal clocks, and the repair takes itself
back ("The repair is taken back ... it saved no area, or it cost slack").
The power before and after the step is the same in the hook's report. No
later stage recovers power, so nothing else was tried there.

Two drivers on one net
----------------------

The first sign-off of the 2.1 layout failed ``structure``, ``equiv`` and
``rtl``:

.. code-block:: text

   FAIL  structure    5 of 6 items passed
           fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0]
   FAIL  equiv        5 of 6 items passed
           fail registers: 1 of 14141 registers' next states differ from the synthesised netlist: u_commit.q_data[61]

The commit's gated captures hold bits that are always 0, and synthesis tied
their D pins to the net of the RTL's ``scan_out`` tie-off, named
``scan_out[0]``. The scan stitch moves the port onto its chain, and the tie
net kept the port's name. The flow's own netlist renames it, but a netlist
written from the DEF joins it to the port, which then has two drivers. The
detailed-placement hook now renames such a net before the placement checks
(``scan_out_0_tie``), and the three checks pass.

A netlist that stopped the flow
-------------------------------

The planted fault that keeps the transmit keystream gates shut in reset
stopped its own build in the floorplan stage:

.. code-block:: text

   Error: floorplan.tcl, 157 scan_swap: no single scan enable among 8 nets on clock-gate test inputs

Its netlist was sound. The floorplan's timing repair had split the gates'
test-input net into eight buffered copies, none of them on the driver that
the scan swap looks for. On the clean netlist the same repair had left 43 of
the 117 gates on that driver, so the flow had passed by chance. The 2.1
settings now keep the net whole through the floorplan repair
(``slot96_lp/floorplan_pre.tcl``) and free it before the scan swap
(``slot96_lp/floorplan_post.tcl``), and both netlists reach the swap with the
enable on all 117 gates. The clean layout built again with these hooks at
commit ``2fe4fb8`` is the layout of record:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Stage (flow report)
     - Worst setup (ps)
     - Hold (ps)
     - Overflow or violations
   * - Placement, ideal clocks
     - 35.9
     - not repaired
     - not counted
   * - Clock tree
     - 103.4
     - 15.0
     - not counted
   * - Global route
     - 82.0
     - 15.0
     - 0
   * - Detailed route and final report
     - 98.8
     - 12.9
     - 0

The placement's worst path from ``test_mode`` is gone, because the
floorplan repair no longer times buffers on the test-input net.
