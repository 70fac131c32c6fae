Two-unit bench misses and the scheduling patches
================================================

The first sign-off run of ``oce_endpoint_slot96`` (commit ``31693e5``, the
1.1 source at two round units and nothing else) stopped in coverage on the
``gaps`` run, and the 1.1 bench run in the 2.0 copy gave 11 of 12:

.. code-block:: text

   bench: test=workload,seed=1                     PASS   0.10 s
   FIGURE packet_cycles 97
   bench: test=gaps,seed=4                         FAIL   0.10 s (exit 1)
   ERROR gaps cycle 772 (908.460 ns): link_rx_ready low under a predicted header (receive, stall only after a header that was not predicted)
   workload cycle 4893: link_rx_ready low under a waiting beat for 1166 cycles after the first eight requests
   workload cycle 4893: receive 96.19 and transmit 96.00 cycles per real packet, 0 slots skipped

Both misses are the same fault. The receive target of the engine moves to the
next sequence number only once the current packet is decrypted, so the six
receive blocks of packet N+1 must be computed between that move and the
header of N+1, together with the six transmit blocks of the slot. At two units
the engine chooses two jobs every 14-cycle frame, and 12 jobs take six frames
and the 20 cycles from choice to result. With transmit chosen first, a
receive target that moved just before the transmit target got one frame,
waited three for transmit and finished two frames later, 98 cycles after it
moved. A trace of ``gaps`` showed the receive target moving at cycles 775,
873 and 971: one packet every 98 cycles against a slot of 96, so after the
first packet that was not predicted the receive side never caught up, and
every later predicted header stalled for eight or nine cycles. The 1.1 block
at one unit has 192 cycles for the same 12 jobs.

Fix
---

The second 2.0 patch (``02_keystream_receive_first.patch``) lets the receive
target go first when it moved before the transmit target, until transmit has
waited so long that its blocks could miss its next slot: 14 cycles of hold at
the boundary, one frame to the next choice, a frame for each further pair of
blocks and 20 cycles to the result, which is 20 cycles at two units. A tie
still goes to transmit, so the keystream unit test's case of both targets
moving together gives the same figures as before.

With that patch alone, ``gaps`` passed and the receive side kept up (96.00
cycles a packet), but ``workload`` measured 100: one read reply missed its
slot by two cycles.

.. code-block:: text

   workload cycle 4893: receive 96.00 and transmit 99.10 cycles per real packet, 0 slots skipped

Without the receive stalls, the requests of ``workload`` arrive 15 cycles
before a transmit slot, so a read reply has two slots and 15 cycles from the
request's last beat. The receive path passed each tag 62 cycles after the last
beat, because GHASH served the transmit packet's seven blocks first and the
receive packet waited for them. With the model's longest memory latency of
140 cycles, that is more than two slots. The third 2.0 patch
(``03_ghash_take_turns.patch``) lets GHASH take turns block by block while
both directions wait, transmit first after an idle step. In ``workload`` the
receive tag then passes 46 cycles after the last beat (the median of 40
packets, 76 at most, at start-up), which leaves a read reply about 10 cycles
of margin at the longest latency. A transmit packet that starts while a
receive packet is hashed waits at most one four-cycle step for each of its
blocks, and no transmit slot was missed in any run.

Two other engine rules were tried in the copy and dropped. Receive first
whenever its target moved 7 or more cycles earlier, without a transmit limit,
missed transmit slots in five bench runs. Receive first whenever transmit had
time to spare, ties included, failed the keystream unit test at every unit
count (transmit ready after 84 cycles at two units, against 83).

Result
------

The bench in the 2.0 copy with all three 2.0 patches passes every run:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 2.0 source, first
     - Engine patch
     - Engine and GHASH patches
   * - Bench runs passed
     - 11 of 12
     - 12 of 12
     - 12 of 12
   * - ``workload`` packet cycles
     - 97
     - 100
     - 96
   * - ``workload`` receive, transmit cycles a packet
     - 96.19, 96.00
     - 96.00, 99.10
     - 96.00, 96.00
   * - Unit test, two units, transmit ready after both targets move
     - 64
     - 64
     - 64
   * - Unit test, two units, receive blocks 1 to 5 after both move
     - 105
     - 105
     - 105
   * - Unit test, two-unit slot traffic, longest receive wait
     - 182
     - not run
     - 102

Every unit testbench passes on the patched copy (``make slot96-unit-test``),
at one, two and three units where the bench instantiates them. The GHASH unit
test's case of both directions starting together still ends transmit first.
The figures of the patched bench and unit tests are those of the sign-off of
record in the release record. The phase between the bench's requests and the
transmit slot is set by the bench, so the reply margin was seen for this
phase only.
