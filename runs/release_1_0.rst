Release 1.0 run
===============

The closing run of the closure pass (closure_pass.rst) missed setup by 0.733 ns on the
coefficient read from port 0, missed the core_clk and ring_clk tree targets, and left one pin
over slew. This pass changed the RTL for the first, rebuilt the tree balancing for the second,
and made the run from which release 1.0 is taken.

Run
---

``release-dba913a`` is a fresh clone of the project in a folder beside the working checkout,
with an empty build folder, built by ``make signoff`` as the commits landed:

- f918680: synthesis to placement. Placement was run again at 5774911 (dead buffers, and no
  buffer on the capture macros' unread ``dout0``).
- 5774911: the tree. Global route then stopped with 6 gcells over (GRT-0116).
- a5c2c55: global route with 200 congestion iterations, 0 overflow. Its repair took setup from
  -0.23 to -1.21 ns, and detailed routing was stopped.
- dba913a: global route again, with ``buf_1`` held back from fanout repair and setup repaired
  by sizing (-0.887 ns after repair_design, +0.16 ns after sizing, 0.00 ns at the end of the
  stage, hold +0.05 ns, no overflow), then detailed routing (0 violations), fill, GDS, the
  sign-off command and the own checks.

The build decides by content whether a stage reruns, and the inputs of every stage built before
dba913a are the same in content at dba913a. Stage times at 8 threads: synthesis 107 s,
global placement 512 s, placement 425 s, tree 807 s, global route 2,736 s (two routes of 200
iterations and five rounds of antenna repair), detailed route 3,222 s.

Figures
-------

Sign-off figures at ss_100C_1v60 unless a row names another corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - clean-150e144 (closing run)
     - release-dba913a
   * - setup, func
     - -0.733 ns, 49 endpoints
     - +0.443 ns
   * - setup, scan_shift
     - met
     - +2.622 ns
   * - hold at ff, both modes
     - +0.012 ns
     - +0.024 ns
   * - recovery, func and scan_shift
     - +6.044 and +4.010 ns
     - +6.242 and +4.133 ns
   * - removal at ff
     - met
     - +0.313 ns
   * - pins over 1.5 ns of slew
     - 1
     - 93 at ss, 47 at tt, 21 at ff (worst 4.707 ns)
   * - pins over their capacitance limit
     - 0
     - 6 at ss, 1 at tt (worst 620 fF)
   * - port register skew, core_clk
     - 0.508 ns (limit 0.5)
     - 0.366 ns, met
   * - core_clk insertion and skew (own check)
     - 4.776 and 1.098 ns
     - 4.295 and 0.688 ns
   * - ring_clk skew (own check)
     - 0.528 ns
     - 0.329 ns
   * - idle power (estimate)
     - 8.93%
     - 8.92% (9.518 mW against 106.67 mW)
   * - DRC
     - 0
     - 0
   * - LVS
     - pass
     - pass

Own checks: floorplan rules 0 misses, scan shift passes on all twelve chains, four-state passes,
idle power passes, and clock skew and insertion fails on core_clk only:

::

    clock      sinks earliest insertion    limit      skew    limit  verdict
    core_clk    7079    3.606     4.295    3.500     0.688    0.600  FAIL
    daca_clk      65    2.007     2.216    3.000     0.209    0.500  PASS
    dacb_clk      65    2.067     2.187    3.000     0.120    0.500  PASS
    obs_clk       55    1.853     1.928    3.000     0.075    0.500  PASS
    ring_clk     255    2.553     2.881    3.000     0.329    0.500  PASS

Causes and fixes
----------------

Coefficient read. The macro model launches ``dout0`` from the falling edge of ``clk0``, and the
read word went straight across the die through the 4:1 select into ``coef_rdata``, half a
cycle with 12 repeaters. Each lane now registers both macros' ``dout0`` beside the macros one
gated edge after the read, and the select and ``coef_rdata`` get a full cycle (10658c1). The
path is gone from the worst list and func setup is met at every corner.

core_clk tree. The builder's delay chains (nine ``clkbuf_16`` on the ungated branch, five on the
coefficient branch) were timed before the leaf passes and overshot, and two builder stages sat
between the port buffer and the root gates beside it. The flow removes both and balances each
trunk fork on the latest sink of its branches, on the placement estimate of the finished tree.
Insertion fell by 0.48 ns and skew by 0.41 ns, and ring_clk now passes. core_clk still misses
both targets by 0.80 and 0.09 ns.

Setup at global route. Fanout repair put a ``buf_1`` with 0.85 ns of slew on the synthesis
bank's select tree. With ``buf_1`` held back and a sizing-only setup repair after it, global
route ended at 0.00 ns and extraction at +0.443 ns.

Slew and capacitance, new in this run. Antenna repair at global route began at 862 violations and took five
rounds to none, leaving 4,110 diodes (3,024 on the closing run), up to 22 on one
net and 11 on each of 257 nets. Nothing repaired slew or capacitance after it. The worst driver,
the repair buffer place25567, carries 620 fF against 353.4 fF, and the slew passes through the
next buffer to ``din0[10]`` of lane 0's second coefficient macro. Why this layout needed a
third more diodes than the closing run's was not traced. Three clock pins are also over 150 ps at tt (worst 211 ps at
``u_stop_a.u_request_sync.stage1`` on daca_clk), and their cause was not traced.

The sign-off command's verdict is SIGNOFF FAIL with 26 checks passed: slack failed only on the
pending list's stale setup row, clocks on clock pin slew at tt and the stale port skew row, and
electrical on slew and capacitance. lock passed, since the clone sat beside the working
checkout. record wrote its 21 figures to runs/signoff.csv. drc found no violations (the SRAMs as
black boxes, density not checked) and lvs passed. gatesim ran all ten bench runs on the
synthesised and final netlists (20 of 20), and bench 17 of 17 on the RTL.

Hand-off. ``make handoff`` on the final database built every view and each read back
(build/heuchera_dpd/handoff/readback.txt), in 21 minutes on 4 threads beside the sign-off
command.

What was not done
-----------------

- The ECO stage was not run (``ECO=0``), so nothing repaired the layout after detailed routing.
- The run was not repeated from a single commit. Its stages ran at the four commits above, each
  with the same inputs as dba913a.
- The flow's own reset report (``make reset_report``) was not run on this layout.
