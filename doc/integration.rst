Nelson-OCE endpoint integration notes
=====================================

``oce_endpoint`` is delivered as one hardened ASAP7 block. It sits between a
link adapter, which abuts its south edge, and a DRAM controller, and runs on a
single 850 MHz clock. The chip carries two of them, one for each host-link
channel. This guide tells you what the chip must provide around the block and
what you can expect from it. The behaviour at the ports is specified in the
Nelson-OCE endpoint interface document, and the floorplan, clocking and scan
are derived in the Nelson-OCE endpoint design plan.

Figures that come from the layout are taken from the one-unit layout of
record (``make final`` at commit ``e707ba9``), and each names the step that
printed it. Release 1.0 (commit ``16a0ba0``) rebuilds exactly that layout,
and its sign-off figures are in the release record of the runs folder.

Release 1.1 is a functional ECO of release 1.0, made on its routed
database. The event counters saturate, and a write subtracts from them (see
`Event counters from release 1.1`_). The outline, pins, pin order, clock
tree and the placement of every cell that the ECO did not change are those
of 1.0, and the ECO's sign-off checks that they are. Everything in this
guide holds for both releases, and the figures below are those of 1.0 unless
a 1.1 figure is given. Release 2.0, the 96-cycle grade, has its own section.

Event counters from release 1.1
-------------------------------

In release 1.1 ``DROP_COUNT``, ``REPLAY_COUNT`` and ``STRAY_COUNT`` stop at
0xFFFF, and a write with all four strobes subtracts the written value from
the counter, stopping at 0. The Registers section of the interface document
gives the rules. A driver collects a count as follows:

#. Read the counter.
#. Add the value read to the driver's own total.
#. Write the same value back to the counter.

Events counted between the read and the write stay in the counter and are
collected by the next read, however late the write reaches the block. A
counter that reads 0xFFFF has saturated and may have missed events, so read
the counters often enough that this cannot happen at your event rates.

A 1.0 driver that adds the difference of two reads modulo 65,536 must change
to read and write back. On 1.1 such a driver stops counting once a counter
saturates, because every later read returns 0xFFFF and the difference is 0.
A driver that clears a counter by writing 0 gets no change on 1.1, and one
that writes a large value clears the counter together with the events
counted since its read, which is the loss the write-back avoids. Partial
strobes are answered with SLVERR, as for every register.

Release 2.0, the 96-cycle grade
-------------------------------

Release 2.0 is the 1.1 block at two round units. It sends and accepts one
packet every 96 cycles in each direction, twice the rate of 1.x, and has an
outline of its own, so the chip places it anew. Ports, pin order, pin layers,
clocks, resets, test mode, registers and drivers are those of 1.1, and the
rest of this guide holds for 2.0 except where this section says otherwise.
The 2.0 figures come from the 2.0 sign-off of record in the release record.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - 1.0 and 1.1
     - 2.0
   * - Die (the LEF outline)
     - 271.08 x 135.54 µm, 36,742 µm²
     - 279.72 x 139.86 µm, 39,122 µm², exactly 2:1
   * - Core inside the die
     - 4.32 to 266.76 µm, 2.16 to 133.38 µm
     - 4.32 to 275.40 µm, 2.16 to 137.70 µm
   * - Link pins, south
     - 1.068 to 101.292 µm
     - 1.068 to 101.292 µm, unchanged
   * - Read-data pins, south
     - 101.676 to 153.900 µm
     - 101.676 to 153.900 µm, unchanged
   * - Write-data and command pins, south
     - 175.500 to 260.172 µm
     - 184.140 to 268.812 µm
   * - North pins
     - 124.956 to 186.396 µm, ``clk`` at 135.516 µm
     - 129.324 to 190.716 µm, ``clk`` at 139.884 µm
   * - Supply straps on M9
     - 24 a net, VSS from 10.82 µm and VDD from 12.62 µm, pitch 10.8 µm
     - 25 a net, VSS from 10.82 µm and VDD from 12.62 µm, pitch 10.8 µm,
       running from 2.151 µm to 137.709 µm (VDD) and 137.817 µm (VSS)
   * - Slot
     - 192 cycles
     - 96 cycles
   * - ``link_rx_ready`` low after a header that was not predicted
     - up to 176 cycles
     - up to 105 cycles, longer than the slot
   * - Power on the workload, typical corner
     - 76.7 mW
     - 80.7 mW
   * - Static drop, worst rail
     - 1.26% (VSS)
     - 1.15% (VDD), 1.06% on VSS

