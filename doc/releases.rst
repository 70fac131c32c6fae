Release history
===============

The Nelson-OCE endpoint has been released in three speed grades, and every
release stays buildable from the same checkout. Releases 1.0 and 1.1 have
one AES round unit and a 192-cycle slot. Releases 2.0 and 2.1 have two round
units and a 96-cycle slot. Releases 3.0, 3.0.1 and 3.1 add a third grade
at three round units and a 64-cycle slot, release 3.2 lays out the 3.1
netlist again to recover hold-repair area, and release 3.2.1 mends the
AXI4-Lite slave's answer to requests held through a ``clk`` domain reset. A
release is signed off only by a
run of the sign-off command that ends in SIGNOFF PASS, with every project
check passing on the same layout.

Cell lists of each layout
-------------------------

The stock platform settings are read after the design's and assign their
own don't-use list, so every layout up to 3.1 was built with the stock list
(``*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*``), not with the technology set-up's,
and the stock floorplan and detailed placement stages resize cells with no
list at all. The set-up's list is in effect from release 3.2 on. The table
comes from ``make hold-cell-lists``, which reads each release's settings as
its make rules pass them (``runs/hold_3_1/dont_use.tsv``), and from ``make
s64ar-cell-lists`` for 3.2.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Release
     - Don't-use list in the flow
     - Hold buffers it leaves
   * - 1.0, 1.1, 2.0, 2.1, 3.0, 3.1
     - the stock list, 246 cells barred
     - ``BUFx2`` only
   * - 3.2
     - the technology set-up's list, 263 cells barred
     - ``HB1xp67`` to ``HB4xp67`` and ``BUFx2``

The 1.1 edit script sets no list, so its repair could use any cell of the
kit. The earlier layouts stay as they were built and released, and their
hand-off packages name the settings that their flow read.

Release 1.0
-----------

Release 1.0 is commit ``16a0ba0``, the block at one round unit, which
carries one packet every 192 cycles in each direction. Its sign-off of
record is ``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=6`` on a clean
checkout of that commit made beside the project, so that the lock check was
judged. It rebuilt the layout from the RTL to the GDS, ran the sign-off
command with its release bars and then every project check (Release 1.0
sign-off):

.. code-block:: text

   SIGNOFF PASS oce_endpoint: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   signoff: PASS

The 1.0 figures in ``runs/signoff.csv`` were recorded by a run with
``--record`` on a clean checkout of commit ``137afb8``, and the release run
gave the same figures. To build the release and its hand-off package from a
clean checkout of ``16a0ba0``:

.. code-block:: sh

   make signoff
   make handoff

At that commit ``make signoff`` rebuilds the layout from the RTL to the GDS,
runs the sign-off command and the project's own checks, and fails if any of
them fails. From release 1.1 on it builds and signs off the ECO as well.
``make handoff`` then collects into ``build/handoff`` the GDS, the LEF,
Liberty at the slow and fast corners, the netlist, the SPEF, a standalone
SDC for each mode (``func`` and ``shift``), the technology set-up's outputs,
a copy of the layout hooks, and a manifest with each file's checksum, the
commit and the sign-off run. The integration notes describe the package and
what the chip must provide.

Known limits of 1.0
~~~~~~~~~~~~~~~~~~~

- The block places 80,967 instances, taps and macros included, well over
  the 50,000 that the requirements estimate. The round unit is not the
  cause. The reorder table, the keystream engine's packets of keystream
  and the receive path's buffers hold two thirds of the 13,434 flip-flops
  (design plan, Size and round units).
- One mutant of the last draw survives, within the bars. It is the constant
  of the receive path's skip pop. The ``replay`` run reaches the only state
  where it acts, a packet whose seventh beat lacks ``last``, but the mutant
  only rewrites the held tag of a packet that has already failed its
  framing, and the next packet rewrites it again before its own check. It
  is taken as equivalent at the ports.
- Hold at the fast corner has 13.3 ps of slack. A chip that times the block
  flat may read a few ps less than the block alone.
- DRC runs on the windows that the sign-off command samples. The kit has no
  antenna rules, so antenna was not checked. No ATPG or capture test was
  run, and the scan flush shifts every chain.
- Power and IR drop rest on the SRAM macros' typical-only views and are
  estimates, as is every timing figure of a path into or out of a macro.
- Only setup at the slow corner in the functional mode was correlated
  between the stages and sign-off. Hold, the fast corner and the shift mode
  were not.
- Two instances were not laid out together on one chip. The integration
  notes give what the chip must do for them.

Release 1.1
-----------

