Macro clock checks of release 3.1
=================================

In release 3.1 each of the 16 macro clock pins (``rclk`` and ``wclk`` of the
six register files, ``clk`` of the two data buffers and the two key stores)
is driven by its own ``ICGx1`` gate, ``u_<wrapper>.u_<pin>_gate.u_cell``.
The 3.1 clock-tree hooks take the gates' clock pins off the clock net before
the tree is built. Afterwards they hang each gate one stage above the
register leaf where 3.0 hangs that macro pin, and insert a ``BUFx12`` leaf
buffer between the gate's output and the macro pin, placed beside the pin.
Two checks hold the layout to this structure and to the clock slew limit.
This record gives both checks and their results on the 3.1 final layout of
the release (DEF SHA-256 ``ab7f0dea…``), from ``make s64lp-checks`` at
commit ``fce453d``. The first 3.1 layout read the same within a few
picoseconds.

Structural check
----------------

You run the check on the 3.1 copy with:

.. code-block:: text

   make s64lp-macro-clock-check

``scripts/macro_clock_check.tcl`` reads every layout of the copy from the
clock tree on (``4_cts.odb``, ``5_1_grt.odb`` and ``6_final.odb``, each one
that exists). It lists the macro clock pins of the layout and requires each
of the 16 pins exactly once, with no other macro clock pin. From each pin it
walks back through buffers and inverters to the first clock gate, which must
be the pin's own gate with at least one cell between, and from the gate's
clock pin through buffers and inverters alone to the port ``clk``. It then
walks forward from the gate's output and requires its own macro pin as the
only load. A missing layout or gate, any other cell on either side, a gate
that drives the pin directly, a pin that reaches ``clk`` without a gate and a
gate that drives anything else each fail the check. It prints one line per
pin with the gate, the cells between the gate and the pin, the distance of
the gate and of the leaf buffer from the pin, and the number of cells between
``clk`` and the gate.

All three layouts pass, with one leaf buffer between each gate and its pin,
each leaf buffer 3.2 to 5.0 µm from its pin, and 6 to 8 cells between ``clk``
and each gate:

.. code-block:: text

   macro_clock_check: 6_final.odb u_rob.u_mem/clk gate u_rob.u_clk_gate.u_cell (8.6 um from the pin), 1 between gate and pin (u_rob.u_mem_clk_clock23749, 4.1 um from the pin), 6 between clk and gate
   macro_clock_check: 6_final.odb u_keys1.u_mem/clk gate u_keys1.u_clk_gate.u_cell (3.5 um from the pin), 1 between gate and pin (u_keys1.u_mem_clk_clock23748, 3.7 um from the pin), 8 between clk and gate
   macro_clock_check: 6_final.odb PASS 16 macro clock pins, each behind its own gate and a leaf buffer, with only buffers and inverters from clk
   macro-clock-check: PASS

``make s64lp-macro-clock-check-negative`` writes a copy of the latest layout
in which ``u_cmdq0.u_mem/rclk`` is moved onto the net that clocks its gate
(``scripts/macro_clock_bypass.tcl``), and requires the check to fail on it:

.. code-block:: text

   macro_clock_bypass: u_cmdq0.u_mem/rclk now on clknet_leaf_13_clk, the clock net of u_cmdq0.u_rclk_gate.u_cell
   macro_clock_check: macro_clock_bypass.odb FAIL u_cmdq0.u_mem/rclk reaches clk through no gate
   macro_clock_check: macro_clock_bypass.odb FAIL u_cmdq0.u_rclk_gate.u_cell drives no load
   macro-clock-check-negative: PASS, the pin on the ungated tree was caught

The planted fault ``tests/faults/s64lp_macro_pin_on_ungated_tree.patch``
makes the 3.1 hook connect the write data buffer's leaf buffer to the net
that its gate hangs on. It was run by hand in a copy of the checkout:
``make s64lp-cts`` built the tree (worst setup slack 107.3 ps, hold
14.8 ps, so the tree stage itself gives no sign), and
``make s64lp-macro-clock-check`` failed with:

.. code-block:: text

   macro_clock_check: 4_cts.odb FAIL u_wdb.u_mem/clk reaches clk through no gate
   macro_clock_check: 4_cts.odb FAIL u_wdb.u_clk_gate.u_cell drives no load
   macro-clock-check: FAIL in 4_cts.odb
   s64lp-macro-clock-check: FAIL

The same copy with the patch reversed passed after ``make s64lp-cts``.

