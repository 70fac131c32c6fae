Hold repair on the 3.1 layout
=============================

Release 3.1 carries 12,502 hold buffers on 15,663 scan flip-flops, 10,534
put in by the clock tree stage's repair and 1,968 by the global route
stage's. These measurements are the baseline of the hold-repair area
recovery of release 3.2 (Design plan, After release 3.1: hold-repair area
recovery at the 64-cycle grade). They were made with the scripts of this
commit on the 3.1 layout built by make from the locked 3.1 sources
(``6_final.def`` SHA-256 ``ab7f0dea1a7f3320…``) and the FF SPEF of the 3.1
release sign-off, made on the same DEF. The tables in ``runs/hold_3_1/`` are
generated and are not edited by hand.

The targets read the layout in ``HOLD_LAYOUT_DIR`` (``build/slot64_lp``) and
write to ``HOLD_OUT`` (``runs/hold_3_1``). The other ``HOLD_*`` variables,
with their defaults, are in ``scripts/hold_measure.mk``.

Hold buffers by class and stage
-------------------------------

``make hold-buffer-table`` writes the ``buffers_*.tsv`` tables. A hold buffer
is an instance whose name starts with ``hold``, classed by the endpoints
that its output reaches and, at a scan input (SI), by the clock leaf of both
flip-flops. A leaf is the buffer, inverter or clock gate that drives a
flip-flop's clock pin. It is gated when an ``ICG*`` cell lies between it and
the clock root, so the ``axi_clk`` registers behind the divider's gate count
as gated. A buffer that serves several classes counts once, in the first
class of the generator's order. ``make hold-buffer-table-negative`` checks
that the generator stops on a buffer that it cannot class.

.. code-block:: text

   $ make hold-buffer-table
   hold_buffer_table: 12502 hold buffers, 1003.48 um2, 10534 from the clock tree and 1968 from global route, 361 serving more than one class

=============================================  ==========  ========  ===========  =========  =========
Class                                          Tree count  Tree µm²  Route count  Route µm²  Total µm²
=============================================  ==========  ========  ===========  =========  =========
Scan input, same leaf                          13          0.95      5            0.36       1.31
Scan input, gated to gated leaf                6,620       538.73    937          68.48      607.21
Scan input, gated to ungated leaf              1,130       97.45     366          27.56      125.01
Scan input, ungated to gated leaf              395         31.33     108          7.87       39.21
Scan input, ungated to ungated leaf            219         16.99     60           4.37       21.36
Scan input from a scan-in port                 1           0.07      2            0.20       0.28
Data input (631 D, 31 SE, 10 RESETN reached)   214         17.82     366          26.77      44.59
SRAM macro input                               1,760       138.28    56           4.26       142.53
Clock-gate enable                              1           0.07      0            0.00       0.07
Output port                                    0           0.00      0            0.00       0.00
Logic gate input                               181         16.90     68           5.02       21.91
Total                                          10,534      858.59    1,968        144.90     1,003.48
=============================================  ==========  ========  ===========  =========  =========

The scan hops across leaves take 9,835 buffers and 792.8 µm² (79% of the
hold-buffer area). Of the 361 buffers that serve more than one class, 287
feed a scan input and a logic gate, 67 a macro and a logic gate, and 7 the
rest. Only 18 buffers serve a hop on one leaf. Logic gate inputs are mostly
AND2, AO32 and OAI22.

=====================  =============  ======  =====  ========
Cell                   Cell area µm²  Tree    Route  Area µm²
=====================  =============  ======  =====  ========
``BUFx2_ASAP7_75t_R``  0.0729         7,425   1,919  681.18
``BUFx4_ASAP7_75t_R``  0.1021         3,109   49     322.31
=====================  =============  ======  =====  ========

The buffers take 1,003.5 µm², not the 911 µm² of 12,502 ``BUFx2`` cells. Of
the 3,158 ``BUFx4`` buffers, 1,278 were put in as ``BUFx2`` at the tree stage
and resized later, and 1,880 were put in as ``BUFx4``. No hold buffer of
either stage was removed later.

Scan hops before the tree stage's repair
----------------------------------------

