2.0 layout and closure
======================

The 2.0 layout is a full implementation of the 2.0 netlist with the 1.0
layout scripts and the 2.0 settings file, which sets only the core and the
die. ``make slot96-final`` takes it from synthesis to the GDS in
``build/slot96/pnr`` in about five minutes on eight threads. This record
follows the layout of commit ``ea24817`` (the 2.0 netlist with the three 2.0
patches) from placement to sign-off, and the classes of failure that were
burned down on the way.

Placement
---------

The layout was judged at placement before it was routed. The placed timing at
SS, with the scan flip-flops, the clock gates, the 35 ps uncertainty and ideal
clocks, had its worst path in the reorder table's oldest-eligible choice, as
at one unit:

.. code-block:: text

   Startpoint: u_reorder.stage1_rank[6]$_DFF_P_
   Endpoint: u_reorder.stage2_index[1]$_DFF_P_
                             -38.6   slack (VIOLATED)

The stage-slack correlation reads -23.3 ps at placement with the sign-off's
derates, and the clock tree stage's repair takes the flow's worst slack to
99.5 ps. Global
routing then had no overflow on any layer:

.. code-block:: text

   Total          5212116       1175777           22.56%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (69.5, 69.5) (71.8, 71.8) um: 119% of what detailed routing can fill; 1.3% of the die is above 100%.

The tightest spot lies in the key band, between the staging buffers, where
both round units are placed. At one unit the same figures were 120% and
0.9% of the die. The first 2.0 layout, without the scheduling patches, had
one track of overflow on one edge for several of the router's extra
iterations before it cleared. The band was kept at 110 µm, because
the key reads have about 590 ps of setup slack and the paths inside the units
92 ps (design plan, the 96-cycle grade), and a narrower band would crowd that
spot further.

.. image:: ../doc/slot96_place.png
   :width: 100%

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Stage
     - Worst setup (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow or DRC
   * - Placement, flow report (ideal clocks)
     - -38.6
     - -216.5
     - not timed
     - not routed
   * - Clock tree, after repair
     - 99.5
     - 0
     - 14.9
     - not routed
   * - Global route
     - 66.1
     - 0
     - 15.0
     - 0 edges
   * - Detailed route
     - not timed
     - not timed
     - not timed
     - 0 router violations
   * - Final report of the flow
     - 63.3
     - 0
     - 12.5
     - 0
   * - Sign-off
     - 75.0 (SS)
     - 0
     - 12.2 (FF)
     - 0 markers in the judged windows

Classes of failure
------------------

Function. The 1.1 testbench failed ``gaps`` and measured 97 cycles a packet
at two units. Both came from the keystream engine's choice of transmit first,
and the second from GHASH serving transmit first. The two scheduling patches
fixed them at their cause (two-unit bench record). No other RTL change was
needed.

Planted faults. The first sign-off run failed its faults check on the
configuration, not the design. The sign-off command does not take ``goals``
as a fault's check, so the one-unit 2.0 source is now caught by the 2.0
synthesis, whose run record shows the checkout's own ``oce_endpoint.v`` read.
A first try with the equivalence check found that the synthesis check stops
the fault before equivalence is reached. The equivalence target echoed its
own failure message in its command line, which the command then found in the
clean copy's log, so that line is no longer echoed. The copies of the
project lack files over 1 MB, the 2.0 netlists among them, and the 2.0 rules
took the synthesis as done; ``make slot96-synth`` now synthesizes again when
a netlist is missing.

Timing, routing, DRC, IR drop, clocks. Nothing failed. The second sign-off
run on this layout passed every check but faults and record, and nothing was
left after routing, so no ECO stage was run on the routed database.

Record. The first runs had no row of ``oce_endpoint_slot96`` in
``runs/signoff.csv``, which the record check requires. The run of record adds
them.

The sign-off figures are those of the release record. A global route check
of the project read a congestion report file that this flow does not write,
so it could never fail. The global route stage now reads the overflow from the
router's final congestion report in the log, and ``make grt-overflow-negative``
shows it failing on a copy with overflow written in.

.. image:: ../doc/slot96_route.png
   :width: 100%