Release 1.1 is commit ``c000009``. It is release 1.0 with one functional
change, made as an ECO on the 1.0 routed database. ``DROP_COUNT``,
``REPLAY_COUNT`` and ``STRAY_COUNT`` stop at 0xFFFF instead of wrapping, and
a write with all strobes subtracts the written value from a counter,
stopping at 0 (interface, Registers). Drivers read a counter and
write the value back, and a 1.0 driver that adds read differences must
change (integration notes, Event counters from release 1.1). The outline,
pins, clock tree and the placement of every unchanged cell are those of 1.0.
The ECO added 640 cells, removed 152, moved none and routed 988 nets again.

Its sign-off of record, ``make signoff SIGNOFF_ARGS=--release
SIGNOFF_JOBS=6`` on a clean checkout of ``c000009``, gave (Release 1.1
sign-off):

.. code-block:: text

   SIGNOFF PASS oce_endpoint: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS oce_endpoint-satcount: 31 passed; not applicable: antenna, rebuilt, levels
   signoff: PASS

The ECO's figures in ``runs/signoff.csv`` were recorded by a run with
``--record`` on the layout built from commit ``0c927ae``, and the release
checkout rebuilt both layouts with the same DEFs. To build both releases and
the 1.1 hand-off package from a clean checkout of ``c000009``:

.. code-block:: sh

   make signoff
   make eco-handoff

``make signoff`` rebuilds the 1.0 layout from the RTL to the GDS, makes the
patched copy in ``build/eco/tree``, synthesizes it, runs the ECO stage on the
1.0 routed database and writes the ECO's GDS and views. It then runs the
sign-off command on ``signoff/oce_endpoint.toml`` (1.0) and
``signoff/oce_endpoint-satcount.toml`` (1.1), and the project's checks on
both layouts, and fails if any of them fails. ``make eco-handoff`` collects
the 1.1 package into ``build/eco/handoff``, with the same files as 1.0's
and the ECO stage and its patches under ``hooks/eco``. ``make handoff``
still builds the 1.0 package. The ECO is recorded in Counter ECO on the 1.0
routed database.

Known limits of 1.1
~~~~~~~~~~~~~~~~~~~

- In the ECO, the counters' new logic is 34 cells deep and keeps 115.6 ps of
  setup slack at SS, where 1.0 had 370.7 ps. The block's worst paths are
  elsewhere and did not move.
- No mutant of the sign-off's draw falls in the changed counter lines, so
  the mutant score says nothing about the change. Hand-made variants were
  run instead, and one survives the top-level testbench. It is
  ``DROP_COUNT`` alone wrapping, because saturating it through the link is
  too slow for the testbench. The patched unit testbench catches it, and it
  runs in CI but not under the sign-off command.
- The sign-off's DRC samples windows. The default draw judged three of the
  ten windows that hold changed cells, and draws with ``--seed 1`` and
  ``--seed 6`` judged the rest (Counter ECO on the 1.0 routed database).
- The floorplan check and the stage-slack correlation were not run on the
  ECO's layout, which has no floorplan or placement stage. They stand from
  1.0, because the ECO's frozen check holds the outline, pins, pin order and
  placement (design review, row E3).

Release 2.0
-----------

Release 2.0 is commit ``7694613``, the 96-cycle speed grade. It is the 1.1
block at two round units, which carries one packet every 96 cycles in each
direction, on a die of its own, 279.72 x 139.86 µm (39,122 µm², exactly
2:1). Its source is the checkout with the 1.1 patches of ``eco/patches`` and
the 2.0 patches of ``slot96/patches`` applied, which make builds in
``build/slot96/tree``. The 2.0 patches set the default of ``ROUND_UNITS`` to
2, let the receive keystream go first while transmit has time to spare, and
let GHASH take turns between the directions. The last two were needed
because the 1.1 testbench failed ``gaps`` and measured 97 cycles a packet at
two units (Two-unit bench misses and the scheduling patches). The layout is a full implementation from
the 2.0 netlist with the settings file ``slot96/config.mk``, which holds
only the core and the die. A header that was not predicted can hold
``link_rx_ready`` low for up to 105 cycles at two units, longer than the
slot (interface, Receive), and the integration notes give what a chip built
around 1.x must change.

The sign-off of record of release 2.0 is ``make signoff
SIGNOFF_ARGS=--release SIGNOFF_JOBS=4`` on a clean checkout of commit
``7694613`` made beside the project, so that the lock check was judged. It
built all three layouts, ran the three configurations side by side and every
project check on each layout. The kernel stopped the 1.0 configuration's run
out of memory, so that configuration was run again with ``--release`` in the
same checkout (Release 2.0 sign-off). The verdicts of record were:

.. code-block:: text

   SIGNOFF PASS oce_endpoint: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS oce_endpoint-satcount: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS oce_endpoint_slot96: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every project check passed on each layout. From the next commit on, ``make
