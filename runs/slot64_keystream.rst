Second transmit keystream buffer at three round units
=====================================================

With the first two 3.0 patches (three round units and the 64-bit GHASH
digit) the bench in the 3.0 copy gave 11 of 12 runs. The transmit tag was on
time in every slot, but ``gaps`` failed on receive stalls under headers that
the engine had predicted:

.. code-block:: text

   bench: test=gaps,seed=4                         FAIL   0.20 s (exit 1)
   ERROR gaps cycle 708 (833.196 ns): link_rx_ready low under a predicted header (receive, stall only after a header that was not predicted)

At three units the engine has 12 blocks a slot to compute, three in each
14-cycle frame. The transmit target steps at cycle 11 of the slot and needs
its six blocks by the next boundary, so the receive-first limit of the 2.0
engine comes to 2 cycles and transmit is chosen first almost always. The
slot probe showed the receive target moving every 68 cycles at the median
and 70 at most in ``workload``, against the 64-cycle slot. The new engine
testbench (``tests/slot64/oce_keystream_slot_tb.sv``) sweeps the receive
packet over all 64 cycles of the transmit slot and failed at every phase:

.. code-block:: text

   slot: worst receive target period 70 cycles (phase 0), target moved up to 89 cycles after its header
   slot: worst link stall 28 cycles, block 1 up to 47 cycles after its header, blocks 1 to 5 up to 62
   slot: transmit ready at cycle 59 of the slot at the latest, 1472 packets sent, 1534 received
   FATAL: tests/slot64/oce_keystream_slot_tb.sv:532: FAIL: 1512 errors

Fix
---

The third 3.0 patch (``03_keystream_second_transmit_buffer.patch``) gives
the engine a second buffer of six blocks for the next transmit number. The
engine fills it in the frames that receive leaves, and the discard of a step
copies it into the transmit buffer, so transmit seldom has a block to compute
when its target moves. The receive-first limit now counts the frames that
transmit still needs: 2 cycles with four to six blocks to choose, 16 with at
most three. The patch header gives the derivation. The buffer is gated per
block like the transmit buffer, and every new gate is open in reset with the
scan enable as its test input.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Patches 01 and 02
     - Patches 01 to 03
   * - Bench runs passed
     - 11 of 12
     - 12 of 12
   * - ``workload`` ``FIGURE packet_cycles``
     - 64
     - 67
   * - ``workload`` receive tag after the last beat (median, max)
     - 36, 48
     - 20, 46
   * - ``workload`` receive target period (median, max)
     - 68, 70
     - 64, 68
   * - ``workload`` slots without a reply after real packet 8
     - 0 of 31
     - 1 of 32
   * - ``gaps`` receive target period (median, max)
     - 56, 80
     - 48, 76
   * - ``gaps`` longest wait after a header not predicted
     - 43 (18 headers)
     - 48 (20 headers)
   * - Transmit tag ready, latest cycle (``workload``, ``gaps``)
     - 21, 29
     - 17, 29
   * - Keystream unit test, three units: transmit ready, receive block 1, blocks 1 to 5
     - 50, 62, 77
     - 36, 39, 54
   * - Keystream unit test, three-unit slot traffic, longest receive wait
     - 69
     - 45
   * - Engine slot testbench, 64 phases
     - FAIL at every phase
     - PASS, period at most 64, no stall, transmit ready by cycle 44
   * - Synthesis: registers, clock gates, cell area (µm²)
     - 14,831, 118, 17,849
     - 15,676, 124, 18,249

The synthesis rows compare the copy with patch 01 alone and with patches 01
and 03, before the 64-bit digit was applied, so the difference (845
flip-flops, six clock gates, 400 µm²) is the buffer's own. The plan estimated
about 900 flip-flops and 300 µm².

The three-unit figure of 54 cycles for blocks 1 to 5 is the receive wait
after a header that was not predicted, which the 3.0 specification and
integration notes state as the receive-recovery bound.

Open: ``workload`` at 67 cycles a packet
----------------------------------------

