Nelson-OCE endpoint integration notes
=====================================

The endpoint is delivered as one hardened block with its GDS, LEF, Liberty
for the slow and fast corners, netlist, SPEF and SDC, built by ``make views``.
This note lists what the chip around it must provide. The behaviour at the
ports is specified in the Nelson-OCE endpoint interface document.

Neighbours
----------

The link adapter abuts the south edge, and its pins must follow the block's
pin order (link receive and transmit bytes interleaved, then read data, write
data and command). The DRAM controller's buses also land on the south edge.
Port budgets assume that both neighbours launch and capture on ``clk`` from
the same clock tree, with 470 ps of the cycle inside the block for the link
and 590 ps for the controller.

The link adapter and the DRAM controller must be reset together with
``rst_n``. The block clears its reorder table and staging in that reset, so a
controller that kept an old read would return it to a new owner of the same
tag. The controller must also follow the ordering rule for commands to one
line given in the interface document.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Signal
     - Requirement
   * - ``clk``
     - 850 MHz from the chip's clock tree. The block's own tree starts at the
       pin, and its insertion delay is given in the Liberty view.
   * - ``axi_clk_phase``
     - The configuration master's clock divider must follow it after every
       reset. The master's ``axi_clk`` rising edges are the ``clk`` edges at
       which this output becomes 1.
   * - ``rst_n``, ``axi_rst_n``
     - Asynchronous, active low, at least 8 ``clk`` cycles with ``clk``
       running. They may be asserted alone or together.
   * - ``test_mode``, ``scan_en``
     - Tied to 0 in functional use. Raising ``test_mode`` clears every
       register on the next edge, and leaving it resets both domains.

Power
-----

The supply pins are on M9. The static IR drop inside the block is budgeted
at 2% of the supply on each rail, with 3 mW for each 256x128 macro, 2.5 mW
for each 64x256 and 1 mW for each 64x64. Because drops at the two levels add,
the chip's own grid must keep its drop at the block's pins within the chip's
share of the supply budget.

Timing views
------------

The Liberty views are written one corner a session, from an SDC without the
driving-cell lines, because views written with several corners loaded carry
the slow clock-to-output into the fast view. The SRAM macro views are typical
only, so every figure that rests on them is an estimate, and sign-off derates
them by 10%.
