Function of the 3.1 source
==========================

Release 3.1 gates each of the 16 macro clock pins through its own
``oce_clock_gate``. The gate's enable is the port's own strobe (``re`` for
``rclk``, ``we`` for ``wclk`` and ``ce`` for ``clk`` of the single-port
macros), and the macro still sees that strobe at its pin, so it must read and
write in exactly the cycles, at the addresses and with the data of 3.0. This
record gives the unit tests of the 3.1 copy, the two planted faults of its
gates, and a comparison of every macro port access between the 3.0 and 3.1
copies over every bench run.

Unit tests
----------

You run every locked unit testbench on the 3.1 copy, with the SRAM unit
testbench's test inputs tied low by the 3.1 test patch, and then the 3.0 unit
testbenches, with:

.. code-block:: text

   make s64lp-unit-test

Every testbench passes:

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Testbench
     - Result line
   * - ``oce_bank_queues_tb``
     - ``PASS oce_bank_queues: 785 commands``
   * - ``oce_clocking_tb``
     - ``PASS oce_clocking_tb``
   * - ``oce_commit_tb``
     - ``PASS oce_commit: 381 packets``
   * - ``oce_ghash_tb``
     - ``PASS``
   * - ``oce_keystream_tb``
     - ``PASS``
   * - ``oce_regs_tb``
     - ``PASS oce_regs_tb``
   * - ``oce_reorder_tb``
     - ``PASS oce_reorder``
   * - ``oce_rx_path_tb``
     - ``PASS oce_rx_path``
   * - ``oce_sram_tb``
     - ``PASS oce_sram_tb``
   * - ``oce_tx_path_tb``
     - ``PASS oce_tx_path``
   * - ``oce_write_buffer_tb``
     - ``PASS oce_write_buffer``
   * - ``oce_crypto_pkg_tb``
     - passes the reference model's vectors and fails with one byte changed
       (``unit: PASS``)
   * - ``oce_ghash_slot_tb``
     - ``PASS ghash slot: transmit tag by cycle 31, receive tag 29 cycles
       after the last beat``
   * - ``oce_h_gate_tb``
     - ``PASS h_gate: H loads in functional mode and holds its cleared value
       through 280 test-mode cycles``
   * - ``oce_keystream_slot_tb``
     - ``PASS oce_keystream_slot_tb: 64 phases, receive target period up to
       64 cycles``

The whole target takes about 9 s.

The SRAM unit testbench and its test input
------------------------------------------

The locked SRAM unit testbench connects the wrappers by name and leaves the
new ``scan_en`` input open. In four-state simulation the open input makes
the gate's latch X, the gated clock then goes from 0 to X every cycle, and
the macro models take that as an edge. The macros then act in every cycle
as they do in 3.0, so the testbench cannot see a wrong enable (design review
row M3). The 3.1 test patch ties the input low in the copy only.

The planted fault ``tests/faults/s64lp_read_gate_on_write_strobe.patch``
changes the first 3.1 source patch so that ``u_rclk_gate`` of
``oce_sram_64x64`` is enabled by ``we`` instead of ``re``. With the fault
applied in the checkout, ``make s64lp-unit-test`` fails on the patched
testbench:

.. code-block:: text

   unit: oce_sram_tb
   FAIL at 304000: regfile read xxxxxxxxxxxxxxxx, expected 788b4513fc0919fe
   FAIL at 314000: regfile read xxxxxxxxxxxxxxxx, expected f0ad05e03f2240d2
   ...
   ERROR: tests/unit/oce_sram_tb.sv:161: FAIL oce_sram_tb with 490 errors
   unit: FAIL oce_sram_tb

A fault entry of the sign-off configuration can match the last line,
``unit: FAIL oce_sram_tb``.

``make s64lp-sram-bench-unpatched`` runs the checkout's unpatched testbench
against the copy's RTL, and the copy's patched testbench beside it for
comparison. It passes when the unpatched testbench passes, because that is
what row M3 predicts for a correct copy and for a faulted one alike. It
fails if the checkout's testbench connects ``scan_en`` or the copy's does
not. With the same fault applied it prints:

