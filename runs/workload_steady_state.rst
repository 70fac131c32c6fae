Throughput workload that measures the steady state
==================================================

The ``workload`` run of the top-level testbench gives the throughput figure
(``FIGURE packet_cycles``) from real packet 8 to the last of 40. Release 3.0
read 67 cycles a packet in 16 of 24 seeds and 64 in the other 8, against a
goal of 64 (Second transmit keystream buffer at three round units). This
record derives the start that the run needs at each grade, and then gives the
seeds. The derivation was written and committed before any seed ran on the
corrected workload, and neither the count of three nor the window was changed
on seed results.

Derivation
----------

Terms
~~~~~

A slot boundary ``B`` is the cycle in which the slot timer reads 0. A reply
is eligible at ``B`` when its request is complete at ``B - 8``, so the pick
is nine cycles before the boundary (interface document, Reply order).

The requests in flight at a boundary are the requests whose last beat the
block took before it, less the replies chosen at it or before. The host of
``workload`` offers one request a slot and the block sends at most one reply
a slot, so each slot without a reply adds one request in flight for good,
counted on the one-a-slot schedule.

A request that is answered with ``j`` requests in flight is picked ``j``
slots after the first pick after its last beat. Its window, from its last
beat to that pick, is ``j * S + p``. Here ``p`` is the time from the last
beat to the next pick.

Phase of the host
~~~~~~~~~~~~~~~~~

The run starts its host one slot after the testbench measures the slot
length at the second packet's first beat. That is ``2 * S - 23`` cycles
after that packet's boundary. Request ``n`` is queued at ``n * S`` after the
start, and its seventh beat is taken eight cycles later when the link does
not stall. So the last beat lands 15 cycles before a boundary and six before
its pick, and ``p = 6`` at every grade. The 3.0 keystream record measures the
same figure: at a lead of two slots, 134 cycles from the last beat to the
pick, which is ``2 * 64 + 6``. A receive stall under a header that the
engine did not predict shortens the window by its length.

Path of a read
~~~~~~~~~~~~~~

These are the figures of the 3.0 keystream record for the 3.0 copy in
``workload``:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Step
     - Typical (cycles)
     - Longest (cycles)
   * - Receive tag after the last beat
     - 20 (median)
     - 46
   * - Commit and command issue
     - 11
     - 11
   * - Memory model, command to first read beat
     - 16 to 140, drawn
     - 144 with the model's queueing
   * - Reply beats to completion
     - 4
     - 4
   * - Whole path, ``P``
     - 51 to 175
     - 205

Requests in flight that each grade needs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The oldest request in flight is always eligible at its pick when
``j * S + 6 >= P``. With the median receive tag and the longest memory,
``P = 20 + 11 + 144 + 4 = 179``, so:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Slot ``S``
     - ``(179 - 6) / S``
     - Needed ``j``
     - Window ``j * S + 6``
   * - 192 (1.0, 1.1)
     - 0.90
     - 1
     - 198
   * - 96 (2.0, 2.1)
     - 1.80
     - 2
     - 198
   * - 64 (3.0)
     - 2.70
     - 3
     - 198

Every grade gets the same window of 198 cycles, 19 over 179. At two in
flight, the 64-cycle grade has 134 cycles, which leaves about 98 for the
memory, against a draw of up to 140. This is the miss of release 3.0.

With the longest receive tag of the record (46 cycles) and the longest
memory together, ``P`` is 205, 7 cycles over the window. A slot then stays
without a reply only if every younger request in flight is incomplete too.
At 64 cycles and three in flight, those windows are 134 and 70 cycles. This
combination is rare, but the derivation does not exclude it, and the seeds
show whether it happens.

Warm-up count
~~~~~~~~~~~~~

``workload`` queues its first three requests at once, and it offers every
later request at its slot of the one-a-slot schedule, request 3 in slot 3.
The slots without a reply before the first reply set the requests in flight,
so the start must leave no reply possible before the needed count is
reached.

