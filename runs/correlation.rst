Layer RC and stage margin correlation
=====================================

Until the block is routed, the flow estimates its wires from the layer
values of the technology set-up, and it repairs setup three times, each
time against a margin: at the floorplan (the placement margin), after the
clock tree and after global routing. This record compares the layer values
with OpenRCX extraction of the routed block, and the slack that each stage
saw with the slack after extraction, and derives the margins from that
comparison. The block was first correlated at two round units. The run of
record is now the one-unit layout of commit ``e707ba9``, built with ``make
final`` and checked with ``make correlate-rc correlate-slack``. Four more
one-unit layouts, built the same way in build folders of their own with
other margins or another placement density, give the spread of the stage
shift. The two-unit runs stay below as history.

Layer RC
--------

``make correlate-rc`` extracts the routed DEF with the platform's rules, as
sign-off does, with the set-up's via resistance on the cut layers. The
extractor normally merges short segments and folds each via into the wire
beside it. Both are turned off here, so that every resistor is one wire
segment or one via, and the totals of each net are unchanged. For each
layer, the resistance and the capacitance (ground plus the full coupling to
other nets) of its wire segments are summed over every routed signal and
clock net and divided by their centre-line length. Vias are left out, since
their values match sign-off's by construction. A layer fails when its
resistance or its capacitance per µm is more than 5% from the set value.

The first set-up took capacitance at minimum spacing to both neighbours,
the densest context in the rules, and kept the kit's own values where they
were larger. Extraction read 13 to 70% less capacitance, because few wires
have a neighbour at minimum spacing on both sides, and the kit's resistance
was 11 to 46% high on M2 to M4. The set-up now carries the extracted
values of M2 to M7, taken from a two-unit layout. On the one-unit layout
of record they still hold every layer within 3.2%, so they were kept:

.. code-block:: text

   correlate_rc: M5       89746.7     19.16     19.17    -0.0    0.1513    0.1466    +3.2 ok
   correlate_rc: M6       92218.5     11.95     11.94    +0.1    0.1748    0.1791    -2.4 ok
   correlate_rc: M7       28904.6     12.57     12.57    -0.0    0.1399    0.1358    +3.0 ok
   correlate_rc: PASS every layer from M2 to M7 is within 5.0% of extraction

The Extracted and Error columns below are from the one-unit layout of
record.

.. list-table:: Resistance (ohm/µm)
   :header-rows: 1
   :widths: 16 17 17 17 17 16

   * - Layer
     - First set value
     - Error then
     - Set value
     - Extracted
     - Error
   * - M2
     - 46.23
     - +46.1%
     - 31.64
     - 31.50
     - +0.4%
   * - M3
     - 36.33
     - +12.9%
     - 32.17
     - 32.15
     - +0.1%
   * - M4
     - 20.31
     - +10.8%
     - 18.33
     - 18.31
     - +0.1%
   * - M5
     - 19.30
     - +0.7%
     - 19.16
     - 19.17
     - -0.0%
   * - M6
     - 11.88
     - -0.6%
     - 11.95
     - 11.94
     - +0.1%
   * - M7
     - 12.53
     - -0.3%
     - 12.57
     - 12.57
     - -0.0%

.. list-table:: Capacitance (fF/µm)
   :header-rows: 1
   :widths: 16 17 17 17 17 16

   * - Layer
     - First set value
     - Error then
     - Set value
     - Extracted
     - Error
   * - M2
     - 0.1957
     - +13.3%
     - 0.1727
     - 0.1697
     - +1.8%
   * - M3
     - 0.2018
     - +37.1%
     - 0.1471
     - 0.1434
     - +2.6%
   * - M4
     - 0.2243
     - +34.4%
     - 0.1669
     - 0.1656
     - +0.8%
   * - M5
     - 0.2267
     - +49.8%
     - 0.1513
     - 0.1466
     - +3.2%
   * - M6
     - 0.2165
     - +23.9%
     - 0.1748
     - 0.1791
     - -2.4%
   * - M7
     - 0.2383
     - +70.4%
     - 0.1399
     - 0.1358
     - +3.0%

The errors of the first values are from the layout of commit ``1c9cc06``.
``make correlate-rc-negative`` raises the M4 capacitance by 10% in a copy of
the layer file, and the check failed on it as it should:

