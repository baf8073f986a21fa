Release 1.3: a full layout with the underrun flags in the RTL
=============================================================

Release 1.3 lays out the design again from the sources, with the sticky
underrun flags in rtl/ in place of release 1.2's ECO, the clear that keeps
recent underruns and the bank swap that waits for every lane (design review,
Y1 and Y2). Idle power is measured at ss_100C_1v60 with the max extraction
(Y3). Two runs were made: ``clean-1c8a80e``, whose misses led to 8fce4cf and
02267a5, and ``clean-02267a5``, the run of record.

clean-1c8a80e
-------------

A fresh clone of commit 8712ef6 in a folder beside the working checkout, with
an empty build folder, built there through the route stage. That stage was
then one stage, detailed routing and the antenna rounds together. Its first antenna
round after detailed routing put in 119 diodes for 28 nets, disabled the tree's
non-default rule on ``dacb_clk_buffered29399`` in its incremental global route
(GRT-0273) and stopped with GRT-0183 (heap underflow) on ``net24731``, a
buffer's net to an SRAM ``din0`` pin; run again at 4 threads it stopped on
``net24797``. The detailed route (18 minutes, 0 violations) was lost with it.

The clone was then brought forward twice, so the run departs from a clean
build in these ways:

* 62ec8bb splits the stage (detailed routing writes ``detailed.odb``, the
  antenna rounds in ``flow/route_antenna.tcl`` write ``routed.odb``), and the
  route stage was run again from the saved ``global_route_repair.odb``.
* 1c8a80e takes the non-default rules off the 38 nets that carry them before
  the antenna rounds. The rounds then put in the diodes and finished, and
  ``make signoff`` ran at 1c8a80e. The stages before route had the inputs of
  8712ef6, which 62ec8bb and 1c8a80e do not change.

Verdict: ``SIGNOFF FAIL``, 28 checks passed and drc failed, with one npc.2
marker (nitride poly cut spacing, 0.27 um) at (1630.32, 1127.57) um:
``sky130_fd_sc_hd__and2_0`` ``_073617_`` abuts the repair buffer
``place17609`` (``buf_1``) on its left, and and2_0's cut steps in 0.16 um
from that edge just above buf_1's, leaving a 0.16 um notch. The pair stood
side by side from the placement stage on. Every other sign-off check passed.

Own checks: floorplan rules, scan shift, four-state, idle power and the bench
at ``LANES = 4`` passed; the clock check failed on core_clk alone:

::

    clock      insertion    limit      skew    limit  verdict
    core_clk      3.503    3.500     0.582    0.600  FAIL
    daca_clk      1.858    3.000     0.163    0.500  PASS
    dacb_clk      1.809    3.000     0.167    0.500  PASS
    obs_clk       1.978    3.000     0.170    0.500  PASS
    ring_clk      2.721    3.000     0.285    0.500  PASS

Before the trim the tree's latest arrival was 3.381 ns on the placement
estimate (the coefficient branch; 3.245 ns in clean-49647e3), and the trim
slowed every other part up to it with smaller buffers. Those parts extracted
up to 0.11 ns later than the estimate. The latest sinks sit below band A's
L1 buffer ``ctree_band_a_l1_6``, cut to ``clkbuf_1`` with a 1.08 ns edge,
and 278 sinks lie over 3.45 ns, under 25 leaves of band A and band B. A
search over every G, L1 and L2 buffer and the port buffer, one size up or
down, on the extracted routed database found no single change that brings
the latest under 3.5 ns without pushing skew past 0.6 ns.

Figures of clean-1c8a80e (sign-off, ss unless named): setup +0.239 ns (func),
hold +0.038 ns, recovery +6.267 ns, removal +1.090 ns at ss and +0.350 ns at
ff, worst capacitance 42.56 of 47.62 fF, clock pin slew at tt 120.42 ps, port
register skew core_clk 0.208 ns, IR drop 0.0717% (VDD) and 0.0636% (VSS),
63,844 synthesised cells, 606,730 um2 of cell area, 2.999 m of wire, gatesim
22 of 22, LVS pass, coverage 99.48% of lines and 98.48% of branches. Idle
power at ss: 9.51% (7.3158 mW against 76.9411 mW, estimate). Floorplan rules:
46.64% utilization, 74,577 cells, 7,528 scan flops.

Mends:

* 8fce4cf: the trim's target is the lower of the latest arrival before the
  trim and ``core_tree(trim_ceiling)``, 3.25 ns on the estimate, so a trimmed
  part keeps 0.25 ns against the limit (design review, Y4).
