Macro clock gates of release 3.1
================================

Release 3.1 puts one clock gate (``ICGx1``) in front of each of the 16 macro
clock pins: ``rclk`` and ``wclk`` of the six 64x64 register files, enabled
by ``re`` and ``we``, and ``clk`` of the two 256x128 and two 64x256 SRAMs,
enabled by ``ce``. This record gives, for each pin, the power that the 3.0.1
sign-off puts on it, the share of workload cycles in which its strobe is
asserted, the saving that follows, the gate's own cost and the strobe's
setup slack on the 3.0 layout. Every pin saves far more than its gate costs,
so all 16 are gated. The table predicts 40.59 mW for 3.1 on the workload,
against 73.91 mW for 3.0.1 and the specification's 50.0 mW.

The table is ``slot64_lp/gate_table.tsv``. You can make it again with:

.. code-block:: text

   make s64lp-gate-table GATE_SIGNOFF_DIR=/var/cache/oce_release301_build/signoff/oce_endpoint_slot64

``GATE_SIGNOFF_DIR`` is the output folder of a ``signoff run
signoff/oce_endpoint_slot64.toml`` on the 3.0 layout (DEF SHA-256
``deadabe9...``), here the release run of 3.0.1. Its default,
``build/signoff/oce_endpoint_slot64``, is where ``make signoff-3.0`` leaves
it. The table's header names every input with its SHA-256.

How each figure is made
-----------------------

Liberty power
   The macro's internal power from the sign-off's ``power/instances.tsv``,
   split between its clock pins by each pin's clock energy (1.345 pJ on each
   edge, from the macro Liberty that the run read) times the pin's transition
   rate in the run's activity (1.70068e9 per second, two edges a cycle). The
   clock pins account for at least 99.8% of each macro's internal power. The
   rest is data and control pin energy, which gating does not move.

Duty
   The workload run (``+test=workload +seed=1 +period_ns=1.176``, 3,841
   cycles, as the sign-off's power item runs it) of the 3.0 copy, with the
   probe ``tests/slot64_lp/oce_macro_duty_probe.sv`` bound into the three
   SRAM wrappers. It counts the clock edges at which the strobe is 1 (or
   unknown, which counts as asserted). ``make s64lp-duty`` builds the bench
   with the sign-off's Verilator options and ``+verilator+seed+1``.

Saving
   Liberty power times (1 - duty). A gated pin still toggles in every
   cycle in which its strobe is asserted.

Gate cost
   ``scripts/clock_gate_cost.tcl`` puts an ``ICGx1_ASAP7_75t_R`` in front of
   a ``BUFx12`` leaf buffer with a 25 fF macro pin as load, at TT, with the
   clock pin toggling every cycle at 30 ps of slew. Shut, the gate draws
   0.543 µW, and open 1.313 µW. The cost is the shut figure plus the duty's
   share of the difference, plus the clock tree's extra load where the gate's
   clock pin (2.14 fF) replaces the leaf buffer's input (1.20 fF) on the tree.

Slack
   ``scripts/macro_strobe_slack.tcl`` reads the 3.0 final DEF with the
   sign-off's SS parasitics, the slow Liberty and the ``func`` constraints,
   and reports the worst setup path to each ``ren_in``, ``wen_in`` and
   ``ce_in``. All 16 slacks equal those in the sign-off's own SS report
   (``timing/func/SS/sta.tsv``) to 0.1 ps.

Gate table
----------

Power is in mW at TT on the workload. Slack is setup at SS, in ps. The gate
estimate is explained below.

.. csv-table::
   :header: "Macro", "Pin", "Strobe", "Liberty power", "Cycles asserted", "Duty", "Saving", "Gate cost", "Decision", "Slack at macro", "At the gate (estimate)", "Worst path from"

   "u_cmdq0", "rclk", "re", "2.2875", "3", "0.0008", "2.2857", "0.0009", "gate", "519.6", "445.3", "u_bank_queues.queue[0].read_ptr[4]"
   "u_cmdq0", "wclk", "we", "2.2875", "3", "0.0008", "2.2857", "0.0009", "gate", "773.2", "698.4", "u_commit.q_push"
   "u_cmdq1", "rclk", "re", "2.2875", "17", "0.0044", "2.2774", "0.0009", "gate", "503.2", "434.0", "u_bank_queues.queue[1].read_ptr[4]"
   "u_cmdq1", "wclk", "we", "2.2875", "17", "0.0044", "2.2774", "0.0009", "gate", "717.3", "648.2", "u_commit.q_push"
   "u_cmdq2", "rclk", "re", "2.2875", "13", "0.0034", "2.2797", "0.0009", "gate", "483.1", "409.2", "u_bank_queues.queue[2].write_ptr[0]"
   "u_cmdq2", "wclk", "we", "2.2875", "13", "0.0034", "2.2797", "0.0009", "gate", "709.7", "635.7", "u_commit.q_push"
   "u_cmdq3", "rclk", "re", "2.2874", "7", "0.0018", "2.2833", "0.0009", "gate", "511.7", "442.2", "u_bank_queues.queue[3].write_ptr[4]"
   "u_cmdq3", "wclk", "we", "2.2874", "7", "0.0018", "2.2833", "0.0009", "gate", "735.1", "665.3", "u_commit.q_bank[1]"
   "u_stage0", "rclk", "re", "2.2879", "100", "0.0260", "2.2283", "0.0010", "gate", "783.9", "711.4", "u_commit.stage_re"
   "u_stage0", "wclk", "we", "2.2879", "200", "0.0521", "2.1687", "0.0010", "gate", "748.7", "676.3", "u_rx_path.stage_we"
   "u_stage1", "rclk", "re", "2.2879", "100", "0.0260", "2.2283", "0.0010", "gate", "786.1", "714.8", "u_commit.stage_re"
   "u_stage1", "wclk", "we", "2.2879", "200", "0.0521", "2.1687", "0.0010", "gate", "750.6", "679.1", "u_rx_path.stage_we"
   "u_wdb", "clk", "ce", "2.2885", "120", "0.0312", "2.2170", "0.0010", "gate", "581.3", "507.8", "u_write_buffer.wb_ready"
   "u_rob", "clk", "ce", "2.2878", "200", "0.0521", "2.1687", "0.0010", "gate", "232.7", "163.6", "u_reorder.skid_rd"
   "u_keys0", "clk", "ce", "2.2898", "2224", "0.5790", "0.9640", "0.0014", "gate", "658.0", "582.9", "u_keystream_engine.keys0_ce"
   "u_keys1", "clk", "ce", "2.2900", "2268", "0.5905", "0.9378", "0.0014", "gate", "753.2", "681.9", "u_keystream_engine.keys1_ce"

No pin is left ungated. The smallest saving (0.94 mW, on ``u_keys1``) is
about 700 times its gate's cost, so no plausible error in either figure
changes a decision.

Predicted power of 3.1
----------------------

.. csv-table::
   :header: "Group", "Pins", "Liberty power", "Saving", "Plan estimate"

   "Command queues", "8", "18.30", "18.25", "about 18"
   "Staging buffers", "4", "9.15", "8.79", "about 8"
   "Write and reorder buffers", "2", "4.58", "4.39", "about 4"
   "Key stores", "2", "4.58", "1.90", "about 2"
   "Total", "16", "36.61", "33.33", "about 30"

The 16 gates cost 0.016 mW together, so 3.1 should read 73.91 - 33.33 +
0.02 = 40.59 mW. The 16 leaf buffers that drive the macro pins in 3.0 sit
behind the gates in 3.1 and stop with them. Their switching and internal
power in 3.0.1 (about 0.015 mW each) gives a further 0.23 mW, so 40.36 mW if
the 3.1 tree keeps them as they are. The 17.0 mW that the sign-off adds per
macro does not move.

Strobe slack
------------

Every strobe meets setup at the macro pin with at least 232 ps. In 3.1 the
gate samples the strobe instead of the macro, and two things take time from
it. The gate's clock pin hangs one stage above the macro pin, so its clock
arrives earlier by the leaf buffer's delay and wire (52 to 58 ps on this
layout). The gate's setup at SS is 66.8 ps (read from the worst ``ICGx1``
enable check of the same layout), against 50.0 ps for the macro pins. The
estimate in the table is the slack at the macro minus both.