The link adapter keeps its place against the west part of the south edge,
because the link and read-data pins have not moved. The DRAM controller's
write-data and command buses must reach their pins 8.64 µm further east, and
the north pins move east by 4.368 µm with the middle of the wider die. The
die width less twice the M5 track offset is still a whole number of M5
pitches, so MY keeps the pins on the tracks. The chip's M9 mesh must cover
the 25th pair of straps.

What the chip must change from 1.x:

- Place the 2.0 LEF and GDS with its new outline, and reroute the DRAM
  controller's write-data and command buses and the north signals to the new
  pin positions.
- Extend the chip's M9 straps over the block's 25 strap pairs.
- Let the link adapter hold its beats for up to 105 cycles after a header
  that was not predicted. Nothing is lost, and predicted headers are taken
  without a stall once the receive keystream has caught up.
- Feed the link at one packet every 96 cycles each way, and budget the
  block's power at 80.7 mW on the workload (76.7 mW for 1.1).

The port budgets, the clock and the AXI4-Lite interface are unchanged, and the
2.0 timing views are held to the same budgets. ``make handoff-2.0`` builds the
2.0 package into ``build/slot96/handoff`` from the 2.0 routed database. It has
the same views as 1.0's. Its ``hooks`` folder holds the layout scripts, the
2.0 settings file as ``config.mk`` and ``settings.txt``, every setting that
the flow read, and not the 1.0 settings files. Its ``patches`` folder holds
the 1.1 and 2.0 source patches, and its manifest lists the settings file,
the die and core that it sets, and each patch with its checksum.

Release 2.1, the 96-cycle grade with clock gates
------------------------------------------------

Release 2.1 is release 2.0 with clock gates on its idle register banks. It
drops into a chip floorplanned around 2.0: function, ports, registers, the
96-cycle slot, die, core, pins, pin order, pin layers and the M9 supply
straps are those of 2.0, and its LEF is byte for byte the 2.0 LEF (SHA-256
``184f548f...``). The 2.1 figures come from the 2.1 sign-off of record in
the release record.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - 2.0
     - 2.1
   * - Die, core, pins and M9 straps
     - as in the section on 2.0
     - the same, held to a table of the released 2.0 DEF
   * - LEF
     - SHA-256 ``184f548f...``
     - the same file
   * - Power on the workload, typical corner
     - 80.7 mW
     - 69.7 mW
   * - Static drop, worst rail
     - 1.15% (VDD), 1.06% on VSS
     - the same, because the SRAMs draw most of the current
   * - Setup slack at SS, hold slack at FF
     - 75.0 ps, 12.2 ps
     - 117.0 ps, 13.4 ps
   * - Clock insertion at SS, mean
     - 341.7 ps (188.6 ps at FF)
     - 368.8 ps (203.9 ps at FF)

What a chip built around 2.0 changes:

- Replace the timing views (slow and fast Liberty), the netlist, the SPEF and
  the GDS with those of the 2.1 package. The LEF and the floorplan stay.
- Budget 69.7 mW for each endpoint on the workload, 11.0 mW less than 2.0,
  and rerun the chip's static drop with the 2.1 power. The block's own drop
  stays at 1.15%.
- Rerun the chip's timing with the 2.1 views. The port budgets are the same,
  and the block's mean clock insertion grows by 27.1 ps at SS and 15.3 ps at
  FF, so the chip's balance to the block's clock pin moves by that much.

Nothing changes at the ports, in the registers or in the drivers. The scan
chains have the 2.0 lengths (8 chains of 1,766 and 1,767 flip-flops), and
every gate opens while ``scan_en`` is asserted, so the chains shift through
them. ``make handoff-2.1`` builds the 2.1 package into
``build/slot96_lp/handoff`` from the 2.1 routed database, with the 2.1 and
2.0 settings files, the detailed-placement hook, every setting the flow read,
the technology folder and the 1.1, 2.0 and 2.1 source patches, and compares
its LEF with the 2.0 one.

Release 3.0, the 64-cycle grade
-------------------------------

