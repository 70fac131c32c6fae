First full sign-off
===================

``make signoff`` was run once on a clean checkout that held the layout
scripts of the first route record. It synthesized the current RTL (79,864
cells), built the layout to the GDS and the views in under two minutes, ran
the whole sign-off with four cores and then the project's own checks. The
run took 36.5 minutes and ended in ``SIGNOFF FAIL``, with 23 checks passed.

.. code-block:: text

   SIGNOFF FAIL oce_endpoint (not signed off): 23 passed; failed: mutants, gatesim, power, ir, drc, record
   signoff: FAIL signoff-run fourstate

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - Check
     - Result
     - Figures
   * - slack
     - pass
     - Setup 77.1 ps (func, SS), hold 3.9 ps (func, FF)
   * - clocks
     - pass
     - Skew 26.7 ps, port register skew 14.4 ps, clock pin slew 26.4 ps
   * - routing
     - pass
     - 656,512 µm of signal wire, 917,554 vias, no router marker
   * - placement
     - pass
     - 91,184 cells, 12,728 µm² of cells
   * - lvs, equiv, grid, macros, electrical
     - pass
     -
   * - drc
     - fail
     - 803 markers of V6.S.1-2-3 and 294 of M7.W.2
   * - gatesim, power, ir
     - fail
     - The workload stops on ``scan_out``
   * - mutants
     - fail
     - 66.7% caught (at least 85), control 65% (at least 70)
   * - record
     - fail
     - No row of figures is committed yet
   * - Project checks
     - fail
     - ``check-floorplan``, ``scan-flush``, ``clock-report`` and
       ``slvt-share`` passed (SLVT 2.79%), ``fourstate`` failed

Grid vias
---------

Every DRC marker lies in a via stack from an M6 strap to an M9 strap, for
example at (38.36, 30.06):

.. code-block:: text

   fail rule/M7.W.2: 294 of 'Max. horizontal width of M7 : 640nm' at (38.36, 30.06) in oce_endpoint ...
   fail rule/V6.S.1-2-3: 803 of 'Min. spacing between V6 : 45nm' at (38.36, 35.57) in oce_endpoint ...

The grid generator chose its wide V6 cuts for the stacks, 0.288 µm long and
0.034 µm apart, so the 0.114 µm cut pitch of the grid script did not reach
them. Its M7 pad also took the whole 0.8 µm width of the M9 strap. The
stacks now use plain cuts at the 0.114 µm pitch, in at most five columns,
which keeps the M7 pad 0.488 µm wide. The DRC check alone, run again on the
netlist of the first route record rebuilt with the new stacks, passed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 708 s
         note: 56466 markers lie in 15 rules that stock blocks break too, and are not judged

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Marker
     - Wide V6 cuts
     - Plain V6 cuts
   * - V6.S.1-2-3
     - 803
     - 0
   * - M7.W.2
     - 294
     - 0

Testbench and RTL items
-----------------------

The gate-level simulation, the power workload and with it the static drop
stopped at cycle 12 on the final netlist:

.. code-block:: text

   ERROR workload cycle 12 (14.700 ns): scan_out is f7 (ports, 0 before the chains are stitched)

The testbench expects ``scan_out`` to be 0, which holds only in the RTL.
On the layout netlist the chains are stitched, and in functional mode
``scan_out`` shows the last flip-flop of each chain. The four-state
simulation reported ``axi_clk_phase`` unknown 16 cycles after both resets
from an unknown state. Neither is a layout item. The mutant score belongs
to the testbench.

Static drop
-----------

The power and drop checks were run again on the same layout with a scratch
copy of the testbench that skips the ``scan_out`` check. The workload then
passed with no failed check, the power read 82.05 mW, and VSS missed the
2% limit:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 583 s
         fail drop/VSS: 2.3369 % (at most 2), 16.4 mV at u_cmdq2.u_mem (269.158, 30.144)

The six register files had the largest drops, from 8 to 16 mV, against
2.5 mV at the worst cell. Sign-off feeds a macro's current into its middle
M4 rail, which carried it up to 3 µm to the nearest M5 strap of the macro
grid. The east column of command queues was worst, because the last M9
pair stood at its west edge and its current ran about 6 µm along M6 first.

Sign-off's own drop script was then run on placed layouts of grid
variants, with the instance powers of the run above. It gives the signed-off
figures exactly on the final layout.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Grid
     - Layout
     - VDD drop
     - VSS drop
   * - As signed off, wide V6 cuts
     - Final
     - 1.83%
     - 2.34%
   * - Plain V6 cuts in the stacks
     - Placed
     - 1.95%
     - 2.45%
   * - M9 offset 6.9 µm, last pair over the east column
     - Placed
     - 1.53%
     - 1.59%
   * - Both, and macro straps every 2.7 µm
     - Placed
     - 1.15%
     - 1.06%

The grid now has both changes. On the routed layout of the current RTL
with the new grid, sign-off's ``drc``, ``lvs``, ``routing``, ``grid``,
``power``, ``ir``, ``slack``, ``clocks`` and ``electrical`` checks all
passed (power 81.69 mW, drop 1.15% on VDD and 1.07% on VSS, setup slack
76.4 ps, hold slack 7.1 ps), again with the scratch testbench.

Not checked
-----------

The committed testbench still stops the workload, so ``gatesim``,
``power`` and ``ir`` fail in ``make signoff`` until it skips ``scan_out``
on a layout netlist. The DRC deck ran on 79 of the die's 392 windows.