No database is written between the tree stage's build and its repair, so
``make hold-cts-run`` runs the 3.1 tree stage again from the layout's
placement at 4 threads, with the 3.1 settings and hooks unchanged and a
hook that writes the database before ``repair_timing_helper`` is called. The repair logs match line for line.
``make hold-cts-compare`` matches the hold buffers, and
``hold-cts-compare-negative``, against the global route stage, must fail.

.. code-block:: text

   hold-cts-run: 10534 hold buffers in this run, 10534 in the layout's tree stage
   hold-cts-compare: PASS the run's 10534 hold buffers match the layout's tree stage in name, cell and place

``make hold-hop-table`` times every scan input of that database at FF as the
flow does and writes ``scan_hops.tsv`` and the 5 ps histograms of
``scan_hop_histogram.tsv``. The
slack includes the 8 ps hold uncertainty, and the repair works up to the
15 ps ``HOLD_SLACK_MARGIN``. The eight chain heads launched from their
scan-in ports are not timed in the functional mode, which holds ``scan_in``
at 0.

=======================  ======  ======  =========  ==========  ===========
Hop                      Hops    Min ps  Median ps  Under 0 ps  Under 15 ps
=======================  ======  ======  =========  ==========  ===========
Same leaf                4,473   13.2    26.9       0           13
Gated to gated leaf      7,626   -17.4   9.5        605         6,180
Gated to ungated leaf    1,031   -13.7   4.2        268         947
Ungated to gated leaf    1,032   -7.9    18.2       17          390
Ungated to ungated leaf  1,493   -6.3    22.8       7           214
From a scan-in port      8       17.2    58.5       0           0
Every hop                15,663  -17.4   15.2       897         7,744
=======================  ======  ======  =========  ==========  ===========

The flow's constraints, the functional mode and the shift mode agree to
0.01 ps on every hop between flip-flops, because the SI hold check is timed
whatever ``scan_en`` holds. Only the port hops differ a little, since each
mode sets its own input budget. The hops that need buffers are those across
leaves, above all between two different gated leaves.

Flow timing against sign-off
----------------------------

``make -j3 hold-correlate`` writes ``flow_signoff.tsv``, which compares each
way of timing hold at FF with the sign-off's on the 1,000 worst endpoints.
The reference is each mode's constraints on the final DEF with the extracted
FF SPEF and common path pessimism removal. It gives 9.59 ps in both modes,
as the sign-off's ``hold_slack_func_FF_ns`` and ``hold_slack_shift_FF_ns`` do
(0.009589). A positive shift means that the compared timing saw more slack.

=============================================  ========  ==========  =====  =======  ======================
Compared timing, mode                          Worst ps  Mean shift  Sigma  Largest  Endpoints only here
=============================================  ========  ==========  =====  =======  ======================
Flow estimate on the final DEF, func           10.3      1.3         2.3    16.3     0
Flow estimate on the final DEF, shift          10.3      1.2         2.2    16.3     0
Tree stage (``4_cts.odb``), func               14.8      1.6         2.0    13.8     0
Tree stage, shift                              14.8      1.5         2.1    25.5     561
Global route stage (``5_1_grt.odb``), func     15.0      2.1         2.0    10.3     0
Global route stage, shift                      15.0      2.0         1.9    10.3     561
CPPR off, func                                 -16.9     -17.7       5.2    0.0      0
CPPR off, shift                                -14.6     -17.6       5.1    0.0      0
Flow constraints against func                  9.6       0.0         0.0    0.0      15,817 (worst 25.0 ps)
Flow constraints against shift                 9.6       0.0         0.0    0.0      580 (worst 14.7 ps)
=============================================  ========  ==========  =====  =======  ======================

Parasitics make most of the difference. On the final DEF the flow's
estimate reads the worst endpoint 0.7 ps better than extraction. The stage
rows include the later repair, so they are the shift that a hold margin must
cover, not the error of the estimate alone. Derates make none, because both
read the same ``set_timing_derate`` lines (0.95 early and 1.05 late on cells
and nets, 0.90 and 1.10 on the SRAM macros), and the sign-off requires those
5% derates. The flow repairs at SS and FF together, and the sign-off
times each corner alone. Common path pessimism removal is on in both. With
it off the worst endpoint falls to -16.9 ps in the functional mode and the
1,000 worst by 17.7 ps on average, which is the credit of the shared clock
path.