Release 3.0 is the 2.1 block at three round units. It sends and accepts one
packet every 64 cycles in each direction, one and a half times the rate of
2.x, and has an outline of its own, so the chip places it anew. Ports, pin
sides and order, pin layers, clocks, resets, test mode, registers and drivers
are those of 2.1, and the rest of this guide holds for 3.0 except where this
section says otherwise. The 3.0 figures come from the 3.0 sign-off run with
``--record`` (Release 3.0 sign-off).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - 2.0 and 2.1
     - 3.0
   * - Die (the LEF outline)
     - 279.72 x 139.86 µm, 39,122 µm²
     - 289.98 x 144.99 µm, 42,044 µm², exactly 2:1
   * - Core inside the die
     - 4.32 to 275.40 µm, 2.16 to 137.70 µm
     - 4.32 to 285.66 µm, 2.16 to 142.83 µm
   * - Link pins, south
     - 1.068 to 101.292 µm
     - 1.068 to 101.292 µm, unchanged
   * - Read-data pins, south
     - 101.676 to 153.900 µm
     - 101.676 to 153.900 µm, unchanged
   * - Write-data and command pins, south
     - 184.140 to 268.812 µm
     - 194.364 to 279.036 µm
   * - North pins
     - 129.324 to 190.716 µm, ``clk`` at 139.884 µm
     - 134.412 to 195.852 µm, ``clk`` at 144.972 µm
   * - Supply straps on M9
     - 25 a net, pitch 10.8 µm
     - 26 a net, VSS from 10.82 µm and VDD from 12.62 µm, pitch 10.8 µm
   * - Slot
     - 96 cycles
     - 64 cycles
   * - ``link_rx_ready`` low after a header that was not predicted
     - up to 105 cycles, longer than the slot
     - up to 54 cycles, within the slot
   * - Power on the workload, typical corner
     - 80.7 mW (2.0), 69.7 mW (2.1)
     - 73.9 mW (74.1 mW on the workload of release 3.0)
   * - Static drop, worst rail
     - 1.15% (VDD)
     - 1.15% (VDD)
   * - Setup slack at SS, hold slack at FF
     - 117.0 ps, 13.4 ps (2.1)
     - 90.0 ps, 10.9 ps
   * - Clock insertion at SS, mean
     - 368.8 ps (2.1)
     - 375.4 ps (205.4 ps at FF)

The link adapter keeps its place against the west part of the south edge,
because the link and read-data pins have not moved. The DRAM controller's
write-data and command buses must reach their pins 10.224 µm further east
than on 2.x, and the north pins move east by 5.088 µm with the middle of the
wider die. The chip's M9 mesh must cover the 26th pair of straps.

What a chip built around 2.x must change:

- Place the 3.0 LEF and GDS with its new outline, and reroute the DRAM
  controller's write-data and command buses and the north signals to the new
  pin positions.
- Extend the chip's M9 straps over the block's 26 strap pairs.
- Feed the link at one packet every 64 cycles each way. The link adapter
  still holds its beats after a header that was not predicted, now for up to
  54 cycles, which ``make s64-rx-recovery`` holds.
- Budget 73.9 mW for each endpoint on the workload, within the 80.7 mW of
  2.0, and rerun the chip's static drop with the 3.0 power.
- Rerun the chip's timing with the 3.0 views. The port budgets are the same.

A host that offers one request a slot gets one reply a slot only with enough
requests in flight. With ``j`` requests in flight, the oldest one's reply is
picked ``j * 64 + 6`` cycles after its last beat in the testbench's phase. A
read with a memory latency of 140 cycles is complete 179 cycles after its
last beat with a typical receive tag, and up to 205 with the slowest.
Therefore you need at least three in flight at 64 cycles, and four cover the
slowest case (Throughput workload that measures the steady state). With two,
a slow read leaves a slot without a reply, and a dummy goes in its place. The
DRAM controller's read latency sets how often this happens. The scan chains are 8 chains of 1,957
and 1,958 flip-flops. ``make handoff-3.0`` builds the 3.0 package into
``build/slot64/handoff`` from the 3.0 routed database, with the 3.0, 2.1 and
2.0 settings files, the 3.0 macro script, the 2.1 hooks, every setting the
flow read, the technology folder and the 1.1, 2.0, 2.1 and 3.0 source
patches.

Release 3.1, the 64-cycle grade with gated macro clocks
-------------------------------------------------------