Every run passes, but ``workload`` reads 67 cycles a packet against the goal
of 64. One read reply misses its slot after real packet 8 (the dummy at cycle
1550), and the lead of every later reply is then three slots. The request's
last beat was taken at cycle 1407, its command issued at 1438 and its data
returned at 1558, after a memory latency of 120 cycles. With the lead of two
slots that the requests have before the first miss, a reply must be complete
at the pick, nine cycles before its boundary, 134 cycles after the last beat.
The receive tag (20 cycles), commit and issue (11) and the reply beats leave
about 98 cycles for the memory, which the model draws between 16 and 140. A
miss at a lead of two slots therefore cannot be avoided in the RTL, and the
figure depends on whether the first miss falls before or after packet 8.
With patches 01 and 02 alone the receive tag passed 16 cycles later, the
first miss came at cycle 1166, before packet 8, and the figure was 64.

The same testbench binaries were run on ``workload`` with seeds 1 to 24. The
figure is 64 or 67 in every run, one lost slot at most:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Copy
     - Seeds at 64
     - Seeds at 67
   * - Patches 01 and 02
     - 15
     - 9
   * - Patches 01 to 03
     - 8
     - 16

A faster receive path makes a miss at a lead of two slots rarer, so the one
miss that moves the lead to three slots comes later and more often falls
after packet 8. No receive path can remove it, because the memory model alone
can take longer than the lead leaves. The goal of 64 in ``workload`` therefore
needs the lead of three slots before packet 8, or a pick later than nine
cycles before the boundary, and neither is in the keystream engine, so no
further RTL patch was written.

The engine testbench was seen to fail on two bad inputs: the copy with
patches 01 and 02 alone (above), and the planted fault
``s64_engine_one_buffer``, which leaves the buffer unused and fails
at every phase with the same figures. A copy that chooses the ahead blocks
before receive also failed at every phase, with link stalls up to 43 cycles.
The fault fails the ``gaps`` bench run too.

Attempts at 64
--------------

Three changes were tried in copies of the 3.0 source, each from a measured
cause, with ``workload`` at seed 1 and the count of seeds 1 to 24 that read
64. None reached 64 at seed 1, so none was kept, and the goal stands in
``signoff/pending`` with the figure of 67.

.. list-table::
   :header-rows: 1
   :widths: 34 12 18 36

   * - Attempt
     - Seed 1
     - Seeds at 64
     - Bench
   * - Patches 01 to 03, as released
     - 67
     - 8 of 24
     - 12 of 12
   * - Pick at the slot boundary
     - 67
     - 7 of 24
     - ``workload`` fails the reply order check in 10 of 24 seeds
   * - Shorter receive command path
     - 67
     - 11 of 24
     - 11 of 12, ``rotation`` fails
   * - Shorter path from the last memory beat to completion
     - not built
     -
     -

The transmit path needs nothing between its pick and the send at the slot
boundary, and the pick sees completions only up to eight cycles before the
boundary, because the reorder search is loaded three cycles before it from a
three-stage search. A copy that loads the pick one cycle before the boundary
broke the specified cut-off (interface document, Reply order: a reply is
eligible when its last beat came eight or more cycles before the boundary),
which the testbench checks exactly.

In seed 1 the command of the missed request left 31 cycles after the
request's last beat. Six of them were waits with no reason: the header's
GHASH block waited a cycle for H, the end of the body a cycle for the hash to
clear, the commit a cycle after the staging push and another in its entry
wait, and a command for an empty bank queue spent two cycles in the queue
memory. A copy without those waits issued the command 25 cycles after the
last beat, but the miss moved to a later request whose memory latency was
144 cycles, 34 cycles past its cut-off. The same copy failed ``rotation``:
the enable reaches the transmit path about three cycles after the register
write is accepted, so a boundary one or two cycles after a disable write
still sends, and the shorter path moved a disable write onto such a
boundary. That race is in the released RTL and is listed among the known
limits of 3.0.

The completion of a reply is measured from the memory's last read beat on
``mc_rdata``, and the testbench already holds the design exact at the
cut-off, so the third path had no cycle to give.

Not checked
-----------

The engine testbench models the receive path's skid buffer, decrypt order
and target moves, but not GHASH, so a header waits only for the keystream of
the packet before it. The GHASH slot testbench covers the tags. The
equivalence check of the synthesized copy with patches 01 to 03 passes
(``make s64-equiv``). The reset-clear check needs a stitched 3.0 netlist and
was not run with this patch. Timing was seen only in the synthesis estimate,
whose worst paths start at the ``test_mode`` port and lie outside the engine.