signoff`` runs the configurations one after another unless
``SIGNOFF_PARALLEL=1`` is given.

The 2.0 figures in ``runs/signoff.csv`` were recorded by a run with
``--record`` on the 2.0 layout of commit ``5e6c0f4``, which ended in SIGNOFF
PASS with 29 checks passed. Release 2.0 sign-off gives the verdicts, the
figures of 1.1 and 2.0 side by side, the five worst setup and hold paths and
the DRC coverage. To build and sign off all three releases and build the 2.0
hand-off package from a clean checkout of ``7694613``:

.. code-block:: sh

   make signoff
   make handoff-2.0

``make signoff`` rebuilds the 1.0 layout and the 1.1 ECO as before, makes the
2.0 copy in ``build/slot96/tree``, synthesizes it at two round units and
runs the whole layout flow in ``build/slot96/pnr`` with the 2.0 settings
file. It then runs the sign-off command on the three configurations,
``signoff/oce_endpoint_slot96.toml`` being 2.0's, and every project check on
each layout. ``make signoff-1.0``, ``make signoff-1.1`` and ``make
signoff-2.0`` sign off one release each. ``make handoff-2.0`` collects the
2.0 package into ``build/slot96/handoff``, with its own settings file, the
settings that its flow read, its technology folder and its source patches,
and ``make handoff-1.0`` and ``make handoff-1.1`` still build the 1.x
packages. The limits of 2.0 are listed with those of 2.1 below.

Release 2.1
-----------

Release 2.1 is commit ``d59f4c7``. It recovers power at the 96-cycle grade
and is release 2.0 with 118 clock gates, 116 of them new, on the register
banks that load in few cycles of the workload. These are the reorder table's
entries, the keystream buffers, the receive staging and ciphertext
registers, the transmit beats, the write buffer and the commit captures.
Each gated bank loads on every edge of its gated clock, so its hold
multiplexers go, and its gate stays open while reset is asserted. Function,
ports, registers, the 96-cycle slot, the die, core, pins and M9 supply pins
are those of 2.0, and the LEF is the 2.0 LEF, so a chip built around 2.0
changes only its timing and power views (integration notes). Power on the
workload falls from 80.7 mW to 69.7 mW, and cell area from 12,609 µm² to
12,226 µm².

.. image:: slot96_lp_route.png
   :width: 480

The picture is the routed layout of release 2.1. Its source is the checkout
with the patches of ``eco/patches``, ``slot96/patches`` and
``slot96_lp/patches`` applied, which make builds in
``build/slot96_lp/tree``. The 2.1 patches add a ``scan_en`` port for the
gates' test input to six units, tie it low in those units' testbenches and
add the gates. The layout is a full implementation in ``build/slot96_lp``
with ``slot96_lp/config.mk``, which reads the 2.0 settings and changes the
target density and the detailed-placement hook (2.1 layout and closure). The
gates, their enable duty and the area each saves are in the design plan.
At the 2.1 commit, releases 1.0, 1.1 and 2.0 stay buildable and unchanged
from the same checkout. Their RTL, testbench, unit testbenches, constraints,
layout scripts, design file, synthesis script and the 1.1 and 2.0 patches
and settings are locked.

The sign-off of record of release 2.1 is ``make signoff-2.1
SIGNOFF_ARGS=--release SIGNOFF_JOBS=4`` on a clean checkout of commit
``d59f4c7`` made beside the project, so that the lock check was judged. It
built the 2.0 layout as the start of the ``frozen`` check and the 2.1 layout
from the RTL, ran the sign-off command with its release bars, and then every
project check on the 2.1 layout, in 54 minutes (Release 2.1 sign-off):

.. code-block:: text

   SIGNOFF PASS oce_endpoint_slot96_lp: 31 passed; not applicable: antenna, rebuilt, levels
   signoff: PASS

The 2.1 figures in ``runs/signoff.csv`` were recorded by a run with
``--record`` on the 2.1 layout of commit ``2fe4fb8``, and the release run
rebuilt the same DEF and judged its figures against them. In the same
checkout ``make release-layouts`` rebuilt the 1.0, 1.1 and 2.0 layouts, each
with the DEF of its release run. A clean clone's ``.ci/run`` with an
empty ``HOME`` took 14 min 4 s at commit ``2fe4fb8``, with the 1.x, 2.0 and
2.1 lanes side by side. To sign off 2.1 and build its hand-off package from
a clean checkout, and to rebuild the earlier releases' layouts:

.. code-block:: sh

   make signoff-2.1
   make handoff-2.1
   make release-layouts

