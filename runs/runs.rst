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
   * - place-lanes3-slew
     - bce7e3c
     - global placement, stopped at 59 min
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - placement_runtime.rst
   * - place-lanes2-first
     - 4f10df7
     - placement
     - 0.435
     - 0
     - 0.197
     - \-
     - \-
     - 495,719
     - placement_runtime.rst
   * - place-lanes2-held-nets
     - 4f10df7 (RTL)
     - placement
     - -1.494
     - -162.133
     - 0.198
     - \-
     - \-
     - \-
     - placement_runtime.rst
   * - place-lanes2-synthesis-select
     - 9267ca9, 0a4fb13
     - placement, global route estimate
     - 0.114
     - 0
     - 0.201
     - 0
     - \-
     - 532,212
     - placed_trial.rst
   * - place-lanes2-trial
     - 3010673, 0a4fb13
     - placement, global route estimate
     - 0.104
     - 0
     - 0.204
     - 0
     - \-
     - 527,283
     - placed_trial.rst
   * - floorplan-check
     - 4f10df7
     - floorplan rules, LANES 2 and 4, one bad database
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - floorplan_check.rst
   * - mutants
     - 3010673
     - signoff mutants
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - mutants.rst
   * - first-routed-pass
     - 3010673, 4fff7e9
     - GDS; sign-off logic, layout, decks and timing
     - -2.475
     - \-
     - -0.007
     - 0
     - 0
     - 556,730
     - first_routed_pass.rst
   * - first-signoff
     - d8c4f73 (RTL), 3bb1446 to d2899ae
     - ``make signoff ECO=0``, every check to a verdict
     - -3.689
     - \-
     - met
     - 0
     - 0
     - \-
     - first_signoff.rst
   * - first-signoff-eco
     - d2899ae
     - flow/eco.tcl on the routed database, full second route; sign-off timing and layout checks
     - -3.486
     - -768.7
     - met
     - 0
     - 0
     - \-
     - first_signoff.rst