.. code-block:: text

   s64lp-sram-bench-unpatched: tests/unit/oce_sram_tb.sv of the checkout on the RTL of build/slot64_lp/tree
     patched testbench: exit 1, ERROR: tests/unit/oce_sram_tb.sv:161: FAIL oce_sram_tb with 490 errors
     unpatched testbench: exit 0, PASS oce_sram_tb
   s64lp-sram-bench-unpatched: PASS the unpatched testbench passes, as expected, because with scan_en open it cannot see the gate enables

On the copy without a fault both testbenches pass.

A write strobe one cycle late at its gate
-----------------------------------------

The planted fault ``tests/faults/s64lp_strobe_late_at_gate.patch`` adds a
register on ``we`` in ``oce_sram_64x64`` and enables ``u_wclk_gate`` with
it, while ``wen_in`` of the macro stays on ``we``. The first write of every
burst then finds its edge shut and is lost. Every check that was tried
catches it:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Result with the fault
   * - ``make s64lp-bench``
     - all 12 runs fail (``bench: 0 passed, 12 failed``), the first error of
       ``workload`` being ``unexpected command 0000000000000000 on mc_cmd: no
       passed request waits in bank group 0`` at cycle 760
   * - ``make s64lp-unit-test``
     - ``FAIL oce_sram_tb with 421 errors`` and ``unit: FAIL oce_sram_tb``
   * - ``make s64lp-sram-bench-unpatched``
     - the unpatched testbench passes, as for the read gate fault
   * - Trace comparison
     - all 12 runs differ at 12 to 16 of the 16 ports (``macro-trace: FAIL
       the macro port traces differ in 12 of 12 runs``)

Because the command queues are written one word at a time, every command is
lost, and the bench fails at the first command it expects. The read gate
fault of the previous section also fails all 12 bench runs and all 12 trace
comparisons. Neither fault is subtle enough to show a case that the trace
comparison catches and the bench misses.

Trace comparison of 3.0 and 3.1
-------------------------------

The monitor ``tests/slot64_lp/oce_macro_trace.sv`` is bound into the three
locked macro models, one instance on each clock pin, so the models stay as
they are. At each rising edge of the macro's own (gated) clock with the
strobe asserted it logs the access. The cycle number is counted on the
falling edges of the endpoint's free-running ``clk``, so a macro edge reads
a settled count in both copies. A read is logged at the next falling edge of
``clk`` with the data that the macro returned.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Access
     - Fields logged
   * - Write
     - cycle, address, write data, write mask (all ones at the single-port
       macros)
   * - Read
     - cycle, address, read data returned

``scripts/macro_trace.py`` builds the bench of each copy with the monitor,
with the bench script's flags, runs every entry of the copy's bench run list
(``+test`` and ``+seed`` as the sign-off bench item gives them) on both
copies, four runs at a time, and compares the logs port by port. It fails
when the copies' run lists differ, a run times out (600 s), a log is missing
or empty, a log does not name all 16 ports, a trace line does not parse,
any port's samples differ, or a run does not end in ``BENCH PASS``. For each
run and port it prints the number of samples compared and the first
difference with its log lines. You run it with:

.. code-block:: text

   make s64lp-trace-compare

The logs are kept gzipped in ``build/slot64_lp/macro_trace/<copy>/runs``.
Every run is equal:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Run
     - Samples
     - Bench
   * - ``+test=workload +seed=1``
     - 5,492
     - PASS, PASS
   * - ``+test=stalls +seed=2``
     - 16,507
     - PASS, PASS
   * - ``+test=replay +seed=3``
     - 16,079
     - PASS, PASS
   * - ``+test=gaps +seed=4``
     - 6,587
     - PASS, PASS
   * - ``+test=rotation +seed=5``
     - 4,896
     - PASS, PASS
   * - ``+test=ordering +seed=6``
     - 16,492
     - PASS, PASS
   * - ``+test=counters +seed=7 +watchdog=340000``
     - 206,323
     - PASS, PASS
   * - ``+test=reset_clk +seed=8``
     - 1,588
     - PASS, PASS
   * - ``+test=reset_axi +seed=9``
     - 2,476
     - PASS, PASS
   * - ``+test=reset_both +seed=10 +verilator+rand+reset+2
       +verilator+seed+10``
     - 3,203
     - PASS, PASS
   * - ``+test=reset_sweep +seed=11``
     - 894
     - PASS, PASS
   * - ``+test=testmode +seed=12``
     - 1,774
     - PASS, PASS