``make signoff-2.1`` builds the 2.0 layout, which the ``frozen`` check
starts from, then makes the 2.1 copy in ``build/slot96_lp/tree``,
synthesizes it and runs the layout flow in ``build/slot96_lp/pnr`` with the
2.1 settings file. It runs the sign-off command on
``signoff/oce_endpoint_slot96_lp.toml`` and every project check on the 2.1
layout. ``make handoff-2.1`` collects the 2.1 package into
``build/slot96_lp/handoff``, with the 2.1 and 2.0 settings files, the
detailed-placement hook, the settings that the flow read, the technology
folder and the patches of 1.1, 2.0 and 2.1, and compares its LEF with 2.0's.
The package of record was built at commit ``6291ba3``, which adds the
floorplan hooks to the package's list and changes nothing in the layout. At
that commit ``make signoff`` builds and signs off all four releases one
after another, and it was not run for this release.

Known limits of 2.0 and 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- In 2.1, hold at the fast corner has 13.4 ps of slack, on scan hops. It is
  12.2 ps in 2.0 and 13.3 ps in 1.x.
- The power recovery step at placement changed no cell in 2.1. The
  placement misses its margin with ideal clocks, and the repair takes itself
  back (2.1 layout and closure). The goal was met by the clock gates alone.
- The SRAM macros draw 55.1 of the 69.7 mW in 2.1, 38.1 mW of it on their
  clock pins at every edge by the kit's Liberty. The 2.1 gates do not reach
  the macros' clocks, so that share is left as it was (Power of releases 2.0 and 2.1).
- The bench does not notice a receive target gate whose enable misses its
  prediction term, but the receive-path unit testbench does. The bench also
  misses a gate that stays shut in reset at the RTL, which is left to the
  reset-clear check on the final netlist.
- DRC of 2.1 judged 254 of the 392 windows over eight draws, all passing.
  The 138 unchecked windows are listed in Release 2.1 sign-off, 70 of them
  mostly over the SRAM macros.
- The layout is close to its routing capacity at the receive staging
  buffer's pin edge. A one-track move of one pin, in a planted fault, left
  one gcell edge one track over capacity after global routing.
- The reset-clear check does not compare the clock divider's two
  free-running flip-flops, which take no reset by design. From random starts
  a single flip-flop that a gate keeps shut differs in half the runs, so the
  check relies on banks of eight or more.
- A change that drops ``~test_mode`` from the enables of the keystream
  engine's H gates, so that H also loads in test mode, was noticed by no
  test of 2.1. The load condition of 2.0 had the same term and the same gap.
  The hash key gate testbench of 3.0 (``oce_h_gate_tb``) catches it, and
  passes on the 2.1 copy too, but it is not part of the 2.1 sign-off.
- At two round units a header that was not predicted can hold
  ``link_rx_ready`` low for up to 105 cycles, longer than the 96-cycle slot
  (design review, row G3). ``make slot96-rx-recovery`` holds the keystream
  unit test's figure to that bound.
- The 2.0 scheduling patches were judged on the testbench's traffic. The
  phase between the testbench's requests and the transmit slot is set by
  the testbench, and in ``workload`` a read reply at the longest memory
  latency has about 10 cycles of margin (Two-unit bench misses and the scheduling patches).
- The sign-off command does not take ``goals`` as the check of a planted
  fault, so the 2.0 source that leaves ``ROUND_UNITS`` at 1 is caught by the
  2.0 synthesis check, which finds the unpatched ``oce_endpoint.v`` read.
  Its throughput of 192 cycles against the goal of 96 was shown by hand
  (Planted faults).

Release 3.0
-----------

Release 3.0 is the 64-cycle speed grade. It is the 2.1 block at three round
units, with a 64-bit GHASH digit and a second transmit keystream buffer, and
it carries one packet per 64-cycle slot in each direction, on an outline of
its own. Its source is the checkout with the patches of ``eco/patches``,
``slot96/patches``, ``slot96_lp/patches`` and ``slot64/patches`` applied,
which make builds in ``build/slot64/tree``. The layout settings are in
``slot64/config.mk``, and the sign-off configuration is
``signoff/oce_endpoint_slot64.toml``.

Release 3.0 is commit ``47dd28b``. Its sign-off of record is ``make
signoff-3.0 SIGNOFF_ARGS=--release SIGNOFF_JOBS=4`` on a clean checkout of
that commit made beside the project. It built the 3.0 layout, ran the
sign-off command with its release bars and every project check on the 3.0
layout (Release 3.0 sign-off). Every check but ``goals`` passed, and every
project check passed:

