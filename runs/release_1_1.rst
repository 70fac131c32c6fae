Release 1.1 sign-off
====================

This run is the sign-off of record of release 1.1, the counter ECO of
release 1.0. It was made on a clean checkout of commit ``c000009``, cloned
beside the project so that the lock check compared the locked limits, with
``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=6``. That target empties
the build folder, rebuilds the 1.0 layout from the RTL to the GDS and its
views, makes the patched copy and the ECO's layout and views, runs the
sign-off command with its release bars on both configurations, and then
every project check on both layouts. ``make eco-handoff`` and ``make
handoff`` then built both hand-off packages in the same checkout.

.. code-block:: text

   SIGNOFF PASS oce_endpoint: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS oce_endpoint-satcount: 31 passed; not applicable: antenna, rebuilt, levels
   signoff: PASS

The ECO's figures in ``runs/signoff.csv`` were written by a run with
``--record`` on the layout built from commit ``0c927ae``, which ended in
SIGNOFF PASS with 30 checks passed and record not applicable, because it
only wrote the file. Commit ``c000009`` adds that file alone. The release
checkout rebuilt both layouts with the same DEF as that run: SHA-256
``425f6d0f3dd666e3...`` for 1.0 and ``bc98f7918869e028...`` for 1.1.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 1.1
     - 1.0
     - Bar
   * - Setup slack, SS (TT, FF), functional mode
     - 84.9 ps (251.3, 323.9)
     - 84.9 ps (250.9, 324.0)
     - at least 0
   * - Hold slack, FF (SS, TT)
     - 13.3 ps (35.2, 23.3)
     - 13.3 ps (34.8, 23.3)
     - at least 0
   * - Scan shift, setup at SS and hold at FF
     - 7.02 ns, 13.3 ps
     - 7.02 ns, 13.3 ps
     - at least 0
   * - Clock skew, port skew
     - 28.4 ps, 13.2 ps
     - 28.8 ps, 13.3 ps
     - 58.8 ps around the mean at the ports
   * - Static IR drop, worst rail
     - 1.26%
     - 1.26%
     - 2%
   * - Power on the workload, TT
     - 76.7 mW
     - 76.7 mW
     - recorded only
   * - Cell area, wire length
     - 11,472 µm², 604,102 µm
     - 11,431 µm², 599,243 µm
     - recorded only
   * - Cells added, removed, moved, resized; nets rerouted
     - 640, 152, 0, 0; 988
     - not applicable
     - at most 775, 256, 0, 0; 1,728
   * - Coverage, lines and branches
     - 99.7%, 99.7%
     - 99.7%, 99.7%
     - 90%
   * - Mutants, all and control
     - 100%, 95%
     - 100%, 95%
     - 85%, 70%
   * - Faults
     - 5 of 5
     - 19 of 19
     - every one caught

Checks with nothing to judge
----------------------------

.. code-block:: text

   oce_endpoint (1.0)
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   oce_endpoint-satcount (1.1)
   N/A   antenna      the kit has no antenna rules
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   levels       no macro is a hardened block with a gds and no netlist

Project checks
--------------

Every project check passed, and each printed the layout it judged.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - 1.0 (``build/pnr``)
     - 1.1 (``build/eco/pnr``)
   * - Scan flush through the eight chains
     - PASS
     - PASS (``make eco-scan-flush``)
   * - Clock report, every tree pin in both modes at SS and FF
     - PASS, worst 65.9 ps at SS
     - PASS, worst 65.9 ps at SS
   * - SLVT share
     - PASS, 2.6%
     - PASS, 2.9%
   * - Layer RC correlation
     - PASS, worst 3.2% (M5 capacitance)
     - PASS, worst 2.6% (M5 and M7 capacitance)
   * - Four-state reset run
     - PASS, 0 unknown control outputs
     - PASS on the patched RTL
   * - Floorplan check
     - PASS at the floorplan and at placement
     - stands from 1.0 (design review, row E3)
   * - Stage-slack correlation
     - PASS, needs of 63.3, 55.0 and 10.3 ps against margins of 105, 90
       and 50 ps
     - stands from 1.0 (design review, row E3)

