Workload figure of 3.0 copies that lose rate
============================================

The ``workload`` run of the top-level testbench opens its window at real
packet 8, after a warm-up that brings the requests in flight to what the
slot needs (Throughput workload that measures the steady state). The warm-up
absorbs a longer start-up latency, so it must not hide a block that keeps a
lower rate. This record builds two copies of the release 3.0 source, each
with one loss of rate, and runs ``workload`` on them. Neither copy is part of
the design.

The copies
----------

Each copy is ``build/slot64/tree`` with one patch from ``tests/workload/``
applied with ``patch -p1``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Patch
     - Change
   * - ``rx_packet_every_72``
     - ``oce_rx_path`` holds ``link_rx_ready`` low for 65 cycles after each
       last beat it takes. The last beats of two packets are then at least
       72 cycles apart.
   * - ``tx_empty_slot_in_16``
     - ``oce_tx_path`` counts slot boundaries in a 4-bit counter and blocks
       ``send`` at count 15, as a keystream that is not ready would. One slot
       in 16 then leaves with no packet, neither reply nor dummy.

The testbench is the copy's own, which is the checkout's testbench with the
1.1 bench patch applied. That patch does not touch ``run_workload``.

Running the record
------------------

You build both copies and run them with:

.. code-block:: text

   make workload-lost-rate

The target makes ``build/slot64/tree`` if needed, copies it into
``build/workload_lost_rate/<patch>/tree``, applies the patch, builds the
testbench with the flags of the bench script, and runs ``workload`` at seeds
1 to 6, four runs at a time. Set ``WORKLOAD_SEEDS`` to run other seeds. For
each copy and seed it prints the bench verdict, the first ``ERROR`` line,
``FIGURE packet_cycles`` and the workload summary line, and writes them to
``results.txt``.

The target fails when a run prints neither a figure nor an error, or when a
copy reads 64 or less at any seed. A run that stops on another check counts
as a loss caught, and its figure is still shown when the testbench prints
one.

With ``WORKLOAD_UNPATCHED=1`` the target builds one copy without a patch into
``build/workload_lost_rate_unpatched``. That run must fail, and it does:

.. code-block:: text

   unpatched seed 1: BENCH PASS, FIGURE 64
       workload: in flight 4 at packet 8 and 4 at the end, 0 slots without a reply in the window
   ...
   workload-lost-rate: unpatched seed 6 reads 64, not above the 64-cycle slot
   workload-lost-rate: FAIL 6 of 6 runs do not show the loss of rate

Results
-------

``I8`` and ``IE`` are the requests in flight at packet 8 and at the end, and
``E`` is the count of slots without a reply in the window, all from the
summary line. The notes of slots without a reply add up to ``E`` in every
run.

.. list-table::
   :header-rows: 1
   :widths: 26 8 10 8 8 8 32

   * - Copy
     - Seed
     - Figure
     - E
     - I8
     - IE
     - Bench verdict
   * - 3.0, no patch
     - 1 to 6
     - 64
     - 0
     - 4
     - 4
     - PASS
   * - ``rx_packet_every_72``
     - 1, 2, 3, 5
     - 72
     - 3
     - 3
     - 2
     - PASS
   * - ``rx_packet_every_72``
     - 4
     - 72
     - 2
     - 3
     - 1
     - PASS
   * - ``rx_packet_every_72``
     - 6
     - 72
     - 3
     - 3
     - 1
     - PASS
   * - ``tx_empty_slot_in_16``
     - 1 to 6
     - 69
     - 2
     - 5
     - 7
     - FAIL, empty slot without a cause

The testbench then gained the enable allowance (CTRL.ENABLE at the slot
boundary). ``make workload-lost-rate`` was run again with it, at commit
``72d391d``, and gave the same row for every seed. Seeds 7 to 24, which were
run before that change only, give the same picture. The receive copy reads 72 at 23 of the
24 seeds and 73 at seed 16, where ``E`` is 4. The transmit copy reads 69 and
fails the same check at every seed.

The receive copy passes the testbench, and only the figure shows its loss.
The receive rate sets the figure:

.. code-block:: text

   workload cycle 3709: link_rx_ready low under a waiting beat for 2079 cycles after the first eight requests
   workload cycle 3709: receive 72.00 and transmit 70.19 cycles per real packet, 0 slots skipped

The transmit copy fails the testbench three times, once for each empty slot
of the run, on the check that a slot stays empty only after a disable, a
keystream discard or a late previous packet. The first failure is in the
warm-up, before the window opens:

.. code-block:: text

   ERROR workload cycle 1142 (1343.580 ns): packet started 128 cycles after the previous one with nothing to delay it, expected exactly one slot of 64 (transmit)
   workload cycle 3709: receive 64.00 and transmit 68.13 cycles per real packet, 3 slots skipped
   FIGURE packet_cycles 69

What it shows
-------------

A loss of rate on either side still reads above 64 after the warm-up. On the
receive side the figure follows the receive mean. ``E`` is above 0 there too,
because the requests in flight run down from 3 to 1 or 2 as the receive side
falls behind, and a slot stays empty when no reply is complete at its pick. On the transmit side each empty slot adds one request in flight for
good (``IE`` rises from 5 to 7), so ``E`` counts exactly the slots that the
block lost in the window.

Note that a receive stall that the link's idle time covers is no loss of
rate. The host offers one request a slot, and a packet is seven beats, so
the link is idle for 57 cycles of every 64. A copy that holds
``link_rx_ready`` low for only 8 cycles after each last beat (the receive
patch with 8 in place of 65) reads 64 with
``E`` at 0 at seeds 1 to 6, and no beat waits on the link after the first
eight requests. The receive patch
therefore spaces last beats, not the gap after them.

Not checked
-----------

- The target's failure on a run with neither a figure nor an error was not
  seen, because no input made the testbench stop that way.
- The transmit copy gives the same figures at every seed. With five to seven
  requests in flight, every reply is complete at its pick, so the memory's
  drawn latency no longer matters.
- The copies were simulated as RTL only. They were not synthesized, and no
  netlist of them was run.