* 02267a5: ``padded_masters`` in ``flow/settings.tcl`` adds and2_0 to conb_1,
  and every legalisation after global placement pads both by a site on each
  side, the antenna rounds' included (Y5). Global placement keeps conb_1
  alone, and its result is unchanged (the same ``global.odb`` checksum).

clean-02267a5
-------------

A fresh clone of commit 02267a5 in a folder beside the working checkout, with
an empty build folder, built by one ``make signoff`` and then ``make
handoff``, on a machine other than clean-1c8a80e's. ``signoff run --release``
ran afterwards in the same clone on the same build, with its own output
folder. CI (``.ci/run`` with an empty HOME) ran from another clean clone of
02267a5 beside it while placement and the tree stage ran.

Stage times at 8 threads: synthesis 71 s, global placement 434 s, stitching
28 s, placement 306 s, tree 752 s, global route 524 s, dummy-load session 6 s,
repair session 145 s, detailed route 1,293 s, antenna rounds 620 s, final and
GDS 31 s: 1 h 10 min to GDS. The checks took another 39 minutes, the sign-off
command's DRC (2,301 s) the longest of them; ``make handoff`` took 16 minutes.

Tree stage: 7,079 core_clk sinks, 332 buffers made smaller by the trim. On the
placement estimate the tree's latest arrival was 3.381 ns before the trim, as
in clean-1c8a80e, and 3.355 ns with 0.425 ns of skew after it: the
coefficient branch, which the trim does not slow, sets the latest, and every
other part was aimed at 3.25 ns (3.217 to 3.255 ns). Setup after the stage's
repair: +0.51 ns on the estimate.

Global route: no overflow; -0.27 ns of setup on the estimate before repair and
+0.02 ns after; the antenna rounds found 787, 50, 3 and 0 violations and put
in 3,593 and 2 diodes, with no GRT-0232. The repair session ended at +0.10 ns
setup and +0.06 ns hold on the estimate. Detailed route ended with 0
violations. The antenna stage took the non-default rules off, found 54 nets
over the ratio and put in 188 diodes, then 3 and 3, and ended with 0 net and
0 pin violations and 0 router violations, with no GRT-0183.

Verdict
~~~~~~~

``SIGNOFF PASS heuchera_dpd: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record``, with the own checks beside it:

::

    PASS  flow to GDS
    PASS  layout picture
    PASS  floorplan rules
    PASS  scan shift
    PASS  four-state
    PASS  clock skew and insertion
    PASS  idle power
    PASS  bench at LANES 4
    PASS  signoff run
    signoff: 9 passed, 0 failed

``signoff run signoff/heuchera_dpd.toml --release``, run afterwards in the
same clone on the same build with its own output folder, gave ``SIGNOFF PASS
heuchera_dpd: 30 passed; not applicable: frozen, rebuilt, levels, faults``,
with record comparing 23 figures with runs/signoff.csv as this run's
``--record`` wrote it. Release 1.3 is taken from this run. ``make handoff`` built every hand-off view and read each one
back (readback: every view passed).

Figures
~~~~~~~

Sign-off figures at ss_100C_1v60 unless a row names another corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - clean-49647e3 (release 1.1)
     - clean-1c8a80e
     - clean-02267a5
   * - setup, func
     - +0.417 ns
     - +0.239 ns
     - +0.324 ns
   * - setup, scan_shift
     - +3.215 ns
     - \-
     - +5.337 ns
   * - hold at ff, both modes
     - +0.040 ns
     - +0.038 ns
     - +0.051 ns
   * - recovery, func and scan_shift
     - +6.344 and +4.573 ns
     - +6.267 ns (func)
     - +6.260 and +6.100 ns
   * - removal at ff
     - +0.326 ns
     - +0.350 ns
     - +0.354 ns
   * - pins over slew or capacitance limits
     - 0 (worst slew 0.532 ns)
     - 0 (worst capacitance 42.56 of 47.62 fF)
     - 0 (worst slew 0.526 ns at a capture macro's ``addr1[0]``; worst
       capacitance 23.17 of 26.56 fF)
   * - clock pins over 150 ps at tt
     - 0 of 7,507 (worst 119.58 ps)
     - 0 (worst 120.42 ps)
     - 0 of 7,528 (worst 119.48 ps)
   * - port register skew, core_clk
     - 0.246 ns
     - 0.208 ns
     - 0.227 ns
   * - core_clk insertion and skew (own check)
     - 3.250 and 0.511 ns
     - 3.503 and 0.582 ns (FAIL)
     - 3.328 and 0.492 ns
   * - idle power at ss (estimate)
     - \- (9.21% at tt)
     - 9.51% (7.316 mW against 76.94 mW)
     - 9.55% (7.362 mW against 77.09 mW)
   * - synthesised cells
     - 63,964
     - 63,844
     - 63,844
   * - placed cells, cell area
     - 80,057, 611,375 um2
     - \-, 606,730 um2
     - 79,681, 606,973 um2
   * - wire length
     - 3.035 m
     - 2.999 m
     - 3.005 m
   * - DRC
     - 0
     - 1 (npc.2)
     - 0
   * - LVS
     - pass
     - pass
     - pass
   * - static IR drop, VDD and VSS
     - 0.071% and 0.063%
     - 0.072% and 0.064%
     - 0.072% and 0.064%

