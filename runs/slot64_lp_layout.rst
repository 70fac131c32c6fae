Layout of the 64-cycle grade with gated macro clocks (release 3.1)
==================================================================

Release 3.1 is the 3.0 block with a clock gate in front of each of the 16
macro clock pins, laid out as a full implementation in ``build/slot64_lp``
on the 3.0 die, core and pins. The settings file ``slot64_lp/config.mk``
reads the 3.0 settings and changes only the two clock-tree hooks, so the
macro placement, the 130 µm key band, the placement density and the stage
margins of 105, 90 and 50 ps are those of 3.0. The margins keep their 3.0
reason (Correlation and stage margins of the 3.0 layout), and the stage-slack
check judges the 3.1 layout against them. Power recovery runs once, at
placement, in the 2.1 detailed-placement hook, and nothing after it trades
slack for power. This record follows the layout of commit ``fce453d``
(DEF SHA-256 ``ab7f0dea…``), built with ``make s64lp-final`` and read with
``make s64lp-checks`` and ``make s64lp-worst-paths``.

Source and synthesis
--------------------

Patch 01 of ``slot64_lp/patches`` gives each SRAM wrapper a ``scan_en``
input and one ``oce_clock_gate`` for each macro clock pin. ``rclk`` is
enabled by ``re``, ``wclk`` by ``we`` and ``clk`` of the single-port macros
by ``ce``, and the strobe still reaches the macro pin, so the macro samples
the same edges as in 3.0. The top connects the internal scan enable. Patch
02 ties the new input low in the SRAM unit testbench. No further patch was
needed: the worst strobe, the reorder buffer's ``ce``, has 227 ps of setup
slack at its gate on this layout (Macro clock gates of release 3.1).

``make s64lp-synth`` fails unless the log shows the RTL read at three round
units, the run record shows the copy's patched SRAM wrapper read, and the
netlist holds ``g_unit[2]``, every clock gate of 2.1 and the 16 macro clock
gates. The netlist has 86,642 cells (3.0: 86,395) and 140 clock gates
(3.0: 124).

Clock tree
----------

The 3.0 hooks take each macro clock pin off the tree and hang it later on a
buffer of its own beside the nearest register leaf. With a gate in front of
the pin they would find no leaf (design review, row M1). The 3.1 hooks in
``slot64_lp`` take the 16 gates' clock pins off the clock net before the
tree is built. Afterwards each gate hangs on the net one stage above the
leaf buffer nearest its macro pin, which takes the place of the buffer that
3.0 puts there, and a ``BUFx12`` leaf buffer placed just outside the macro's
halo, level with the pin, drives the pin. The tree log names every gate:

.. code-block:: text

   cts_pre: took 16 macro clock gates and 0 ungated macro clock pins off the clock nets
   cts_post: hung gate u_rob.u_clk_gate.u_cell on clknet_5_5_0_clk, one stage above clkbuf_leaf_64_clk, with leaf buffer u_rob.u_mem_clk_clock beside u_rob.u_mem/clk
   cts_post: hung 16 macro clock gates

Each macro pin keeps its 3.0 latency within 15.5 ps at SS, and every gate
output, leaf buffer and macro pin stays at 47.1 ps of slew or less at SS
against the limit of 80 ps (Macro clock checks of release 3.1).

Port buffer
-----------

The first 3.1 layout failed the sign-off's port-buffer check on one input:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 804 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: link_rx_valid

The placer's timing repair had taken out the buffer that port buffering put
on ``link_rx_valid``, which 3.0's placement kept. The 3.1 tree hook now puts a port
buffer back on every input other than a clock that meets anything but a
buffer or an inverter, before the tree is built. In the second layout the
tree stage's repair took that buffer out again, so the hook marks it as not
to be touched. The release layout keeps it:

.. code-block:: text

   cts_pre: buffered input link_rx_valid again, which met logic bare

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Stage
     - 3.1, worst setup at SS
     - 3.0
     - Note
   * - Placement, ideal clocks
     - -138.7 ps
     - -39.8 ps
     - The GHASH digit step, repaired at the tree
   * - Clock tree
     - 95.0 ps, hold 14.8 ps
     - 112.8 ps, hold 15.0 ps
     - 10,534 hold buffers (3.0: 11,310)
   * - Global route
     - 90.6 ps, hold 15.0 ps
     - 74.6 ps, hold 15.0 ps
     - No overflow, 1,968 hold buffers (3.0: 2,234)
   * - Final
     - 93.2 ps, hold 10.2 ps
     - 80.6 ps, hold 11.0 ps
     - No router violation, so no ECO stage

