Runs
====

Each row is one run of the flow. Slacks are setup at the slow corner with
ideal clocks until the clock tree is built. A run that decided something has
its own record.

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