Macro clock report
------------------

You run the report on the final 3.1 layout with:

.. code-block:: text

   make s64lp-macro-clock-report

``scripts/macro_clock_report.tcl`` runs once at SS and once at FF, one
corner loaded per session, with the corner's Liberty files of the clock
report, the functional constraints, propagated clocks and the final SPEF.
It takes the clock-path slew limit from the constraints (80 ps) and fails
on any pin over it from the gate's clock pin through the gate output and
the leaf buffer to the macro pin. Each pin's latency is its clock arrival
after the edge of ``clk`` at the source. The 3.0 latency of the same pin
comes from ``slot64_lp/macro_clock_3_0.tsv``, which
``make s64lp-macro-clock-table`` generated once from the released 3.0 DEF
(SHA-256 ``deadabe9…``, held to the release record before the table is
written) and its SPEF, so the report needs no 3.0 build. A pin missing from
the table fails the report.

The skew is the pin's latency minus each register's latency, over the
registers on the pin's own ports. The macro's Liberty relates each data pin
to one clock pin. The launching registers are the startpoints of the logic
that drives the checked inputs of the pin (address, enables, data and mask),
and the capturing registers are the endpoints reached from the pin's
outputs, each taken at its own clock pin. Ports are left out. A positive
figure means the macro is clocked after the register.

``make s64lp-macro-clock-report-negative`` runs the report at SS with the
slew limit lowered to 10 ps, and again with a copy of the 3.0 table that
lacks ``u_cmdq0.u_mem/rclk``, and requires each run to fail:

.. code-block:: text

   macro_clock_report: slow FAIL 80 faults
   macro_clock_report: slow FAIL u_cmdq0.u_mem/rclk has no 3.0 latency in macro_clock_3_0_short.tsv
   macro-clock-report-negative: PASS, the lowered slew limit and the missing 3.0 latency were caught

Results
-------

Both corners pass:

.. code-block:: text

   macro_clock_report: slow PASS 16 gates, worst slew 51.7 ps at u_stage1.u_rclk_gate.u_cell/CLK, limit 80 ps
   macro_clock_report: fast PASS 16 gates, worst slew 40.2 ps at u_stage1.u_rclk_gate.u_cell/CLK, limit 80 ps
   macro-clock-report: PASS

The worst pin of each corner is a gate's clock pin on the register tree.
Each gate drives one leaf buffer a few micrometres away, so its output stays
at 22.7 to 47.1 ps at SS, well inside the limit that the gate alone would
miss. The leaf buffers' outputs read 43.6 to 45.4 ps at SS, and the macro
pins 33.1 to 35.3 ps.

.. list-table:: Slew in ps, SS and FF
   :header-rows: 1

   * - Macro pin
     - Gate output (SS)
     - Leaf buffer output (SS)
     - Pin (SS)
     - Gate output (FF)
     - Leaf buffer output (FF)
     - Pin (FF)
   * - ``u_cmdq0.u_mem/rclk``
     - 31.0
     - 44.8
     - 34.4
     - 14.8
     - 22.1
     - 18.2
   * - ``u_cmdq0.u_mem/wclk``
     - 27.3
     - 44.9
     - 34.6
     - 13.1
     - 22.1
     - 18.5
   * - ``u_cmdq1.u_mem/rclk``
     - 27.4
     - 44.8
     - 34.5
     - 13.3
     - 22.0
     - 18.4
   * - ``u_cmdq1.u_mem/wclk``
     - 27.1
     - 45.0
     - 34.8
     - 13.1
     - 22.1
     - 18.8
   * - ``u_cmdq2.u_mem/rclk``
     - 28.0
     - 44.0
     - 33.5
     - 13.5
     - 21.6
     - 17.3
   * - ``u_cmdq2.u_mem/wclk``
     - 26.8
     - 44.2
     - 33.8
     - 12.9
     - 21.8
     - 17.6
   * - ``u_cmdq3.u_mem/rclk``
     - 26.6
     - 44.2
     - 33.8
     - 13.0
     - 21.8
     - 17.8
   * - ``u_cmdq3.u_mem/wclk``
     - 25.9
     - 44.0
     - 33.5
     - 12.6
     - 21.6
     - 17.3
   * - ``u_stage0.u_mem/rclk``
     - 32.7
     - 45.0
     - 34.7
     - 15.5
     - 22.2
     - 18.6
   * - ``u_stage0.u_mem/wclk``
     - 28.8
     - 45.4
     - 35.3
     - 13.8
     - 22.3
     - 19.3
   * - ``u_stage1.u_mem/rclk``
     - 28.2
     - 43.6
     - 33.1
     - 13.6
     - 21.4
     - 16.8
   * - ``u_stage1.u_mem/wclk``
     - 26.9
     - 44.0
     - 33.5
     - 13.0
     - 21.6
     - 17.3
   * - ``u_wdb.u_mem/clk``
     - 22.7
     - 44.5
     - 34.1
     - 11.2
     - 21.9
     - 17.9
   * - ``u_rob.u_mem/clk``
     - 47.1
     - 44.3
     - 33.8
     - 21.6
     - 21.8
     - 17.4
   * - ``u_keys0.u_mem/clk``
     - 25.8
     - 44.2
     - 33.9
     - 12.5
     - 21.8
     - 17.7
   * - ``u_keys1.u_mem/clk``
     - 26.7
     - 43.7
     - 33.2
     - 13.1
     - 21.5
     - 17.0

