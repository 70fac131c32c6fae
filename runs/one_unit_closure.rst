Closure at one round unit
=========================

The block was rebuilt at one round unit on a new 2:1 die of 271.08 x
135.54 µm, with the macros, pins and grid placed again from the new edges.
This record follows the violations of each class from the first one-unit
layout to the layout of record (commit ``e707ba9``). Every stage ran from
the synthesized netlist with ``make final`` at eight threads, and each layout
was judged with the project checks and a full run of the sign-off command in
the project's build folder. The runs table has a row for each layout.

Outline
-------

The outline was derived again from the one-unit scan netlist (plan, Outline)
and the floorplan check now also holds the die to exactly 2:1 with the core
on the site and row grid. On the one-unit floorplan it reads:

.. code-block:: text

   check_floorplan: ok   die 271.080 x 135.540 um, exactly 2:1, 36742 um2
   check_floorplan: ok   core on the site and row grid inside the die
   check_floorplan: ok   utilization 52.0% (cells 10585 um2, macros 7326 um2)

The same floorplan with the die of the two-unit outline written into its DEF
(275.508 x 139.86 µm) fails it, together with every north pin, which then
lies 4.3 µm inside the die edge:

.. code-block:: text

   check_floorplan: FAIL die 275.508 x 139.860 um, aspect 1.9699, not exactly 2:1
   check_floorplan: 131 failures

Clock slew
----------

The first one-unit layout (commit ``17a8442``) was the first to carry the new
clock-path limit of 80 ps. ``make clock-report`` failed at the slow corner on
six SRAM clock buffers:

.. code-block:: text

   clock_report: func slow clk: slew 84.5 ps at u_cmdq2.u_mem_clock7362/Y
   clock_report: func slow clk: slew 82.8 ps at u_stage0.u_mem_clock7367/Y
   clock_report: func slow clk FAIL 6 tree pins are over the slew limit of 80 ps

All six drive a register file, whose read and write clock pins (25 fF each)
shared one BUFx12. The four single-pin fakerams on their own buffers stayed
under the limit. Each SRAM clock pin now gets a buffer of its own beside the
nearest register leaf (commit ``1559dcf``), and the shift mode's constraints
carry the same limit on ``scan_clk``. Before that, the report failed both
shift-mode corners because their constraints set no limit:

.. code-block:: text

   clock_report: shift slow scan_clk FAIL the constraints set no clock-path slew limit

On the layout of record the worst tree
pin reads 65.9 ps at the slow corner and 43.1 ps at the fast corner, in both
modes.

Routing
-------

With the key band narrowed to 100 µm around the single round unit, the
layout of record routed clean, but three of the four variants built for the
margin correlation overflowed at global routing:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Layout, key band 100 µm
     - Overflow
     - Where
   * - Density 0.60
     - 5 edges
     - x 70.7 to 71.8 µm, y 82.1 to 86.1 µm
   * - Margins 120, 100 and 60 ps
     - 2 edges
     - x 70.7 to 71.8 µm, y 82.7 to 86.1 µm
   * - Density 0.52
     - 3 edges
     - x 71.3 to 71.8 µm, y 82.7 to 84.4 µm

In every case the overflowing edges lay in the 4.3 µm gap between the top of ``u_stage1``
and the bottom of ``u_keys1``, whose west edge overhung the staging buffer by
1 µm at that band width. The band went back to 110 µm (commit ``e707ba9``),
so that the stores clear the staging buffers by 3.9 µm. At 110 µm the layout
of record and all four variants (margins 80, 60 and 30 ps, margins 120, 100
and 60 ps, and densities 0.52 and 0.60) routed with no overflow and no
router violation. The target density stays 0.56. At 0.52 setup was 3.0 ps
better and the flow's final hold 2.8 ps worse, and at 0.60 setup was 8.6 ps
worse (slack session of ``make correlate-slack``), so neither gave a reason
to move.

Timing, electrical rules, DRC and IR drop
-----------------------------------------

The other classes were met on the first full sign-off of the one-unit layout
and stayed met. No violation was left after routing, so the ECO stage had
nothing to repair and was not run.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Class
     - Key band 100 µm, ``1559dcf``
     - Layout of record, ``e707ba9``
     - Bar
   * - Setup, worst of corners and modes
     - +89.4 ps
     - +84.9 ps
     - 0
   * - Hold, worst of corners and modes
     - +9.5 ps (FF)
     - +13.3 ps (FF)
     - 0
   * - Slew, capacitance and fanout
     - 13 of 13 items
     - 13 of 13 items
     - Liberty and SDC limits
   * - Router violations, DRC markers
     - 0, 0
     - 0, 0
     - 0
   * - Antenna
     - not applicable
     - not applicable
     - the kit has no antenna rules
   * - Static IR drop
     - 1.26%
     - 1.26%
     - 2%

The sign-off command gives antenna as not applicable because the kit has no
antenna rules. Its DRC judges the windows that it samples. The IR drop and
power rest on the SRAM macros' typical-only views and are estimates.

Hold at the fast corner is the thinnest figure. The flow repairs hold to a
margin of 15 ps, and the routed layout keeps 13.3 ps of it. A chip that
times the block flat may see a few ps less than the block alone.

Not checked
-----------

The first one-unit layout (``17a8442``) was not run through the sign-off
command, only through the project checks, because its clock slew failed
first. The density 0.60 layout was not examined beyond its overflow count.
