Earlier netlists on the 3.0.1 testbench
=======================================

Release 3.0.1 ran the testbench with the corrected workload on the RTL of
every release, and at gate level only on the 3.0 netlists (Release 3.0.1
sign-off, section Function on every grade). This run puts the synthesized
and final netlists of releases 1.0, 1.1, 2.0 and 2.1 through the sign-off's
gate-level bench with that testbench. All four pass every run.

The gate-level bench runs each of the 12 bench runs on the synthesized
netlist and on the netlist of the final DEF, each from three random starts
and from all ones, so 96 simulations a release. Cells take their Liberty
function with no delay.

Set-up
------

The release layouts were built at commit ``cbf7300`` in one build folder.
The runs used a clone of the repository at that commit, with ``build``
linked to that folder, which was only read. Each final DEF equals the one
that ``runs/release_defs.sha256`` lists for its release, and the sign-off
report of each run names the same DEF:

.. code-block:: text

   425f6d0f3dd666e33e567a004b8ea79a9f2450788209757226f7ec89f8096560  build/pnr/6_final.def
   bc98f7918869e028266ff428bc2c57e047c4aa3acc1a286708a9f66b9aef9163  build/eco/pnr/6_final.def
   073a67ba0c6ee0423a5a9ce40206fff6dc03355a9f5d970baf8b300ce6063b3d  build/slot96/pnr/6_final.def
   fdc12403b496ac8aea32a6729e549be9cf95cc2b10a6dd0f41cd16d3bd111db5  build/slot96_lp/pnr/6_final.def

The testbench, the macro models, the patches and the four configurations
are the same at ``cbf7300`` as on the branch that this record is on. The
1.0 configuration reads the checkout's testbench
(``tb/oce_endpoint_tb.sv``, ``419f6135...``). The other three read their
copy's, with the 1.1 testbench patch applied (``7dc6f2fc...``, the same file
as in the 3.0 copy).

The four ran one after another, each with four jobs and an output folder of
its own (``OUT`` below, a folder outside the build folder):

.. code-block:: text

   signoff run signoff/oce_endpoint.toml -j 4 --only gatesim --out OUT/oce_endpoint
   signoff run signoff/oce_endpoint-satcount.toml -j 4 --only gatesim --out OUT/oce_endpoint-satcount
   signoff run signoff/oce_endpoint_slot96.toml -j 4 --only gatesim --out OUT/oce_endpoint_slot96
   signoff run signoff/oce_endpoint_slot96_lp.toml -j 4 --only gatesim --out OUT/oce_endpoint_slot96_lp

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 26 20 14 14 12 14

   * - Release (configuration)
     - Synthesized netlist (SHA-256)
     - Items passed
     - Simulations passed
     - Failures
     - Time (s)
   * - 1.0 (``oce_endpoint``)
     - ``68bf13cc...``
     - 24 of 24
     - 96 of 96
     - none
     - 471
   * - 1.1 (``oce_endpoint-satcount``)
     - ``29c83e11...``
     - 24 of 24
     - 96 of 96
     - none
     - 674
   * - 2.0 (``oce_endpoint_slot96``)
     - ``e91ec71a...``
     - 24 of 24
     - 96 of 96
     - none
     - 610
   * - 2.1 (``oce_endpoint_slot96_lp``)
     - ``9ae09fdb...``
     - 24 of 24
     - 96 of 96
     - none
     - 723

Each report reads, for example for 2.1:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 723 s
   SIGNOFF PARTIAL oce_endpoint_slot96_lp (not signed off): 1 passed; not run: lock, design, bench, ...

``SIGNOFF PARTIAL`` is expected, since only ``gatesim`` was asked for. Every
item reads "passes from seed1, seed2, seed3, ones". No run printed
``BENCH FAIL``, so there are no misses to list. The workload run on the
final netlist from all ones ends as on the RTL:

.. code-block:: text

   1.0, 1.1:  FIGURE packet_cycles 192   workload: 10049 cycles, 47 packets sent, 40 replies, 0 checks failed
   2.0, 2.1:  FIGURE packet_cycles 96    workload: 5345 cycles, 48 packets sent, 40 replies, 0 checks failed

What was not run
----------------

Only ``gatesim`` ran. The 3.0 netlists were not run again here, since the
3.0.1 sign-off ran them (24 of 24). The simulations are zero-delay, so they
say nothing of timing, which each release's sign-off judged by static
timing. No other check of the earlier releases was repeated with the 3.0.1
testbench.