.. code-block:: text

   SIGNOFF FAIL oce_endpoint_slot64 (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels

The goal ``bench_packet_cycles`` reads 67 against at most 64 and stands in
``signoff/pending``, so without the release bars the run ends in SIGNOFF
OPEN, and with them nothing may be open. Release 3.0 is therefore not signed
off. The 3.0 figures in ``runs/signoff.csv`` were recorded by a run with
``--record`` on the layout of commit ``3205732``, which ended in SIGNOFF OPEN
with 28 checks passed, and the release run rebuilt the same DEF and judged
its figures against them. ``make handoff-3.0`` built the 3.0 package in the
same checkout.

A clean clone's ``.ci/run`` with an empty HOME passed in 15 min 25 s at
commit ``880fbe9``, with the 1.x, 2.0, 2.1 and 3.0 lanes side by side.

Release 3.0.1
-------------

Release 3.0.1 is commit ``cbf7300``. It is release 3.0, with the same
source, patches, settings and layout, judged with a throughput workload that
measures the steady state. In release 3.0, ``workload`` offered one request a
slot, and its requests in flight reached the three that a 64-cycle slot
needs only at the first read that outlasted a two-slot window. When that
fell after packet 8 the figure counted the host's warm-up, and it read 67
in 16 of 24 seeds. The run now starts with three reads that the memory
model answers at its maximum latency of 140 cycles, so the warm-up ends
before the window at every grade (Throughput workload that measures the
steady state, review row T6). Every other request, the window and every
check of the run stay. The 3.0 block reads 64 at every seed from 1 to 24,
the 2.x copies 96 and the 1.x copies 192. Two 3.0 copies that lose rate
still read 72 and 69 (Workload figure of 3.0 copies that lose rate).

The interface document now states when a ``CTRL`` write reaches the slot
decision. The first boundary to see it is the one three cycles after its
accept, in every release. The testbench holds the block to that figure in
both directions (CTRL.ENABLE at the slot boundary). This was a known limit
of 3.0.

Its sign-off of record is ``make signoff-3.0 SIGNOFF_ARGS=--release
SIGNOFF_JOBS=4`` on a clean checkout of that commit made beside the project
(Release 3.0.1 sign-off):

.. code-block:: text

   SIGNOFF PASS oce_endpoint_slot64: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   signoff: PASS

Every project check passed on the same layout. The run rebuilt the 3.0 DEF
(``deadabe9…``). Only the bench figures and the power on the workload moved
against 3.0, from 67 to 64 cycles a packet and from 74.1 to 73.9 mW. Release
3.0.1 is the first signed-off release of the 64-cycle grade.

A clean clone's ``.ci/run`` with an empty HOME passed in 20 min 13 s at
commit ``044d60e``, with the enable probe after the four lanes.

Known limits of 3.0 and 3.0.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~


- The throughput figure rests on the warm-up of ``workload``, which starts
  with three reads at the memory's maximum latency (Throughput workload that
  measures the steady state). The 3.0 block reads 64 at every seed from 1 to
  24, with four requests in flight. With the start of release 3.0 it read 67
  in 16 of those seeds.
- The 2.0 and 2.1 copies read 100 cycles a packet at seeds 14, 17 and 22 on
  the start of release 3.0. Their release runs used seed 1, which reads 96.
  On the corrected start they read 96 at every seed with three requests in
  flight. The third one has a margin of only 3 cycles, because the first
  read is complete 3 cycles after the pick that it misses.
- ``workload`` sets no limit on receive stalls, so a receive path that
  loses rate passes every check of the run, and only its figure shows the
  loss (Workload figure of 3.0 copies that lose rate).
- After a key load or another write that discards the transmit keystream,
  the testbench still excuses every empty slot up to the next packet.
- In ``gaps`` the receive tag passes more than 40 cycles after the last beat
  in 33 of 50 packets (median 48, at most 76), after headers that were not
  predicted. In ``workload`` it passes at a median of 20 cycles.
- The slot decision sees a ``CTRL`` write from the boundary three cycles
  after its accept, as the interface document now states (Transmit). The
  testbench holds the block to it, but every bench run has its boundaries
  between ``axi_clk`` edges, so a transmit path that sees the write one cycle
  early passes the testbench. Only the enable probe (``make enable-timing``,
  run at each landing) catches it.
- Hold at FF is 10.9 ps, on scan hops out of gated keystream buffers, 2.5 ps
  under 2.1's.
- The 3.0 unit testbenches drive GHASH and the engine with the feed timing
  of the transmit and receive paths as read from the RTL, without the paths
  themselves, and the engine testbench leaves GHASH out. No test shows that
  the 2.0 rule of turns is still needed at the 64-bit digit.
- The stage margins were derived from one layout at each of three sets of
  margins. The spread between layouts at equal margins was not measured at
  three units.
