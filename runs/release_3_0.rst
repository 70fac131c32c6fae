Release 3.0 sign-off
====================

This run is the sign-off of record of release 3.0, the 64-cycle grade at
three round units. It was made on a clean checkout of commit ``47dd28b``,
cloned beside the project so that the lock check compared the locked
limits, with ``make signoff-3.0 SIGNOFF_ARGS=--release SIGNOFF_JOBS=4``. The
target empties the build folder, builds the 3.0 layout from the RTL to the
GDS and its views, runs the sign-off command with its release bars, and then
every project check on the 3.0 layout. It took 79 minutes. Two DRC draws
with other seeds, on the GDS of the record run, shared the machine with its
last 25 minutes (DRC coverage below). The verdict of record is:

.. code-block:: text

   SIGNOFF FAIL oce_endpoint_slot64 (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels
   signoff: FAIL signoff-run:signoff/oce_endpoint_slot64.toml not-signed-off:signoff/oce_endpoint_slot64.toml

Every check but ``goals`` passed, and so did every project check on the 3.0
layout: the floorplan check, the scan flush, the reset-clear check (15,661
bits on 8 chains), the clock report, the SLVT share (4.61%), the four-state
run, the layer RC and stage-slack correlations and the receive recovery (54
cycles). The goal ``bench_packet_cycles`` reads 67
against at most 64, and stands in ``signoff/pending`` with its cause: in
``workload`` one read reply misses its slot after packet 8 while the replies
lead their requests by two slots, because the memory model's latency of up
to 140 cycles does not fit the window to the reply cut-off (3.0 keystream
record, which also gives the three attempts at 64). With the release bars
nothing may be open, so the release run does not sign 3.0 off, and
``make signoff-3.0`` fails on any verdict but SIGNOFF PASS. The other goals
pass: the die is 42,044 µm² against 45,000, and power is 74.1 mW against
80.7.

The 3.0 figures in ``runs/signoff.csv`` were written by a run with
``--record`` on the 3.0 layout built at commit ``3205732``, which ended in
SIGNOFF OPEN with 28 checks passed and the same open goal. Commit ``47dd28b``
adds that file alone. The release run judged ``record`` against it,
and it passed with all 16 items. The release checkout rebuilt the layout of
record: the 3.0 DEF's SHA-256 is ``deadabe974733067…`` in both. ``lock``,
``faults`` (7 of 7) and the two other goals passed.

Earlier releases
----------------

In the same checkout, ``make release-layouts`` rebuilt the 1.0 layout, the
1.1 ECO, the 2.0 layout and the 2.1 layout and compared their final DEFs
with ``runs/release_defs.sha256``, where the 2.1 DEF (``fdc12403…``) was
added for 3.0:

.. code-block:: text

   build/pnr/6_final.def: OK
   build/eco/pnr/6_final.def: OK
   build/slot96/pnr/6_final.def: OK
   build/slot96_lp/pnr/6_final.def: OK

A full ``make signoff`` of all five releases was not run.

Hand-off
--------

In the same checkout ``make handoff-3.0`` built the 3.0 package into
``build/slot64/handoff`` (284 MB) from the release run's routed database,
with a clean tree, and its checks passed:

.. code-block:: text

   handoff: oce_endpoint_slow.lib holds 712 ports to their budgets
   handoff: oce_endpoint_fast.lib holds 712 ports to their budgets
   handoff: oce_endpoint.lef is 289.98 x 144.99 um with 727 pins
   handoff: technology set-up, 263 barred cells, margins 105, 90 and 50 ps
   handoff: settings file slot64/config.mk, 62 settings, die 0 0 289.98 144.99
   handoff: 14 layout hooks
   handoff: 17 source patches
   handoff: PASS

The LEF's SHA-256 is ``18d32499f1158ec5…``. The outline is new, so the LEF is not
compared with 2.x's.

Figures
-------

The 3.0 figures are from the release run and the 2.1 figures from the 2.1
release run (Release 2.1 sign-off).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 2.1
     - 3.0
   * - Slot, packet cycles on ``workload``
     - 96, 96
     - 64, 67 (open)
   * - Setup slack at SS, TT, FF
     - 117.0, 252.2, 321.0 ps
     - 90.0, 249.9, 326.5 ps
   * - Hold slack at FF, SS, TT
     - 13.4, 34.7, 24.9 ps
     - 10.9, 34.3, 22.5 ps
   * - Shift mode, setup and hold
     - 7.02 ns, 13.4 ps
     - 6.97 ns, 10.9 ps
   * - Clock skew, port skew
     - 25.6 ps, 11.7 ps
     - 21.0 ps, 10.5 ps
   * - Clock insertion at SS, mean
     - 368.8 ps
     - 375.4 ps
   * - Static drop, worst rail
     - 1.15%
     - 1.15%
   * - Power on the workload, TT
     - 69.7 mW
     - 74.1 mW
   * - Die
     - 279.72 x 139.86 µm, 39,122 µm²
     - 289.98 x 144.99 µm, 42,044 µm²
   * - Cell area
     - 12,226 µm²
     - 15,216 µm²
   * - Utilization at the floorplan, after placement
     - 48.9%, 50.0%
     - 52.0%, 57.3%
   * - Placed cells, fill and taps aside
     - 83,802
     - 107,900
   * - Synthesized cells, as the sign-off counts them
     - 66,248
     - 86,385
   * - Wire length
     - 653,829 µm
     - 846,128 µm
   * - SLVT share
     - 3.9%
     - 4.6%
   * - Coverage, lines and branches
     - 99.7%, 99.7%
     - 99.7%, 99.7%
   * - Mutants, all and control
     - 100%, 95%
     - 100%, 95%
   * - Faults
     - 5 of 5
     - 7 of 7

Power by group and by unit
--------------------------

``scripts/power_breakdown.py`` reads the power folders of the 3.0 record
run and of the 2.1 release run. The macros draw the same in both, so the
4.40 mW that 3.0 adds is the logic's:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Group
     - 2.1 (mW)
     - 3.0 (mW)
     - Change (mW)
   * - Total
     - 69.67
     - 74.07
     - +4.40
   * - Sequential
     - 5.53
     - 6.49
     - +0.96
   * - Combinational
     - 5.98
     - 8.86
     - +2.87
   * - Clock
     - 3.04
     - 3.57
     - +0.53
   * - Macro (Liberty and assumed)
     - 55.11
     - 55.15
     - +0.03

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Unit
     - 2.1 (mW)
     - 3.0 (mW)
     - Change (mW)
   * - ``u_keystream_engine`` (third unit, second transmit buffer)
     - 6.17
     - 9.12
     - +2.95
   * - ``u_ghash`` (64-bit digit)
     - 2.15
     - 2.82
     - +0.68
   * - Clock tree
     - 3.00
     - 3.53
     - +0.53
   * - ``u_rx_path``, ``u_tx_path``, ``u_reorder``, ``u_key_schedule``
     - 2.21
     - 2.38
     - +0.17
   * - Every other unit and macro
     - 56.14
     - 56.22
     - +0.08

The engine holds 5,128 flip-flops against 3,593 in 2.1, and its flip-flops
draw 2.87 mW against 1.94. The estimate of the plan was about 75 mW.

Occupancy
---------

``make s64-slot-record`` runs ``workload`` and ``gaps`` on the 3.0 copy with
the slot probe bound into the endpoint (Slot figures of the 2.1 and 3.0
copies):

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure a 64-cycle slot
     - ``workload``
     - ``gaps``
   * - Keystream engine busy, any unit (mean, max)
     - 52.5, 64
     - 55.7, 64
   * - Round unit cycles, summed over three units (mean, max of 192)
     - 149.5, 192
     - 161.1, 192
   * - GHASH busy (mean, max)
     - 24.6, 34
     - 25.8, 38
   * - Transmit tag ready, cycle of the slot (latest, median; limit 45)
     - 17, 17
     - 29, 18
   * - Receive tag after the last beat (median, max)
     - 20, 46
     - 48, 76
   * - Receive target period (median, max)
     - 64, 68
     - 48, 76
   * - Longest ``link_rx_ready`` wait after a header that was not predicted
     - 27
     - 48

In ``gaps`` the receive tag passes more than 40 cycles after the last beat
in 33 of 50 packets, because the receive keystream after a header that was
not predicted is computed while the packet's beats wait. ``gaps`` queues no
replies, so no reply slot depends on it there. The probe's receive target
period counts link idle time too, which is why ``gaps`` reads 76 where the
engine slot testbench holds every phase to 64 cycles.

Worst paths
-----------

``make s64-worst-paths`` extracts the 3.0 layout as the stage-slack
correlation does and times it one corner a session with the specification's
derates. The rows are from the layout of record in the project build, whose
figures the release run repeated. Setup at SS:

.. code-block:: text

   u_rx_path.header_block[56]$_DFF_P_            u_rx_path.low_greater$_DFF_P_/D                            slack    90.0 ps, 18 cells, widest stage 102.2 ps, clock at launch 378.2 ps, at capture 308.4 ps
   u_keystream_engine.g_unit[0].u_round.round_first$_DFF_P_ u_keystream_engine.g_unit[0].u_round.state[113]$_DFFE_PP_/D slack   106.3 ps, 23 cells, widest stage  73.5 ps, clock at launch 377.3 ps, at capture 327.8 ps
   u_keystream_engine.g_unit[0].u_round.round_first$_DFF_P_ u_keystream_engine.g_unit[0].u_round.state[100]$_DFFE_PP_/D slack   106.8 ps, 23 cells, widest stage  72.2 ps, clock at launch 377.3 ps, at capture 327.9 ps
   u_keystream_engine.g_unit[0].u_round.round_first$_DFF_P_ u_keystream_engine.g_unit[0].u_round.state[33]$_DFFE_PP_/D slack   107.9 ps, 23 cells, widest stage  69.4 ps, clock at launch 377.3 ps, at capture 324.5 ps
   mc_wdata_ready                                u_write_buffer.u_out_gate.u_cell/ENA                       slack   109.9 ps,  5 cells, widest stage  47.0 ps, clock at launch 376.9 ps, at capture 205.8 ps

The receive sequence compare is the worst path, and its capture clock
arrives 70 ps before its launch. The round units follow, then the enable of
the write buffer's output gate from ``mc_wdata_ready``. Hold at FF:

.. code-block:: text

   u_keystream_engine.g_block[1].ahead_block[117]$_DFF_P_ u_rx_path.cipher0[16]$_DFF_P_/SI                           slack    10.9 ps,  1 cells, widest stage  44.6 ps, clock at launch 171.9 ps, at capture 206.7 ps
   u_keystream_engine.g_block[0].rx_block[109]$_DFF_P_ u_keystream_engine.g_block[1].ahead_block[109]$_DFF_P_/SI  slack    11.6 ps,  1 cells, widest stage  42.5 ps, clock at launch 169.7 ps, at capture 202.5 ps
   u_keystream_engine.g_block[0].rx_block[86]$_DFF_P_ u_tx_path.beat5[2]$_DFF_P_/SI                              slack    12.8 ps,  2 cells, widest stage  40.1 ps, clock at launch 170.4 ps, at capture 207.9 ps
   u_keystream_engine.g_block[4].tx_block[41]$_DFF_P_ u_keystream_engine.g_block[1].ahead_block[39]$_DFF_P_/SI   slack    12.9 ps,  1 cells, widest stage  42.6 ps, clock at launch 170.3 ps, at capture 203.1 ps
   u_keystream_engine.g_block[5].rx_block[65]$_DFF_P_ u_tx_path.header_seq[1]$_DFF_P_/SI                         slack    13.3 ps,  1 cells, widest stage  40.5 ps, clock at launch 170.8 ps, at capture 199.1 ps

Every hold path of the five is a scan hop that starts at a gated keystream
buffer, whose gated clock arrives 30 to 35 ps before the capture flip-flop's.
Hold stays positive, 2.5 ps under 2.1's.

Mutants in the lines of the 3.0 patches
---------------------------------------

``scripts/patch_mutants.py`` reads the mutants of the 3.0 record run and
marks those that land in lines that the 2.1 and 3.0 patches changed, with
the 2.0, 2.1 and 3.0 copies as the three trees:

.. code-block:: text

   patch-mutants: 52 mutants in build/signoff/oce_endpoint_slot64/mutants/mutants.csv
   patch-mutants: 3.0 line, mutant 6, caught, oce_keystream_engine.v:395: 'kind == KIND_AHEAD' stuck at 0, in the logic of u_keystream_engine.done_kind (test=gaps,seed=4)
   patch-mutants: 3.0 line, mutant 94, caught, oce_keystream_engine.v:199: u_keystream_engine.tx_promote stuck at 1 as the condition of 'end else if (tx_promote) begin', in the logic of u_keystream_engine.tx_target_iv (test=reset_clk,seed=8)
   patch-mutants: 3 mutants in lines of the 2.1 patches, 3 caught
   patch-mutants: 2 mutants in lines of the 3.0 patches, 2 caught

No drawn mutant lands in the lines of the GHASH patch. The one survivor of
the run is the receive path's skip pop, which 1.x, 2.0 and 2.1 also leave.

DRC coverage
------------

The sign-off command runs the kit's deck on a sample of the die's 435
windows of 9.999 µm (29 columns and 15 rows, the top row a part row), and
``--seed`` draws other samples. Draws ran on the 3.0 GDS of the record run
in the project build with ``signoff run signoff/oce_endpoint_slot64.toml -j 2
--only drc --seed N``, two to six side by side, the first two during the last
25 minutes of the release run. That GDS comes from the same DEF as the
release run's (``deadabe9…`` in both). ``scripts/drc_coverage.py`` reads
each run's windows back from their GDS and counts the union. The draws
stopped at the first one that added fewer than ten new windows. Seeds 9 to
12 had been started beside seeds 7 and 8 and were stopped unfinished, so
they are not counted.

Every draw passed, with no marker outside the 14 rules that stock blocks
break too. The script could not place four GDS files of three draws (windows
85 and 86, whose shapes spread over the die), and does not count them.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Run
     - Windows judged
     - Not judged by an earlier run
   * - Release run, default draw
     - 85
     - 85
   * - ``--seed 1``
     - 87
     - 59
   * - ``--seed 2``
     - 86
     - 47
   * - ``--seed 3``
     - 87
     - 39
   * - ``--seed 4``
     - 87
     - 26
   * - ``--seed 5``
     - 85
     - 12
   * - ``--seed 6``
     - 84
     - 12
   * - ``--seed 7``
     - 87
     - 9
   * - ``--seed 8``
     - 85
     - 7

Together they judged 296 of the 435 windows, and 139 were never drawn. Of
those, 63 lie more than half over an SRAM macro and 90 touch one. The
script lists every unchecked window.

.. code-block:: text

   drc-coverage: 435 windows of 9.999 um, 29 columns and 15 rows
   drc-coverage: run seed7 judged 87 windows, 9 not judged before
   drc-coverage: run seed8 judged 85 windows, 7 not judged before
   drc-coverage: 296 of 435 windows judged by 9 runs, 139 unchecked
