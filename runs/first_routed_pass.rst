First routed pass
=================

The first run of the whole flow, from the placed trial netlist to a streamed GDS, and the
sign-off command's layout, logic, timing and deck checks on it. RTL of commit 3010673 (before
the reset synchroniser fix of d8c4f73), flow of commits 4fff7e9 and d6e9958 with the root gates
left at their sinks' centroid, 8 threads. The run exists to find every class of miss, and the
flow changes it led to are in commit 3bb1446.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Notes
   * - placement with port buffers
     - 86
     - +0.263
     - \-
     - placement parasitics, ideal clocks
   * - clock trees and repair
     - 208
     - +0.10
     - +0.05
     - 79 hold buffers, ss and ff in one session
   * - global route and repair
     - 630
     - +0.04
     - +0.05
     - 0 overflow, 3,329 antenna diodes
   * - detailed route
     - 3,331
     - \-
     - \-
     - 28,096 violations after the first pass, 0 after the fourth, 31 antenna nets repaired
       with 82 diodes and a jumper, 2 left
   * - fill, final views, GDS
     - 30
     - \-
     - \-
     - 348,497 fill cells; flow/gds.py passed with every cell, via and shape counted

Sign-off on this layout
-----------------------

``signoff run signoff/heuchera_dpd.toml --only logic,layout,decks,timing`` gave
``SIGNOFF FAIL``, with 16 checks passed: size, structure, equiv, crossings, grid, macros,
placement, parasitics, corners, routing, constrained, sdc, exceptions, rtl, lvs and drc (2,981 s,
the longest). These failed:

::

    ERROR power    the final netlist lacks the RTL's ports in_a_i, in_a_q, in_b_i, in_b_q, dac_a_i and 9 more
    FAIL  antenna  2 nets break an antenna rule: net13838 on met1 (ratio 1456.60, at most 400.00), ...
    FAIL  electrical  slew/func/ss_100C_1v60: 1959 pins over; worst .../u_coef1.u_macro/din0[7] 4.629 ns (at most 1.5)
    FAIL  slack    recovery/func/ss_100C_1v60: -0.71923 ns, u_reset.u_core_reset.stage2 to ...line[59]/RESET_B
                   setup/func/ss_100C_1v60: -2.475 ns, u_core.frame_cycle[2] to u_core.u_synthesis.current_i[53]
                   hold/func/ff_n40C_1v95: -0.007307 ns, 3 of 15015 endpoints
                   recovery/scan_shift/ss_100C_1v60: -0.85537 ns, por_n to ...line[59]/RESET_B
    FAIL  clocks   slew/func/tt_025C_1v80: 364.76 ps (at most 150), u_capture.u_done_sync.stage1/CLK; 46 of 7377 pins over

Causes and fixes
----------------

- Synthesis split the ports into escaped single bits (``splitnets -ports``), so the final
  netlist had no bus ports and the power workload could not drive it. Ports now stay vectors.
- The recovery misses sit on the domain resets: repair had strung each reset net through 25
  buffers in series (``load_slew`` buffers, 0.4 ns each). A flow fanout limit of 16 makes repair
  build trees for the resets and the scan enable.
- Slew, capacitance and the 2.5 ns setup miss come from long nets that routed slower than the
  met2 wire estimate that repair used. Signals are now estimated on met1, and a post-route stage
  (flow/eco.tcl) repairs from extracted parasitics.
- Clock pin slew is held to 0.22 ns at ss in the flow, about 150 ps at tt.
- The router's antenna repair now runs up to three rounds, one iteration each.

The own checks found two design faults on this netlist, both fixed in the RTL or the stitcher
before the next pass: the sequencer's reset request flops, shifting scan data, cleared four
reset synchronisers in the middle of a shift (scan shift simulation, chains 5, 8, 9 and 10),
and seven chains ended on flops without reset behind closed clock gates, so ``scan_out[7:1]``
was unknown after reset (four-state simulation). The idle power check gave 7.903 mW idle
against 91.16 mW at full load (8.67%) on this layout.
