First synthesis at two round units
==================================

This run synthesized the 2.0 source for the first time. ``make slot96-synth``
copied the checkout to ``build/slot96/tree``, applied the three 1.1 patches
and the first 2.0 patch, which only sets the default of ``ROUND_UNITS`` to 2,
and ran the 1.0 synthesis script and settings in the copy with two round
units (commit ``31693e5``). The log shows the RTL read at two units, the run
record shows the copy's patched ``oce_endpoint.v`` read, and the netlist holds
``u_keystream_engine.g_unit[1]``:

.. code-block:: text

   synth: reading the RTL with ROUND_UNITS = 2
   synth-inputs: PASS synthesis read the patched rtl/oce_endpoint.v
   slot96-synth: PASS the 2.0 copy was read at two round units and the netlist holds u_keystream_engine.g_unit[1]

The cell area after the scan swap comes from ``make slot96-floorplan`` on
that netlist. The second 2.0 row is the netlist with the two scheduling
patches (commit ``e164597``), from which the outline was derived.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Netlist
     - Cells
     - Flip-flops
     - Cell area after the scan swap (µm²)
   * - 1.0, one round unit
     - 70,253
     - 13,434
     - 10,585
   * - 2.0, first synthesis
     - 80,500
     - 14,124
     - 11,759
   * - 2.0, with the scheduling patches
     - 80,626
     - 14,141
     - 11,792

The second unit adds 10,247 cells and 690 flip-flops. They sit in the
keystream engine, which grows from 2,887 to 3,577 flip-flops: 660 for the
unit's state and key registers and the rest for its job records. The
scheduling patches add 16 flip-flops to the engine (the two target ages) and
one to GHASH. Every other unit keeps its count. The macro area is 7,326 µm²
in both.

Synthesis reports that its estimate of the layout meets the 1,176 ps clock
with 2 ps to spare at two units. Its timing by fan-out alone, before any
repair, reads a worst slack of -471 ps at two units and -275 ps at one.
