First whole sign-off run
========================

The full-size design at LANES 2 with the frozen RTL (d8c4f73), taken from synthesis to GDS and
judged by every check of the sign-off command and by the project's own scripts. The build folder
``build/heuchera_dpd3`` started empty, and its stages ran from synthesis on the flow of commit
3bb1446. No stage script that it ran has changed since, so ``make`` at d2899ae rebuilt only the
final views. The run was ``make signoff BUILD_DIR=build/heuchera_dpd3 ECO=0``, with the sign-off
command on 8 cores. ECO=0 took the routed database as it was, because the timing ECO's second
route did not fit the session beside the checks. The ECO was run on the same routed database on
its own (see the end of this record).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Notes
   * - synthesis
     - 121
     - \-
     - \-
     - 63,338 cells, vector ports
   * - floorplan, scan flops, power grid
     - 36
     - \-
     - \-
     - 7,377 scan flops
   * - global placement
     - 579
     - \-
     - \-
     - timing-driven
   * - scan stitching
     - 17
     - \-
     - \-
     - twelve chains of 865 to 869 (core_clk), 65, 65, 53 and 253 flops
   * - placement and repair
     - 96
     - \-
     - \-
     - 69,669 cells, 46.01% utilization, 1.199:1
   * - clock trees and repair (ss and ff)
     - 191
     - +0.05
     - +0.05
     - 151 hold buffers
   * - global route, repair, antennas
     - 503
     - +0.043, then -0.23 after 3,330 diodes
     - +0.05
     - 0 overflow, 3,894,898 um
   * - detailed route and antenna rounds
     - 3,801
     - \-
     - \-
     - 0 violations after the sixth pass, 36 antenna nets repaired in three rounds, 0 left
   * - fill, final views, GDS
     - 50
     - \-
     - \-
     - flow/gds.py passed with every cell, via and shape counted

Sign-off command
----------------

All checks ran to a verdict. These passed: lock, design, bench (16 of 16), coverage (99.2% of
lines, 98.4% of branches), mutants, gatesim (18 of 18 on the synthesised and final netlists),
size, structure, equiv, rtl, crossings, placement, macros, grid, routing, antenna, power, ir,
parasitics, corners, constrained, sdc, exceptions, goals, lvs and drc (0 violations, 3,185 s,
the SRAMs as black boxes and density not checked). frozen, rebuilt, levels and faults have
nothing to judge. The verdict was ``SIGNOFF FAIL`` with 26 checks passed, because signoff/pending
was written only after the run had started. record could not run, since runs/signoff.csv has no
row yet. These failed, each with a row in signoff/pending:

::

    FAIL  electrical  slew/func/ss_100C_1v60: 8866 pins over; worst _071040_/B1 4.913 ns (at most 1.5)
                      capacitance/func/ss_100C_1v60: 754 pins over; worst _071008_/Y 391.7 fF (at most 115.4)
    FAIL  slack       recovery/func/ss_100C_1v60: -2.9531 ns, u_reset.u_core_reset.stage2 to ...line[32]/RESET_B; 421 of 2549 endpoints
                      setup/func/ss_100C_1v60: -3.6888 ns, u_core.gen_lane[0].u_lane.first_term to u_core.u_basis.selected[0]; 2441 of 15073 endpoints
                      recovery/scan_shift/ss_100C_1v60: -2.388 ns, por_n to ...line[0]/RESET_B; 95 of 2549 endpoints
    FAIL  clocks      slew/func/tt_025C_1v80: 353.35 ps (at most 150), u_core.u_synthesis.gen_output[1].stage_head_q[24]/CLK; 41 of 7377 pins over

Hold is met at ff in both modes (+0.006 ns), and port registers are within their window of the
mean clock arrival (0.459 ns of port skew on core_clk). Power at tt on the bench workload is
32.97 mW, of which 25.66 mW is the six macros at the lock's 4 mW each (an estimate), and the
static IR drop is 0.07% (1.28 mV) with the grid fed at both ends of every met5 strap.

