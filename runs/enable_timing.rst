CTRL.ENABLE at the slot boundary
================================

A write to ``CTRL`` travels through the AXI4-Lite slave on ``axi_clk`` and
into the register block on ``clk``. The slave holds the address and data
taken at the accept edge (cycle ``A``) and presents the request to the
registers at the next ``axi_clk`` edge, ``A + 2``. The register takes it at
the following ``clk`` edge, so ``enable`` changes in cycle ``A + 3``. The
transmit path decides on that value in the boundary cycle itself
(``send = slot_start && enable && ...``). The first boundary to see the write
is therefore the first one at ``A + 3`` or later, which is the figure now
stated in the interface document, section Transmit.

Measuring the figure
--------------------

You run the probe on every release's source with:

.. code-block:: text

   make enable-timing

The probe (``tests/enable/oce_enable_probe_tb.sv``) drives its own AXI4-Lite
master and reads boundaries from ``u_tx_path.slot_start`` and packets from
``link_tx_valid``. It checks that each beat 0 leaves ``S - 24`` cycles after a
boundary, then aims one disable and one enable write at every cycle of three
slots, with the address and data together, the address one or two
``axi_clk`` edges first, and the data one or two edges first. Since the slot
is an even number of cycles, every boundary falls either on ``axi_clk`` edges
or between them, and only one parity of ``B - A`` can occur. The probe
therefore runs the sweep twice, with a reset of the ``clk`` domain alone
between the passes to move the slot timer by one cycle against ``axi_clk``.
It fails unless both passes agree on one figure and that figure is 3.

.. list-table::
   :header-rows: 1

   * - Release
     - Slot
     - Writes a direction
     - Last old, first new (boundaries on edges)
     - Last old, first new (boundaries between edges)
     - N, disable
     - N, enable
   * - 1.0
     - 192
     - 2,880
     - A+2, A+4
     - A+1, A+3
     - 3
     - 3
   * - 1.1
     - 192
     - 2,880
     - A+2, A+4
     - A+1, A+3
     - 3
     - 3
   * - 2.0
     - 96
     - 1,440
     - A+2, A+4
     - A+1, A+3
     - 3
     - 3
   * - 2.1
     - 96
     - 1,440
     - A+2, A+4
     - A+1, A+3
     - 3
     - 3
   * - 3.0
     - 64
     - 960
     - A+2, A+4
     - A+1, A+3
     - 3
     - 3

In every write of every release, ``u_tx_path.enable`` changed exactly three
cycles after the accept. The figure does not depend on the ``axi_clk`` phase,
on the value written or on the order of the address and data.

The testbench allowance
-----------------------

Before this change the testbench checked the disable with
``boundary > disable_cycle``, where ``disable_cycle`` was the accept. It
counted a ``CTRL`` write among the writes that may leave a slot empty, from
the cycle at which its response was taken (``A + 7`` with ``bready`` high). A
gap after a packet at boundary ``Bp`` was excused by any such write that
ended at ``Bp - 2`` or later. The next packet after an enable is judged
against that enable write, so the whole gap around a disable and enable was
excused. Nothing checked that a packet leaves before ``A + 3`` after an
enable.

.. list-table::
   :header-rows: 1

   * - Case
     - Before
     - After
   * - Packet at a boundary after a disable
     - Fails from ``A + 1``, two cycles stricter than the block
     - Fails from ``A + 3``
   * - Packet at a boundary after an enable
     - Never checked
     - Fails before ``A + 3``
   * - Empty boundary after a disable
     - Excused at any boundary of the gap, also before the disable
     - Excused from ``A + 3``
   * - Empty boundary after an enable
     - Excused for any number of slots
     - Fails from ``A + 3`` unless a keystream discard or a late packet
       excuses it
   * - Timing of the ``CTRL`` write
     - Wherever the run happened to be
     - Aimed two or three cycles before a boundary once the slot is known

The old disable check passed only because no seed happened to accept a
disable one or two cycles before a boundary. With the writes aimed at one
cycle before a boundary and the old check kept, nine of the twelve runs of
1.0 fail on the correct block, for example:

.. code-block:: text

   ERROR counters cycle 5180 (6092.268 ns): packet sent at boundary 5005, after the block was disabled at 5004 (transmit)

The testbench now keeps the accept of the last enable (``enable_cycle``)
beside that of the last disable (``disable_cycle``), and a boundary at
``A + 3`` or later sees the later of the two. ``CTRL`` is no longer a
keystream cause. Each aimed write prints a line such as:

.. code-block:: text

   rotation cycle 4433: CTRL.ENABLE = 0 accepted at 4426, 3 cycles before the boundary at 4429

Mutants
-------

The two patches in ``tests/enable`` move the enable that ``u_tx_path`` sees
by one cycle. They are planted in copies of the 3.0 source in the build
folder:

.. code-block:: text

   make enable-timing-negative
   make enable-mutant-bench

.. list-table::
   :header-rows: 1

   * - Copy of 3.0
     - Probe
     - Testbench before
     - Testbench after
   * - None
     - N = 3, passes
     - 12 of 12 pass
     - 12 of 12 pass
   * - ``enable_one_cycle_late`` (``A + 4``)
     - N = 4, fails
     - 12 of 12 pass
     - 9 of 12 fail
   * - ``enable_one_cycle_early`` (``A + 2``)
     - N = 2, fails
     - 12 of 12 pass
     - 12 of 12 pass

The late mutant fails in ``rotation`` and eight other runs, on both sides:

.. code-block:: text

   ERROR rotation cycle 1724 (2028.012 ns): packet sent at boundary 1677, with CTRL.ENABLE written 0 at 1674 and 1 at 246 (transmit, the boundary 3 cycles after the write's accept is the first to see it)
   ERROR replay cycle 3510 (4128.348 ns): packet started 384 cycles after the previous one with nothing to delay it, expected exactly one slot of 64 (transmit)

In every run and release the aimed writes were accepted three cycles before
their boundary, apart from one write under AXI4-Lite stalls in 2.0, 2.1 and
3.0. This holds also in ``reset_clk``, whose last write follows resets of the
``clk`` domain alone. The boundaries of the testbench therefore fall between
``axi_clk`` edges, at odd distances from an accept, and a block that sees
the enable at ``A + 2`` behaves at the ports exactly like one that sees it at
``A + 3``. No check of the testbench can tell the early mutant apart, so only
the probe catches it. To see that the early side of the testbench check
fires, the check was also run once with the figure raised to 4 on the
correct 1.0 source. Three runs failed, with a packet flagged at ``A + 3``
after an enable and an empty boundary flagged at ``A + 3`` after a disable.

Bench runs
----------

With the new testbench every run passes on each release's copy: 1.0
(``make bench``), 1.1, 2.0, 2.1 (``make lp-bench``) and 3.0
(``make s64-bench``), 12 of 12 each.

Not checked
-----------

- A ``CTRL`` write accepted while the slave still performs an earlier access.
  The slave starts it only after that access is answered, and neither the
  probe nor the testbench offers one.
- The early mutant in the testbench, for the reason above. A run that resets
  the ``clk`` domain alone for a length that moves the slot timer against
  ``axi_clk``, then writes ``CTRL``, would reach it.
- Empty slots after an enable that follows a key load or a protected write.
  The keystream allowance still excuses the whole gap, because the testbench
  does not model how long the keystream takes to recompute.
- Netlists. The figure was measured on RTL only.
