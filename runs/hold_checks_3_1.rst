Hold margin and scan chain order on release 3.1
===============================================

Release 3.1 repairs hold twice, at the clock tree and at global route, both
times to the flow's single ``HOLD_SLACK_MARGIN`` of 15 ps on top of the 8 ps
hold uncertainty. Its chains are stitched by location after global
placement, before the tree exists. This record measures both on the 3.1
release layout, so that release 3.2 has a baseline for its own hold margins
and its restitch by clock leaf. Both checks ran at commit ``e740c7d`` on the
3.1 layout built by make (``build/slot64_lp/pnr``, final DEF ``ab7f0dea…``,
as in the release DEF sums), with their layout variables pointed at that
folder and their outputs in a build folder of their own.

Hold margin correlation
-----------------------

``make correlate-hold`` times hold at the FF corner in func and in shift
mode, each with its own SDC. The tree-stage database (``4_cts.odb``) is
timed with the placement estimate and the global-route database
(``5_1_grt.odb``) with the global-route estimate, both with the set-up's
layer RC, as the flow times them when it repairs. Sign-off is the routed DEF
with the OpenRCX SPEF that ``make correlate-slack`` extracted from it. An
endpoint's sign-off slack is the worse of the two modes. The flow repairs on
one SDC with neither mode's case analysis, so it sees the scan hops and the
functional paths together, and the worse mode is the closest match to that
view. At a stage, an endpoint is read in the modes in which sign-off times
it.

The shift is the stage's slack minus the sign-off slack on the 1,000 worst
sign-off endpoints, matched by pin name. A positive shift means that the
stage saw more slack than sign-off finds. Hold buffers are added at the
tree and at global route, but they change the driver of an endpoint's net
and not the endpoint pin, so the endpoints match across stages. An endpoint
that a stage does not time is left out of that stage's figures and counted,
and a stage that misses more than 5% of them fails.

The need of each stage is the mean shift plus a number of sigmas, and the
check fails when the stage's margin is under it:

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Stage
     - Need
     - Reason
   * - Clock tree
     - mean + 1 sigma
     - Global route repairs hold again, so the spread left by the tree
       stage's margin is repaired once more.
   * - Global route
     - mean + 3 sigma + 6 ps
     - Nothing repairs hold after global route. Hold inside the block reads
       4 to 6 ps worse in flat chip timing than in the block alone, and the
       chip carries two blocks, so 6 ps is added.

The margins are read back from the layout flow's own settings:
``OCE_HOLD_MARGIN_CTS`` and ``OCE_HOLD_MARGIN_GRT`` where a grade sets
them, and ``HOLD_SLACK_MARGIN`` otherwise. Release 3.1 sets only
``HOLD_SLACK_MARGIN``, so both stages are judged at 15 ps.

.. code-block:: text

   correlate_hold: 1000 worst sign-off endpoints, hold slack 9.6 to 17.8 ps
   correlate_hold: cts 1000 matched, 0 missing, shift mean 1.6 ps, sigma 2.0 ps, worst 13.8 ps
   correlate_hold: cts margin 15.0 ps, need 3.7 ps PASS
   correlate_hold: grt 1000 matched, 0 missing, shift mean 2.1 ps, sigma 2.0 ps, worst 10.3 ps
   correlate_hold: grt margin 15.0 ps, need 14.0 ps PASS
   correlate_hold: PASS every stage hold margin covers its need

.. list-table:: FF hold shift to sign-off, 1,000 worst endpoints
   :header-rows: 1
   :widths: 20 12 12 12 14 14 16

   * - Stage
     - Mean (ps)
     - Sigma (ps)
     - Worst (ps)
     - Margin (ps)
     - Need (ps)
     - Verdict
   * - Clock tree
     - 1.6
     - 2.0
     - 13.8
     - 15
     - 3.7
     - PASS
   * - Global route
     - 2.1
     - 2.0
     - 10.3
     - 15
     - 14.0
     - PASS

The worst sign-off hold slack of this run is 9.6 ps in both modes, equal to
the 3.1 sign-off's hold slack at FF (9.589 ps), so the OpenRCX SPEF and the
sign-off's own extraction agree at the worst endpoint. That endpoint
(``u_keystream_engine.g_block[4].tx_block[109]$_DFF_P_/SI``, a scan hop)
read 15.3 ps at the tree stage and 17.7 ps at global route. Of the 1,000
worst endpoints, 919 are scan inputs. Most of the global-route need is the
three sigmas and the 6 ps for flat chip timing, not the mean shift, so the
15 ps margin of 3.1 is 1.0 ps over its global-route need and 11.3 ps over its
tree-stage need. The largest single shifts are on SRAM data inputs
(``u_wdb.u_mem/wd_in[30]``, 13.8 ps at the tree stage). Of the 1,000
endpoints, 40 shift by more than 6 ps at the tree stage and 42 at global
route.

Note that sign-off times 561 endpoints of the AXI4-Lite registers in func
mode only (48,303 endpoints in shift mode against 48,864 at both stages),
while the stage timing times them in both modes. The check therefore reads
those endpoints at a stage in func mode alone. Fifteen of them are among the
1,000 worst. Why shift mode leaves them untimed at sign-off was not
diagnosed.

