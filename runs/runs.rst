Runs
====

One row per run that decided something. Slack figures are at ss_100C_1v60 with 5% OCV and
the specification's uncertainty unless the row says otherwise. A dash means the stage did
not produce that figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - synth-lanes
     - bce7e3c
     - synthesis, LANES 2, 3, 4
     - \-
     - \-
     - \-
     - \-
     - \-
     - 439,200 / 553,300 / 616,700
     - synthesis_lanes.rst