- The one surviving mutant is the receive path's skip pop, as in 1.x and 2.x.
- The SRAMs draw 55.1 mW of the 73.9 mW, and their clocks are not gated.
- The DRC deck ran on 296 of the die's 435 windows of the 3.0.1 GDS, over
  the release draw and eight more seeds, with no marker outside the stock
  rules. ``scripts/drc_coverage.py`` lists the 139 windows never drawn. For
  release 3.0, 63 of its 139 lay mostly over the SRAM macros.

Release 3.1
-----------

Release 3.1 is commit ``3910cec``. It recovers power at the 64-cycle grade
and is release 3.0 with a clock gate in front of each of its 16 SRAM clock
pins: ``rclk`` and ``wclk`` of the six register files, enabled by the read
and write strobes, and ``clk`` of the two data buffers and the two key
stores, enabled by ``ce``. The strobes still reach the macros, so every read
and write happens in the same cycle as in 3.0. Function, ports, registers,
the 64-cycle slot, the die, core, pins and M9 supply pins are those of 3.0,
and the LEF is the 3.0 LEF, so a chip built around 3.0 changes only its
timing and power views (integration notes). Power on the workload falls from
73.9 mW to 40.3 mW, against the goal of 50.0 mW, and cell area from
15,216 µm² to 15,063 µm².

.. image:: slot64_lp_route.png
   :width: 480

The picture is the routed layout of release 3.1. Its source is the checkout
with the patches of ``eco/patches``, ``slot96/patches``,
``slot96_lp/patches``, ``slot64/patches`` and ``slot64_lp/patches``
applied, which make builds in ``build/slot64_lp/tree``. The 3.1 patches add
the gates and a test input to the three SRAM wrappers, and tie the test
input low in the SRAM unit testbench. The layout is a full implementation in
``build/slot64_lp`` with ``slot64_lp/config.mk``, which reads the 3.0
settings and changes only the clock-tree hooks (Layout of the 64-cycle grade
with gated macro clocks). The gate table, each pin's power, duty and strobe
slack are in Macro clock gates of release 3.1, and the tree checks in Macro
clock checks of release 3.1. Every earlier release stays buildable and
unchanged from the same checkout.

The sign-off of record of release 3.1 is ``make signoff-3.1
SIGNOFF_ARGS=--release SIGNOFF_JOBS=4`` on a clean checkout of commit
``3910cec`` made beside the project. It built the 3.0 layout as the start of
the ``frozen`` check and the 3.1 layout from the RTL, ran the sign-off
command with its release bars, and then every project check on the 3.1
layout, in 84 minutes (Release 3.1 sign-off):

.. code-block:: text

   SIGNOFF PASS oce_endpoint_slot64_lp: 31 passed; not applicable: antenna, rebuilt, levels
   signoff: PASS

The 3.1 figures in ``runs/signoff.csv`` were recorded by runs with
``--record`` on the 3.1 layout of commit ``fce453d``, and the release run
rebuilt the same DEF (``ab7f0dea…``) and judged its figures against them.
In the same checkout ``make release-layouts`` rebuilt the 1.0, 1.1, 2.0,
2.1 and 3.0 layouts, each with the DEF of its release run, and the 3.1 DEF
was added to ``runs/release_defs.sha256``. ``make handoff-3.1`` built the
3.1 package there, and its LEF equals 3.0's. The released 1.0, 1.1, 2.0 and
2.1 final netlists each passed the gate-level bench with the 3.0.1
testbench, 24 of 24 items (Earlier netlists on the 3.0.1 testbench). A
clean clone's ``.ci/run`` with an empty ``HOME`` passed in 24 min 56 s at
commit ``c399653`` on an otherwise idle machine, with the five lanes side by
side and the enable probe and the trace comparison (3 min 13 s) after them.
It had passed in 23 min 4 s at ``ead30e8`` while the release run shared the
machine.

Known limits of 3.1
~~~~~~~~~~~~~~~~~~~


- The power figure rests on the kit's abstract macro Liberty, which is
  typical only and puts 1.345 pJ on each clock edge of a macro pin, and on
  the 17.0 mW that the sign-off configuration assumes for the macros. The
  saving follows the ports' duty on the workload. A host that keeps the
  command queues or staging buffers busier draws more, up to the 3.0.1
  figure.
- With gated clocks the locked macro models no longer drive X after an edge
  without a read, so stale read data is no longer flagged in 3.1 runs. The
  3.0 runs keep that check, and ``make s64lp-trace-compare`` requires every
  macro port of every bench run to see the same cycles, addresses and data
  in 3.0 and 3.1.
