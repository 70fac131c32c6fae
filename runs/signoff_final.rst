Final sign-off
==============

This run was the sign-off of record at two round units, before the block
moved to one unit. The one-unit sign-off of record is in the release record.
It was made on a clean clone of commit
``fbcb958`` (RTL frozen at that commit), built with ``make final views``
and judged with ``signoff run signoff/oce_endpoint.toml --record`` and then
every project check. The clone stood outside the project's usual folder, so
the lock check read no locked copy there and printed N/A. ``signoff lock``
in the project itself passes.

.. code-block:: text

   SIGNOFF PASS oce_endpoint: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Changes since the second sign-off
---------------------------------

The second run failed ``crossings`` on two paths from a raw reset. The
clock divider's phase pulse read the last asynchronous stage of each
synchronizer, so ``rst_n`` reached the toggle register. Each synchronizer
now has three plain stages, and the pulse comes from the first two.
Synthesis also shared the synchronizer's clear (reset port and not
``test_mode``) with the test-mode reset select, so ``axi_rst_n`` reached 157
AXI4-Lite slave registers through an OA33 gate. In test mode the domains
now follow the test guard alone.

A run between them failed ``gatesim`` on the ``testmode`` run of the final
netlist:

.. code-block:: text

   fail final/test=testmode,seed=12: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR testmode cycle 1142 (1714.188 ns): mc_cmd_data ef5803b9f7deb1ba has nonzero bits 63:41 (memory interface)

The plain synchronizer stages were scan flip-flops, so they held shifted
data when test mode ended, and the domains ran for up to three cycles on
scrambled state. The synchronizers now stay out of the chains, and the run
passes.

With the longer synchronizers, global routing left one gcell edge over
capacity by one track beside the key stores' and staging buffers' pin
edges, so the placement density went from 0.60 to 0.56.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Second run
     - This run
   * - Setup slack
     - 90.6 ps
     - 84.4 ps
   * - Hold slack
     - 12.9 ps
     - 12.8 ps
   * - Static drop, worst rail
     - 1.15%
     - 1.15%
   * - Power
     - 82.25 mW
     - 81.76 mW
   * - Placed cells and taps
     - 91,778
     - 91,013
   * - Cell area
     - 12,836 µm²
     - 12,683 µm²
   * - Utilization
     - 55.3%
     - 54.8%
   * - Signal wire
     - 672,384 µm
     - 670,057 µm
   * - Lines, branches covered
     - 99.9%, 99.8%
     - 99.7%, 99.7%
   * - Mutants caught, all and control
     - 96.7%, 90%
     - 93.3%, 90%


Project checks on the same layout
---------------------------------

.. code-block:: text

   check_floorplan: ok   596 south pins in the neighbours' order
   scan-flush: PASS
   scan-flush-negative: PASS, both broken chains were found
   clock_report: shift fast scan_clk: 14140 sinks, 373 tree cells, insertion 166.4 min 173.1 mean 190.6 max, skew 24.1 ps
   slvt_share: PASS SLVT share 3.93% is within the limit of 35.0%
   fourstate: PASS
   correlate_rc: PASS every layer from M2 to M7 is within 5.0% of extraction
   correlate_slack: PASS every stage margin covers the measured shift

Not checked
-----------

The DRC deck ran on a sample of the die's windows, as sign-off draws them.
Power and drop rest on typical-only macro views and are estimates. The
scan flush shifts every chain but runs no capture test, and no ATPG was
run.
