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
   * - clean-8a710b1
     - 8a710b1
     - ``make signoff ECO=0`` in a fresh clone; GDS and every check, final netlist unreadable
     - -0.445
     - -20.12
     - +0.020
     - 0
     - 1 (npc.2)
     - 622,620
     - closure_pass.rst
   * - eco-trial-1
     - 8a710b1 (routed), the ECO of 150e144
     - flow/eco.tcl on clean-8a710b1's routed database; sign-off timing and layout checks
     - -0.829
     - -4.11
     - met
     - 0
     - \-
     - \-
     - closure_pass.rst
   * - eco-trial-2
     - 8a710b1 (routed), the ECO of 7ccb86d
     - as eco-trial-1, setup repair by sizing only
     - -0.410
     - -2.74
     - +0.030
     - 0
     - \-
     - \-
     - closure_pass.rst
   * - cts-margin-trial
     - 8a710b1's placement, tree stage with 0.7 ns of setup margin
     - clock trees and global route, 6 threads
     - -0.85 (global route)
     - -79.09
     - +0.04
     - 0
     - \-
     - \-
     - closure_pass.rst
   * - clean-150e144
     - 150e144 to routing, 7ccb86d (ECO=0) from there
     - ``make signoff``; GDS and every check; three ECO scripts stopped in routing
     - -0.733
     - -6.415
     - +0.012
     - 0
     - 0
     - 635,440
     - closure_pass.rst
   * - release-dba913a
     - f918680 to placement, 5774911 tree, dba913a from global route
     - ``make signoff``; GDS, every check and ``make handoff``
     - +0.443
     - 0
     - +0.024
     - 0
     - 0
     - 627,700
     - release_1_0.rst
   * - eval-release-repair
     - 8cc0e33, from release-dba913a's global route database
     - repair stage, detailed route, fill, GDS; ``signoff run --only``, no sign-off
     - +0.529
     - \-
     - +0.032
     - 0
     - 0
     - \-
     - electrical_repair.rst
   * - eval-release-repair-dummy
     - 729525c, from release-dba913a's global route database
     - as above, with the far dummy loads moved; DRC and LVS not run
     - +0.512
     - \-
     - +0.037
     - 0
     - \-
     - \-
     - electrical_repair.rst
   * - eval-release-dummy-session
     - 6c09429, from release-dba913a's global route database
     - dummy-load session, repair stage, detailed route, fill, GDS; ``signoff run --only``
       (no DRC or LVS), no sign-off
     - +0.542
     - \-
     - +0.023
     - 0
     - 0
     - \-
     - electrical_repair.rst
   * - clean-8cc0e33
     - 8cc0e33, fresh clone
     - stopped in global route, GRT-0232 in antenna repair
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - electrical_repair.rst
   * - clean-6c09429
     - 6c09429, fresh clone
     - ``make signoff``; GDS, every check, SIGNOFF PASS; ``make handoff``
     - +0.542
     - 0
     - +0.023
     - 0
     - 0
     - 630,200
     - clean_6c09429.rst
   * - clean-49647e3
     - 49647e3, fresh clone
     - ``make signoff``; GDS, every check, SIGNOFF PASS, core_clk tree met; ``make handoff``
     - +0.417
     - 0
     - +0.040
     - 0
     - 0
     - 611,375
     - clean_49647e3.rst
   * - eco-underrun-trial
     - 49647e3 (final), the ECO of 8df6ce2
     - the underrun ECO on a copy of clean-49647e3's build, routed; sign-off timing, layout, decks,
       frozen, gatesim and equivalence: electrical failed on 20 of the ECO's own pins
     - +0.419
     - 0
     - +0.040
     - \-
     - 0
     - 612,954
     - eco_underrun.rst
   * - clean-c70f0fa
     - c70f0fa, fresh clone (released stages built at 8c1aa34, same stage inputs)
     - ``make signoff``: release and underrun ECO to GDS, SIGNOFF PASS on both configurations;
       ECO floorplan rules rerun at 313b91b
     - +0.419
     - 0
     - +0.040
     - \-
     - 0
     - 613,147
     - eco_underrun.rst
   * - clean-1c8a80e
     - 8712ef6, fresh clone; route stage again at 62ec8bb and 1c8a80e
     - ``make signoff`` at 1c8a80e: GDS, SIGNOFF FAIL (drc, one npc.2), own core_clk check
       missed (3.503 ns)
     - +0.239
     - 0
     - +0.038
     - \-
     - 1
     - 606,730
     - release_1_3.rst
   * - clean-02267a5
     - 02267a5, fresh clone
     - ``make signoff``; GDS, every check, SIGNOFF PASS; ``signoff run --release``; ``make handoff``
     - +0.324
     - 0
     - +0.051
     - 0
     - 0
     - 606,973
     - release_1_3.rst
   * - base-d6eb18a
     - d6eb18a, fresh clone
     - ``make gds``; ``make gds_antenna`` FAIL, 41 nets over an antenna rule on the GDS (worst 2.302
       times the limit) where check_antennas passed
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
     - release_1_4.rst
   * - eval-gr-diodes, eval-gr-buffers
     - base-d6eb18a's repair-stage database as DEF, with the cell LEF copy, its diodes taken off
     - global route and five antenna rounds at 4 threads: 8 nets left with diodes alone (6,080),
       0 with 131 and 1 gate buffers (2,550 diodes)
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
     - release_1_4.rst
   * - clean-a024091
     - c3ac977, fresh clone; route stage's antenna rounds onward again at a024091
     - ``make signoff``: GDS, every check, SIGNOFF PASS, GDS antennas 0 nets over; ``signoff run
       --release``; ``make handoff``
     - +0.409
     - 0
     - +0.033
     - 0
     - 0
     - 606,946
     - release_1_4.rst