- The trace comparison logs only the edges at which a strobe is asserted. A
  gate that opens more often than its strobe changes only the power, and no
  function test sees it. Both planted gate faults fail every bench run too,
  so the comparison has not been shown to catch a fault that the bench
  misses.
- The macro clock report gives each macro pin's latency beside 3.0's and its
  skew to its registers without a limit on either.
- The gate table's duties come from the workload run as the sign-off's
  power item builds it. The testbench draws its stimulus from one generator
  that several processes call in the same step, so the team's simulator
  splits the 40 commands over the command queues differently. With the
  sign-off's own netlist duties the saving differs by 0.02 mW.
- The placer's repair took the port buffer off ``link_rx_valid``, and the
  3.1 tree hook puts it back and keeps it. ``test_mode`` meets logic beside
  its buffer, as in 3.0. The sign-off's port-buffer check judges only
  inputs that switch, and ``test_mode`` is held by case analysis in every
  mode (Cell lists and the 3.1 review items).
- Hold at FF is 9.6 ps, on scan hops, against 10.9 ps in 3.0.
- The stage margins are those of 3.0, and the 3.1 layout was built once
  with them. The stage-slack check reads needs of 0.3, 0.0 and 10.2 ps.
- The one surviving mutant is the receive path's skip pop, as in 3.0. None
  of the 52 drawn mutants falls on a line that the 3.1 patches add (Release
  3.1 sign-off).
- The DRC deck ran on 294 of the die's 435 windows of the 3.1 GDS, over
  the release draw and eight more seeds, with no marker outside the stock
  rules. ``scripts/drc_coverage.py`` lists the 141 windows never drawn.
- The four-state bench was not run on the 3.1 copy before the release. Run
  afterwards, ``make s64lp-bench-fourstate`` passed all 12 runs (Cell lists
  and the 3.1 review items).
- The layout was built with the stock platform's don't-use list, not the
  technology set-up's (Cell lists of each layout).

Release 3.2
-----------

Release 3.2 is commit ``1ab72db``. It is a new layout of the 3.1 netlist that
recovers hold-repair area at the 64-cycle grade: the technology set-up's cell
lists are in effect at every stage, the scan chains are stitched again by
clock leaf after the tree is built, and hold repair uses the set-up's hold
buffers at a margin derived for each stage. Source, netlist, function,
ports, registers, die, core, pins, M9 supply pins, macro placement and LEF are
those of 3.1, so a chip built around 3.1 changes only its timing, power and
test views (integration notes). Hold buffers fall from 12,502 to 2,852, cell
area from 15,063 µm² to 14,277 µm² against the goal of 14,700 µm², and power
on the workload from 40.34 mW to 39.82 mW against 40.4 mW.

.. image:: slot64_ar_route.png
   :width: 480

The picture is the routed layout of release 3.2. Its source is the 3.1
copy, made again in ``build/slot64_ar/tree`` and compared file for file with
the 3.1 copy, and the layout is a full implementation in ``build/slot64_ar``
with ``slot64_ar/config.mk`` (Layout of the 64-cycle grade with recovered hold
repair). The hold margins, the power attempts and the planted hold-buffer
fault are derived there.

Release 3.2 is not signed off. Its release run, ``make signoff-3.2
SIGNOFF_ARGS=--release SIGNOFF_JOBS=4`` on a clean checkout of commit
``1ab72db`` made beside the project, built the 3.1 layout from the locked
3.1 sources as the start of the ``frozen`` check and the 3.2 layout from the
RTL, ran the sign-off command with its release bars, and then the project
checks on the 3.2 layout (Release 3.2 sign-off):

.. code-block:: text

   SIGNOFF FAIL oce_endpoint_slot64_ar (not signed off): 30 passed; failed: faults; not applicable: antenna, rebuilt, levels

Every check passed but ``faults``. Two chain faults ran their command in the
copy without the fault, which lacked the final netlist, so the sign-off could
not judge them. Their entries name the files that the command reads from
commit ``91053e7`` on, and the release run has not been repeated.

The 3.2 figures in ``runs/signoff.csv`` were recorded by two runs with
``--record`` on the layout of the project's build at ``31c1995`` and later
commits (DEF ``8f72b63e…``), and the release run rebuilt the same DEF and
judged its figures against them. ``make release-layouts`` rebuilt every
earlier layout to its release DEF, and the 3.2 DEF was added to
``runs/release_defs.sha256``. ``make handoff-3.2`` built the 3.2 package,
whose LEF equals 3.1's. A clean clone's ``.ci/run`` with an empty ``HOME``
passed in 19 min at ``1ab72db`` while the release run shared the machine.
The CI lanes are described in the release record.

Known limits of 3.2
~~~~~~~~~~~~~~~~~~~