A dash means the figure was not read for that run. Own check of the clock
trees on the extracted layout (build/heuchera_dpd/reports/clock_skew.txt):

::

    clock      sinks earliest insertion    limit      skew    limit  verdict
    core_clk    7079    2.837     3.328    3.500     0.492    0.600  PASS
    daca_clk      72    1.741     1.909    3.000     0.169    0.500  PASS
    dacb_clk      72    1.647     1.819    3.000     0.172    0.500  PASS
    obs_clk       55    1.819     1.980    3.000     0.161    0.500  PASS
    ring_clk     262    2.709     2.985    3.000     0.276    0.500  PASS

core_clk's latest sink is in the synthesis bank's line registers
(``u_core.u_synthesis.gen_state[1].gen_branch[2].line_q[8]``). The extracted
latest, 3.328 ns, lies below the estimate's 3.355 ns. The band clocks and
ring_clk gained registers with the flags (65 to 72 sinks on each DAC clock,
255 to 262 on ring_clk); ring_clk's insertion, 2.985 ns, keeps 15 ps of its
3.0 ns target, against 85 ps in clean-49647e3. Its tree is built by the tree
builder, and the cause of the rise was not read.

Scan: twelve chains of 883, 884, 884, 884, 884, 882, 885 and 885 core_clk
flops, 72 (daca_clk), 72 (dacb_clk), 53 (obs_clk) and 260 (ring_clk), 7,528 in
all, each shifted through with its length and order checked.

Idle power at ss_100C_1v60 with the max extraction: 7.362 mW idle and
77.09 mW at full load (standard cells; the macros, 1.211 and 11.15 mW, are
left out), 9.55% against 15%, with all four core_clk root gates closed in the
idle window. The figure rests on the SRAM's typical-only view for the macro
pins' loads and is an estimate.

Every figure that involves an SRAM rests on its typical-only views and is an
estimate.

After the run
-------------

Two changes came after 02267a5, and neither changes a stage of the layout.

* ``make tree_slew`` (``flow/tree_slew.tcl``) reads the tree stage's database
  and counts the core_clk tree's nets over the flow's clock-path slew limit
  (below, and design review W3).
* 3788881 adds six bank-return cases to test=reset_cases, with the ring at
  eight core cycles and 100 ps, so that the bench reaches the bank fault of
  design review Y2 at ``LANES = 3`` too. At the drawn ring period the CTRL
  write's request never fell at frame edge 7, the only edge that splits the
  lanes at ``LANES = 3``. On the RTL before the mend the bench now fails at
  ``LANES = 3`` (2 of 18 cases a seed, seeds 1 to 7) and at ``LANES = 4`` (5
  or 6 of 18, seeds 1 to 3).

With 3788881 in the same clone and on the same build, ``signoff run --only
lock,design,bench,coverage,mutants,gatesim``, with its own output folder,
passed every check it ran (gatesim 22 of 22 on the synthesised and final
netlists, 99.48% of lines and 98.48% of branches, mutants 96.7% and 100%),
and ``make bench_lanes`` passed all eleven runs at ``LANES = 3`` and at
``LANES = 4``. The full sign-off run of record is the one above, with the
twelve cases.

Open
----

- ring_clk keeps 15 ps of its insertion target.
- 188 of the designed core_clk tree's 216 G, L1, L2 and stage nets have a
  load pin over the flow's 0.22 ns clock-path slew limit on the tree stage's
  estimate (worst 0.824 ns), and 191 on the extracted final layout (worst
  0.876 ns), read after the run on the same build with ``make tree_slew``
  (design review, W3). No leaf net is over, and every clock pin is within the
  sign-off limit.
- Global route's antenna repair (design review, V10) passed here, as in the
  runs before.
