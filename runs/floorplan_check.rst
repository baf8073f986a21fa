Floorplan rules check
=====================

``flow/check_floorplan.tcl`` holds a database and the flow's settings to the floorplan and
scan targets: utilization and outline, macro count and orientation, macros inside the core and
on the routing grid rule, channel widths, empty halos and corridors, soft blockages, tap
reach, pin sides, signal layers and scan flops. It exits non-zero on any miss and on anything
that it cannot read. Runs below used the flow of commit 4f10df7.

.. list-table::
   :header-rows: 1

   * - Database
     - Misses
     - Notes
   * - placed, LANES 2
     - 0
     - utilization 45.20%, outline 1.200:1, six macros, channels at least 60 um (30 um at the west edge), taps within 14.03 um
   * - placed, LANES 2, one north macro flipped to R0 and one south macro moved 20 um west
     - 7
     - orientation, inside core, grid line, west channel 10.0 um, north channel, 1,104 cells in halos, corridor crossed; make exits 2
   * - power grid, LANES 4
     - 0
     - ten macros, core 3061.30 x 2551.36 um (utilization width 3060.85 um above the row width 3002.40 um), utilization 44.98%

The check first failed on the good database as well. It counted taps row by row, while the
20 um strip west of the macros has taps only in alternate rows, and it did not follow the
buffers that repair puts on the scan enable. It now measures the 15 um reach over both wells
that a row shares and traces buffers back to ``scan_en``.

The LANES 4 run answers the macro-row case of the design review: four macros a row and their
channels fit because the core width is the larger of the utilization width and the row
width. Its netlist had 94,495 cells.