Every macro pin keeps its 3.0 latency within 15.5 ps, from -5.7 to +15.5 ps
at SS and from -10.0 to +8.3 ps at FF. The command queues, the write data
buffer and the key stores move by at most 11.6 ps at SS. The staging buffers
and the reorder buffer are the latest, 10.4 to 15.5 ps later than in 3.0 at
SS and 6.9 to 8.3 ps at FF.

.. list-table:: Latency in ps, 3.1 against 3.0
   :header-rows: 1

   * - Macro pin
     - 3.1 (SS)
     - 3.0 (SS)
     - Change (SS)
     - 3.1 (FF)
     - 3.0 (FF)
     - Change (FF)
   * - ``u_cmdq0.u_mem/rclk``
     - 377.6
     - 379.4
     - -1.8
     - 207.8
     - 215.5
     - -7.7
   * - ``u_cmdq0.u_mem/wclk``
     - 374.4
     - 380.1
     - -5.7
     - 206.5
     - 216.5
     - -10.0
   * - ``u_cmdq1.u_mem/rclk``
     - 387.1
     - 375.5
     - +11.6
     - 211.4
     - 210.5
     - +0.9
   * - ``u_cmdq1.u_mem/wclk``
     - 386.9
     - 375.4
     - +11.5
     - 211.4
     - 210.4
     - +1.0
   * - ``u_cmdq2.u_mem/rclk``
     - 375.8
     - 379.0
     - -3.2
     - 207.8
     - 215.1
     - -7.3
   * - ``u_cmdq2.u_mem/wclk``
     - 374.8
     - 379.1
     - -4.3
     - 207.5
     - 215.3
     - -7.8
   * - ``u_cmdq3.u_mem/rclk``
     - 386.1
     - 374.8
     - +11.3
     - 210.9
     - 211.0
     - -0.1
   * - ``u_cmdq3.u_mem/wclk``
     - 385.2
     - 375.1
     - +10.1
     - 210.4
     - 211.2
     - -0.8
   * - ``u_stage0.u_mem/rclk``
     - 401.5
     - 386.3
     - +15.2
     - 221.1
     - 212.8
     - +8.3
   * - ``u_stage0.u_mem/wclk``
     - 398.2
     - 386.3
     - +11.9
     - 219.8
     - 212.8
     - +7.0
   * - ``u_stage1.u_mem/rclk``
     - 396.6
     - 385.0
     - +11.6
     - 218.9
     - 211.5
     - +7.4
   * - ``u_stage1.u_mem/wclk``
     - 395.6
     - 385.2
     - +10.4
     - 218.5
     - 211.6
     - +6.9
   * - ``u_wdb.u_mem/clk``
     - 377.7
     - 380.5
     - -2.8
     - 205.9
     - 215.0
     - -9.1
   * - ``u_rob.u_mem/clk``
     - 391.4
     - 375.9
     - +15.5
     - 214.4
     - 206.6
     - +7.8
   * - ``u_keys0.u_mem/clk``
     - 384.2
     - 387.1
     - -2.9
     - 209.6
     - 217.7
     - -8.1
   * - ``u_keys1.u_mem/clk``
     - 387.5
     - 383.2
     - +4.3
     - 209.9
     - 213.8
     - -3.9

The staging buffers' pins are clocked up to 24.3 ps after their registers
at SS and 14.1 ps at FF. That gives the address and write data more setup
time into the macro and less hold margin, and the reverse for the read data
into the registers. Every other pin stays within 17.0 ps of its registers.
Hold at FF is judged by the sign-off's timing, and the 3.1 release record
gives it.