- Request 0's last beat is taken at ``t0``. Requests 1 and 2 follow seven and
  fourteen cycles later.
- The picks after ``t0`` fall at ``t0 + 6 + k * S``.
- A read that the memory answers at its maximum latency of 140 cycles is
  complete at ``t0 + 175`` at the soonest, with the median tag and no
  queueing. It is still complete no sooner than ``t0 + 155`` with a receive
  tag of 0.
- Request 3 is complete no sooner than ``t0 + 3 * S + 51``. That is at least
  ``t0 + 243`` at 64 cycles.

Therefore, if the first three requests are reads at the maximum latency, no
reply can be chosen at any pick before ``t0 + 155``. The empty slots are
these:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Slot ``S``
     - Picks before ``t0 + 155``
     - Slots without a reply, so requests in flight
   * - 192
     - ``t0 + 6``
     - 1
   * - 96
     - ``t0 + 6``, ``t0 + 102``
     - 2
   * - 64
     - ``t0 + 6``, ``t0 + 70``, ``t0 + 134``
     - 3

Each grade reaches the count it needs. A slower first reply only adds slots
without a reply before the window, and that makes the window longer. The
count is three because all three queued requests must be slow. With one
write or fast read among them, its reply is chosen at the second pick, and
the 64-cycle grade starts with one or two in flight. That is the random
warm-up of release 3.0. Request 3 and later cannot be chosen before
``t0 + 198`` at 64 cycles, so they need no change.

The first reply at 64 cycles is chosen at slot 3 at the earliest. Packet 8,
where the window opens, is at slot 11 or later, after the warm-up at every
grade.

What the new workload prints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

As the run goes, it prints the requests in flight at the first boundary after
the block takes request 8 and request 39. It also prints each slot without a
reply between real packets 8 and 39, and a summary line before the figure:

.. code-block:: text

   workload: in flight I8 at packet 8 and IE at the end, E slots without a reply in the window

At a steady lead, ``I8`` and ``IE`` are at least the ``j`` of the tables
above, and ``E`` is 0. A figure above the slot with ``E`` above 0 is a loss of rate in
the window. A figure above the slot with ``E`` at 0 can come only from the
receive side.

Seeds
-----

You run the record with ``make workload-seeds``. It builds every release's
copy (1.0 is the checkout, 1.1 to 3.0 the copies in ``build/``) with two
starts of ``workload``:

- The corrected start is the testbench as it stands.
- The released start is the same file with the first three requests put back
  to random requests at random latencies. ``scripts/workload_seeds.py`` makes
  it by two replacements, and it stops if either one does not match exactly
  once.

The script also builds each copy with the testbench of release 3.0
(``47dd28b``), and it fails unless that testbench gives the same figure as
the released start at every seed. It then runs ``workload`` at seeds 1 to 24
on each build and writes the tables below. It fails if a run prints no
figure, summary or slot length, if a copy runs at another slot, or if the
corrected start reads above the slot or fails the testbench at any seed.

.. code-block:: text

   workload-seeds: 1.0: released start 24 of 24 at 192, corrected start 24 of 24
   workload-seeds: 1.1: released start 24 of 24 at 192, corrected start 24 of 24
   workload-seeds: 2.0: released start 21 of 24 at 96, corrected start 24 of 24
   workload-seeds: 2.1: released start 21 of 24 at 96, corrected start 24 of 24
   workload-seeds: 3.0: released start 8 of 24 at 64, corrected start 24 of 24
   workload-seeds: released testbench on 3.0: same figure as the restored start in 24 of 24 seeds
   workload-seeds: PASS every copy reads its slot at every seed

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Copy
     - Released start, seeds at the slot
     - Released start, in flight at the end
     - Corrected start, seeds at the slot
     - Corrected start, in flight at 8 and at the end
   * - 1.0 (192)
     - 24 of 24
     - 2
     - 24 of 24
     - 2 and 2
   * - 1.1 (192)
     - 24 of 24
     - 2
     - 24 of 24
     - 2 and 2
   * - 2.0 (96)
     - 21 of 24 (100 at seeds 14, 17, 22)
     - 2 or 3
     - 24 of 24
     - 3 and 3
   * - 2.1 (96)
     - 21 of 24 (100 at seeds 14, 17, 22)
     - 2 or 3
     - 24 of 24
     - 3 and 3
   * - 3.0 (64)
     - 8 of 24 (67 in 16)
     - 2 or 3
     - 24 of 24
     - 4 and 4