``make correlate-hold-negative`` plants each stage's margin 1 ps under the
need that the run measured, through the per-stage settings, and requires
both stages to fail:

.. code-block:: text

   correlate_hold: cts margin 2.7 ps, need 3.7 ps FAIL
   correlate_hold: grt margin 13.0 ps, need 14.0 ps FAIL
   correlate-hold-negative: PASS, margins 1 ps under the need were caught at both stages

Scan chain order
----------------

``make scan-leaf-order`` walks every chain of the final netlist
(``6_final.v``) from ``scan_in[N]`` to ``scan_out[N]`` through port buffers,
hold buffers, other buffers and inverters, taking the next flip-flop at its
scan input. Timing repair split some flip-flop outputs with inverter pairs,
so inverters are walked as well. A flip-flop's leaf is the buffer, inverter
or clock gate that drives its clock pin, found by a walk from the ``clk``
port through buffers, inverters and clock gates, so the flip-flops behind a
register clock gate have leaves too. A leaf is gated when a clock gate lies
on its path from the port, which includes every leaf under the clock divider.
The check fails when a chain cannot be walked, when the chain lengths differ
by more than one, or when the cross-leaf hops outnumber the leaves plus the
chain splits (for each leaf, the number of chains that hold its flip-flops,
less one, summed over the leaves).

The 3.1 netlist fails, as expected for chains stitched by location:

.. code-block:: text

   scan_leaf_order: 15655 hops, 449 of 578 leaves gated
   scan_leaf_order: cross-leaf hops between ungated leaves 1493, gated leaves 7626, a gated and an ungated leaf 2063
   scan_leaf_order: 11182 cross-leaf hops, 578 leaves, 470 chain splits, limit 1048 FAIL
   scan_leaf_order: FAIL more cross-leaf hops than leaves and chain splits

.. list-table:: Chains of the 3.1 final netlist
   :header-rows: 1
   :widths: 16 28 28 28

   * - Chain
     - Flip-flops
     - Leaves
     - Cross-leaf hops
   * - 0
     - 1,958
     - 60
     - 822
   * - 1
     - 1,958
     - 80
     - 1,332
   * - 2
     - 1,958
     - 135
     - 1,684
   * - 3
     - 1,958
     - 129
     - 1,571
   * - 4
     - 1,958
     - 129
     - 1,577
   * - 5
     - 1,958
     - 157
     - 1,407
   * - 6
     - 1,958
     - 192
     - 1,622
   * - 7
     - 1,957
     - 166
     - 1,167
   * - All
     - 15,663
     - 578
     - 11,182

.. list-table:: Cross-leaf hops of 3.1 by leaf kind
   :header-rows: 1
   :widths: 50 25 25

   * - Hop
     - Hops
     - Share
   * - Ungated leaf to ungated leaf
     - 1,493
     - 13%
   * - Gated leaf to gated leaf
     - 7,626
     - 68%
   * - Between a gated and an ungated leaf
     - 2,063
     - 18%

Every scan flip-flop of the netlist is on a chain, the chains differ in
length by one, and every chain ends at its own scan output. 71% of the
15,655 hops cross a leaf, and 9,689 of the cross-leaf hops touch a gated
leaf, so a restitch by clock leaf that stopped at the clock gates would
leave most of them in place.

``make scan-leaf-order-negative`` runs the check on
``tests/cases/scan_leaf_order_crossed.v``, two walkable chains of five
flip-flops on two buffer leaves and one clock gate, with a hold buffer and
port buffers, in which every hop crosses a leaf. It must fail on the order
rule alone:

.. code-block:: text

   scan_leaf_order: 8 cross-leaf hops, 3 leaves, 3 chain splits, limit 6 FAIL
   scan-leaf-order-negative: PASS, the crossed chains were caught

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Target
     - Variables
   * - ``make correlate-hold``
     - ``PNR_CONFIG=slot64_lp/config.mk``,
       ``CORRELATE_HOLD_PNR``, ``CORRELATE_HOLD_LAYER_RC`` and
       ``CORRELATE_HOLD_SPEF`` on the 3.1 layout folder, its ``tech/`` and
       its ``correlate/signoff.spef``, ``CORRELATE_HOLD_DIR`` in the
       branch's own build folder
   * - ``make correlate-hold-negative``
     - ``CORRELATE_HOLD_DIR`` as above
   * - ``make scan-leaf-order``
     - ``SCAN_LEAF_PNR`` on the 3.1 layout folder, ``SCAN_LEAF_DIR`` in the
       branch's own build folder
   * - ``make scan-leaf-order-negative``
     - none

The 3.1 pass-through targets (``s64lp-correlate-hold``,
``s64lp-scan-leaf-order`` and their negatives) were not run, because they
make the 3.1 copy and its layout in the build folder. The base targets above
read the same layout. The OpenRCX SPEF was taken from the 3.1 correlate
folder and not extracted again. It is newer than the final DEF, which
``correlate-hold`` requires.