Release 3.1 is release 3.0 with a clock gate in front of each of its 16 SRAM
clock pins. It drops into a chip floorplanned around 3.0: function, ports,
registers, the 64-cycle slot, die, core, pins, pin order, pin layers and the
M9 supply straps are those of 3.0, and its LEF is byte for byte the 3.0 LEF
(SHA-256 ``18d32499...``). The 3.1 figures come from the 3.1 sign-off of record
(Release 3.1 sign-off).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - 3.0 and 3.0.1
     - 3.1
   * - Die, core, pins and M9 straps
     - as in the section on 3.0
     - the same, held to a table of the released 3.0 DEF
   * - LEF
     - SHA-256 ``18d32499...``
     - the same file
   * - Power on the workload, typical corner
     - 73.9 mW
     - 40.3 mW
   * - Static drop, worst rail
     - 1.15% (VDD)
     - 0.30% (VDD)
   * - Setup slack at SS, hold slack at FF
     - 90.0 ps, 10.9 ps
     - 119.9 ps, 9.6 ps
   * - Clock insertion at SS, mean
     - 375.4 ps (205.4 ps at FF)
     - 384.6 ps (212.4 ps at FF)

What a chip built around 3.0 changes:

- Replace the timing views (slow and fast Liberty), the netlist, the SPEF and
  the GDS with those of the 3.1 package. The LEF and the floorplan stay.
- Budget 40.3 mW for each endpoint on the workload, 33.6 mW less than
  3.0.1, and rerun the chip's static drop with the 3.1 power.
- Rerun the chip's timing with the 3.1 views. The port budgets are the same.

Nothing changes at the ports, in the registers or in the drivers. The SRAMs
are read and written in the same cycles as in 3.0. Each gate opens while
``scan_en`` is asserted, so shift mode clocks the SRAMs as 3.0 does, and the
scan chains keep their 3.0 lengths. Note that the power saved depends on how
often the SRAM ports are used: a host that keeps the command queues and
staging buffers busier than the workload draws more, up to the 3.0 figure
with every port used in every cycle. ``make handoff-3.1`` builds the 3.1
package into ``build/slot64_lp/handoff`` from the 3.1 routed database, with
the 3.1, 3.0, 2.1 and 2.0 settings files, the 3.1 clock-tree hooks, the 3.0
macro script, the 2.1 hooks, every setting the flow read, the technology
folder and the source patches of all five releases, and fails unless its
LEF equals 3.0's.

Release 3.2, the 64-cycle grade with recovered hold repair
-----------------------------------------------------------

Release 3.2 is a new layout of the 3.1 netlist. It drops into a chip
floorplanned around 3.1: function, ports, registers, the 64-cycle slot, die,
core, pins, pin order, pin layers, the M9 supply straps and the macro
placement are those of 3.1, and its LEF is byte for byte the 3.1 LEF, which
is the 3.0 LEF (SHA-256 ``18d32499...``). The 3.2 figures come from the 3.2
sign-off of record (Release 3.2 sign-off).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - 3.1
     - 3.2
   * - LEF
     - SHA-256 ``18d32499...``
     - the same file
   * - Power on the workload, typical corner
     - 40.3 mW
     - 39.8 mW
   * - Setup slack at SS, hold slack at FF
     - 119.9 ps, 9.6 ps
     - 92.7 ps, 14.5 ps
   * - Hold buffers, cell area
     - 12,502, 15,063 µm²
     - 2,852, 14,277 µm²
   * - Scan chains
     - 8, stitched by place
     - 8, stitched by clock leaf, same lengths

What a chip built around 3.1 changes:

- Replace the timing views (slow and fast Liberty), the netlist, the SPEF and
  the GDS with those of the 3.2 package. The LEF and the floorplan stay.
- Replace the scan chain description. The chains keep their ports and
  lengths (seven of 1,958 flip-flops and one of 1,957), but the flip-flops
  follow each other by clock leaf, so the order of bits in a chain is new.
  The package carries the order as ``scan_chains.txt``, generated from its
  netlist, and test patterns must be generated again from it.
- Rerun the chip's timing with the 3.2 views. Hold inside the block is 14.5
  ps or more at FF, which leaves room for the 4 to 6 ps that flat chip timing
  takes from hold inside a block.
- Budget 39.8 mW for each endpoint on the workload, 0.5 mW less than 3.1.

Nothing changes at the ports, in the registers or in the drivers. Note that
in every release the four ``clk`` edges between the end of a shift and the
fall of ``test_mode`` run the logic on the shifted state, and the exit reset
reaches the output registers one edge after ``test_mode`` falls. In that
cycle the registered outputs can show shifted data, as ``mc_cmd_valid`` did
in the gate-level bench of the first 3.2 layout, so hold the memory
controller and the link adapter off the block while ``test_mode`` is high
and for one ``clk`` cycle after it falls (3.2 layout record). ``make handoff-3.2`` builds the 3.2 package into ``build/slot64_ar/handoff`` from
the 3.2 routed database, with the 3.2 settings files, hooks and hold margins,
the settings of every earlier grade, every setting the flow read, the cell
lists in effect (``cells_dont_use.txt``, ``cells_hold_buffers.txt``), the
scan chain description, the technology folder and the source patches of
every release, and fails unless its LEF equals 3.1's.

