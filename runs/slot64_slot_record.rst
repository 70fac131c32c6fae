Slot figures of the 2.1 and 3.0 copies
======================================

The 3.0 copy is the 2.1 source at three round units, a 64-cycle slot, with
the first 3.0 patch (``01_round_units_default.patch``) alone. The 2.1 copy
runs the same block at two units and a 96-cycle slot. Both were measured with
the slot probe (``tests/slot64/oce_slot_probe.sv``), which is bound into
``oce_endpoint`` and prints one line for each slot, transmit tag, receive
verdict, move of the engine's receive target and receive wait.

Running the record
------------------

You build the copy and run the record on it:

.. code-block:: text

   make s64-tree
   python3 scripts/slot_record.py --tree build/slot64/tree --out build/slot_record/s64
   make lp-tree
   python3 scripts/slot_record.py --tree build/slot96_lp/tree --out build/slot_record/lp

The script builds the top-level testbench with Verilator from the copy's
``design.json`` file list and the probe, runs ``workload`` and ``gaps`` with
the arguments that ``design.json`` gives them, and writes
``slot_record.rst`` into the output folder. With ``--from-logs FOLDER`` it
reads the ``workload.log`` and ``gaps.log`` of an earlier run instead.

It stops with ``slot-record: FAIL`` when the build fails, when a run prints
no probe line, when a probe line does not parse, or when the slot that the
probe measures is not 192 divided by the copy's ``ROUND_UNITS``. A signal
that a later patch renames stops the build, and the build error names it. A
failing testbench does not stop the script, because its figures are what the
record is for.

The figures are taken over every slot from the first packet sent. A slot is
the window between two ``u_tx_path.slot_start`` pulses. The transmit tag is
timed from ``u_tx_path.send`` to the first cycle of ``u_tx_path.tag_ready``,
and it must be ready by cycle S - 19 (45 at 64 cycles), because beat 0
leaves at S - 24 and beat 6 follows six cycles later. The receive tag is
timed from the last beat taken on ``link_rx`` to ``pass``, ``drop`` or
``replay`` of ``u_rx_path``. A ``link_rx_ready`` wait belongs to a header
that was not predicted when it begins between that header's
``set_target_header`` and its verdict.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.1 workload
     - 3.0 workload
     - 2.1 gaps
     - 3.0 gaps
     - Budget at 64
   * - Slot (cycles)
     - 96
     - 64
     - 96
     - 64
     -
   * - Engine busy cycles a slot, any unit (mean, max)
     - 79.4, 96
     - 52.5, 64
     - 81.3, 96
     - 44.9, 64
     - 64
   * - Round unit cycles a slot, summed (mean, max)
     - 154.0, 192
     - 149.5, 192
     - 159.6, 192
     - 126.9, 192
     - 192
   * - GHASH busy cycles a slot (mean, max)
     - 50.8, 70
     - 49.3, 62
     - 52.1, 62
     - 42.0, 60
     - 64
   * - Transmit tag ready, cycle of the slot (latest, median)
     - 51, 44
     - 49, 44 (2 of 48 late)
     - 55, 35
     - 57, 38 (6 of 94 late)
     - 45
   * - Receive tag after the last beat (median, max)
     - 46, 76
     - 46, 55
     - 90, 106
     - 60, 80
     - about 40
   * - Receive target period (median, max)
     - 98, 99
     - 68, 70
     - 90, 106
     - 56, 80
     - 64
   * - Slots without a reply after real packet 8
     - 0 of 31
     - 1 of 32
     - 2 of 34
     - 2 of 33
     - 0
   * - Empty slots, as the testbench counts them
     - 0
     - 0
     - not printed
     - not printed
     -
   * - Longest ``link_rx_ready`` wait after a header not predicted
     - 33 (1 header)
     - 29 (1 header)
     - 75 (19 headers)
     - 43 (17 headers)
     - 64
   * - Longest ``link_rx_ready`` wait that began elsewhere
     - 44
     - 23
     - 75
     - 43
     -
   * - Testbench
     - PASS
     - FAIL, 9 errors
     - PASS
     - FAIL, 40 errors
     - PASS
   * - ``FIGURE packet_cycles``
     - 96
     - 67
     -
     -
     - 64

At three units the transmit tag is late in 2 of 48 slots of ``workload`` and
6 of 94 of ``gaps``. Beat 6 then waits, and the testbench reports the gap in
the packet and the next packet off the slot grid:

.. code-block:: text

   ERROR workload cycle 764 (899.052 ns): link_tx_valid fell after beat 6 of a packet (transmit, seven beats in consecutive cycles)
   ERROR workload cycle 768 (903.756 ns): packet started 10 cycles off the slot grid (transmit, beat 0 at cycle S-24 of its slot)
   ERROR gaps cycle 708 (833.196 ns): link_rx_ready low under a predicted header (receive, stall only after a header that was not predicted)

Every receive tag of the 3.0 copy passes more than 40 cycles after its last
beat (46 in ``workload``, 60 in ``gaps`` at the median), and ``workload``
loses one reply slot after packet 8, which gives 67 cycles a packet against
the goal of 64. The receive target moves every 56 to 70 cycles in
``workload``, which follows the one-a-slot requests, and at up to 80 cycles
in the back-to-back groups of ``gaps``, where the idle-dummy phase then stalls
``link_rx_ready`` under predicted headers. The 32-bit GHASH digit cannot
serve both tags in time, and the receive target falls behind transmit at
three units. These figures are the baseline for the 64-bit digit and the
second transmit keystream buffer.

The testbench counts as skipped only a slot with no packet at all, so it
prints ``0 slots skipped`` in ``workload`` while the probe sees a dummy sent
in a slot where a reply was expected. In ``gaps`` the replies are not queued
ahead, so a slot without a reply there is not a miss.

Checks of the script
--------------------

The script was seen to fail on three bad inputs:

.. code-block:: text

   slot-record: FAIL cannot parse line 10 of build/slot_record/bad_logs/workload.log: SLOT_PROBE tx_tag slot 7 cycl 31
   slot-record: FAIL build/slot_record/bare_logs/workload.log holds no probe lines
   %Error: .../tests/slot64/oce_slot_probe.sv:241:30: Can't find definition of 'busy' in dotted variable/method: 'u_ghash.busy'
   slot-record: FAIL the testbench build stopped (a probe signal missing from this RTL shows above), ...

The first is a 3.0 ``workload`` log with one probe line cut short, the second
the 2.1 logs without probe lines, and the third a copy of the 3.0 source with
``busy`` renamed in ``oce_ghash``.

Not checked
-----------

A failing testbench stops on its assertion before final blocks run, so in the
3.0 runs the probe's closing line is missing, and a receive wait still open at
that point is not counted. The runs stop at the end of their traffic, after
the drain, so no figure above is cut short by it. The phase between requests
and slots is the one that the testbench gives, so these are not worst-case
figures. Every other phase is left to unit testbenches.
