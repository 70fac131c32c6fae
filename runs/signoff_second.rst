Second full sign-off
====================

``make signoff`` was run again on a clean checkout that held the grid fixes
of the first sign-off record and the testbench that no longer checks
``scan_out`` on a layout netlist. Synthesis gave 80,479 cells. The run took
33 minutes and ended in ``SIGNOFF FAIL`` with 27 checks passed. Every
project check passed.

.. code-block:: text

   SIGNOFF FAIL oce_endpoint (not signed off): 27 passed; failed: crossings, record; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: FAIL signoff-run

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Figure
     - First run
     - Second run
     - Limit
   * - Setup slack
     - 77.1 ps
     - 90.6 ps
     - 0
   * - Hold slack
     - 3.9 ps
     - 12.9 ps
     - 0
   * - Clock pin slew at TT
     - 26.4 ps
     - 27.5 ps
     - 60 ps
   * - Port register skew
     - 14.4 ps
     - 13.1 ps
     - 58.8 ps
   * - Static drop, VDD and VSS
     - not run
     - 1.15% and 1.06%
     - 2%
   * - Power
     - not run
     - 82.25 mW
     -
   * - DRC markers outside the stock rules
     - 1,097
     - 0
     - 0
   * - Cell area
     - 12,728 µm²
     - 12,836 µm²
     -
   * - SLVT share
     - 2.79%
     - 3.21%
     - 35%

The two failures are not layout items. ``crossings`` reads ``rst_n`` as
reaching registers that it then takes for synchronizer stages:

.. code-block:: text

   fail reset/rst_n: rst_n to u_clock_divider.toggle: stage 1 of 2 (u_clock_divider.toggle) must feed one flip-flop of its own clock and nothing else ...

This check passed in the first run, so an RTL change between the two runs
brought it. ``record`` wants a committed row of figures, written by a run
with ``--record``.

``check-floorplan``, ``scan-flush`` (eight chains flushed), ``clock-report``,
``slvt-share`` and ``fourstate`` passed.
