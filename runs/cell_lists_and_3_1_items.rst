Cell lists, the 3.1 four-state bench and the test_mode port buffer
==================================================================

The layout flow bars cells through ``DONT_USE_CELLS``, which the stock
scripts hand to ``set_dont_use`` at global placement, resizing, the clock
tree and global routing. The technology set-up writes ``TECH_DONT_USE``
(263 cells) and ``TECH_HOLD_BUFFERS`` (``HB1xp67`` to ``HB4xp67`` and
``BUFx2``, all RVT) into ``tech.mk``, and ``flow/config.mk`` exports the
first as ``DONT_USE_CELLS``. The stock asap7 platform settings are read
after the design's and assign ``DONT_USE_CELLS`` again, so every release so
far has read the stock list (``*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*``). A list
given on make's command line wins over both, which is how release 3.2 will
put the set-up's list in effect. The check's runs below were made at commit
``5359fde`` and the testbench runs at ``acc554a``, each in the build folder
of that checkout.

Cell list check
---------------

You run the check with ``make cell-lists`` in the base checkout, or with a
grade's pass-through (``make s64lp-cell-lists``, ``s64-cell-lists``,
``lp-cell-lists`` or ``slot96-cell-lists``). It compares the lists that the
stock flow prints, the ``set_dont_use`` lines of the stage logs
(``CELL_LISTS_LOGS``) and the cells of any layouts in ``CELL_LISTS_DEFS``
with the set-up's lists, over the 609 cells of the 36 slow and fast Liberty
files that the flow reads. With ``CELL_LISTS_HOLD=require`` a missing
``OCE_HOLD_BUFFERS`` fails. ``make cell-lists-negative`` (and each grade's
``-negative`` pass-through) takes ``DONT_USE_CELLS`` off the command line and
passes only when the check fails on the platform's list with differences.

==================================  ==========================================  ==========================  ============  ===================  =============================
Run                                 Added on the command line                   ``DONT_USE_CELLS`` as read  Cells barred  Hold buffers barred  Result
==================================  ==========================================  ==========================  ============  ===================  =============================
``make s64lp-cell-lists``           nothing                                     the 4 stock patterns        243           4 of 5               FAIL
``make s64lp-cell-lists``           ``DONT_USE_CELLS="<TECH_DONT_USE>"``        263 names                   263           0 of 5               PASS
``make s64lp-cell-lists-negative``  with and without                            the 4 stock patterns        243           4 of 5               PASS (the check failed)
                                    ``DONT_USE_CELLS``
``make s64lp-cell-lists``           ``DONT_USE_CELLS="<TECH_DONT_USE>"``        263 names                   263           0 of 5               FAIL, no ``OCE_HOLD_BUFFERS``
                                    ``CELL_LISTS_HOLD=require``
``make s64lp-cell-lists``           the same with                               263 names                   263           0 of 5               PASS
                                    ``OCE_HOLD_BUFFERS="<TECH_HOLD_BUFFERS>"``
==================================  ==========================================  ==========================  ============  ===================  =============================

``<TECH_DONT_USE>`` stands for the value of that line of
``build/slot64_lp/tech/tech.mk``, which equals the 3.1 release build's but
for the path of the layer RC file. The first run prints:

.. code-block:: text

   cell-lists: DONT_USE_CELLS: 4 entries (4 patterns), 243 cells
   cell-lists: TECH_DONT_USE: 263 entries (0 patterns), 263 cells
   cell-lists: DONT_USE_CELLS as read: *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
   cell-lists: DONT_USE_CELLS: differs from TECH_DONT_USE, 30 cells only in DONT_USE_CELLS, 50 only in TECH_DONT_USE
   cell-lists: DONT_USE_CELLS bars 4 hold buffers: HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
   cell-lists: logs: none of the 17 stage logs in /var/cache/oce_build/slot64_lp/pnr/logs/asap7/oce_endpoint/base records the list in use, only the settings were compared
   cell-lists: FAIL 2 of the checks above failed

The 30 cells that only the stock list bars are the four RVT scan flip-flops
``SDFHx1`` to ``SDFHx4``, the ten RVT clock gates, the four ``HB*xp67`` hold
buffers, and ``AOI31xp67``, ``NAND2x1p5``, ``NAND4xp75`` and ``NOR2x1p5`` at
all three threshold voltages. The 50 cells that only the set-up bars are
``AOI211x1``, ``AOI221x1`` and ``FAx1``, the latches, the falling-edge
registers, ``DFFHQx4`` and the LVT and SLVT registers.

