Release 1.0 sign-off
====================

This run is the sign-off of record of the one-unit block and of release
1.0. It was made on a clean checkout of commit ``16a0ba0``, cloned beside the
project so that the lock check compared the locked limits, with ``make
signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=6``. That target empties the
build folder, rebuilds the layout from the RTL to the GDS and the views,
runs the sign-off command with its release bars, and then every project
check. ``make handoff`` then built the hand-off package in the same
checkout (216 MB, with a clean tree and the commit in its manifest).

.. code-block:: text

   SIGNOFF PASS oce_endpoint: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   signoff: PASS
   handoff: PASS

The figures of ``runs/signoff.csv`` were written by an earlier run with
``--record`` on a clean checkout of commit ``137afb8``. That run built the
same layout and passed every check but ``faults``, whose copies of the
project ran out of disk space, and ``record``, which only wrote the file. A
run with ``--release`` on commit ``c448184``, the one that commits the file,
then gave SIGNOFF PASS with 30 checks passed. The commits between it and
``16a0ba0`` change the hand-off scripts, documents and a comment in the
shift-mode constraints. This run gave the same figures as the recording
run, and its final DEF has the same SHA-256 as the layout of record built
at ``e707ba9``. Its faults check took 374 s.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - This run
     - Bar
   * - Setup slack, SS, functional mode
     - 84.9 ps
     - at least 0
   * - Hold slack, FF (SS, TT)
     - 13.3 ps (34.8, 23.3 ps)
     - at least 0
   * - Scan shift, setup and hold
     - 7.02 ns, 13.3 ps
     - at least 0
   * - Clock skew, port skew
     - 28.8 ps, 13.3 ps
     - 58.8 ps around the mean at the ports
   * - Static IR drop, worst rail
     - 1.26%
     - 2%
   * - Power on the workload, TT
     - 76.7 mW
     - recorded only
   * - Die, core
     - 36,742 µm², 34,437 µm²
     - die at most 37,400 µm²
   * - Synthesized cells, flip-flops
     - 70,243, 13,434
     - recorded only
   * - Cells after routing, cell area
     - 79,898, 11,431 µm²
     - recorded only
   * - Signal wire, vias
     - 599,243 µm, 801,479
     - recorded only
   * - Router violations, DRC markers judged
     - 0, 0
     - 0
   * - Cycles a packet
     - 192
     - at most 192
   * - Lines, branches covered
     - 99.7%, 99.7%
     - 90%
   * - Mutants caught, all and control
     - 100%, 95%
     - 85%, 70%
   * - Planted faults caught
     - 19 of 19
     - all

A few lines of the report:

.. code-block:: text

   PASS  slack        39 of 39 items passed
           note: paths that touch fakeram7_64x256, fakeram_256x128, fakeregfile_64x64 are estimates: the timing views are typical only
   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD over its 24 pin shapes on M9; VSS over its 24 pin shapes on M9
   PASS  drc          3 of 3 items passed
           note: the deck ran on 79 of the die's 392 windows; --seed draws others
   PASS  mutants      2 of 2 items passed
           note: survivor 91 (control): rtl/oce_rx_path.v:243: bit 0 of a constant inverted in 'pop = 1'b1;', in the logic of u_rx_path.tag_take
   PASS  faults       19 of 19 items passed
   PASS  record       16 of 16 items passed

Project checks
--------------

Every project check passed on the same layout: the floorplan and scan check
at the floorplan and after placement, the scan flush through all eight
chains (six of 1,678 and two of 1,677 flip-flops), the clock report at both
corners in both modes (worst tree pin 65.9 ps at SS against 80 ps), the SLVT
share (2.60%), the four-state reset run, the layer RC correlation (worst
layer 3.2%) and the stage slack correlation. Each of them was seen to fail
on a bad input, by its ``-negative`` target or by a planted fault.

Not applicable
--------------

Four checks had nothing to judge. In the report's own words:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Check
     - Reason given
   * - ``frozen``
     - the configuration freezes nothing
   * - ``antenna``
     - the kit has no antenna rules
   * - ``rebuilt``
     - no [[rebuilt]] view is listed
   * - ``levels``
     - no macro is a hardened block with a gds and no netlist

The block has no frozen layers or placement, since no ECO was applied to a
routed layout. No view is committed, so none is compared with a rebuilt one.
The SRAMs are the kit's macros with LEF and Liberty, not hardened blocks of
this project.

Not checked
-----------

DRC ran on 79 of the die's 392 windows. The SRAMs are black boxes in LVS and
DRC, and their timing and power rest on typical-only views. The equivalence
checks compare the functional mode alone, with the scan outputs left out.
No ATPG or capture test was run.