.. code-block:: text

   correlate_rc: M4      132991.3     18.33     18.31    +0.1    0.1836    0.1656   +10.8 FAIL

Stage slack shift
-----------------

``make correlate-slack`` times each stage's saved database at the slow
corner with ``constraints/func.sdc``, as the flow saw it: the floorplan with
ideal clocks and no wires, placement with ideal clocks on placement
estimates, the clock tree with propagated clocks on placement estimates and
global routing on global route estimates. The stages are timed by the
router's own timer (``tools/correlate.mk``), because only it reads their
databases and its estimates are the ones that the flow repaired against.
The sign-off figure comes from the routed DEF, extracted as above but with
sign-off's default segment merging, its SPEF read for the slow corner alone
and clocks propagated. Recovery and clock-gating checks are on in every
session, as in sign-off. Each endpoint pin counts once, with its worst path.

The shift of an endpoint is its stage slack less its sign-off slack, so a
positive shift means the stage was optimistic. It is taken over the 1,000
endpoints with the least sign-off slack. Note that it holds the work of the
later repairs as well as the estimate error, and that the worst sign-off
endpoints tend to be those that lost most after their last repair. Placement repairs no setup, so its
row is reported and not judged.

.. list-table:: Shift on the 1,000 worst sign-off endpoints, one-unit run of record
   :header-rows: 1
   :widths: 16 11 11 11 11 40

   * - Stage
     - Mean (ps)
     - Sigma (ps)
     - Worst (ps)
     - Margin (ps)
     - Reason
   * - Floorplan
     - 63.3
     - 62.0
     - 365.8
     - 105
     - Placement margin. The mean alone, since the clock tree and global
       route repair the spread. Largest of five one-unit layouts: 79.0 ps.
       Largest of the two-unit runs: 100.2 ps.
   * - Placement
     - 21.8
     - 47.3
     - 142.5
     - none
     - No setup repair at this stage
   * - Clock tree
     - 26.9
     - 28.1
     - 115.1
     - 90
     - Mean plus one sigma, since global route repairs once more. Largest
       of five one-unit layouts: 76.8 ps.
   * - Global route
     - -25.1
     - 11.8
     - 23.2
     - 50
     - Mean plus three sigma, since no setup repair follows. Largest of
       five one-unit layouts: 18.4 ps. Largest of the two-unit runs:
       46.0 ps.

The check fails where a judged margin is below its figure (the floorplan
mean, the clock tree mean plus one sigma, global route mean plus three
sigma), or where a stage lacks more than 5% of the endpoints.
``make correlate-slack-negative`` sets every margin to 0 and saw all three
judged stages fail on the one-unit layout of record.

The shift moves by tens of ps from one layout to the next, and the margin
itself moves it, so one run does not fix a margin. At one round unit five
layouts were built from the same netlist: the margins of record, margins
lowered to 80, 60 and 30 ps, margins raised to 120, 100 and 60 ps, and the
margins of record at placement densities of 0.52 and 0.60. Each margin of
record covers the largest need of the five one-unit layouts. The clock tree
margin of 90 ps leaves 13 ps over the largest need (76.8 ps, with margins of
120, 100 and 60 ps). The floorplan and global route margins are kept at the
largest needs of the two-unit runs (100.2 and 46.0 ps), because the one-unit
needs (79.0 and 18.4 ps) come from five layouts alone and the shift moved by
40 ps between two-unit layouts. The larger margins cost no measurable cell
area in the two-unit runs.

.. list-table:: One-unit layouts, commit ``e707ba9``
   :header-rows: 1
   :widths: 24 16 26 14 20

   * - Layout
     - Margins (ps)
     - Need: floorplan, tree, global route (ps)
     - Sign-off WNS (ps)
     - Flow hold at the end (ps)
   * - Run of record, density 0.56
     - 105, 90, 50
     - 63.3, 55.0, 10.3
     - 84.9
     - 13.3
   * - Lower margins
     - 80, 60, 30
     - 58.0, 3.9, 18.4
     - 93.3
     - 13.7
   * - Higher margins
     - 120, 100, 60
     - 62.3, 76.8, 3.2
     - 91.9
     - 13.0
   * - Density 0.52
     - 105, 90, 50
     - 51.7, 52.3, 9.7
     - 87.9
     - 10.5
   * - Density 0.60
     - 105, 90, 50
     - 79.0, 59.2, 11.0
     - 76.3
     - 12.9

