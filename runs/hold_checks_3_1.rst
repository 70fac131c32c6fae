Hold margin and scan chain order on release 3.1
===============================================

Release 3.1 repairs hold twice, at the clock tree and at global route, both
times to the flow's single ``HOLD_SLACK_MARGIN`` of 15 ps on top of the 8 ps
hold uncertainty. Its chains are stitched by location after global
placement, before the tree exists. These two checks are the baseline for the
hold margins and the restitch by clock leaf of release 3.2. Both ran at
commit ``e740c7d`` on the 3.1 layout built by make (``build/slot64_lp/pnr``,
final DEF ``ab7f0dea…``, as in the release DEF sums), with
``PNR_CONFIG=slot64_lp/config.mk``, the ``CORRELATE_HOLD_*`` and
``SCAN_LEAF_*`` layout variables on that folder, its ``tech/`` and its
``correlate/signoff.spef``, and the outputs in a build folder of their own.

Hold margin correlation
-----------------------

``make correlate-hold`` times hold at FF in func and in shift mode, each
with its own SDC, on the tree-stage database (``4_cts.odb``) with the
placement estimate, on the global-route database (``5_1_grt.odb``) with the
global-route estimate, and on the routed DEF with the OpenRCX SPEF of
``make correlate-slack``. An endpoint's sign-off slack is the worse of the
two modes. The shift is the stage's slack minus the sign-off slack on the
1,000 worst sign-off endpoints, positive when the stage saw more slack. A
stage that misses more than 5% of those endpoints fails.

The tree stage needs a margin of the mean shift plus 1 sigma, because global
route repairs hold again. Global route needs the mean plus 3 sigma plus 6 ps,
because nothing repairs hold after it. The 6 ps covers flat chip timing, in
which hold inside the block reads 4 to 6 ps worse than in the block alone,
and the chip carries two blocks. Release 3.1 sets neither ``OCE_HOLD_MARGIN_CTS`` nor
``OCE_HOLD_MARGIN_GRT``, so both stages are judged at its
``HOLD_SLACK_MARGIN`` of 15 ps.

.. code-block:: text

   correlate_hold: 1000 worst sign-off endpoints, hold slack 9.6 to 17.8 ps
   correlate_hold: cts 1000 matched, 0 missing, shift mean 1.6 ps, sigma 2.0 ps, worst 13.8 ps
   correlate_hold: cts margin 15.0 ps, need 3.7 ps PASS
   correlate_hold: grt 1000 matched, 0 missing, shift mean 2.1 ps, sigma 2.0 ps, worst 10.3 ps
   correlate_hold: grt margin 15.0 ps, need 14.0 ps PASS
   correlate_hold: PASS every stage hold margin covers its need

.. table:: FF hold shift to sign-off, 1,000 worst endpoints

   ============  =========  ==========  ==========  ===========  =========  =======
   Stage         Mean (ps)  Sigma (ps)  Worst (ps)  Margin (ps)  Need (ps)  Verdict
   ============  =========  ==========  ==========  ===========  =========  =======
   Clock tree    1.6        2.0         13.8        15           3.7        PASS
   Global route  2.1        2.0         10.3        15           14.0       PASS
   ============  =========  ==========  ==========  ===========  =========  =======

The worst sign-off hold slack is 9.6 ps in both modes, equal to the 3.1
sign-off's hold slack at FF (9.589 ps), so the OpenRCX SPEF and the
sign-off's own extraction agree at the worst endpoint. That endpoint
(``u_keystream_engine.g_block[4].tx_block[109]$_DFF_P_/SI``, a scan hop)
read 15.3 ps at the tree stage and 17.7 ps at global route. Of the 1,000
worst endpoints, 919 are scan inputs. Most of the global-route need is the
three sigmas and the 6 ps for flat chip timing, not the mean shift. The
15 ps margin of 3.1 is 1.0 ps over that need and 11.3 ps over its tree-stage
need. The largest single shifts are on SRAM data inputs
(``u_wdb.u_mem/wd_in[30]``, 13.8 ps at the tree stage), and 40 endpoints
shift by more than 6 ps at the tree stage and 42 at global route.