.. list-table:: Pin latency minus register latency in ps
   :header-rows: 1

   * - Macro pin
     - Launching registers
     - SS
     - FF
     - Capturing registers
     - SS
     - FF
   * - ``u_cmdq0.u_mem/rclk``
     - 16
     - -5.5 to -1.9
     - -8.4 to -3.6
     - 64
     - -4.4 to 0.0
     - -6.3 to -3.0
   * - ``u_cmdq0.u_mem/wclk``
     - 75
     - -8.8 to 0.1
     - -9.7 to 0.3
     - 0
     - none
     - none
   * - ``u_cmdq1.u_mem/rclk``
     - 16
     - 3.3 to 7.6
     - -5.5 to 0.0
     - 64
     - 3.0 to 7.5
     - -5.8 to -0.1
   * - ``u_cmdq1.u_mem/wclk``
     - 75
     - -0.2 to 12.6
     - -4.7 to 5.1
     - 0
     - none
     - none
   * - ``u_cmdq2.u_mem/rclk``
     - 16
     - -6.4 to -4.2
     - -6.3 to -3.9
     - 64
     - -5.9 to -3.8
     - -5.4 to -3.3
   * - ``u_cmdq2.u_mem/wclk``
     - 75
     - -7.9 to 0.6
     - -6.6 to 1.3
     - 0
     - none
     - none
   * - ``u_cmdq3.u_mem/rclk``
     - 16
     - 0.3 to 6.2
     - -7.7 to -0.6
     - 64
     - 2.7 to 6.8
     - -5.3 to -0.0
   * - ``u_cmdq3.u_mem/wclk``
     - 75
     - -0.9 to 10.9
     - -8.1 to 4.2
     - 0
     - none
     - none
   * - ``u_stage0.u_mem/rclk``
     - 7
     - 20.2 to 24.0
     - 10.8 to 13.7
     - 114
     - 13.9 to 22.1
     - 9.4 to 14.1
   * - ``u_stage0.u_mem/wclk``
     - 73
     - -3.3 to 24.3
     - -1.3 to 13.3
     - 0
     - none
     - none
   * - ``u_stage1.u_mem/rclk``
     - 7
     - 15.3 to 19.2
     - 8.6 to 11.5
     - 64
     - 13.1 to 17.4
     - 8.0 to 11.6
   * - ``u_stage1.u_mem/wclk``
     - 73
     - -1.0 to 12.3
     - -0.7 to 7.0
     - 0
     - none
     - none
   * - ``u_wdb.u_mem/clk``
     - 539
     - -12.4 to 4.0
     - -11.2 to 2.4
     - 256
     - -2.3 to 2.9
     - -4.0 to -1.2
   * - ``u_rob.u_mem/clk``
     - 475
     - -2.8 to 14.1
     - -4.1 to 7.7
     - 128
     - 4.0 to 9.4
     - 1.8 to 6.6
   * - ``u_keys0.u_mem/clk``
     - 264
     - -8.4 to 5.0
     - -7.5 to -2.6
     - 768
     - -17.0 to 5.9
     - -16.4 to 0.6
   * - ``u_keys1.u_mem/clk``
     - 264
     - -5.1 to 7.1
     - -7.2 to -2.3
     - 1024
     - -13.4 to 8.7
     - -15.9 to 6.6

What is not checked
-------------------

- The report runs in functional mode only. Shift mode uses the same tree
  from the same port and is covered by the clock report, but the gates'
  latencies under ``scan_clk`` are not listed.
- Both corners read the one SPEF of the final layout, as the clock report
  does, so the FF figures carry the SS extraction.
- The latency change and the skew are reported, not judged. No limit is set
  for them, so a pin that lands far from its 3.0 latency passes the report.
  The distance of the leaf buffer from its pin is reported and not judged.
- Cells are sorted by their cell names: ``BUF``, ``INV``, ``CKINV`` and
  ``HB`` as buffers and inverters, ``ICG`` as gates. A new clock cell class
  would have to be added to both scripts.
- The skew counts registers of every clock that drives the pin's ports,
  with each register's own arrival, and gives no weight to the slack of the
  path between them.
- The gate enables' setup and hold at the gates are not part of these
  checks. The sign-off's timing judges them, and ``make s64lp-worst-paths``
  lists the worst path into each gate's enable.
- The planted fault was first run by hand in a copy of the checkout. The
  sign-off's ``faults`` item now runs it too.