.. code-block:: text

   macro-trace: PASS 12 runs, 16 ports each, 282311 samples equal on 3.0 and 3.1 (158 s)

Over the 12 runs the samples fall on the ports as follows:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Port
     - Writes
     - Reads
     - Total
   * - ``u_cmdq0`` ``wclk`` / ``rclk``
     - 161
     - 161
     - 322
   * - ``u_cmdq1`` ``wclk`` / ``rclk``
     - 87
     - 88
     - 175
   * - ``u_cmdq2`` ``wclk`` / ``rclk``
     - 120
     - 121
     - 241
   * - ``u_cmdq3`` ``wclk`` / ``rclk``
     - 124
     - 122
     - 246
   * - ``u_stage0`` ``wclk`` / ``rclk``
     - 2,566
     - 1,621
     - 4,187
   * - ``u_stage1`` ``wclk`` / ``rclk``
     - 2,566
     - 1,621
     - 4,187
   * - ``u_wdb`` ``clk``
     - 1,130
     - 1,126
     - 2,256
   * - ``u_rob`` ``clk``
     - 832
     - 830
     - 1,662
   * - ``u_keys0`` ``clk``
     - 161
     - 134,051
     - 134,212
   * - ``u_keys1`` ``clk``
     - 201
     - 134,622
     - 134,823

The comparison took 158 s from a clean build folder (two bench builds of
about 70 s each on four jobs, then the runs, of which ``counters`` takes
about 22 s). With the 3.0 build reused it took 94 s, and with both builds
reused 29 s. A build is reused when its command, its sources, the monitor
and the simulator version are unchanged.

``make s64lp-trace-compare-negative`` makes a copy from ``build/slot64/tree``
with the 3.1 patches as the late strobe fault changes them, checks that it
differs from the 3.1 copy only in ``rtl/oce_sram_64x64.v``, and requires
the comparison to fail on trace differences. It does, in 90 s with the 3.0
build reused:

.. code-block:: text

   macro-trace: test=workload,seed=1: FAIL 16 of 16 ports differ, 4929 samples compared (3.0 BENCH PASS, 3.1_late BENCH FAIL)
     ...
     u_stage0.wclk    differs at sample 1 of 157
       3.0 line 329: 730 W 00 2bb8e68400010101 ffffffffffffffff
       3.1_late line 331: 731 W 01 182deb2a7faf4718 ffffffffffffffff
   ...
   s64lp-trace-compare-negative: PASS, the late write strobe was caught

By hand, a copy of a log with one trace line's ``R`` changed failed as
``cannot parse line 51``, an empty log as ``is empty or holds no trace``, a
log without one port as ``names 15 macro ports, expected 16``, and a
missing log as ``No such file or directory``.

Stale read data
---------------

In 3.0 every macro clock pin sees every edge, and the locked models drive
the read data to X after an edge without a read, so a consumer that uses
read data a cycle too late sees X in four-state simulation. In the
two-state bench that X becomes 0, as a small check in the same simulator
showed. With gated clocks the models see no edge without a read, so the
read data holds the last word read and stale read data is no longer flagged
in 3.1 runs. The consumers of read data are the same in both releases, and
the 3.0 runs keep that check. The trace comparison logs the data half a
cycle after each read and cannot see a later use of it.

What was not run or not checked
-------------------------------

- The trace comparison logs only edges with the strobe asserted. A gate
  that opens in more cycles than its strobe (an enable ORed with a late
  copy, say) changes no trace and no function, only power, and nothing here
  checks it.
- The command queue ports see 87 to 161 accesses each over all 12 runs, far
  fewer than the other ports.
- Both planted faults fail every bench run as well, so the trace comparison
  has not been shown to catch a fault that the bench misses.
- All runs here are RTL in two-state simulation. The sign-off's bench
  (15 of 15), coverage, mutants and gate-level bench (24 of 24, on the
  synthesized and final gated netlists) ran on the 3.1 source in the first
  sign-off run of the 3.1 layout and again in the 3.1 release run (Release
  3.1 sign-off), and the four-state reset run passed there. The four-state
  bench (``make s64lp-bench-fourstate``) was not run.
- The comparison reads each copy's own ``design.json``. The sign-off reads
  ``build/slot64_lp/design.json``, whose run list is the same.
