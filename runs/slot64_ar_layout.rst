Layout of the 64-cycle grade with recovered hold repair (release 3.2)
=====================================================================

Release 3.2 lays out the 3.1 netlist again in ``build/slot64_ar``, on the
3.0 die, core, pins and macro placement. The settings file
``slot64_ar/config.mk`` reads the 3.1 settings and changes four things: the
technology set-up's cell lists are in effect at every stage, the register
cells are barred for timing-driven global placement, the scan chains are
stitched again by clock leaf after the tree is built, and hold repair uses
the set-up's hold buffers at a margin of its own at each stage. A macro clock
gate whose clock input sees a slow edge gets a leaf buffer of its own. The
setup
stage margins (105, 90 and 50 ps), the key band, the placement density, the
tree settings, the macro clock gates with their leaf buffers and the power
recovery at placement are those of 3.1. This record follows the layout of
record, DEF SHA-256 ``8f72b63e…``, built with ``make s64ar-final`` at eight
threads from commit ``31c1995`` and every later commit.

Source and netlist
------------------

3.2 has no patch of its own. ``make s64ar-tree`` copies the checkout and
applies the 1.1, 2.0, 2.1, 3.0 and 3.1 patches, exactly as the 3.1 copy is
made, and ``make s64ar-source-check`` compares the two copies file for file
(``PASS 360 files of the 3.2 copy equal the 3.1 copy's``). The layout reads
the netlist that synthesis made of the 3.1 copy (SHA-256 ``9357f031…``).

Cell lists
----------

The stock platform settings are read after the design's and assign their
own ``DONT_USE_CELLS``, so the 3.2 rules give the set-up's list on make's
command line. The stock floorplan and detailed placement stages resize cells
before any list is set, so the 3.2 hooks of those stages set it first
(``slot64_ar/floorplan_pre.tcl``, ``slot64_ar/place_pre.tcl``). In 3.1 the
floorplan DEF held 12,845 cells that the set-up's list bars, most of them
``INVxp33``, and the final DEF 6,826 (Cell lists and the 3.1 review items).

.. code-block:: text

   cell-lists: DONT_USE_CELLS: same 263 cells as TECH_DONT_USE
   cell-lists: OCE_HOLD_BUFFERS: same 5 cells as TECH_HOLD_BUFFERS
   cell-lists: layout 2_floorplan.def: none of its 86794 cells (fill and taps aside) is barred by TECH_DONT_USE
   cell-lists: layout 3_place.def: none of its 93813 cells (fill and taps aside) is barred by TECH_DONT_USE
   cell-lists: layout 6_final.def: none of its 97853 cells (fill and taps aside) is barred by TECH_DONT_USE
   cell-lists: PASS the flow's lists match the technology set-up's

``make s64ar-cell-lists-negative`` runs the same check on the stock list,
which must fail.

Power and the registers at placement
------------------------------------

The first 3.2 layout (DEF ``da876d30…``, commit ``4231861``) read 40.65 mW on
the workload at TT against the goal of 40.4 mW and 3.1's 40.34 mW, and
its clock tree had 1,282 buffers (962 at the leaves) against 790 (605) in
3.1. The set-up's list offers ``SDFHx2`` to ``SDFHx4`` (RVT), which the
stock list barred, and timing-driven global placement upsized 3,864 scan
flip-flops. The tree stage's repair took most of them back to x1 after the
tree had been built for their clock pins. The sign-off's instance power put
most of the rise in the clock tree and the logic.

.. list-table::
   :header-rows: 1
   :widths: 46 14 20 20

   * - Layout
     - Power
     - Tree buffers (leaves)
     - Result
   * - First layout, ``4231861``
     - 40.65 mW
     - 1,282 (962)
     - goal missed
   * - Registers kept as instances through global placement, ``f1a976d``
     - 40.29 mW
     - 1,259 (951)
     - the place check failed
   * - Register cells barred for global placement, ``b5e242e``
     - 39.84 mW
     - 1,175 (912)
     - kept
   * - The same with the gate buffers below, ``31c1995``, the layout of record
     - 39.82 mW
     - 1,175 (912) and 5
     - kept

Keeping the registers as instances (do-not-touch) also kept the placer from
buffering ``test_mode`` and from removing buffers beside them, so the placed
layout had 12 roots of the scan enable, and the place check failed
(``the scan flip-flops take 12 scan enables``). The kept hook
(``slot64_ar/place_gp_pre.tcl``) bars the register cells for the global
placement stage alone, as the stock list barred the scan cells in 3.1. The
floorplan's 199 ``SDFHx2`` and 168 ``SDFHx3`` stay as they are until the tree
stage. Its tree has 1,175 buffers, 912 at the leaves, still more than
3.1's, and why the sink clusters are smaller was not found. The tree stage of
the second layout, run again by hand with the stock list on make's command
line in place of the set-up's, gave 948 leaf buffers against 951, so the list
at the tree stage is not the cause.

Macro clock gates
-----------------

Each macro clock gate hangs one stage above a leaf, as in 3.1, on a net that
can span much of the tree. On the layout before the record the key store's
gate saw 84.4 ps at SS against the constraints' 80 ps clock slew limit, and
``make s64ar-clock-report`` failed. The 3.2 tree hook now gives a gate whose
clock input reads over 70 ps on the placement estimate a ``BUFx12`` of its
own beside it. On the layout of record it buffered five gates:

.. code-block:: text

   cts_post: buffered the clock input of u_keys0.u_clk_gate.u_cell, 88.3 ps of slew
   cts_post: buffered the clock input of u_stage1.u_wclk_gate.u_cell, 71.7 ps of slew

The worst clock-path slew is then 77.5 ps at SS, at the input of the key
store's new buffer, and ``make s64ar-macro-clock-check`` still finds every
macro clock pin behind its own gate and a leaf buffer.

Chains by clock leaf
--------------------

The 3.2 tree hook (``slot64_ar/cts_post.tcl``) hangs the macro clock gates
and adds their leaf buffers as 3.1 does, then stitches the chains again
before the stage's repair. A leaf is the buffer, inverter or clock gate
that drives a flip-flop's clock pin, found by a walk from the clock port
through buffers, inverters and clock gates. Each leaf takes the place in the
placement's chains of its flip-flops' median, so leaves follow the strips and
bands that placement stitched, and its flip-flops follow each other. The
sequence is cut into chains of the old lengths, which keeps every chain's
ports, its length within one flip-flop of the others and the rule on which
flip-flops may not end a chain.

.. code-block:: text

   cts_post: found the clock leaves of 15675 flip-flops, 893 leaves
   cts_post: stitched 15663 flip-flops in 8 chains by clock leaf, 891 hops across leaves, removed 7 buffers without a load

``make s64ar-scan-leaf-order`` walks every chain of the final netlist:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 3.1
     - 3.2
   * - Hops across leaves
     - 11,182
     - 891
   * - Leaves, chain splits
     - 578, 470
     - 893, 6
   * - Limit (leaves plus splits)
     - 1,048 (FAIL)
     - 899 (PASS)

The scan flush passes through all eight chains of the 3.2 final netlist
(``make s64ar-scan-flush``), and the reset-clear check reads the 3.2 chain
order from the tree stage's log.

Hold repair
-----------

Hold repair at each stage runs after setup repair, with every buffer and
inverter but the set-up's hold buffers (``HB1xp67`` to ``HB4xp67`` and
``BUFx2``, RVT) barred for the call. In the global-route stage the stock
call, which repairs both at once, is split the same way by the 3.2 hook
(``slot64_ar/global_route.tcl``). The repair does not heed the hold
buffers' own limits: on one layout three ``HB`` cells drove 30 fF against
their 23 fF and failed the sign-off's capacitance and slew checks, so the
slew and capacitance repair runs again after each hold repair.

