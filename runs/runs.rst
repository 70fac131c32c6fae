Runs
====

Each row is one run of the flow. Slacks are setup at the slow corner with
ideal clocks until the clock tree is built. After it they are the flow's
worst over both corners, on global route estimates or, for a routed layout,
after extraction. DRC counts the detailed router's violations. A run that
decided something has its own record.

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