The figures are the flow's own. The 3.1 placement misses by more than 3.0's
on the GHASH digit step, which the tree stage repairs. The stage-slack
check reads needs of 0.3, 0.0 and 10.2 ps against the margins of 105, 90 and
50 ps (``make s64lp-correlate-slack``), so the 3.0 margins still cover every
stage. Hold repair added 12,502 buffers in all, 1,042 fewer than in 3.0
(13,544).

Worst paths
-----------

``make s64lp-worst-paths`` extracts the final layout and reports at SS and
FF, one corner a session. Its five worst setup paths at SS are the command
port budget into ``mc_cmd_data``, and its five worst hold paths at FF are
scan hops and link inputs:

.. code-block:: text

   mc_cmd_ready      u_bank_queues.mc_cmd_data[4]$_DFFE_PP_/D    slack   114.7 ps, 10 cells
   mc_cmd_ready      u_bank_queues.mc_cmd_data[7]$_DFFE_PP_/D    slack   116.6 ps, 10 cells
   mc_cmd_ready      u_bank_queues.mc_cmd_data[9]$_DFFE_PP_/D    slack   117.1 ps, 10 cells
   mc_cmd_ready      u_bank_queues.mc_cmd_data[11]$_DFFE_PP_/D   slack   117.3 ps, 10 cells
   mc_cmd_ready      u_bank_queues.mc_cmd_data[17]$_DFFE_PP_/D   slack   117.7 ps, 10 cells

   u_tx_path.beat1[21]$_DFF_P_                          u_keystream_engine.g_block[4].tx_block[109]$_DFF_P_/SI   slack  9.6 ps, 1 cells
   u_rx_path.high_greater$_DFF_P_                       u_rx_path.pass_seq[62]$_DFF_P_/SI                        slack  9.9 ps, 1 cells
   u_keystream_engine.g_block[0].tx_block[89]$_DFF_P_   u_keystream_engine.g_block[4].tx_block[122]$_DFF_P_/SI   slack 10.1 ps, 1 cells
   link_rx_data[21]                                     u_rx_path.skid1[21]$_DFF_P_/D                            slack 10.4 ps, 4 cells
   link_rx_data[70]                                     u_rx_path.skid1[70]$_DFF_P_/D                            slack 10.4 ps, 5 cells

These figures come from the script's own extraction. The sign-off's figures
are in the 3.1 release record.

The same run reports the worst path into each macro clock gate's enable,
setup at SS and hold at FF, in ps:

.. csv-table::
   :header: "Gate", "Setup, SS", "Hold, FF", "Gate", "Setup, SS", "Hold, FF"

   "cmdq0 rclk", "424.1", "155.9", "cmdq0 wclk", "624.5", "96.3"
   "cmdq1 rclk", "366.0", "149.6", "cmdq1 wclk", "591.6", "140.1"
   "cmdq2 rclk", "441.4", "135.0", "cmdq2 wclk", "566.7", "154.4"
   "cmdq3 rclk", "381.7", "140.6", "cmdq3 wclk", "580.1", "141.4"
   "stage0 rclk", "624.0", "172.1", "stage0 wclk", "651.9", "149.0"
   "stage1 rclk", "625.7", "170.9", "stage1 wclk", "653.9", "146.9"
   "wdb clk", "541.9", "181.1", "rob clk", "227.1", "127.6"
   "keys0 clk", "732.8", "140.7", "keys1 clk", "810.0", "91.4"

The reorder buffer's ``ce`` is the tightest enable, at 227.1 ps. The gate
table estimated 163.6 ps for it from the 3.0 layout, so the estimate was
63.5 ps on the safe side.

.. image:: ../doc/slot64_lp_place.png
   :width: 100%

Checks
------

Every project check passes on this layout (``make s64lp-checks``): the
floorplan check against the table of the released 3.0 DEF (52.1% at the
floorplan, 53.5% at placement), the scan flush, the reset-clear check on
15,661 bits, the clock report, the SLVT share (5.1%), the
four-state run, the layer RC correlation (worst layer 4.5%), the stage-slack
correlation, the receive recovery at 54 cycles, the macro clock structural
check on the tree, global-route and final databases, and the macro clock
report at SS and FF.

Not checked
-----------

The layout was built once on the 3.0 settings, with no other density, band
or margin tried, since the 3.0 correlation record gives their reason. The
port-buffer repair was needed only on ``link_rx_valid``. ``test_mode``
meets logic beside its buffer, as it does in 3.0, and the sign-off's check
does not flag it. Why the check passes that input was not looked into.