On the corrected start, no copy has a slot without a reply in the window at
any seed, and every run passes the testbench.

The script was seen to fail on a bad input. It was given the receive copy of
Workload figure of 3.0 copies that lose rate as the 3.0 copy, at seeds 1
and 2:

.. code-block:: text

   workload-seeds: miss: 3.0rx seed 1: figure 72, pass
   workload-seeds: miss: 3.0rx seed 2: figure 72, pass
   workload-seeds: FAIL 2 runs read above their slot or failed the bench on the corrected workload

The released start also misses at the 96-cycle grade. At seeds 14, 17 and
22, the 2.0 and 2.1 copies read 100 cycles a packet, each with one slot
without a reply in the window. The release runs used seed 1, which reads 96.

The derivation took the 3.0 receive path for every grade, and that is
optimistic for 2.x. The slot probe on the 2.1 copy at seed 14, with the
released start, shows why. The receive tag passes 46 cycles after the last
beat in 37 of 40 packets, because GHASH has the 32-bit digit there. Request
36 then issued its command 57 cycles after its last beat. The memory took
140 cycles and the four beats took 4, so the request was complete 201 cycles
after its last beat, against a window of ``2 * 96 + 6 = 198``. The slot at
cycle 4429 went without a reply:

.. code-block:: text

   workload cycle 1646: 2 requests in flight at the boundary at cycle 1549, the first after the block took request 8
   workload cycle 4605: 1 slot(s) without a reply between real packets 35 and 36, in the window
   workload cycle 4622: 3 requests in flight at the boundary at cycle 4525, the first after the block took request 39
   FIGURE packet_cycles 100

With the 2.x path, ``P`` is ``46 + 11 + 144 + 4 = 205``, and the 96-cycle
grade needs three requests in flight, not two. The corrected start gives it
three at every seed, as the next paragraph explains.

Every copy has one more request in flight than the derivation's least
count, at every seed. The slot probe of the 3.0 copy on the corrected start
(``make s64-slot-record``) shows why. The first request's header is the
first after the bring-up, and the engine has not predicted it, so its
receive tag passes 46 cycles after its last beat (65 or more on the 2.1
copy):

.. code-block:: text

   SLOT_PROBE rx_tag packet 0 delay 46 result pass
   SLOT_PROBE rx_miss header 0 wait 27
   SLOT_PROBE rx_tag packet 1 delay 34 result pass
   SLOT_PROBE rx_tag packet 3 delay 20 result pass

The first read's path is then at least ``46 + 11 + 140 + 4 = 201`` cycles,
which is past the pick at ``t0 + 198`` at every grade. Each grade starts
with one more slot without a reply, so the counts are 4, 3 and 2. The
windows are then 262, 294 and 390 cycles, and every one covers the longest
path of its grade. The count of three does not depend on this. An extra
request in flight only lengthens the window, by one slot.

At the 96-cycle grade, the third request in flight depends on this extra
slot. It has 3 cycles to spare, because on the 2.x copies every receive tag
takes at least 46 cycles. The first read is complete no sooner than 201
cycles after its last beat, and the third pick falls at 198.

The figure tables, a row per seed, are generated:

.. include:: workload_seeds.rst