None of the stage logs shows the list, because the stock scripts call
``set_dont_use`` without echoing it. The log part of the check therefore
compared nothing on the 3.1 layout and says so. It was pointed at the 3.1
release build's logs with ``CELL_LISTS_LOGS``, since the branch's own build
folder holds no layout.

Lists of the earlier releases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each grade's settings file includes the earlier ones down to
``flow/config.mk``, and no grade's make rules give ``DONT_USE_CELLS`` on the
command line:

=============  ===================================  ====================================  =======================================
Release        Make rules                           Settings file read by the stock flow  Run and list read
=============  ===================================  ====================================  =======================================
1.0            the base checkout                    ``flow/config.mk``                    ``make cell-lists``: stock, FAIL
1.1            the counter ECO                      ``flow/config.mk`` for its final      ``make cell-lists`` in the ECO copy
                                                    stages, on the 1.0 routed database    (``build/eco/tree`` with ``BUILD`` at
                                                                                          ``build/eco``): stock, FAIL
2.0            the 96-cycle grade                   ``slot96/config.mk``                  ``make slot96-cell-lists``: stock, FAIL
2.1            the 96-cycle grade with clock gates  ``slot96_lp/config.mk``               ``make lp-cell-lists``: stock, FAIL
3.0 and 3.0.1  the 64-cycle grade                   ``slot64/config.mk``                  ``make s64-cell-lists``: stock, FAIL
3.1            the 64-cycle grade with gated        ``slot64_lp/config.mk``               ``make s64lp-cell-lists``: stock, FAIL
               macro clocks
=============  ===================================  ====================================  =======================================

The ECO's own edit script, which sizes and buffers the new logic of 1.1 on
the routed database, sets no list at all, so its repair could choose any
cell of the kit. Its cells were not counted.

Stages that set no list
~~~~~~~~~~~~~~~~~~~~~~~

The stock floorplan script runs a timing repair (sizing, pin swaps and
threshold-voltage swaps) before any stage has called ``set_dont_use``, and
the detailed placement script, where the power recovery hook of 2.1 and
later runs, sets no list either. A list on make's command line does not
reach those two stages, as this run on the 3.1 release build (final DEF
``ab7f0dea…``) shows:

.. code-block:: text

   make s64lp-cell-lists DONT_USE_CELLS="<TECH_DONT_USE>" CELL_LISTS_LOGS=<3.1 logs> CELL_LISTS_DEFS="<3.1 netlist and DEFs>"

===================  ===========================  ===========================  =========================================
Netlist or layout    Cells (fill and taps aside)  Barred by ``TECH_DONT_USE``  Largest groups
===================  ===========================  ===========================  =========================================
Synthesized netlist  86,642                       0
``2_floorplan.def``  86,828                       12,845                       ``INVxp33_R`` 8,499, ``NOR2xp67_R`` 1,200
``3_place.def``      94,285                       7,150                        ``INVxp33_R`` 4,778, ``SDFHx1_L`` 319
``6_final.def``      107,017                      6,826                        ``INVxp33_R`` 4,740, ``SDFHx1_L`` 319
===================  ===========================  ===========================  =========================================