The RTL was frozen at d8c4f73 before this run. Coverage (99.2% of lines, 98.4% of branches)
has run in CI since 2080a70.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time (s)
   * - floorplan rules (utilization, outline, macros, channels, taps, pins, layers, scan)
     - pass, 46.01%, 1.199:1
     - 30
   * - scan shift simulation, twelve chains, length and order
     - pass
     - 223
   * - four-state simulation, control outputs after reset
     - pass
     - 66
   * - clock skew and insertion at ss, extracted
     - fail, core_clk
     - 138
   * - idle power, standard cells, extracted
     - pass, 8.166 mW idle against 93.10 mW, 8.77%
     - about 1,100

Clock trees at ss_100C_1v60 from flow/clock_skew.tcl, over every register and macro clock pin:

::

    clock      sinks earliest insertion    limit      skew    limit  verdict
    core_clk    6949    3.322     4.113    3.500     0.791    0.600  FAIL
    daca_clk      65    1.915     2.068    3.000     0.153    0.500  PASS
    dacb_clk      65    1.969     2.119    3.000     0.149    0.500  PASS
    obs_clk       55    2.012     2.317    3.000     0.305    0.500  PASS
    ring_clk     255    2.320     2.611    3.000     0.291    0.500  PASS

What was seen
-------------

- Global routing estimated -0.23 ns after the antenna diodes, and extraction gives -3.3 ns (the
  flow's own extraction) to -3.7 ns (sign-off). The worst nets are driven by small cells that
  placement put in the 66 um channels between the macro rows, whose loads sit in the centre band.
  For example ``_026182_`` runs from an inv_1 at (1741, 525) um to an o22ai_1 at (1749, 1164) um
  with 391.7 fF against the cell's 115.4 fF. Repair at global route did not see these nets as
  long, so the next pass must keep logic out of the macro channels and repair from extracted
  parasitics.
- The domain resets now fan out through trees, but the trees start from the same slow channel
  cells and still miss recovery by 2.4 to 3.0 ns.
- core_clk's tree is 0.6 ns longer than at placement (4.113 against 3.45 ns estimated), and its
  skew lies between the gated band branches and the lanes branch.
- Clock pin slew is over 150 ps at tt on 41 leaf pins, although the flow held the trees to
  0.22 ns at ss.
- The IR figure is optimistic: the grid has a pin at both ends of every met5 strap, and sign-off
  feeds it at all of them. The chip's real feed points are not known yet.

The timing ECO
--------------

flow/eco.tcl ran on the same routed database (5,405 s at low priority beside the checks). Its
own extraction gave -3.28 ns setup and -0.01 ns hold. Repair of design, clock nets, setup and
hold reached -1.600 ns with 23 endpoints left and hold met, and then every signal net was routed
again (0 router violations, antenna clean after three rounds). ``signoff run --only
slack,electrical,clocks,antenna,routing,placement`` on its final views:

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed (ECO=0)
     - After the ECO
   * - setup, func, ss
     - -3.689 ns, 2,441 endpoints
     - -3.486 ns, 932 endpoints, 769 ns in all
   * - recovery, func, ss
     - -2.953 ns, 421 endpoints
     - -4.834 ns, 1,550 endpoints
   * - recovery, scan_shift, ss
     - -2.388 ns, 95 endpoints
     - -4.184 ns, 1,407 endpoints
   * - output setup, func, ss
     - met
     - -1.943 ns (in_a_ready)
   * - setup, scan_shift, ss
     - met
     - -0.414 ns (por_n to a ring synchroniser)
   * - slew over 1.5 ns at ss
     - 8,866 pins
     - 2,257 pins, worst 8.32 ns at a fanout buffer of a reset tree
   * - clock pin slew at tt
     - 353 ps, 41 pins
     - 345 ps, 50 pins
   * - core_clk insertion and skew at ss
     - 4.113 and 0.791 ns
     - 4.134 and 0.837 ns

The ECO cut the failing setup endpoints by more than half, but the second route lengthened the
reset trees' nets, which repair had sized against the first route, and recovery got worse. The
ECO as written is therefore not used for sign-off. A next ECO must repair from the routed
extraction and keep the wires of the nets it does not touch, which needs the router's
incremental mode to accept the repaired database (DRT-1010 on wires with diagonal steps), or
the causes must be removed before routing (logic out of the macro channels, reset trees built
and repaired from extracted parasitics).