``make eco-handoff`` and ``make handoff`` then built both packages (218 MB
and 216 MB), each with a clean tree, the commit and a matching sign-off
record in its manifest.

Worst paths
-----------

``make eco-worst-paths`` extracts the 1.1 layout as the stage-slack
correlation does and times it one corner a session, with the
specification's derates. Its worst setup slack, 84.9 ps, is the sign-off's.
Each row gives the start and end registers, the slack and what limits the
path.

Setup at SS:

.. list-table::
   :header-rows: 1
   :widths: 28 32 10 30

   * - Start
     - End
     - Slack (ps)
     - Limited by
   * - ``u_key_schedule.window[17]``
     - ``u_key_schedule.window[159]``
     - 84.9
     - 20 cells of key-schedule logic, S-box and XOR, and a 16-load
       buffer of 84.6 ps. The capture clock arrives 61 ps before the
       launch clock, of which 40 ps return as common-path pessimism.
   * - ``u_key_schedule.window[19]``
     - ``u_key_schedule.window[155]``
     - 86.7
     - The same key-schedule logic, 22 cells, and the same clock offset.
   * - ``u_rx_path.header_block[56]``
     - ``u_rx_path.low_greater``
     - 87.4
     - The receive path's 64-bit sequence comparison, a chain of 13
       OA332 cells, 22 cells in all.
   * - ``u_key_schedule.window[19]``
     - ``u_key_schedule.window[25]``
     - 89.1
     - Key-schedule logic, 21 cells.
   * - ``u_keystream_engine.g_unit[0].u_round.round_first``
     - ``u_keystream_engine.g_unit[0].u_round.state[80]``
     - 89.9
     - The round unit's path from its first-round flag through the
       S-box and the column mixing into the state, 21 cells.

Hold at FF:

.. list-table::
   :header-rows: 1
   :widths: 28 32 10 30

   * - Start
     - End
     - Slack (ps)
     - Limited by
   * - ``u_reorder.entry_addr[1779]``
     - ``u_reorder.entry_addr[2021]`` (``SI``)
     - 13.3
     - A scan-chain hop, ``QN`` straight to the next flip-flop's ``SI``,
       with the capture clock 27 ps later than the launch clock.
   * - ``u_reorder.entry_addr[930]``
     - ``u_reorder.entry_addr[524]`` (``SI``)
     - 13.3
     - A scan-chain hop, capture clock 26 ps later.
   * - ``u_keystream_engine.block_in[100]``
     - ``u_rx_path.predict_seq[4]`` (``SI``)
     - 13.4
     - A scan-chain hop between units, capture clock 29 ps later.
   * - ``u_ghash.h_rx[48]``
     - ``u_ghash.h_tx[51]`` (``SI``)
     - 13.7
     - A scan-chain hop, capture clock 28 ps later.
   * - ``u_write_buffer.stage0_data[119]``
     - ``u_write_buffer.stage1_data[124]`` (``SI``)
     - 13.7
     - A scan-chain hop, capture clock 31 ps later.

The functional mode times the scan hops too, because ``scan_en`` is held at
0 only by case analysis on the multiplexer's select. The layout's hold
repair aimed at a 15 ps margin and stopped just short of it on these hops.
None of these ten paths passes through the counter ECO's logic, whose worst
slacks are 115.6 ps of setup at SS and 65.7 ps of hold at FF (ECO record).

Open items
----------

- The DRC of the changed cells' windows rests on the default draw and on
  ``--seed 1`` and ``--seed 6``, run on the same GDS (ECO record).
- The floorplan check and the stage-slack correlation were run on 1.0 only,
  as the design review's row E3 says.
- Power and IR drop rest on the SRAM macros' typical-only views.