Release 3.2.1, the AXI4-Lite reset mend
---------------------------------------

Release 3.2.1 is the 3.1 source with one change in the AXI4-Lite slave,
laid out again with the 3.2 settings. It drops into a chip floorplanned
around 3.1 or 3.2 as 3.2 does: die, core, pins, pin order, pin layers, the
M9 supply straps and the macro placement are those of 3.1, and ``make
handoff-3.2.1`` fails unless its LEF equals 3.1's. The figures come from the
3.2.1 sign-off of record (Release 3.2.1 sign-off).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - 3.2
     - 3.2.1
   * - Power on the workload, typical corner
     - 39.8 mW
     - 40.2 mW
   * - Setup slack at SS, hold slack at FF
     - 92.7 ps, 14.5 ps
     - 126.8 ps, 14.3 ps
   * - Hold buffers, cell area
     - 2,852, 14,277 µm²
     - 2,782, 14,373 µm²
   * - Scan chains
     - 8, stitched by clock leaf
     - 8, stitched by clock leaf on the 3.2.1 placement, same lengths

What a chip built around 3.2 changes:

- Replace the timing views, the netlist, the SPEF, the GDS and the scan
  chain description with those of the 3.2.1 package. The chains keep their
  ports and lengths, but the order of bits is new, so test patterns must be
  generated again from ``scan_chains.txt``.
- Budget 40.2 mW for each endpoint on the workload, 0.4 mW more than 3.2.
  Hold inside the block is 14.3 ps or more at FF.
- A driver can rely on the rule of the interface document (Resets): every
  AXI4-Lite access accepted during a ``clk`` domain reset, or before it and
  not yet answered, is answered SLVERR and has not been performed, also when
  the driver took an earlier response only after the reset. Repeat such an
  access, and load every key again, after the reset. Releases up to 3.2
  perform an access held this way and answer it OKAY.

Nothing else changes at the ports, in the registers or in the drivers. The
one cycle after ``test_mode`` falls is as in 3.2.

Outline and placement
---------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Value
   * - Die (the LEF outline)
     - 271.08 x 135.54 µm, exactly 2:1, 36,742 µm²
   * - Core inside the die
     - 4.32 to 266.76 µm in x, 2.16 to 133.38 µm in y
   * - Signal pins
     - M5, 0.024 x 0.084 µm, at the south and north die edges
   * - Supply pins
     - M9 straps, see `Power`_
   * - Obstructions
     - M1 to M9 over the whole die

Nothing of the chip may be routed over the block, because its abstract
obstructs every metal layer. Place the block with its south edge against the
link adapter's north edge. Its origin must lie on a multiple of 0.048 µm in
x, so that the M5 pins meet the chip's M5 tracks, which the kit lays at
0.012 µm plus whole pitches of 0.048 µm. A block mirrored about the
y axis (MY) also keeps its pins on the tracks, because the die width less
twice the track offset is a whole number of M5 pitches. Rotations by 90°
turn the M5 pins and M9 straps across the chip's preferred directions and
must not be used.

On the south edge the link pins run from 1.068 to 101.292 µm, the read-data
pins from 101.676 to 153.900 µm, and the write-data and command pins from
175.500 to 260.172 µm. The link adapter abuts the first stretch. The DRAM
controller's buses must reach the other two from the south, so the adapter
must leave them free. No pin stands between 153.9 and 175.5 µm, where the
reorder data buffer sits against the edge.

Pin order
~~~~~~~~~

Bits run in ascending order and positions are the pin centres from the die's
west edge (the DEF of ``make final``, placed by the floorplan step, whose log
prints both south pitches).