The tables are generated by ``make hold-buffer-table`` on each final layout
(``runs/hold_3_1`` and ``runs/hold_3_2``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Hold buffers, by what they serve
     - 3.1
     - 3.2
   * - Scan input across leaves
     - 9,835 (792.8 µm²)
     - 426 (25.2 µm²)
   * - Scan input, same leaf or from a port
     - 21 (1.6 µm²)
     - 5 (0.4 µm²)
   * - Data input
     - 580 (44.6 µm²)
     - 1,187 (71.3 µm²)
   * - SRAM macro input
     - 1,816 (142.5 µm²)
     - 935 (63.3 µm²)
   * - Clock-gate enable, logic gate input
     - 250 (22.0 µm²)
     - 299 (17.7 µm²)
   * - Tree stage and global route
     - 10,534 and 1,968
     - 1,278 and 1,574
   * - All
     - 12,502 (1,003.5 µm²)
     - 2,852 (177.9 µm²)

In 3.1 the hold buffers were ``BUFx2`` and ``BUFx4``. In 3.2 they are 2,272
``HB1xp67``, 357 ``HB2xp67``, 210 ``HB3xp67``, one ``HB4xp67`` and 12
``BUFx2``, of which setup repair later moved 3 to SLVT. Data inputs take
more buffers than in 3.1. Why was not looked into, and the smaller steps of
the hold-buffer cells are one likely cause.

Hold margins
------------

Each stage's need comes from ``make s64ar-correlate-hold``: the FF hold
slack of the 1,000 worst endpoints at extracted sign-off timing, against the
same endpoints on the tree-stage and global-route databases with the flow's
estimates. The tree stage needs the mean shift plus one sigma, because
global route repairs hold again. Global route needs the mean plus three
sigmas plus 6 ps, because nothing repairs hold after it and hold inside a
block reads up to 6 ps worse in flat chip timing.

Five more layouts were built at candidate margins, each in a folder of its
own (``make s64ar-margin-candidates``, at four threads), and ``make
s64ar-hold-margins`` generates ``runs/slot64_ar_hold_margins.tsv`` from them
and the layout of record. A pair covers when each stage's margin is at or
above the largest need of every layout built at or below that margin. Pairs
within 0.1% of the least cell area count as equal, because the candidates
differ by a few square microns from one run to the next, and among them the
highest margins are kept for the hold that flat chip timing takes.

.. list-table::
   :header-rows: 1
   :widths: 14 14 13 16 13 13 17

   * - Tree stage
     - Global route
     - Hold buffers
     - Cell area (flow)
     - Tree need
     - Route need
     - Worst FF hold
   * - 15 ps
     - 15 ps
     - 2,852
     - 14,431.2 µm²
     - 1.9 ps
     - 9.8 ps
     - 14.5 ps
   * - 15 ps
     - 12 ps
     - 2,869
     - 14,432.1 µm²
     - 2.0 ps
     - 10.4 ps
     - 14.3 ps
   * - 15 ps
     - 10 ps
     - 2,822
     - 14,429.4 µm²
     - 1.8 ps
     - 9.9 ps
     - 14.8 ps
   * - 10 ps
     - 15 ps
     - 3,003
     - 14,470.9 µm²
     - 2.5 ps
     - 10.7 ps
     - 11.3 ps
   * - 10 ps
     - 12 ps
     - 3,050
     - 14,473.0 µm²
     - 2.5 ps
     - 10.8 ps
     - 11.3 ps
   * - 5 ps
     - 15 ps
     - 2,879
     - 14,473.2 µm²
     - 2.1 ps
     - 10.2 ps
     - 12.0 ps

Every pair covers its needs. The first three lie within 0.1% of the least
area, so both margins stay at 15 ps, which the earlier releases keep too.
The lower tree-stage margins add hold buffers at global route and about
40 µm² of cells, and the lower global-route margins neither save nor cost
area. The global-route margin of 15 ps exceeds the largest need, 10.8 ps
with the 6 ps for flat chip timing included, by 4.2 ps, and the worst FF
hold of any candidate at extracted timing is 11.3 ps. ``make s64ar-hold-margins-negative``
puts the 15/10 ps candidate in the settings' place, which the table must
refuse. The cell areas here are the flow's, which count tap and tie cells
that the sign-off's figure leaves out.

Planted hold-buffer fault
-------------------------

The layout of record has 251 hops between flip-flops with a single hold
buffer. Removing each buffer's delay from its hop's FF slack, with the
flow's own parasitics, leaves at least +2.1 ps (``hold36314``, into
``u_bank_queues.queue[1].head_word[33]``). On the first 3.2 layout the
nearest such hop read +0.026 ps in the sign-off's hold slack at FF once its
buffer was removed on a copy of the routed database. The fault therefore
removes ``hold35770``, an ``HB3xp67`` and the only hold buffer before
``u_keys0.u_mem/wd_in[47]``, whose FF slack without it is about −27 ps by the
same estimate. The estimates come from a timer session on the final database
with its SPEF, which is not a make target.

Test mode on the first layout
-----------------------------

The gate-level bench on the final netlist of the first 3.2 layout failed one
run of 24, ``testmode`` at seed 12, from every start:

.. code-block:: text

   ERROR testmode cycle 1175 (1748.584 ns): mc_cmd withdrawn or changed before its transfer (conventions)

In test mode the core reset follows the test guard, so the four edges after
the shift run the logic on the shifted state, and ``mc_cmd_valid`` can be
set. When ``test_mode`` falls, the reset reaches that register only at the
next edge, and the testbench's memory model reads the shifted ``1`` as a
command in that cycle. Which value lands there depends on the chain order
and the shifted data, so the 3.1 layout and the 3.2 layout of record pass
the same run (``gatesim`` 24 of 24). The RTL, which 3.2 shares with 3.1,
lets scan data reach ``mc_cmd`` for one cycle as test mode ends. A later
source release should clear the output registers before ``test_mode``
falls or gate the valid outputs with ``test_mode``.

Not run
-------

The tree stage of 3.2 was not rerun with its database kept before repair,
so the scan-hop slack table before repair exists for 3.1 only. The
candidate layouts were read with the project's correlations and the flow's
reports, not with the sign-off, and were built at four threads, the layout
of record at eight.
