Correlation on the 2.0 layout
=============================

The 2.0 layout is the first full implementation at two round units since the
layer values and stage margins were set on the one-unit layouts (the
correlation record). This record checks both on the 2.0 layout of commit
``ea24817``, which ``make slot96-final`` built, with ``make
slot96-correlate-rc slot96-correlate-slack``. Both targets run in the 2.0 copy
and print the layout they read.

Layer RC
--------

Extraction of the 91,696 routed nets holds every layer of the technology
set-up within 3.5%, so the layer values stand for 2.0.

.. code-block:: text

   correlate_rc: layer  length um     set R     ext R   R err     set C     ext C   C err
   correlate_rc: M2       99467.2     31.64     31.56    +0.2    0.1727    0.1722    +0.3 ok
   correlate_rc: M3      189631.7     32.17     32.14    +0.1    0.1471    0.1464    +0.5 ok
   correlate_rc: M4      144550.0     18.33     18.32    +0.1    0.1669    0.1666    +0.2 ok
   correlate_rc: M5      105998.9     19.16     19.15    +0.0    0.1513    0.1532    -1.2 ok
   correlate_rc: M6      105527.5     11.95     11.94    +0.1    0.1748    0.1811    -3.5 ok
   correlate_rc: M7       34855.8     12.57     12.57    +0.0    0.1399    0.1407    -0.5 ok
   correlate_rc: PASS every layer from M2 to M7 is within 5.0% of extraction

Stage margins
-------------

The comparison now reads the margins that the flow used from the flow
itself, with the layout's own settings files, so it judges what the 2.0 flow
ran with. The 2.0 settings file sets no margin, so the flow used the
technology set-up's 105, 90 and 50 ps.

.. code-block:: text

   flow-margins: setup_margin_place 105 ps, setup_margin_cts 90 ps, setup_margin_grt 50 ps

On the 1,000 worst sign-off endpoints, the shift from each stage to the
extracted layout is:

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Stage
     - Mean (ps)
     - Sigma (ps)
     - Worst (ps)
     - Optimistic
     - Margin (ps)
     - Needed (ps)
   * - Floorplan
     - 57.7
     - 48.8
     - 324.2
     - 88.8%
     - 105
     - 57.7
   * - Placement
     - 13.0
     - 44.4
     - 130.0
     - 70.0%
     - not judged
     - not judged
   * - Clock tree
     - 29.8
     - 31.0
     - 123.9
     - 82.3%
     - 90
     - 60.8
   * - Global route
     - -15.1
     - 10.0
     - 11.7
     - 7.3%
     - 50
     - 14.9

Every need lies within its margin, so no margin was set again for 2.0. The
needs are below the largest of the five one-unit layouts (79.0, 76.8 and
18.4 ps). The worst sign-off slack of the 1,000 endpoints in this
extraction is 75.0 ps. Only setup at the slow corner in the functional mode
was correlated, as for 1.0.
