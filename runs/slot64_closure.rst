Layout of the 64-cycle grade (release 3.0)
==========================================

Release 3.0 is the 2.1 block at three round units with a 64-bit GHASH digit
and a second transmit keystream buffer, laid out as a full implementation in
``build/slot64`` on an outline of its own. The settings file
``slot64/config.mk`` reads the 2.1 settings and changes the core, the die and
the macro script, whose key band is a setting. This record follows the
layout of commit ``5e1d240``, built with ``make s64-final`` and read with
``make s64-checks``, ``make s64-worst-paths`` and ``make s64-unit-place``.

Synthesis
---------

``make s64-synth`` synthesizes the copy at three round units with the 1.0
script. It fails unless its log shows the copy read at three units, the run
record shows the copy's patched ``oce_endpoint.v`` read, the netlist holds
``u_keystream_engine.g_unit[2]``, and every one of the 118 clock gate cells
of the 2.1 netlist (``slot64/gates_2_1.txt``) is in it.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Netlist
     - Cells
     - Flip-flops
     - Cells at the floorplan, after the scan swap (µm²)
   * - 2.1
     - 66,258
     - 14,141
     - 10,642
   * - 3.0, patch 01 alone
     - 76,487
     - 14,831
     -
   * - 3.0, patches 01 to 03
     - 86,395
     - 15,675
     - 13,268

The 3.0 netlist holds 124 clock gate cells, the 118 of 2.1 and six for the
second transmit buffer. ``make s64-ghash-synth`` synthesizes GHASH alone at
each digit with the same libraries and set-up, and
``slot64/ghash_unit.sdc`` puts 300 ps of each cycle outside the unit's
ports:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - GHASH digit
     - Cells
     - Flip-flops
     - Area (µm²)
     - Worst slack, SS (ps)
   * - 32 bits
     - 11,207
     - 651
     - 1,414.7
     - 31.7
   * - 64 bits
     - 19,732
     - 650
     - 2,363.4
     - 19.3

The wider digit adds 8,525 cells and 949 µm², under the plan's estimate of
1,300 to 1,700 µm².

Outline
-------

The outline follows the Outline section of the design plan, from the cell
area after the scan swap at the floorplan: (13,268 + 7,326) / 0.52 =
39,604 µm² of core. At 2:1 the core is 140.72 µm tall, rounded to 521 rows
of 0.27 µm (140.67 µm), and 5,210 sites wide (281.34 µm). With the 1.0
margins the die is 289.98 x 144.99 µm, 42,044 µm², exactly 2:1 and under
the goal of 45,000 µm². The floorplan check reads 52.0%. The pins keep their
sides and order and spread to the new width, and the macros keep their
places relative to the core's edges.

Key band
--------

The three round units sit between the key stores' pin edges. The band was
set from placement and global routing of the 3.0 netlist:

.. list-table::
   :header-rows: 1
   :widths: 16 20 32 32

   * - Band
     - Between the stores
     - Placement (ideal clocks)
     - Global route
   * - 110 µm
     - 43.5 µm
     - -117.0 ps, engine block register to a unit's state
     - not run
   * - 130 µm
     - 63.5 µm
     - -39.8 ps, ``test_mode`` to the engine block register and the GHASH
       digit step
     - 74.6 ps, no overflow
   * - 150 µm
     - 83.5 µm
     - -0.8 ps, the GHASH digit step
     - 63.4 ps, no overflow

The 110 µm row was built on the plan's estimated outline with patch 01 alone,
the others on the derived outline with patches 01 to 03. The band is 130 µm.
At 150 µm the units drew toward the west store and lay 65 µm from the east
one. At 130 µm their registers centre 17 µm from ``u_keys0``'s pin edge and
46 µm from ``u_keys1``'s:

.. code-block:: text

   unit_place: key band from 37.57 to 101.03 um, 63.46 um between the stores' pin edges
   unit_place: g_unit[0] centre 17.2 um from u_keys0's pin edge and 46.3 um from u_keys1's
   unit_place: g_unit[1] centre 18.9 um from u_keys0's pin edge and 44.6 um from u_keys1's
   unit_place: g_unit[2] centre 16.5 um from u_keys0's pin edge and 47.0 um from u_keys1's

.. image:: ../doc/slot64_units.png
   :width: 100%

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Stage
     - Worst setup slack at SS
     - Note
   * - Placement, ideal clocks
     - -39.8 ps
     - Repaired at the tree and global route
   * - Clock tree
     - 112.8 ps
     - Hold 15.0 ps after repair
   * - Global route
     - 74.6 ps
     - No overflow
   * - Final
     - 80.6 ps, hold 11.0 ps
     - No router violation, so no ECO stage

Global routing uses 26% of the tracks, and 1.3% of the die lies above 100%.
The tightest spot, at 121%, is at (78.7, 76.4) µm, inside the key band at the
pin edge of the staging buffer ``u_stage1``, where 2.1 had its tightest spot
too (119%). Detailed routing left no violation there.

The worst setup path of each group named in the plan, at SS after
extraction (``make s64-worst-paths`` with ``PATH_GROUPS``):

.. code-block:: text

   worst_paths: group unit         slack  106.3 ps from u_keystream_engine.g_unit[0].u_round.round_first$_DFF_P_/QN to u_keystream_engine.g_unit[0].u_round.state[113]$_DFFE_PP_/D
   worst_paths: group digit        slack  124.2 ps from u_ghash.block_rx$_DFFE_PP_/QN to u_ghash.acc_tx[66]$_DFFE_PP_/D
   worst_paths: group keys         slack  679.5 ps from u_keys1.u_mem/rd_out[55] to u_keystream_engine.rx_h_value[55]$_DFF_P_/D
   worst_paths: group sequence     slack   90.0 ps from u_rx_path.header_block[56]$_DFF_P_/QN to u_rx_path.low_greater$_DFF_P_/D

The GHASH digit step closes in one cycle at SS with 124 ps, and the key
words reach the units with 680 ps to spare. The worst path of the block is
the receive sequence compare, as in 2.x. Hold at FF is 10.9 ps at the worst,
on scan hops between keystream buffers and the transmit and receive paths.
The clock report gives a worst clock-path slew of 70.0 ps at SS against the
limit of 80 ps, and a skew of 27.4 ps.

.. image:: ../doc/slot64_place.png
   :width: 100%

Checks
------

Every project check passes on this layout (``make s64-checks``): the
floorplan check at 52%, the scan flush through 8 chains of 1,957 and 1,958
flip-flops, the reset-clear check on 15,661 bits, the clock report with 124
gates, the SLVT share (4.6%), the four-state run, the layer RC and
stage-slack correlations (Correlation and stage margins of the 3.0 layout) and the receive recovery
at 54 cycles. A sign-off run of slack, clocks, electrical and power on an
earlier 3.0 layout, on the plan's estimated outline, read 73.9 mW.

Not checked
-----------

Each band width was built once. The band was not narrowed below 130 µm on
the derived outline, and the placement density of 0.51 comes from 2.1
unchanged.
