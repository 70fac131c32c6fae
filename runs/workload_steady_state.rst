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

A loss of rate still shows
--------------------------

The warm-up absorbs a start-up latency, but it must not hide a lower rate.
Workload figure of 3.0 copies that lose rate runs two 3.0 copies with
``make workload-lost-rate`` at seeds 1 to 6 on the corrected start:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Copy
     - Figure
     - Slots without a reply
     - Testbench
   * - Receive path takes a packet every 72 cycles
     - 72
     - 2 or 3
     - passes
   * - Transmit path leaves one slot in 16 empty
     - 69
     - 2
     - fails the empty-slot check first, at cycle 1142

Both read above 64 at every seed. The receive copy passes every other
check of the run, so only the figure catches it. A copy that holds
``link_rx_ready`` low for only eight more cycles after each last beat reads
64, because the link is idle for 57 of every 64 cycles and the hold takes no
rate. The receive copy therefore holds ready low for 65 cycles.

Testbench change
----------------

The testbench differs from release 3.0 only in ``run_workload`` with its
watch of the requests in flight, the memory model's hook for the three
slowest reads (``dram_slowest_reads``), and the enable allowance of
CTRL.ENABLE at the slot boundary. ``git diff 47dd28b -- tb/`` gives:

.. code-block:: diff

   diff --git a/tb/oce_endpoint_tb.sv b/tb/oce_endpoint_tb.sv
   index 0dc7088..b3b23b0 100644
   --- a/tb/oce_endpoint_tb.sv
   +++ b/tb/oce_endpoint_tb.sv
   @@ -7,6 +7,7 @@ module oce_endpoint_tb;
      import oce_crypto_pkg::*;
    
      localparam int ELIGIBLE_LEAD = 8;
   +  localparam int ENABLE_LEAD = 3;
      localparam int KEY_LOAD_CYCLES = 200;
      localparam int RESET_CYCLES = 8;
    
   @@ -255,6 +256,7 @@ module oce_endpoint_tb;
    
      // Shadow of the block's registers
      bit host_enabled;
   +  int enable_cycle;
      logic [15:0] host_key_valid;
      logic [255:0] key_value [16];
      gcm_key_t key_prep [16];
   @@ -535,13 +537,14 @@ module oce_endpoint_tb;
                         (tx_start - tx_phase) % slot_cycles));
        end
    
   -    // A slot may stay empty only after a disable, a keystream discard or a late previous packet
   +    // A slot may stay empty only while disabled, after a keystream discard or after a late previous packet
        if (tx_last_start >= 0) begin
          spacing = tx_start - tx_last_start;
          previous_boundary = tx_last_start - emit_offset - 1;
          if (spacing > slot_cycles) begin
            tx_skipped_slots += spacing / slot_cycles - 1;
   -        if (tx_cause_at < previous_boundary - 2 && tx_last_end < previous_boundary + slot_cycles - 3) begin
   +        if (tx_cause_at < previous_boundary - 2 && tx_last_end < previous_boundary + slot_cycles - 3
   +            && enabled_within(previous_boundary + slot_cycles, tx_start - emit_offset - 1 - slot_cycles)) begin
              fail($sformatf("packet started %0d cycles after the previous one with nothing to delay it, expected exactly one slot of %0d (transmit)",
                             spacing, slot_cycles));
            end
   @@ -571,8 +574,9 @@ module oce_endpoint_tb;
        if (header_version(packet[127:0]) != 4'd1 || packet[127:72] != '0) begin
          fail($sformatf("transmitted header %h has a bad version or nonzero bytes 9-15 (packet format)", packet[127:0]));
        end
   -    if (!host_enabled && boundary > disable_cycle) begin
   -      fail($sformatf("packet sent at boundary %0d, after the block was disabled at %0d (transmit)", boundary, disable_cycle));
   +    if (!enabled_at(boundary)) begin
   +      fail($sformatf("packet sent at boundary %0d, with CTRL.ENABLE written 0 at %0d and 1 at %0d (transmit, the boundary %0d cycles after the write's accept is the first to see it)",
   +                     boundary, disable_cycle, enable_cycle, ENABLE_LEAD));
        end
        if (!host_key_valid[slot]) begin
          fail($sformatf("packet sent under key slot %0d, which holds no valid key (transmit)", slot));
   @@ -705,6 +709,7 @@ module oce_endpoint_tb;
      logic [511:0] dram_mem [int unsigned];
      int dram_min_latency;
      int dram_max_latency;
   +  int dram_slowest_reads;
      bit dram_hold_reads;
      bit dram_hold_wdata;
      bit dram_cmd_stalls;
   @@ -733,6 +738,7 @@ module oce_endpoint_tb;
        dram_current_beat = 0;
        dram_min_latency = 4;
        dram_max_latency = 40;
   +    dram_slowest_reads = 0;
        dram_hold_reads = 1'b0;
        dram_hold_wdata = 1'b0;
        dram_cmd_stalls = 1'b0;
   @@ -846,6 +852,11 @@ module oce_endpoint_tb;
        end
    
        command.ready_at = cycle + random_range(dram_min_latency, dram_max_latency);
   +    // The next dram_slowest_reads reads take the maximum latency
   +    if (!command.write && dram_slowest_reads > 0) begin
   +      command.ready_at = cycle + dram_max_latency;
   +      dram_slowest_reads--;
   +    end
        dram_pending.push_back(command);
        if (command.write) begin
          dram_write_order.push_back(command.tag);
   @@ -1148,9 +1159,9 @@ module oce_endpoint_tb;
        end
      endtask
    
   -  // Writes that stop transmit or discard its keystream, so that a slot may stay empty
   +  // Writes that discard the transmit keystream, so that a slot may stay empty
      function automatic bit delays_transmit(input logic [11:0] addr);
   -    return addr == REG_CTRL || addr == REG_KEY_CMD || (addr >= REG_TX_IV && addr <= REG_RX_SLOT && addr != REG_KEY_VALID);
   +    return addr == REG_KEY_CMD || (addr >= REG_TX_IV && addr <= REG_RX_SLOT && addr != REG_KEY_VALID);
      endfunction
    
      task automatic axi_do_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp, output bit done);
   @@ -1490,14 +1501,57 @@ module oce_endpoint_tb;
        endcase
      endtask
    
   +  // Write CTRL.ENABLE, aimed two or three cycles ahead of a slot boundary once the grid is known, so that a
   +  // boundary lands next to the first one that sees the write
      task automatic set_enable(input bit enable);
   +    int boundary;
   +
   +    if (slot_cycles > 0 && tx_phase_known) begin
   +      boundary = next_boundary(8);
   +      do begin
   +        @(negedge clk);
   +      end while (axi_clk_phase !== 1'b1 || cycle < boundary - 6);
   +    end
        write_reg(REG_CTRL, {31'd0, enable});
        host_enabled = enable;
   -    if (!enable) begin
   +    if (enable) begin
   +      enable_cycle = axi_write_accepted;
   +    end else begin
          disable_cycle = axi_write_accepted;
        end
   +    if (slot_cycles > 0 && tx_phase_known) begin
   +      note($sformatf("CTRL.ENABLE = %0d accepted at %0d, %0d cycles before the boundary at %0d", enable,
   +                     axi_write_accepted, boundary - axi_write_accepted, boundary));
   +    end
      endtask
    
   +  // CTRL.ENABLE as the slot boundary at a cycle decides on it. The later of the last two writes wins, and a
   +  // boundary before both sees the value that the earlier one replaced.
   +  function automatic bit enabled_at(input int boundary);
   +    bit on;
   +    bit off;
   +
   +    on = boundary >= enable_cycle + ENABLE_LEAD;
   +    off = boundary >= disable_cycle + ENABLE_LEAD;
   +    if (on && off) begin
   +      return enable_cycle > disable_cycle;
   +    end
   +    if (on || off) begin
   +      return on;
   +    end
   +    return disable_cycle < enable_cycle;
   +  endfunction
   +
   +  // Whether any slot boundary from first to last sees the block enabled
   +  function automatic bit enabled_within(input int first, input int last);
   +    for (int boundary = first; boundary <= last; boundary += slot_cycles) begin
   +      if (enabled_at(boundary)) begin
   +        return 1'b1;
   +      end
   +    end
   +    return 1'b0;
   +  endfunction
   +
      task automatic set_tx_slot(input logic [3:0] slot);
        write_reg(REG_TX_KEY_SLOT, {28'd0, slot});
        host_tx_slot = slot;
   @@ -2241,6 +2295,91 @@ module oce_endpoint_tb;
      endtask
    
      // Runs
   +
   +  // Requests in flight at a slot boundary: requests whose last beat the block took before the boundary, less the
   +  // replies chosen at it or before
   +  function automatic int in_flight_at(input int boundary);
   +    int taken;
   +    int chosen;
   +
   +    taken = 0;
   +    chosen = 0;
   +    foreach (rx_real_done[k]) begin
   +      if (rx_real_done[k] < boundary) begin
   +        taken++;
   +      end
   +    end
   +    foreach (tx_real_start[k]) begin
   +      if (tx_real_start[k] - emit_offset - 1 <= boundary) begin
   +        chosen++;
   +      end
   +    end
   +    return taken - chosen;
   +  endfunction
   +
   +  // The first slot boundary after a cycle
   +  function automatic int boundary_after(input int at);
   +    int boundary;
   +
   +    boundary = tx_phase - emit_offset - 1;
   +    while (boundary <= at) begin
   +      boundary += slot_cycles;
   +    end
   +    return boundary;
   +  endfunction
   +
   +  // Print, as the workload runs, the requests in flight at the first boundary after the block takes request first
   +  // and the last request, and each slot without a reply between real packets first and count - 1
   +  int workload_in_flight_first;
   +  int workload_in_flight_end;
   +  int workload_empty_slots;
   +
   +  task automatic workload_watch(input int count, input int first);
   +    int boundary;
   +    int gap;
   +
   +    workload_in_flight_first = -1;
   +    workload_in_flight_end = -1;
   +    workload_empty_slots = 0;
   +    while (rx_real_done.size() <= first) begin
   +      @(posedge clk);
   +    end
   +    boundary = boundary_after(rx_real_done[first]);
   +    while (cycle <= boundary + slot_cycles) begin
   +      @(posedge clk);
   +    end
   +    workload_in_flight_first = in_flight_at(boundary);
   +    note($sformatf("%0d requests in flight at the boundary at cycle %0d, the first after the block took request %0d",
   +                   workload_in_flight_first, boundary, first));
   +    for (int k = first + 1; k < count; k++) begin
   +      while (tx_real_start.size() <= k) begin
   +        @(posedge clk);
   +      end
   +      gap = tx_real_start[k] - tx_real_start[k - 1];
   +      if (gap > slot_cycles) begin
   +        workload_empty_slots += gap / slot_cycles - 1;
   +        note($sformatf("%0d slot(s) without a reply between real packets %0d and %0d, in the window", gap / slot_cycles - 1,
   +                       k - 1, k));
   +      end
   +      if (k == count - 1 || rx_real_done.size() < count || workload_in_flight_end >= 0) begin
   +        continue;
   +      end
   +      boundary = boundary_after(rx_real_done[count - 1]);
   +      while (cycle <= boundary + slot_cycles) begin
   +        @(posedge clk);
   +      end
   +      workload_in_flight_end = in_flight_at(boundary);
   +      note($sformatf("%0d requests in flight at the boundary at cycle %0d, the first after the block took request %0d",
   +                     workload_in_flight_end, boundary, count - 1));
   +    end
   +    if (workload_in_flight_end < 0) begin
   +      boundary = boundary_after(rx_real_done[count - 1]);
   +      workload_in_flight_end = in_flight_at(boundary);
   +      note($sformatf("%0d requests in flight at the boundary at cycle %0d, the first after the block took request %0d",
   +                     workload_in_flight_end, boundary, count - 1));
   +    end
   +  endtask
   +
      task automatic run_workload();
        int count;
        int start;
   @@ -2249,6 +2388,7 @@ module oce_endpoint_tb;
        real rx_mean;
        real tx_mean;
        int figure;
   +    int id;
    
        bring_up(4'd9, 4'd2);
        dram_min_latency = 16;
   @@ -2258,15 +2398,29 @@ module oce_endpoint_tb;
        end
        clk_edge(slot_cycles);
    
   -    // Queue three requests at once so that replies wait in every slot, then offer one a slot
   +    // A host that offers one request a slot has as many requests in flight as there have been slots without a reply
   +    // since traffic began. A read needs three in flight at a 64-cycle slot, two at 96 and one at 192 (workload record).
   +    // The first three requests are queued at once and are reads that the memory answers at its maximum latency, so
   +    // no reply can be chosen before the fourth slot at 64 cycles, the third at 96 or the second at 192, and the
   +    // requests in flight reach what the slot needs before the window opens at packet 8. Every later request is
   +    // offered one a slot and is a random read or write at a random latency.
        count = 40;
   -    note($sformatf("sending %0d requests, one a slot", count));
   +    first = 8;
   +    note($sformatf("sending %0d requests, the first three reads at the memory's maximum latency, then one a slot", count));
   +    dram_slowest_reads = 3;
   +    fork
   +      workload_watch(count, first);
   +    join_none
        start = cycle;
        for (int n = 0; n < count; n++) begin
          while (n >= 3 && cycle < start + n * slot_cycles) begin
            @(posedge clk);
          end
   -      send_random(0);
   +      if (n < 3) begin
   +        send_request(1'b0, pick_address(), 0, id);
   +      end else begin
   +        send_random(0);
   +      end
          if (n == 8) begin
            stalls_at_start = rx_stall_cycles;
          end
   @@ -2275,7 +2429,6 @@ module oce_endpoint_tb;
        note($sformatf("link_rx_ready low under a waiting beat for %0d cycles after the first eight requests",
                       rx_stall_cycles - stalls_at_start));
    
   -    first = 8;
        if (rx_real_done.size() < count || tx_real_start.size() < count) begin
          fail($sformatf("workload saw %0d requests and %0d replies of %0d", rx_real_done.size(), tx_real_start.size(), count));
        end else begin
   @@ -2287,6 +2440,8 @@ module oce_endpoint_tb;
          end
          note($sformatf("receive %.2f and transmit %.2f cycles per real packet, %0d slots skipped", rx_mean, tx_mean,
                         tx_skipped_slots));
   +      note($sformatf("workload: in flight %0d at packet %0d and %0d at the end, %0d slots without a reply in the window",
   +                     workload_in_flight_first, first, workload_in_flight_end, workload_empty_slots));
          $display("FIGURE packet_cycles %0d", figure);
        end
        check_counters();

The figure tables, a row per seed, are generated:

.. include:: workload_seeds.rst
