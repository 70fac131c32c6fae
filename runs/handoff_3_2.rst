3.2 hand-off package and worst paths in both modes
==================================================

The 3.2 package and reports were made at commit ``8c33ef3`` on a copy of the
3.2 layout of record (Layout of the 64-cycle grade with recovered hold
repair), built by make at hold margins of 15 ps at the tree and at global
route, with the final DEF ``da876d30…``. The 3.1 views came from the 3.1
layout with the final DEF ``ab7f0dea…``. Neither layout was rebuilt. Only the
views were written again. The 3.2 layout is not signed off, and the package
says so.

Package
-------

``make handoff-3.2`` passed with a clean tree. The package in
``build/slot64_ar/handoff`` holds 69 files in 295,437,535 bytes (282 MB), and
its LEF equals the 3.1 LEF:

.. code-block:: text

   18d32499f1158ec5023dfcf96fc53f1892f03ccd3a7612cdf71a88b3444b63c0  build/slot64_lp/views/oce_endpoint.lef
   18d32499f1158ec5023dfcf96fc53f1892f03ccd3a7612cdf71a88b3444b63c0  build/slot64_ar/handoff/oce_endpoint.lef
   handoff-3.2: the LEF equals 3.1's

Besides the views, hooks, settings and 19 patches that the 3.1 package also
carries, the manifest lists three generated files under Other files:

==========================  ==================================================================================
File                        Content in this run
==========================  ==================================================================================
``scan_chains.txt``         8 chains from the final netlist (``de32783b…``), seven of 1,958 flip-flops and one
                            of 1,957, 15,663 in all. The polarity alternates along every chain, as each
                            flip-flop drives the next from QN.
``cells_dont_use.txt``      263 cells, the technology set-up's list (``cell-lists: PASS``)
``cells_hold_buffers.txt``  ``HB1xp67`` to ``HB4xp67`` and ``BUFx2``, all RVT
==========================  ==================================================================================

The chain order equals the one that ``tests/scan/chain_order.py`` writes for
the reset-clear check from the same netlist.

Worst paths
-----------

``make s64ar-worst-paths`` extracted the same layout in 8.7 minutes. The
first two reports are made as before, and ``hold_fast_shift.txt`` is new.

===========================  ================================================================  ==========  ==========
Report                       Worst endpoint                                                    Slack (ps)  Fifth (ps)
===========================  ================================================================  ==========  ==========
Setup at SS                  ``u_write_buffer.u_out_gate.u_cell/ENA`` from ``mc_wdata_ready``  134.2       144.4
Hold at FF, functional mode  ``u_reorder.pick_addr[31]$_DFF_P_/SI``                            14.8        16.0
Hold at FF, shift mode       ``u_reorder.pick_addr[31]$_DFF_P_/SI``                            14.8        17.0
===========================  ================================================================  ==========  ==========

The same scan hop is the worst hold path in both modes. The five worst paths
in shift mode are three scan hops in the reorder table and two key store
write-data pins. The tightest setup into a macro clock gate's enable is
253.3 ps (``rob.clk_gate``), and the tightest hold at an enable is 92.2 ps
(``keys1.clk_gate``) in both modes.

Checks
------

``make s64ar-checks`` ran the 15 checks of the 3.2 sign-off list on the same
layout and passed in 16.4 minutes. The cross-leaf hops numbered 902 against
a limit of 910. The hold needs were 7.6 ps at the tree and 9.8 ps at global
route, against 15 ps margins.

Each new failure path was seen once on bad input. ``handoff.tcl`` refused a
missing, an empty and a clashing extra file. ``scan_chains.py`` refused the
tie and swap copies of ``tests/scan/break_chain.py``. ``s64ar-checks`` failed
on a list that named a missing target and on an empty list. The LEF
comparison was run by hand on a LEF with a die 1 µm wider, and it failed
with the diff. That case was not run through make.

Not checked
-----------

``hooks/settings.txt`` lacks the per-stage hold margins, because the settings
print reads only the layout settings files, and ``slot64_ar/hold.mk`` is not
one of them. The package carries that file and shows ``HOLD_SLACK_MARGIN`` at
15. No sign-off run was made on this layout.
