Runs
====

Each row is one run of the flow. Slacks are setup at the slow corner with
ideal clocks until the clock tree is built. After it they are the flow's
worst over both corners, on global route estimates or, for a routed layout,
after extraction. DRC counts the detailed router's violations. A run that
decided something has its own record. The rows from the 2:1 die on are at
one round unit, the rows above at two. The 2.0 rows at the end are at two
round units on the 2.0 die, and the 2.1 rows after them on the same die with
the clock gates. The 3.0 rows after them are at three round units on the 3.0
die (Layout of the 64-cycle grade), the 3.1 rows after them on the same
die with the macro clock gates (Layout of the 64-cycle grade with gated
macro clocks), and the 3.2 rows at the end with the set-up's cell lists
(Layout of the 64-cycle grade with recovered hold repair). Where a 3.2 row
gives the flow's cell area, it counts tap and tie cells that the sign-off's
figure leaves out.

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 12 10 10 8 14

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (µm²)
   * - First floorplan and placement
     - Placement
     - -25.2
     - -25.2
     - not run
     - not run
     - not run
     - 12,336
   * - Global route at the stock reserve
     - Global route
     - 34.7
     - 0
     - 15.0
     - 26 edges
     - not run
     - not counted
   * - Global route, 0.15 on M4 and M6
     - Global route
     - 34.3
     - 0
     - 15.0
     - 4 edges
     - not run
     - not counted
   * - Global route, 0.15 on M4 and 0.05 on M6
     - Global route
     - 27.9
     - 0
     - 15.0
     - 3 edges
     - not run
     - not counted
   * - First route, SRAMs on register leaves
     - GDS
     - 44.7
     - 0
     - 3.5
     - 0
     - 0
     - 12,826
   * - SRAMs on their own clock buffers
     - GDS
     - 69.0
     - 0
     - 6.5
     - 0
     - 0
     - 12,802
   * - Current RTL from a clean checkout
     - GDS
     - 63.4
     - 0
     - 3.9
     - 0
     - 0
     - 12,728
   * - Grid with the M9 offset and 2.7 µm macro straps
     - GDS
     - 54.7
     - 0
     - 8.1
     - 0
     - 0
     - 12,844
   * - Second full sign-off
     - GDS
     - 76.4
     - 0
     - 13.3
     - 0
     - 0
     - 12,836
   * - Layer RC corrected to extraction, margins 60/40/10
     - GDS
     - 45.2
     - 0
     - 13.9
     - 1 edge
     - 0
     - not measured
   * - Margins 105/70/50 (local edit)
     - GDS
     - 83.9
     - 0
     - 13.8
     - 0
     - 0
     - 12,673
   * - Margins 80/50/30 (local edit)
     - GDS
     - 42.5
     - 0
     - 9.3
     - 0
     - 0
     - 12,688
   * - Margins 105/70/50, commit d62275e
     - GDS
     - 63.7
     - 0
     - 13.6
     - 0
     - 0
     - 12,787
   * - Margins 105/90/50, commit 5277e04
     - GDS
     - 68.9
     - 0
     - 13.7
     - 0
     - 0
     - 12,781
   * - Five-stage reset synchronizers, density 0.60
     - Global route
     - not read
     - not read
     - not read
     - 1 edge
     - not run
     - not counted
   * - Five-stage reset synchronizers, density 0.56, commit 9d9e6c5
     - GDS
     - 69.9 at global route
     - 0
     - 15.0
     - 0
     - 0
     - not counted
   * - Final sign-off, synchronizers out of the chains, commit fbcb958
     - Sign-off
     - 84.4
     - 0
     - 12.8
     - 0
     - 0
     - 12,683
   * - One round unit on the 2:1 die, key band 100 µm, commit ``17a8442``
     - GDS
     - 75.9
     - 0
     - 10.6
     - 0
     - 0
     - 11,409 (sign-off)
   * - One buffer for each SRAM clock pin, commit ``1559dcf``
     - GDS
     - 75.2
     - 0
     - 10.3
     - 0
     - 0
     - not counted
   * - Density 0.60, key band 100 µm
     - Global route
     - not read
     - not read
     - not read
     - 5 edges
     - not run
     - not counted
   * - Margins 120, 100 and 60 ps, key band 100 µm
     - Global route
     - not read
     - not read
     - not read
     - 2 edges
     - not run
     - not counted
   * - Density 0.52, key band 100 µm
     - Global route
     - not read
     - not read
     - not read
     - 3 edges
     - not run
     - not counted
   * - Key band 110 µm, commit ``e707ba9``
     - GDS
     - 69.2
     - 0
     - 13.3
     - 0
     - 0
     - not counted
   * - Key band 110 µm, margins 80, 60 and 30 ps
     - GDS
     - 75.1
     - 0
     - 13.7
     - 0
     - 0
     - not counted
   * - Key band 110 µm, margins 120, 100 and 60 ps
     - GDS
     - 81.6
     - 0
     - 13.0
     - 0
     - 0
     - not counted
   * - Key band 110 µm, density 0.52
     - GDS
     - 70.4
     - 0
     - 10.5
     - 0
     - 0
     - not counted
   * - Key band 110 µm, density 0.60
     - GDS
     - 60.4
     - 0
     - 12.9
     - 0
     - 0
     - not counted
   * - Release 1.0 sign-off, clean checkout of ``16a0ba0``
     - Sign-off
     - 84.9
     - 0
     - 13.3
     - 0
     - 0
     - 11,431
   * - Counter ECO on the 1.0 routed database, commit ``0c927ae``
       (ECO record)
     - Sign-off
     - 84.9
     - 0
     - 13.3
     - 0
     - 0
     - 11,472
   * - Release 1.1 sign-off, clean checkout of ``c000009``, both
       configurations
     - Sign-off
     - 84.9
     - 0
     - 13.3
     - 0
     - 0
     - 11,472
   * - 2.0 source at two units, first full layout, commit ``31693e5``
       (first two-unit synthesis record)
     - GDS
     - 61.0
     - 0
     - 8.4
     - 0 edges, 1 track over for several extra iterations
     - 0
     - not counted
   * - 2.0 layout with the scheduling patches, commit ``ea24817``, sign-off
       without record (closure record)
     - Sign-off
     - 75.0
     - 0
     - 12.2
     - 0
     - 0
     - 12,609
   * - 2.0 sign-off with ``--record``, commit ``5e6c0f4``, same layout
     - Sign-off
     - 75.0
     - 0
     - 12.2
     - 0
     - 0
     - 12,609
   * - Release 2.0 sign-off, clean checkout of ``7694613``, three
       configurations (release record)
     - Sign-off
     - 75.0
     - 0
     - 12.2
     - 0
     - 0
     - 12,609
   * - 2.1, first gated netlist: patches 01 to 04, 07 and 08, before they
       were committed in ``791a0d5`` (2.1 closure record)
     - Final report
     - 95.5
     - 0
     - 12.7
     - 0
     - 0
     - not counted
   * - 2.1, all 118 gates at 2.0's density of 0.56
     - Global route
     - 82.9
     - 0
     - 15.0
     - 1 edge, one track
     - not run
     - not counted
   * - 2.1 at a target density of 0.51, commit ``791a0d5``
     - Final report
     - 79.4
     - 0
     - 9.0
     - 0
     - 0
     - not counted
   * - 2.1 with the tie net renamed, commit ``c821616``
     - Final report
     - 79.4
     - 0
     - 9.0
     - 0
     - 0
     - not counted
   * - 2.1 sign-off with ``--record`` on that layout
     - Sign-off
     - 84.6
     - 0
     - 9.3
     - 0
     - 0
     - 12,257
   * - 2.1 with the floorplan hooks, commit ``2fe4fb8`` (layout of record)
     - Final report
     - 98.8
     - 0
     - 12.9
     - 0
     - 0
     - not counted
   * - 2.1 sign-off with ``--record`` on the layout of commit ``2fe4fb8``
     - Sign-off
     - 117.0
     - 0
     - 13.4
     - 0
     - 0
     - 12,226
   * - Release 2.1 sign-off, clean checkout of ``d59f4c7`` (release record)
     - Sign-off
     - 117.0
     - 0
     - 13.4
     - 0
     - 0
     - 12,226
   * - 3.0, patch 01 alone, key band 110 µm, the plan's estimated outline
     - Placement
     - -117.0
     - not counted
     - not run
     - not run
     - not run
     - not counted
   * - 3.0, patches 01 to 03, key band 130 µm, the plan's estimated outline
     - Final report
     - 79.3
     - 0
     - 11.4
     - 0
     - 0
     - not counted
   * - 3.0 on the derived outline, key band 150 µm
     - Global route
     - 63.4
     - 0
     - 15.0
     - 0
     - not run
     - not counted
   * - 3.0 on the derived outline, key band 130 µm, commit ``5e1d240`` (layout of record)
     - Final report
     - 80.6
     - 0
     - 11.0
     - 0
     - 0
     - not counted
   * - 3.0 at margins of 80, 65 and 30 ps (Correlation and stage margins of the 3.0 layout)
     - Final report
     - 70.5
     - 0
     - 12.8
     - 0
     - 0
     - not counted
   * - 3.0 at margins of 60, 40 and 10 ps (Correlation and stage margins of the 3.0 layout)
     - Final report
     - 37.8
     - 0
     - 12.9
     - 0
     - 0
     - not counted
   * - 3.0 sign-off with ``--record`` on the layout of commit ``3205732``
     - Sign-off
     - 90.0
     - 0
     - 10.9
     - 0
     - 0
     - 15,216
   * - Release 3.0 sign-off, clean checkout of ``47dd28b`` (Release 3.0 sign-off)
     - Sign-off
     - 90.0
     - 0
     - 10.9
     - 0
     - 0
     - 15,216
   * - 3.1, first layout, sign-off without bench, faults and DRC
     - Sign-off
     - 105.7
     - 0
     - 11.0
     - 0
     - 0
     - 15,056
   * - 3.1, link_rx_valid buffered again and kept, sign-off with ``--record`` at ``fce453d``
     - Sign-off
     - 119.9
     - 0
     - 9.6
     - 0
     - 0
     - 15,063
   * - 3.2, first layout with the set-up's cell lists (DEF ``da876d30``), sign-off of slack, electrical, size and frozen
     - Sign-off
     - 127.9
     - 0
     - 14.8
     - 0
     - 0
     - 14,563 (flow)
   * - 3.2, the same layout, whole sign-off: power 40.65 mW over the goal, ``gatesim`` failed on ``testmode``
     - Sign-off
     - 127.9
     - 0
     - 14.8
     - 0
     - 0
     - 14,563 (flow)
   * - 3.2, registers kept as instances through global placement, ``f1a976d``, power and placement only
     - Sign-off
     - not run
     - not run
     - not run
     - 0
     - 0
     - 14,384
   * - 3.2, register cells barred for global placement, ``b5e242e``, sign-off of slack, electrical, power and placement
     - Sign-off
     - 104.7
     - 0
     - 14.6
     - 0
     - 0
     - 14,323
   * - 3.2, macro clock gate buffers, layout of record, sign-off with ``--record`` at ``1ab72db``
     - Sign-off
     - 92.7
     - 0
     - 14.5
     - 0
     - 0
     - 14,277
   * - 3.2.1, first layout with the 3.2 settings, ``9714179``, sign-off of slack and electrical, hold missed on 2 endpoints
     - Sign-off
     - 101.7
     - 0
     - -1.0
     - 0
     - 0
     - not run
   * - 3.2.1, hold repaired last at global route, ``96fdb6c``, sign-off of slack and electrical, clock report failed at 85.4 ps
     - Sign-off
     - 100.5
     - 0
     - 12.6
     - 0
     - 0
     - not run
   * - 3.2.1, slow tree nets split, layout of record, sign-off with ``--record`` at ``977137c``
     - Sign-off
     - 126.8
     - 0
     - 14.3
     - 0
     - 0
     - 14,373