Note that sign-off times 561 endpoints of the AXI4-Lite registers in func
mode only (48,303 endpoints in shift mode against 48,864 at both stages),
while the stage timing times them in both modes. The check therefore reads
those endpoints at a stage in func mode alone. Fifteen of them are among the
1,000 worst. Why shift mode leaves them untimed at sign-off was not
diagnosed.

``make correlate-hold-negative`` sets each stage's margin 1 ps under the
measured need and requires both stages to fail:

.. code-block:: text

   correlate_hold: cts margin 2.7 ps, need 3.7 ps FAIL
   correlate_hold: grt margin 13.0 ps, need 14.0 ps FAIL
   correlate-hold-negative: PASS, margins 1 ps under the need were caught at both stages

Scan chain order
----------------

``make scan-leaf-order`` walks every chain of the final netlist
(``6_final.v``) from ``scan_in[N]`` to ``scan_out[N]``. A flip-flop's leaf
is the buffer, inverter or clock gate that drives its clock pin, and it is
gated when a clock gate lies on its path from ``clk``, as every leaf under
the clock divider does. The check fails when a chain cannot be walked, when
the chain lengths differ by more than one, or when the cross-leaf hops
outnumber the leaves plus the chain splits (for each leaf, the number of
chains that hold its flip-flops, less one, summed over the leaves). The 3.1
netlist fails, as expected for chains stitched by location:

.. code-block:: text

   scan_leaf_order: 15655 hops, 449 of 578 leaves gated
   scan_leaf_order: cross-leaf hops between ungated leaves 1493, gated leaves 7626, a gated and an ungated leaf 2063
   scan_leaf_order: 11182 cross-leaf hops, 578 leaves, 470 chain splits, limit 1048 FAIL
   scan_leaf_order: FAIL more cross-leaf hops than leaves and chain splits

===============  =====  =====  =====  =====  =====  =====  =====  =====  ======
Chain            0      1      2      3      4      5      6      7      All
===============  =====  =====  =====  =====  =====  =====  =====  =====  ======
Flip-flops       1,958  1,958  1,958  1,958  1,958  1,958  1,958  1,957  15,663
Leaves           60     80     135    129    129    157    192    166    578
Cross-leaf hops  822    1,332  1,684  1,571  1,577  1,407  1,622  1,167  11,182
===============  =====  =====  =====  =====  =====  =====  =====  =====  ======

===================================  =====  =====
Hop                                  Hops   Share
===================================  =====  =====
Ungated leaf to ungated leaf         1,493  13%
Gated leaf to gated leaf             7,626  68%
Between a gated and an ungated leaf  2,063  18%
===================================  =====  =====

Every scan flip-flop is on a chain, the chains differ in length by one, and
every chain ends at its own scan output. Of the 15,655 hops, 71% cross a
leaf, and 9,689 of the cross-leaf hops touch a gated leaf. A restitch by
clock leaf that stopped at the clock gates would therefore leave most of
them in place.

``make scan-leaf-order-negative`` runs the check on
``tests/cases/scan_leaf_order_crossed.v``, two chains of five flip-flops on
two buffer leaves and one clock gate, in which every hop crosses a leaf. It
must fail on the order rule alone:

.. code-block:: text

   scan_leaf_order: 8 cross-leaf hops, 3 leaves, 3 chain splits, limit 6 FAIL
   scan-leaf-order-negative: PASS, the crossed chains were caught

Not run
-------

The 3.1 pass-through targets (``s64lp-correlate-hold``,
``s64lp-scan-leaf-order`` and their negatives) were not run, because they
make the 3.1 copy and its layout in the build folder. The base targets above
read the same layout. The OpenRCX SPEF was taken from the 3.1 correlate
folder and not extracted again. It is newer than the final DEF, which
``correlate-hold`` requires.
