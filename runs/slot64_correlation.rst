Correlation and stage margins of the 3.0 layout
===============================================

The flow repairs setup three times against a margin: at the floorplan (the
placement margin), after the clock tree and after global routing. A stage's
need is the shift from that stage's slack to the extracted sign-off slack
that its margin must cover (correlation record, Stage slack shift). Because a
need depends on the margin that the layout was built with, the 3.0 margins
were derived from 3.0 layouts built at candidate margins, and each margin
must stay at or above the largest need of any 3.0 layout built at or below
it. The layouts were built from the 3.0 netlist and outline of commit
``5e1d240`` with ``make s64-final``, each candidate in a build folder of its
own with the margins given on make's command line (``S64_MARGIN_PLACE``,
``S64_MARGIN_CTS`` and ``S64_MARGIN_GRT``), and judged with
``make s64-correlate-slack`` under the same margins.

Candidates
----------

.. list-table:: Needs on the 1,000 worst sign-off endpoints (ps)
   :header-rows: 1
   :widths: 22 14 12 12 12 14 14

   * - Margins (floorplan, tree, route)
     - Floorplan need
     - Tree need
     - Route need
     - Judged
     - Sign-off worst setup
     - Cell area (µm²)
   * - 105, 90, 50
     - 1.1
     - 12.4
     - 21.3
     - pass
     - 90.0
     - 22,695
   * - 80, 65, 30
     - 37.1
     - 0.0
     - 12.7
     - pass
     - 88.5
     - 22,640
   * - 60, 40, 10
     - 57.6
     - 26.4
     - 21.4
     - route fails
     - 52.9
     - 22,613

The 80, 65 and 30 ps layout was built twice, on three and on eight threads,
and gave the same DEF (SHA-256 ``391c0f3f…``), so the table holds it once.
Lower margins raise the needs, as at two units: the floorplan need grew from
1.1 to 57.6 ps and the route need from 12.7 to 21.4 ps as the margins fell,
and at 10 ps the route stage missed its own need.

The rule, stage by stage, over the four layouts:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Stage
     - Largest need at or below the margin
     - Lowest candidate that holds it
   * - Floorplan
     - 57.6 ps (built at 60)
     - 60 ps, with 2.4 ps to spare
   * - Clock tree
     - 26.4 ps (built at 40)
     - 40 ps
   * - Global route
     - 21.4 ps (built at 10), 21.3 ps (built at 50)
     - 30 ps

Margins of record
-----------------

The 3.0 flow keeps 105, 90 and 50 ps, the margins of the technology set-up.
Each covers the largest need of every 3.0 layout built at or below it (57.6,
26.4 and 21.4 ps), so the rule allows them. The lower set of 80, 65 and 30 ps
also holds, but it saved 55 µm² of cells (0.2%) and no power: the power
recovery in the detailed-placement hook was taken back at both margins,
because placement with ideal clocks ends with negative slack on the GHASH
digit step and the engine's block register (-39.8 and -19.0 ps). The
floorplan candidate of 60 ps holds its own need by only 2.4 ps, from one
layout. Keeping the margins of 1.x and 2.x therefore costs nothing measured
and keeps the larger guard where the data are thin.

The layout of record is judged against the margins that it used, which the
comparison reads back from the flow with the 3.0 settings:

.. code-block:: text

   correlate_slack: stage     endpoints    mean   sigma   worst optimistic  margin  needed
   correlate_slack: floorplan      1000     1.1    80.5   380.3      39.0%     105     1.1 ok
   correlate_slack: place          1000   -52.6    39.7   287.9       8.2%       -       - not judged
   correlate_slack: cts            1000    -8.0    20.4    69.5      35.8%      90    12.4 ok
   correlate_slack: grt            1000   -19.3    13.6    12.3       9.0%      50    21.3 ok
   correlate_slack: PASS every stage margin covers the measured shift

Layer RC
--------

Extraction of the 3.0 layout holds every layer of the technology set-up
within 2.8%, so the layer values stand for 3.0 (``make s64-correlate-rc``):

.. code-block:: text

   correlate_rc: layer  length um     set R     ext R   R err     set C     ext C   C err
   correlate_rc: M2      114781.5     31.64     31.49    +0.5    0.1727    0.1698    +1.7 ok
   correlate_rc: M3      223287.1     32.17     32.12    +0.1    0.1471    0.1440    +2.1 ok
   correlate_rc: M4      179528.7     18.33     18.32    +0.1    0.1669    0.1663    +0.4 ok
   correlate_rc: M5      139001.3     19.16     19.16    -0.0    0.1513    0.1557    -2.8 ok
   correlate_rc: M6      134137.8     11.95     11.95    -0.0    0.1748    0.1788    -2.2 ok
   correlate_rc: M7       55378.8     12.57     12.58    -0.1    0.1399    0.1412    -0.9 ok

Not checked
-----------

Each candidate was built once, from one netlist, at placement density 0.51
and a key band of 130 µm. The spread of needs between layouts at equal
margins, which moved the clock tree need from 14.0 to 86.4 ps at two units,
was not measured at three units.