- A read, register write or ``KEY_CMD`` that the AXI4-Lite slave holds
  behind a response that the master keeps waiting through a ``clk`` domain
  reset is performed after the reset and answered OKAY, and a ``KEY_CMD``
  held this way loads the all-zero key into a valid slot. Every release up
  to 3.2 has this slave. Release 3.2.1 answers such a request SLVERR.
- The power figure rests on the kit's abstract macro Liberty, which is
  typical only, and on the 17.0 mW that the sign-off configuration assumes
  for the macros, as in 3.1.
- When ``test_mode`` falls, the registered outputs can show shifted data for
  one ``clk`` cycle, because the test guard lets the logic run on the shifted
  state and the exit reset reaches the outputs one edge later. The
  gate-level bench of the first 3.2 layout failed its ``testmode`` run on
  ``mc_cmd`` for this reason. The layout of record passes it with its own
  chain order, as 3.1 does with its own (3.2 layout record).
- No hop between flip-flops of the 3.2 layout has one hold buffer and a bare
  FF slack under 0 by the flow's estimate, so the planted hold-buffer fault
  removes the only hold buffer before a key-store data input.
- The slew and capacitance repair that follows the hold repair at global
  route can size a hold buffer to a faster cell, and nothing repairs hold
  after it. The 3.2 layout kept 16.1 ps of hold at FF in the flow's view of
  that stage, against its 15 ps margin.
- Data inputs take 1,187 hold buffers against 580 in 3.1. Why was not looked
  into.
- The tree stage built 1,175 clock buffers, 912 of them at the leaves,
  against 790 and 605 in 3.1, with the tree settings of 3.1, and five macro
  clock gates take a buffer of their own. Why the sink clusters are
  smaller was not found.
- The candidate layouts of the hold margins were built at four threads and
  read with the project's correlations, not with the sign-off. The layout of
  record is built at eight.
- The chain order is new, so the scan patterns of 3.1 do not apply.
- The DRC deck ran on 87 of the die's 435 windows of the 3.2 GDS, in the
  release draw alone, with no marker outside the stock rules. The other 348
  windows were not drawn.

Release 3.2.1
-------------

Release 3.2.1 is commit ``b6e046b``, whose source and layout settings are
those of ``b7fc3b1``; the commits between them changed records alone. It is
the 3.1 source with one mend in the AXI4-Lite slave: a read, register write or ``KEY_CMD`` that the slave
holds behind a response through a ``clk`` domain reset is answered SLVERR
and performs no register access (interface document, Resets). The
testbench's ``reset_clk`` run holds responses through a reset of ``rst_n``
with such requests behind them, and fails on the 3.1 source. The layout is a
full implementation of the 3.2.1 netlist in ``build/slot64_hr`` with
``slot64_hr/config.mk``, which reads the 3.2 settings and adds two hooks:
hold is repaired once more at the end of global route, and a clock-tree net
whose sinks read over 75 ps of slew is split between two copies of its
buffer. Die, core, pins, pin order, supply pins and macro placement are
those of 3.1 and 3.2. Setup at SS is 126.8 ps, hold at FF 14.3 ps, power on
the workload 40.16 mW against the goal of 40.4 mW, and cell area 14,373 µm²
against 14,700 µm².

.. image:: slot64_hr_route.png
   :width: 480

The picture is the routed layout of release 3.2.1 (``make
s64hr-route-image``). The mend, the two layout corrections and the figures
beside 3.2 are in the 3.2.1 release record (Release 3.2.1 sign-off).

Its sign-off of record, ``make signoff-3.2.1 SIGNOFF_ARGS=--release
SIGNOFF_JOBS=4`` on a clean checkout of commit ``b6e046b`` made beside the
project, built the 3.1 layout from the locked 3.1 sources as the start of
the ``frozen`` check and the 3.2.1 layout from the patched RTL, ran the
sign-off command with its release bars, and then the 15 project checks of
``make s64hr-checks``. It ended in SIGNOFF PASS, with 31 checks passed and
``antenna``, ``rebuilt`` and ``levels`` not applicable, all seven planted
faults caught and every project check passed. Its layouts equal those of the
project's build (3.1 DEF ``ab7f0dea…``, 3.2.1 DEF ``e793cd14…``), and its
``record`` check judged its figures against those that two runs with
``--record --only`` on that layout wrote to ``runs/signoff.csv``.

``make handoff-3.2.1`` built the 3.2.1 package, 284 MB, whose LEF equals
3.1's, and the 3.2.1 DEF is in ``runs/release_defs.sha256``. A clean
clone's ``.ci/run`` with an empty ``HOME`` passed at ``b6e046b`` in 32 min.