.. list-table::
   :header-rows: 1
   :widths: 10 50 20 20

   * - Edge
     - Pins, west to east
     - From, to (µm)
     - Pitch (µm)
   * - South
     - ``link_rx_valid``, ``link_rx_last``, ``link_rx_ready``,
       ``link_tx_valid``, ``link_tx_last``, ``link_tx_ready``, then the link
       bytes interleaved as the adapter's pins run: ``link_rx_data[7:0]``,
       ``link_tx_data[7:0]``, ``link_rx_data[15:8]`` and so on to
       ``link_tx_data[127:120]``
     - 1.068, 101.292
     - 0.384
   * - South
     - ``mc_rdata_valid``, ``mc_rdata_last``, ``mc_rdata_ready``,
       ``mc_rdata_tag[5:0]``, ``mc_rdata[127:0]``
     - 101.676, 153.900
     - 0.384
   * - South
     - ``mc_wdata_valid``, ``mc_wdata_last``, ``mc_wdata_ready``,
       ``mc_wdata[127:0]``, ``mc_cmd_valid``, ``mc_cmd_ready``,
       ``mc_cmd_data[63:0]``
     - 175.500, 260.172
     - 0.432
   * - North
     - ``axi_clk_phase``, ``axi_rst_n``, ``irq``, ``rst_n``, ``scan_en``,
       ``scan_in[0]`` to ``scan_in[7]``, ``scan_out[0]`` to ``scan_out[7]``,
       ``test_mode``
     - 124.956, 135.036
     - 0.48
   * - North
     - ``clk``
     - 135.516
     - 
   * - North
     - ``s_axil_*`` in the order of the write address, write data, write
       response, read address and read data channels
     - 135.996, 186.396
     - 0.48

``clk`` stands on the M5 track nearest the middle of the edge, so the gaps
on either side of it are 0.528 and 0.432 µm.

Port timing
-----------

Every output comes from a flip-flop and every input goes into one, except
that a ready input also enables the output registers of its interface. The
budgets are the part of the cycle that the outside may take. They count from
the mean clock arrival at the block's port registers, not from the ``clk``
pin, and they assume the drivers and loads below.

.. list-table::
   :header-rows: 1
   :widths: 34 14 13 13 26

   * - Ports
     - Clock
     - Input
     - Output
     - Hold (min delay)
   * - ``link_*``
     - clk
     - 470 ps
     - 470 ps
     - 0 ps
   * - ``mc_*``
     - clk
     - 590 ps
     - 590 ps
     - 0 ps
   * - ``s_axil_*``
     - axi_clk
     - 1,180 ps
     - 1,180 ps
     - 0 ps
   * - ``irq``, ``axi_clk_phase``
     - clk
     - 
     - 470 ps
     - 0 ps
   * - ``scan_out[7:0]`` in functional mode
     - clk
     - 
     - 470 ps
     - 0 ps
   * - Every port in shift mode
     - scan_clk
     - 2,500 ps
     - 2,500 ps
     - 0 ps

Each input is assumed to be driven by a ``BUFx2_ASAP7_75t_R`` and each output
to drive 10 fF. The Liberty views give the delays for other drivers and
loads. ``rst_n`` and ``axi_rst_n`` have no budget. They are bounded inside the
block to one ``clk`` period from the pin to the first synchronizer stage.

The neighbours meet these budgets only if their interface registers are
clocked at the same time as the block's port registers. The block's own tree
adds its insertion delay after the ``clk`` pin. The ``min_clock_tree_path``
and ``max_clock_tree_path`` arcs of the Liberty views give it to your clock
tree builder. The mean arrival at the block's registers, measured when the
views were written (``make views`` on the one-unit layout, with an ideal edge
at the pin), is:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Corner
     - ``clk``
     - ``axi_clk``
   * - Slow (SS, 0.63 V, 100 C)
     - 299.4 ps
     - 304.7 ps
   * - Fast (FF)
     - 167.3 ps
     - 166.3 ps

``make handoff`` holds every port of the Liberty views to its budget, and
the manifest gives the least margin of each interface. On the one-unit
layout the least setup margin in the slow view was 138.6 ps
(``mc_wdata_ready``) and the least hold margin in the fast view 12.5 ps
(``mc_rdata_tag[2]``). The views carry no common path pessimism removal,
so these margins are smaller than the slacks that sign-off reports.

Clock
-----

The chip provides one clock, ``clk``, at 850 MHz (1,176 ps), with 35 ps of
setup and 8 ps of hold uncertainty allowed for. The block makes ``axi_clk``
itself, by gating ``clk`` on alternate cycles, and both clocks are balanced
in the block's one tree. ``axi_clk`` is high for the first half of one
``clk`` cycle in two.

The AXI4-Lite master must run on rising edges of ``clk`` at which
``axi_clk`` rises. The registered output ``axi_clk_phase`` is high in every
``clk`` cycle that begins with such an edge, and the master's clock divider
must follow it after every reset. The Liberty views relate the ``s_axil_*``
arcs to the ``clk`` pin, because ``axi_clk`` is made inside. At the chip you
must therefore time the paths to and from ``s_axil_*`` as two-cycle paths of
``clk`` (``set_multicycle_path -setup 2`` and ``-hold 1``), which is correct
only when the master follows ``axi_clk_phase``.