The sign-off WNS here is that of the slack session of ``make
correlate-slack``, setup at the slow corner in the functional mode. With the
key band at 100 µm (commit ``1559dcf``) the needs were 59.0, 50.4 and 6.4 ps
at the margins of record and 62.1, 41.9 and 10.2 ps at the lower margins,
inside the same bounds.

The two-unit runs below each built a new layout. Between them the RTL and
the grid changed too, so they are not strictly alike. The margins took the
largest need of the four runs on the corrected values, rounded up to 5 ps.
At 105, 70 and 50 ps the clock tree need was 14.0 ps in one run and
86.4 ps in the next, which raised that margin to 90 ps.

.. list-table:: Two-unit runs
   :header-rows: 1
   :widths: 20 12 14 22 12 12 8

   * - Layer values
     - Commit
     - Margins (ps)
     - Need: floorplan, tree, global route (ps)
     - Sign-off WNS (ps)
     - Cell area (µm²)
     - SLVT
   * - First
     - ``1c9cc06``
     - 60, 40, 10
     - 76.4, 23.9, 0
     - 77.1
     - 12,728
     - 2.8%
   * - Extracted
     - ``5c61dac``
     - 60, 40, 10
     - 100.2, 68.8, 46.0
     - 53.1
     - not measured
     - not measured
   * - Extracted
     - ``5c61dac``
     - 105, 70, 50
     - 49.5, 14.0, 9.2
     - 99.7
     - 12,673
     - 3.1%
   * - Extracted
     - ``b2c37f1``
     - 80, 50, 30
     - 45.3, 43.0, 10.6
     - 54.2
     - 12,688
     - 2.4%
   * - Extracted
     - ``d62275e``
     - 105, 70, 50
     - 83.1, 86.4, 10.3
     - 83.0
     - 12,787
     - 1.2%
   * - Extracted
     - ``5277e04``
     - 105, 90, 50
     - 51.3, 64.8, 9.8
     - 83.7
     - 12,781
     - 2.6%

The sign-off WNS is that of the slack session above, setup at the slow
corner in the functional mode. On the run of record, ``signoff run --only
slack`` read 83.742 ps for that item, and the session 83.74 ps at the same
endpoint (``u_key_schedule.window[21]``). Cell area leaves out macros, taps,
fill and decap. The runs at ``5c61dac`` and ``b2c37f1`` carried their margins as
local changes to the set-up. With the first layer values, global route was
52 ps pessimistic on average and the placement estimate 29 ps pessimistic,
so the flow over-repaired. The cell area of every run lies within 1% of
the first, and the larger margins cost no measurable area.

Not checked
-----------

Only setup at the slow corner in the functional mode was correlated. Hold,
the fast corner and the shift mode were not. The stage sessions load the
slow corner alone, where the flow loads both corners.

The extracted capacitance per µm depends on how densely the block is
routed. M7 carried 31 mm of wire in the layout that gave the values and 38
to 48 mm in the later two-unit runs, where its error was -3.7 to -4.4%. The
one-unit layout of record carries 29 mm on M7, and its largest error is
+3.2% on M5. The values were not fitted again to the one-unit layout.

With the corrected values and margins of 60, 40 and 10 ps, global routing
left one gcell edge over capacity by one track, at x 64.4 µm, y 116.9 µm.
That layout was routed on by hand past the flow's check, only to measure
it.

The set-up estimates the clock tree's wires as M5. In the two-unit run of
record the trunks (81 nets, 4.0 mm) ran on M5 to M7 as intended, but the
leaf nets that reach the registers (327 nets, 14.6 mm) ran 92% on M2 to M4,
at up to 1.7 times the resistance per µm of M5. In the one-unit layout of
record 12.6 mm of the 17.9 mm of clock wire is on M2 to M4. The clock
estimate was not changed.

The stock detailed placement step reads the kit's own layer values, so the
worst slack printed in its log is on those values and not on the set-up's.
No repair runs there.
