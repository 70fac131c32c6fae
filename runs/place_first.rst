First floorplan and placement
=============================

This run took the first synthesized netlist (two round units, 80,192 cells,
14,250 flip-flops) through the floorplan, the power grid, the scan swap and
stitch, global and detailed placement, with ``make place`` and
``make check-floorplan``. It decided the outline and the strap pitches. The
mesh strap width and the macro keep-outs were decided on the first floorplan
runs before it, at the planning outline of 236 x 118 µm.

Grid build
----------

The first grid had M8 and M9 straps 1.6 µm wide. The grid generator could
not join about half of the M6 straps to the mesh and stopped. M8 wider than
1 µm needs 1 µm of spacing along long runs, so every via stack within 1 µm
of an M8 strap was dropped. With 0.8 µm straps every crossing of M6 and M9
has its stack, 625 of them on VDD in this run.

Pin-side keep-outs
------------------

The first macro script put a placement blockage 2.16 µm wide along each
macro's pin edge. The tap cells in the rows under those blockages are fixed,
and detailed placement failed its legality check on them. The
blockages were dropped. The rows now stop 2.16 µm short of each macro's
sides, which keeps the pin edges clear without cells under a blockage, and
the channels between macros widened from 18 µm to 19 µm so that their rows
stay over 14 µm long.

Static drop
-----------

A drop estimate on the placed block (91.6 mW of cells at the typical corner,
the macro powers of the limits) read 1.88% on VDD and 1.95% on VSS with M5
straps every 5.4 µm and M6 every 10.8 µm. The worst nodes were cell rails in
the densest logic, near 120, 50 µm. Halving both pitches cut it to 0.78% and
0.81%. The same estimate also showed that the top rail of each lower command
queue and the bottom rail of each upper one had no via, because the abutted
queues put the two rails 0.38 µm apart. With 1.08 µm between the queues all
rails have vias and the drop is 0.74% and 0.76%.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Grid
     - VDD drop
     - VSS drop
   * - M5 5.4 µm, M6 10.8 µm
     - 1.88%
     - 1.95%
   * - M5 2.7 µm, M6 5.4 µm, queues apart
     - 0.74%
     - 0.76%

Placement
---------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Placed instances
     - 92,416 (87,263 cells, 5,143 taps, 10 macros)
   * - Cell area
     - 12,336 µm²
   * - Utilization of cells, taps and macros
     - 53.9%
   * - Threshold voltages
     - RVT 78.4%, LVT 16.9%, SLVT 4.6%
   * - Setup WNS and TNS at SS, ideal clocks
     - -25.2 ps and -25.2 ps
   * - Worst path not from ``test_mode``
     - +48.1 ps
   * - Scan chains
     - Eight, of 1,780 and 1,781 flip-flops

Slacks include 5% derates, 10% on the macros and 35 ps of uncertainty. The
only failing endpoint starts at ``test_mode``, which the flow's constraints
leave free with a 470 ps input delay, so that shift paths get hold repair.
The sign-off modes hold ``test_mode`` constant, where this path does not
exist. The worst endpoints at the slow corner:

.. code-block:: text

   u_keystream_engine.block_in[53]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1108.83 1134.01  -25.17 (VIOLATED)
   u_keystream_engine.tx_blocks[346]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1098.81 1061.32   37.49 (MET)
   u_keystream_engine.tx_blocks[218]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1098.73 1055.33   43.40 (MET)
   u_keystream_engine.g_unit[0].u_round.state[35]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1109.34 1061.20   48.14 (MET)
   u_ghash.digits[66]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1104.82 1048.89   55.93 (MET)

The worst paths that do not start at ``test_mode`` run inside the round
units, from a key register or ``block_in`` to the round state.
``signoff run --early`` on the placed DEF passed its lock, placement (taps),
exceptions, constrained and sdc checks.

Not checked
-----------

No clock tree, routing, hold repair or routability estimate was run. The
via arrays of the grid were not run through the kit's DRC deck, so the cut
pitch of 0.114 µm between M6 and M9 is not yet shown clean. The drop figures
are vectorless estimates without the clock tree.