In shift mode the same pin carries ``scan_clk`` at 100 MHz.

Resets
------

Both resets are active low and asserted asynchronously. They are released
through synchronizers clocked by ``clk``, so the chip may release them at any
time, but a reset pin must never glitch, because any low pulse starts a
reset.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Rule
   * - ``rst_n``
     - Held low for at least 8 ``clk`` cycles with ``clk`` running. It clears
       the ``clk`` domain: datapath, queues, reorder table, registers and the
       key-slot valid bits. The link adapter and the DRAM controller of the
       same channel must be reset with it, because no transaction on
       ``link_*`` or ``mc_*`` survives it.
   * - ``axi_rst_n``
     - Held low for at least 8 ``clk`` cycles with ``clk`` running. It clears
       only the AXI4-Lite protocol state, and packet traffic goes on.

A reset released between ``clk`` edges 0 and 1 ends after edge 5, and edge 6
is the first functional edge. When both resets are asserted together, the
``axi_clk`` phase is set again as the first of them ends, which can lengthen
one ``axi_clk`` period to three ``clk`` cycles. An AXI4-Lite access can start
in the first ``axi_clk`` cycle after a reset ends.

Test mode and scan
------------------

In functional use tie ``test_mode`` and ``scan_en`` to 0. The functional SDC
holds ``scan_in[7:0]`` at 0 as well. They reach only the scan multiplexers,
so you may tie them low or share them with the chip's test controller.

For a scan shift, raise ``test_mode`` with ``clk`` running and give at least
two ``clk`` edges before you raise ``scan_en``. Those edges clear every
register, keys and keystream included, and shifting is held off until they
have passed. Then shift with ``scan_en`` at 1 and ``clk`` at no more than
100 MHz. The reset pins have no effect in test mode. When ``test_mode`` falls,
the block leaves test mode through a reset of both domains, which is released
like an ordinary reset, so the master must follow ``axi_clk_phase`` again.

There are eight chains, from ``scan_in[i]`` to ``scan_out[i]``. Every scan
flip-flop has only an inverting output, so a chain of odd length returns its
data inverted. The lengths are those that the scan stitch of the global
placement step printed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Chains
     - Flip-flops
     - Data at ``scan_out``
   * - 0 to 5
     - 1,678 each
     - As shifted in
   * - 6 and 7
     - 1,677 each
     - Inverted

Each ``scan_in`` and ``scan_out`` pin has its own buffer beside the pin. The
reset synchronizers and the test guard stay out of the chains.

Power
-----

The supply pins are the block's M9 straps. They run north to south over the
core, from 2.151 to 133.389 µm, 0.8 µm wide, in pairs 1.8 µm apart on a
pitch of 10.8 µm.

.. list-table::
   :header-rows: 1
   :widths: 15 15 35 35

   * - Net
     - Straps
     - West edge of the first and last (µm)
     - Pitch (µm)
   * - VSS
     - 24
     - 10.82, 259.22
     - 10.8
   * - VDD
     - 24
     - 12.62, 261.02
     - 10.8

The block's M8 is its own mesh and is obstructed, so the chip's M8 straps must
stop at the block's edge. The chip connects only through its M9. Lay a chip
M9 strap of the same net over every one of the block's M9 pins and join
those straps to the chip's grid beyond the die edge. The pins end 2.151 µm
inside the die edge, and the abstract obstructs that margin on M9 as well,
although the layout has no M9 there. Draw the crossing straps as power wiring
and check them on the merged GDS. The block's drop was computed with every M9
strap held at the supply, so every strap must be fed. With MY the VDD and VSS straps of each pair change places and move to other
offsets, so a chip mesh laid over an R0 instance does not fit a mirrored one.

Static IR drop
~~~~~~~~~~~~~~

The drops of the chip and the block add. The specification gives the block
2% of the supply on each rail, measured from its M9 pins, and your chip grid
must keep its own drop to those pins within the chip's budget less that 2%.
Two analyses of the one-unit layout give the block's own share.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Analysis
     - VDD
     - VSS
     - Power
   * - Sign-off command, typical corner (0.7 V), workload activity
     - 1.16%
     - 1.26%
     - 76.7 mW
   * - Final report of ``make final``, slow corner, default activity
     - 1.27%
     - 1.63%
     - 89.5 mW