Only the reorder buffer's ``ce`` has little slack. Its worst path runs from
``u_reorder.skid_rd`` through 16 cells of the read intake to ``ce_in``, and
the estimate at its gate is 163.6 ps. That is still above the 105 ps
placement margin, so no strobe needs to be registered one cycle earlier.
The write buffer's ``ce`` follows at 507.8 ps. Every other strobe has more
than 400 ps.

Take these estimates with the following in mind:

- They rest on the 3.0 layout. The 3.1 layout places 16 gates and moves
  the leaf buffers, and the strobe paths will be placed again.
- The common clock path between launch and capture will change when the gate
  hangs higher in the tree. The reorder buffer's path now takes 13.8 ps of
  reconvergence credit, which can shrink.
- If the 3.1 clock-tree hooks hang a gate a further stage up, it loses
  another 35 to 50 ps.

Weaknesses and what was not run
-------------------------------

The bench draws its stimulus from one generator that several processes call
in the same time step, so the order in which a simulator wakes them moves
the draws. The same workload run thus splits its 40 commands differently
over the four command queues in different simulators:

.. csv-table::
   :header: "Pin", "Verilator on RTL (table)", "Sign-off, netlist", "Team simulator on RTL"

   "u_cmdq0 re", "3", "9", "12"
   "u_cmdq1 re", "17", "16", "12"
   "u_cmdq2 re", "13", "13", "10"
   "u_cmdq3 re", "7", "2", "6"
   "u_stage0 re", "100", "116", "128"
   "u_wdb ce", "120", "152", "176"
   "u_rob ce", "200", "168", "144"
   "u_keys0 ce", "2224", "2224", "2224"

The sign-off column is the strobe's high time in the activity that the
sign-off simulated on the final netlist (column ``netlist_duty`` of the
table). With those duties the saving is 33.31 mW instead of 33.33 mW, so
the prediction holds to 0.02 mW. The 3.1 sign-off will simulate its own
netlist and may see yet another split.

The following were not measured: power of a 3.1 layout (none exists yet),
the gate's enable pin energy (at most 451 rises in 3,841 cycles, well under
a microwatt), the gate's clock slew on a real tree (30 ps is assumed at TT)
and hold at the gate. All macro figures rest on the kit's abstract macro
Liberty, which is typical only, and are estimates.

The generator refuses a duty log without all 16 pins, a run that did not
print ``BENCH PASS``, a slack report it cannot read, and a macro whose clock
pins do not account for its internal power. ``make s64lp-gate-table-negative``
drops the reorder buffer's line from the duty log and must see it refused:

.. code-block:: text

   macro-gate-table: FAIL no duty of u_rob.u_mem/clk in build/slot64_lp_measure/duty_without_rob.log
   s64lp-gate-table-negative: PASS a duty log without a pin is refused
