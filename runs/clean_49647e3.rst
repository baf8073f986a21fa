Clean run at 49647e3
====================

The run of record after clean-6c09429. It builds core_clk's tree by script from the sinks'
placement (``flow/core_clock_tree.tcl``, doc/plan.rst, Clock trees), in place of the tree
builder's tree that missed the core_clk targets.

Run
---

``clean-49647e3`` is a fresh clone of commit 49647e3 in a folder beside the working checkout,
with an empty build folder, built by ``make signoff`` and then ``make handoff``. Stage times at
8 threads: synthesis 103 s, global placement 630 s, placement 443 s, tree 1,307 s (the trim
takes about 12 minutes of it), global route 3,448 s, dummy-load session 8 s, repair session
367 s, detailed route 4,404 s, the sign-off command about 3,200 s beside the own checks.

The run was started once the tree stage had been judged on a development build from the same
placement (its log read 3.250 ns of insertion and 0.421 ns of skew on the estimate); global
route was judged on this run's own database while the run went on, and not on a separate run
before it.

Tree stage: 7,079 core_clk sinks, each six cells from the pin; 354 buffers made smaller by the
trim. On the placement estimate the tree stage read 3.250 ns of insertion and 0.421 ns of skew
in its own log, and the project's clock check on its database (run by hand with
``CLOCK_PARASITICS=placement``) read 3.228 and 0.440 ns for core_clk, with the other clocks as
in clean-6c09429 (ring_clk 3.082 ns on the estimate, 3.083 ns there). Setup after the stage's
repair: +0.51 ns on the estimate (+0.48 ns in clean-6c09429).

Global route: no overflow; -0.38 ns on the estimate before repair (-0.23 ns in clean-6c09429)
and +0.04 ns after sizing; the antenna rounds found 869, 77 and 40 violations and put in 3,884
and 154 diodes (862 and 3,851 in clean-6c09429), with no GRT-0232. The repair session ended
at +0.10 ns setup and +0.06 ns hold on the estimate. Detailed route ended with 0 violations.

Verdict
-------

``SIGNOFF PASS heuchera_dpd: 29 passed; not applicable: frozen, rebuilt, levels, faults,
record``. The own checks (floorplan rules, scan shift, four-state, clock skew and insertion,
idle power) all pass, the core_clk tree included. ``signoff run --release``, run afterwards in
the same clone on the same build folder, gave ``SIGNOFF PASS heuchera_dpd: 30 passed; not
applicable: frozen, rebuilt, levels, faults``, with record comparing 23 figures with
runs/signoff.csv. Release 1.1 is taken from this run. ``make handoff`` then built every hand-off
view and read each one back (readback: every view passed), with gate area on all 127 inputs,
diffusion area on all 89 outputs and partial metal area on 216 signal pins of the abstract.

Figures
-------

Sign-off figures at ss_100C_1v60 unless a row names another corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - clean-6c09429
     - clean-49647e3
   * - setup, func
     - +0.542 ns
     - +0.417 ns
   * - setup, scan_shift
     - +2.826 ns
     - +3.215 ns
   * - hold at ff, both modes
     - +0.023 ns
     - +0.040 ns
   * - recovery, func and scan_shift
     - +6.247 and +4.329 ns
     - +6.344 and +4.573 ns
   * - removal at ff
     - +0.316 ns
     - +0.326 ns
   * - pins over slew or capacitance limits
     - 0 (worst slew 0.515 ns)
     - 0 (worst slew 0.532 ns at a capture macro's ``addr1[3]``)
   * - clock pins over 150 ps at tt
     - 0 of 7,507 (worst 93.94 ps)
     - 0 of 7,507 (worst 119.58 ps)
   * - port register skew, core_clk
     - 0.358 ns
     - 0.246 ns
   * - core_clk insertion and skew (own check)
     - 4.266 and 0.657 ns
     - 3.250 and 0.511 ns
   * - idle power (estimate)
     - 8.89% (9.495 mW against 106.76 mW)
     - 9.21% (8.748 mW against 94.98 mW)
   * - placed cells, cell area
     - 74,613, 630,203 um2
     - 80,057, 611,375 um2
   * - wire length
     - 3.051 m
     - 3.035 m
   * - DRC
     - 0
     - 0
   * - LVS
     - pass
     - pass
   * - static IR drop, VDD and VSS
     - 0.071% and 0.064%
     - 0.071% and 0.063%

Own check of the clock trees on the extracted layout (build/heuchera_dpd/reports/clock_skew.txt):

::

    clock      sinks earliest insertion    limit      skew    limit  verdict
    core_clk    7079    2.739     3.250    3.500     0.511    0.600  PASS
    daca_clk      65    1.877     2.099    3.000     0.222    0.500  PASS
    dacb_clk      65    1.828     1.966    3.000     0.139    0.500  PASS
    obs_clk       55    1.861     1.944    3.000     0.083    0.500  PASS
    ring_clk     255    2.620     2.915    3.000     0.295    0.500  PASS

core_clk's latest sink is in band A's FIFO storage (``u_fifo_a.storage[20][5]``) and its
earliest in lane 0's port 0 data registers. The idle window has all four core_clk root gates
closed; the trunk above them now toggles in idle. Idle power rose from 8.89% to 9.21% of full
load, and full load fell from 106.76 to 94.98 mW; the cause of that fall was not read. The bench on the final netlist (the sign-off
command's gatesim, 20 of 20 runs) reports ``clock_stop_core_cycles 37344``, as on the RTL.

Every figure that involves an SRAM rests on its typical-only views and is an estimate.

Open
----

- 207 of the tree's G, L1 and L2 nets are over the flow's 0.22 ns clock-path slew limit at
  ss on the tree stage's estimate, up to 0.73 ns (design review, W3). Every clock pin is within
  the sign-off limit.
- ring_clk reads 2.915 ns of its 3.0 ns insertion target, and core_clk keeps 0.09 ns of its
  skew target.
- Global route's antenna repair stays marginal (design review, V10), though this run passed it.