The sign-off figure is the one held to the limit, so the block uses 1.26% of
its 2% on the worse rail. Both analyses rest on the SRAM macros'
typical-only views and are estimates.

Two instances on one chip
-------------------------

The two endpoints are independent. No signal runs between them, and each
needs its own link adapter, DRAM controller channel, AXI4-Lite master,
resets and scan connections.

- Each instance abuts its own link adapter on its south edge. Both may be
  placed R0 side by side. An MY instance needs a mirrored adapter pin order
  and its own chip M9 straps (see `Power`_).
- Keep the DRAM controller's buses clear of the other instance, which blocks
  every layer.
- Both instances take ``clk`` from the chip's tree, each with its own
  insertion delay, and each channel's adapter and controller registers must
  be balanced to their own instance's registers.
- Each instance makes its own ``axi_clk``. The phases of the two need not
  agree after a reset, so each master follows its own instance's
  ``axi_clk_phase``.
- The currents of both instances flow in the chip's grid, and each may use
  its 2% of drop inside.
- The chip's test controller sees 16 chains, eight for each instance, and
  may drive both instances' ``test_mode`` and ``scan_en`` from one source.

Hand-off package
----------------

``make handoff`` builds every view from the final layout into
``build/handoff``. From a clean checkout it runs the whole flow first, and
on a build folder that already holds the final layout it only writes the
views. It then checks the package and writes its manifest, and it fails when
a view is missing or empty, when an SDC sources a file, calls a procedure or
names an absolute path, when a timing view misses a port budget, when the
LEF does not match the die, or when an SDC or the SPEF does not read back
with the netlist in the timer without a warning. ``make handoff-negative``
shows each of these checks refusing a bad copy.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``oce_endpoint.gds``
     - The final layout with the kit's cells merged
   * - ``oce_endpoint.lef``
     - The abstract with the die outline, signal and supply pins, and
       obstructions
   * - ``oce_endpoint_slow.lib``, ``oce_endpoint_fast.lib``
     - Timing views at SS and FF, each written in a session of one corner,
       from the functional constraints without the input driving cell
   * - ``oce_endpoint.v``
     - Netlist of the final layout without fill and tap cells
   * - ``oce_endpoint.spef``
     - Parasitics of the final layout. The kit has one extraction corner, so
       it serves both timing corners.
   * - ``oce_endpoint_func.sdc``, ``oce_endpoint_shift.sdc``
     - The constraints of each mode, written from the final database with
       every value resolved. The port delays name the register whose clock
       arrival stands for the mean. Times are in ps and loads in fF.
   * - ``tech/``
     - The technology set-up's outputs: the don't-use lists, the clock
       cells, the hold buffers, the layer RC and the stage margins
   * - ``hooks/``
     - The layout settings and scripts of ``flow/``
   * - ``MANIFEST.txt``
     - Every file with its size and SHA-256 checksum, the commit and whether
       the tree was clean, the sign-off run of record and whether it matches
       the layout, the port margins of both views, and the figures that rest
       on the SRAM macros' typical-only views

``make eco-handoff`` builds the package of release 1.1 into
``build/eco/handoff`` from the ECO's final layout, with the same checks and
the same files. Its ``hooks/eco`` folder holds the ECO stage and its
patches, and its manifest names the ECO's sign-off record. The 1.1 views
have the same pins, outline and supply straps as 1.0's, so a chip built
around 1.0 takes them unchanged. In the two manifests of the 1.1 release
checkout, every interface's least margin is within 1.6 ps of 1.0's, except
the AXI4-Lite setup margin, which fell from 774.6 to 758.4 ps in the slow
view and from 954.6 to 948.1 ps in the fast one.

None of these files is committed. The SRAM macros have only a typical view,
used at both corners with a 10% derate. Every timing figure of a path into or
out of a macro, the minimum period of the timing views, the power and the IR
drop rest on it and are estimates.

What was not checked
--------------------

- No capture test or ATPG was run, because no installed tool runs them.
  The scan flush only shifts through every chain, and no SDC covers capture.
- The block has not been timed flat inside a chip, and the ``s_axil_*``
  multicycle paths of the chip are yours to constrain.
- No antenna check was made, because the kit has no antenna rules, and the
  abstract carries no antenna figures.
- Two instances side by side were not laid out or simulated together.
- The IR drop assumes every M9 strap at the supply, not the chip's bumps.
- The sign-off's DRC runs on the windows that it samples, not on the whole
  block.