The flow times one set of constraints with ``scan_en`` and ``test_mode``
free, and the sign-off holds them by case analysis in each mode. The 1,000
worst endpoints and their slacks are the same either way. The extra
endpoints that the flow times are mostly SE pins in the functional mode, all
at 25 ps or more, and in the shift mode at 14.7 ps or more. The free test inputs therefore make the flow repair no
endpoint that sign-off finds near its limit.

Of the 580 endpoints that the shift mode leaves out, 561 sit behind the
divider's gate. Both timings read the kit's FF NLDM files, but the sign-off
reads its own copy of the sequential files, in which the ``when`` condition
of the clock gates' CLK to GCLK arc is blank. With the kit's files and the
shift mode's case analysis, OpenROAD drops that arc of the divider's gate
``u_clock_divider.u_gate.u_cell``, so the 561 endpoints behind it (206 SI,
156 SE, 156 D and a few others) are not clocked and their hold is not timed
(48,303 endpoints against 48,864 in the stage databases, which the router's
timer times in full). One OpenROAD session on the final DEF with the
sign-off's copy, run outside the make targets, timed them. The hop into
``u_axil_slave.s_axil_rdata[22]`` on one leaf behind that gate has 28.5 ps.
Their stage slacks are 15.0 ps or more, so the shift rows above may miss a
few of them among the 1,000 worst. The functional rows and the worst slack
of both modes are not affected.

Don't-use lists
---------------

``make hold-cell-lists`` writes ``dont_use.tsv``, the ``DONT_USE_CELLS``
that the stock flow prints for each release beside its ``TECH_DONT_USE``. A
cell counts as barred when a list entry matches its name, among the 636
cells of the three threshold voltage flavours.

==============================================================  =======  ============  ==============================  =========
List                                                            Entries  Cells barred  ``HB1xp67`` to ``HB4xp67`` (R)  ``BUFx2`` (R)
==============================================================  =======  ============  ==============================  =========
Layout of 1.0, 1.1, 2.0, 2.1, 3.0 and 3.1 (``DONT_USE_CELLS``)  4        246           barred                          usable
Set-up of every release (``TECH_DONT_USE``)                     263      263           usable                          usable
Set-up for synthesis, 3.1 (``TECH_DONT_USE_SYNTHESIS``)         272      272           barred                          barred
==============================================================  =======  ============  ==============================  =========

Every layout printed the stock list ``*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*``,
because the platform's settings are read after the design's and assign it
plainly. Its ``*xp*`` entry bars the four ``HB`` cells, so hold repair could
use only ``BUFx2`` of the set-up's hold-buffer list, and it used ``BUFx4``
besides.

What was not measured
---------------------

- The effect of the sign-off's copy of the sequential Liberty on every
  endpoint. Only the one pin above was timed with it, outside the make
  targets.
- Hold at SS and TT. Every figure here is at FF, where hold is worst.

Release 3.2
-----------

The same tables for the 3.2 layout are made with
``HOLD_LAYOUT_DIR=build/slot64_ar``, ``HOLD_CONFIG``, ``HOLD_CTS_HOOK`` and
``HOLD_SIGNOFF_DIR`` of 3.2, and ``HOLD_OUT=runs/hold_3_2``.

==============================================================  ==================  ===
Figure                                                          3.1                 3.2
==============================================================  ==================  ===
Hold buffers, tree and global route                             10,534 and 1,968
Hold-buffer area                                                1,003.48 µm²
Buffers on scan hops across leaves                              9,835
Scan hops across leaves before the tree repair                  11,182
Hops under 15 ps before the tree repair                         7,744
Worst FF hold, global route stage and sign-off                  15.0 ps and 9.6 ps
Mean shift of the 1,000 worst, global route stage to sign-off   2.1 ps
==============================================================  ==================  ===
