First clock tree and route
==========================

This run took the placed block of the first placement record (80,192
synthesized cells) through the clock tree, global and detailed routing,
filler cells and the final report, with ``make cts``, ``make grt``,
``make route`` and ``make final``, and then wrote the hand-off views with
``make views``. It decided how the SRAMs are clocked and the global route
reserve of each layer. The flow from the floorplan to the GDS takes about
70 s on 8 threads, of which the tree takes 19 s, global routing 8 s and
detailed routing 8 s.

Clock tree
----------

One tree of BUFx12 and BUFx16f cells is built from ``clk``. Both clock
gates sit inside it, so that ``axi_clk`` and the key-word registers are
balanced against the ungated registers. The builder reported 532 buffers on
7 levels, 345 to 356 ps of latency, 10.6 ps of skew and at most 37.7 ps of
slew at a register pin.

The SRAM clock pins are taken off the clock net before the tree is built.
The first script that put them back walked the tree only through plain
flip-flops, so it missed every scan flip-flop and found a single leaf. All
16 pins went onto that leaf, up to 215 µm away, and the setup skew to
``u_cmdq2.u_mem`` read 1,454 ps. With the walk mended, each pin went onto
the nearest register leaf, 4 to 30 µm away.

Sign-off then found the clock slew over its limit at the typical corner:

.. code-block:: text

   FAIL  clocks       11 of 13 items passed, 839 s
         fail slew/func/TT: 85.493 ps (at most 60), u_bank_queues.queue[3].head_word[55]$_DFFE_PP_/CLK; 168 of 14250 pins over

Each SRAM clock pin takes 25 fF, as much as about 40 flip-flop clock pins,
and a register file has two. The leaves that took them slowed down. Each
SRAM now gets its own BUFx12, driven from the net that drives its nearest
leaf, so that it stands at the depth of the registers.

Global route
------------

The stock reserve of 0.25 on every layer left gcell edges over capacity at
the mouths of the macros' pin edges. Nearly all lay at the west edge of
``u_stage1`` (x from 66.1 to 67.3 µm, y from 53 to 75 µm), where the
staging buffers' wires meet those that cross over the macro on M6, and one
lay 7 µm west of ``u_keys1``. Both layers that run east to west there were
crowded.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Reserve
     - Edges over
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - 0.25 on M2 to M7
     - 26
     - 34.7
     - 15.0
   * - 0.15 on M4 and M6
     - 4
     - 34.3
     - 15.0
   * - 0.15 on M4, 0.05 on M6
     - 3
     - 27.9
     - 15.0
   * - 0.15 on M4, none on M6
     - 0
     - 27.8
     - 15.0

The slacks are those of the flow after repair on global route estimates,
with the 10 ps global route margin and the 15 ps hold margin. M6 keeps no
reserve. Its use is 22% over the block, and the detailed router converged
from 7,001 violations to none in six iterations.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - SRAMs on the leaves
     - SRAMs on own buffers
     - Current RTL
   * - Setup WNS after extraction (ps)
     - 44.7
     - 69.0
     - 63.4
   * - Hold WNS after extraction (ps)
     - 3.5
     - 6.5
     - 3.9
   * - Router violations
     - 0
     - 0
     - 0
   * - Cells without fill and taps
     - 91,694
     - 90,968
     - 91,184
   * - Cell area (µm²)
     - 12,826
     - 12,802
     - 12,728
   * - SLVT share
     - 3.0%
     - 3.2%
     - 2.8%

These slacks are the flow's own, with both corners loaded in one session.
Sign-off's timing checks (``slack``, ``electrical`` and ``clocks`` on the
first layout, ``slack`` and ``clocks`` on the second) gave:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Item
     - SRAMs on the leaves
     - SRAMs on own buffers
     - Limit
   * - Setup slack, worst mode and corner
     - 78.5 ps
     - 83.4 ps
     - 0
   * - Hold slack, worst mode and corner
     - 2.5 ps
     - 3.6 ps
     - 0
   * - Port register skew, ``clk`` at SS
     - 15.8 ps
     - 14.5 ps
     - 58.8 ps
   * - Clock pin slew at TT
     - 85.5 ps, 168 pins over
     - 26.3 ps
     - 60 ps
   * - Electrical items
     - 13 of 13 passed
     - not run
     - every item

The worst hold slack is small at both. The flow repairs hold with a 15 ps
margin, which sign-off's extraction eats nearly whole.

The last column of the results is a clean checkout of the current RTL
(79,874 synthesized cells), built from synthesis to the views in 1 min
39 s. Its floorplan first stopped, because synthesis gave the divider's
clock gate a test input net of its own. The scan swap now takes the net
whose driver reads ``scan_en``. The routed layout picture in ``doc/`` is
drawn from this layout by ``make route-image``.

Not checked
-----------

DRC, LVS, the power grid, static drop and the routed netlist's
equivalence were not run on these layouts.