The floorplan stage's log of 3.1 counts 29,245 cells resized by that
repair, 17,342 of them to another threshold voltage. The LVT and SLVT
flip-flops that it made became LVT and SLVT scan flip-flops in the scan
swap, and 319 ``SDFHx1_L`` stay so to the final layout. The 3.1 power
recovery at detailed placement was taken back whole, so it changed no cell
there. In a 3.2 layout built with the list on the command line alone the
floorplan repair will still choose from every cell, so the list must also be
set before that repair (for example in a pre-floorplan hook of 3.2's own) if
it is to hold at every stage. This was read from the scripts and the 3.1
layout and not tried on a layout built with the set-up's list.

Four-state bench on the 3.1 copy
--------------------------------

``make s64lp-bench-fourstate`` builds the 3.1 copy and runs each run of the
top-level testbench on its RTL in the four-state simulator from an all-X
start. It was pinned to four CPUs with ``taskset -c 0-3``, and every run
passes:

===========================================  =======  ============  =======  =============
Run                                          Cycles   Packets sent  Replies  Checks failed
===========================================  =======  ============  =======  =============
``+test=workload +seed=1``                   3,841    49            40       0
``+test=stalls +seed=2``                     11,345   170           112      0
``+test=replay +seed=3``                     11,905   170           88       0
``+test=gaps +seed=4``                       4,161    54            41       0
``+test=rotation +seed=5``                   4,161    39            26       0
``+test=ordering +seed=6``                   10,945   164           113      0
``+test=counters +seed=7 +watchdog=340000``  275,751  4,252         16       0
``+test=reset_clk +seed=8``                  2,567    15            8        0
``+test=reset_axi +seed=9``                  2,177    23            16       0
``+test=reset_both +seed=10``                3,072    26            16       0
``+test=reset_sweep +seed=11``               2,619    9             4        0
``+test=testmode +seed=12``                  2,226    15            8        0
===========================================  =======  ============  =======  =============

The workload run gives ``FIGURE packet_cycles 64``, and each log ends with
``BENCH PASS``. The whole target took 10.8 s of wall time with the copy made
afresh and 9.6 s with the copy in place (about 18 s of user CPU time each).
The only warning is that ``oce_sram_64x64`` has no time unit.

test_mode and the port-buffer check
-----------------------------------

In the 3.0 and 3.1 layouts the ``test_mode`` port meets logic beside its
buffer. The net in the 3.1 final DEF (``ab7f0dea…``) runs to
``rebuffer8490`` (``BUFx2_ASAP7_75t_SL``), ``remap24892``
(``NAND2x1_ASAP7_75t_SL``) and ``remap24908`` (``OA21x2_ASAP7_75t_SL``), yet
the ``port_buffers`` item of the 3.1 sign-off's ``electrical`` check passes
(``report.json`` of the 3.1 release sign-off):

.. code-block:: text

   - test_mode ( PIN test_mode ) ( rebuffer8490 A ) ( remap24892 B ) ( remap24908 A1 ) + USE SIGNAL
   port_buffers  pass  0 ports meet logic with no buffer or pad between

``signoff help electrical`` asks for a buffer or pad at every digital port,
and ``signoff help timing`` narrows it to "a buffer or pad at each port that
switches" (``signoff help ports`` is not a topic). The ``sta.tsv`` row of
``test_mode`` is the same in all six mode and corner folders of the run:

.. code-block:: text

   port	test_mode	input	0	1	0	logic remap24908/A1	logic remap24892/B	buffer rebuffer8490/A

The fifth field is 1 on exactly the ports that the mode holds by case
analysis (``test_mode``, ``scan_en`` and ``scan_in[0]`` to ``scan_in[7]`` at
0 in ``func``, ``test_mode`` and ``scan_en`` at 1 in ``shift``, as the
``set_case_analysis`` lines of ``constraints/func.sdc``,
``constraints/shift.sdc`` and each mode's ``effective.sdc`` show). The sixth
field is 1 on ``clk`` alone. Of the 725 ports, ``test_mode`` is the only one
with a logic load, in both modes. The 3.0.1 sign-off has the same shape
(``buffer remap23868/A``, ``logic _100495_/B``, ``buffer rebuffer7921/A``,
case field 1 in both modes) and also passes the item.

``test_mode`` therefore passes because it is held by case analysis in every
mode of the sign-off, and the item judges only ports that switch, whatever
its first load. Note that ``scan_en`` is held in both modes too, so logic
hung on either test input would pass the item in this configuration.
Whether the item would pass a switching port whose net carries a buffer and
logic side by side cannot be told from these reports, since no switching
port of 3.0.1 or 3.1 has that shape, and the sign-off's checks are not
tested here.

Not done
--------

- No layout was built with the set-up's list, so no stage log or layout of
  such a build was checked. The floorplan gap above rests on the scripts
  and the 3.1 layout.
- The cells that the 1.1 ECO edit chose were not counted against either
  list.
- The 3.2 rules and settings, which will give ``DONT_USE_CELLS`` on the
  command line and export ``OCE_HOLD_BUFFERS``, are not part of this branch.
  Their pass-throughs can run ``cell-lists``, ``cell-lists-negative`` and
  ``CELL_LISTS_HOLD=require`` as the 3.1 runs above do.
