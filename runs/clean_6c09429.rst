Clean run at 6c09429
====================

The run of record after release 1.0. It builds the layout with the repair stage after global
route (runs/electrical_repair.rst), which closed the three misses of the release run besides
the core_clk tree.

Run
---

``clean-6c09429`` is a fresh clone of commit 6c09429 in a folder beside the working checkout,
with an empty build folder, built by ``make signoff`` and then ``make handoff``, with no commit
landing during the run. Stage times at 8 threads: synthesis 79 s, global placement 571 s,
placement 337 s, tree 798 s, global route 3,184 s, dummy-load session 8 s, repair session
257 s, detailed route 3,107 s, the sign-off command 3,028 s beside the own checks.

The tree log is the same byte for byte as the release run's, and global route took the same
path (862 violations in the first antenna round, 3,851 diodes, the same later rounds). The
dummy-load session moved the three dummy loads and took off two diodes, and the repair session
ended at +0.15 ns setup and +0.05 ns hold on the estimate, as on the release run's global route
database (eval-release-dummy-session).

Verdict
-------

``SIGNOFF PASS heuchera_dpd: 29 passed; not applicable: frozen, rebuilt, levels, faults,
record``. The own checks: floorplan rules, scan shift, four-state and idle power pass, and
clock skew and insertion fails on core_clk only. ``signoff run --release``, run afterwards in
the same clone on the same build folder, gave ``SIGNOFF PASS heuchera_dpd: 30 passed; not
applicable: frozen, rebuilt, levels, faults``, with record comparing 23 figures with
runs/signoff.csv.

Figures
-------

Sign-off figures at ss_100C_1v60 unless a row names another corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - release-dba913a
     - clean-6c09429
   * - setup, func
     - +0.443 ns
     - +0.542 ns (``in_b_valid`` to ``in_b_ready``)
   * - setup, scan_shift
     - +2.622 ns
     - +2.826 ns
   * - hold at ff, both modes
     - +0.024 ns
     - +0.023 ns
   * - recovery, func and scan_shift
     - +6.242 and +4.133 ns
     - +6.247 and +4.329 ns
   * - removal at ff
     - +0.313 ns
     - +0.316 ns
   * - pins over 1.5 ns of slew
     - 93 at ss, 47 at tt, 21 at ff (worst 4.707 ns)
     - 0 (worst 0.515 ns at a capture macro's ``addr1[3]``)
   * - pins over their capacitance limit
     - 6 at ss, 1 at tt (worst 620 fF)
     - 0 (worst 24.06 fF against 27.56 fF at a ``dout1`` pin)
   * - clock pins over 150 ps at tt
     - 3 of 7,507 (worst 211.41 ps)
     - 0 of 7,507 (worst 93.94 ps)
   * - port register skew, core_clk
     - 0.366 ns
     - 0.358 ns
   * - core_clk insertion and skew (own check)
     - 4.295 and 0.688 ns
     - 4.266 and 0.657 ns
   * - idle power (estimate)
     - 8.92%
     - 8.89% (9.495 mW against 106.76 mW)
   * - wire length
     - 3.060 m
     - 3.051 m
   * - DRC
     - 0
     - 0
   * - LVS
     - pass
     - pass
   * - static IR drop, VDD and VSS
     - 0.07%
     - 0.071% and 0.064%

Own check of the clock trees (build/heuchera_dpd/logs/clock_skew.log):

::

    clock      sinks earliest insertion    limit      skew    limit  verdict
    core_clk    7079    3.609     4.266    3.500     0.657    0.600  FAIL
    daca_clk      65    2.014     2.216    3.000     0.202    0.500  PASS
    dacb_clk      65    2.062     2.140    3.000     0.078    0.500  PASS
    obs_clk       55    1.858     1.922    3.000     0.065    0.500  PASS
    ring_clk     255    2.548     2.882    3.000     0.334    0.500  PASS

The bench on the final netlist (the sign-off command's gatesim, 20 of 20 runs) reports
``clock_stop_core_cycles 37344`` with 64 stops on each of daca_clk, dacb_clk and obs_clk, the
same count as on the RTL.

Every figure that involves an SRAM rests on its typical-only views and is an estimate.

Open
----

- core_clk misses its insertion and skew targets by 0.77 and 0.06 ns (signoff/pending). The
  moved core_clk dummy load took 0.03 ns off each.
- Global route's antenna repair is marginal (runs/electrical_repair.rst), though this run
  passed it.
