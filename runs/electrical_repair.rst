Slew, capacitance and clock pin slew after the release
======================================================

Release 1.0 (release_1_0.rst) left three misses besides the core_clk tree: 93 pins over slew and
6 drivers over capacitance at ss, and 3 clock pins over 150 ps at tt. We traced both to the
release database and moved their repair to where the cause arises. The fixes were judged on
the release run's own global route database, and a clean run at 8cc0e33 stopped in global
route. The clean run at 6c09429 (clean_6c09429.rst), made with them from a fresh clone, is
the run of record since: it has no pin over slew, capacitance or the clock pin slew limit.

Slew and capacitance
--------------------

The failing nets are a handful of 0.9 to 1.2 mm connections between placement's ``buf_4``
repeaters, each carrying 7 to 14 diodes. Their routes are three to four times their pins'
half perimeter, almost all on met1 and met2. The global route guides of global_route.odb show
the same detour (net25147: 2,335 um of met1 and 2,508 um of met2 guides), so the detour comes
from the full route of 200 congestion iterations after repair, not from detailed routing.

.. list-table::
   :header-rows: 1

   * - Net (driver)
     - Half perimeter
     - Routed, by layer
     - Diodes
     - C at ss, extracted
   * - net25147 (place25148, to place25147 and a macro ``din0``)
     - 896 um
     - met1 1,955, met2 2,343 um
     - 7
     - 583 fF
   * - net25566 (place25567, to ``u_stop_b`` clock gate and three cells)
     - 1,176 um
     - met1 1,223, met2 1,893, met3 383, met4 172 um
     - 14
     - 594 fF
   * - net25117 (place25118)
     - 934 um
     - met1 1,384, met2 2,024, met3 22, met4 53 um
     - 11
     - 451 fF
   * - net25084 (place25085)
     - 1,015 um
     - met1 1,473, met2 1,353, met3 35 um
     - 11
     - 407 fF

The first antenna round found 862 violations, put in 288 jumpers, and then 3,851 diodes on the
644 nets left. 257 nets end with exactly 11 diodes, most of them long two-pin nets between the
macro rows and the centre band. Nets into SRAM inputs account for 70 of the nets with diodes and
516 of the diodes in the release database. Nothing repaired slew or capacitance after the
antenna rounds, although the global route estimate reads these nets as failing (5.29 ns at
ANTENNA_1077, 0.69 pF at place25148 on global_route.odb).

The repair now runs in a stage of its own, flow/global_route_repair.tcl, between global route
and detailed route. It reads global_route.odb, repairs slew and capacitance inside an
incremental route, keeps setup by sizing, repairs hold, and repairs antennas again. Two earlier
forms failed:

- Inside the global route session, after the antenna rounds, repair_design stopped with
  EST-0104 (inconsistent parasitics state). The same commands in a fresh session ran.
- With fanout repair left on, the diodes counted as loads, and fanout repair put ``buf_2``
  trees on ``u_core.u_analysis.branch[0]``. Setup on the estimate went from 0.00 to -0.86 ns.
  Fanout is now repaired only before the antennas.

On the release run's global_route.odb the stage inserted 63 buffers and resized 29 cells, left no
slew or capacitance miss outside the SRAM pins on the estimate, and ended at +0.15 ns setup and
+0.05 ns hold. Antenna repair then found 12 violations and none after one round.

That database was routed (0 violations, 0 antenna violations), filled and streamed, and
``signoff run --only`` read it (run ``eval-release-repair``, not a sign-off). Electrical passed
with no pin over slew or capacitance, and failed only on its two pending rows, which no longer
have misses. Slack (+0.529 ns setup, +0.032 ns hold over both modes and every corner),
corners, parasitics, antenna, routing, power, ir, DRC and LVS passed.

Clock pin slew
--------------

The three pins at 211 ps sit on ``clknet_2_0_0_daca_clk_buffered29682_regs``. Its leaf buffer
drives three flops beside it, and a dummy load that the tree builder put on the net 788 um away.
Leaf splitting in the tree stage moved the buffer and left the dummy load where it was. On the
release tree two more dummy loads stand 368 and 375 um from their drivers, and the rest within
150 um.

The first fix moved every dummy load beside its driver in the tree stage, before the branches
are balanced. On the placement estimate of the release placement it gave:

.. list-table::
   :header-rows: 1

   * - Clock (insertion and skew at ss, placement estimate)
     - Release tree
     - Dummy loads moved
   * - core_clk
     - 4.330 and 0.539 ns
     - 4.330 and 0.539 ns
   * - daca_clk
     - 2.035 and 0.189 ns
     - 1.938 and 0.125 ns
   * - dacb_clk
     - 1.942 and 0.170 ns
     - 1.875 and 0.103 ns

The clean run at 8cc0e33 built this tree, and global route then stopped in its first antenna
round. It inserted 3,727 diodes, and rerouting 2,106 nets ended with GRT-0232 (routing
congestion too high) after 58 minutes. The release run had passed the same step with 3,851
diodes, so the step is marginal and a small change in the tree was enough to tip it. The tree
stage went back to its release content, which reproduces the release global route, and the
repair stage moves only the dummy loads more than 200 um from their driver (the three above),
rerouting only their nets.

The repair stage with the dummy loads moved was run on the release run's global_route.odb,
routed (0 violations, antennas clean after two rounds), filled, streamed and read by
``signoff run --only`` (run ``eval-release-repair-dummy``). The three pins fell from 211 to
163 ps at tt, still over 150 ps, with setup +0.512 ns, hold +0.037 ns and electrical clean as
before. The leaf net still carries ANTENNA_3954, which antenna repair had put at the far end of
the old wire, 660 um from the leaf buffer, so the wire stays. Taking such diodes off inside the
stage's incremental route stopped repair_design with EST-0104, with or without a new estimate
of parasitics after the edit, so that change was not kept.

The dummy loads now move in a session of their own (flow/dummy_loads.tcl), which reads
global_route.odb, moves each dummy load more than 200 um from its driver beside it, takes off
the diodes more than 200 um from the driver on the same net, legalises, routes only those nets
again inside an incremental route, and writes global_route_dummy.odb for the repair session.
On the release run's global route it moved the three loads and took off two diodes
(ANTENNA_1147 on a core_clk leaf net and ANTENNA_3954). Two other forms failed:

- An incremental route for the dummy loads ahead of the repair in the same session: repair_design
  then stopped with RSZ-0074 (no route found to one of a net's two pins) on an unrelated net.
- The dummy session as above, without renaming: detailed routing ran to the end, and the
  route stage's antenna repair then crashed (signal 11 in ``RepairAntennas::setDiodeLoc``).
  Antenna repair names a new diode ANTENNA_<n> from the first free number on and does not
  skip names that exist, so the gaps at 1147 and 3954 made it create an instance under a taken
  name. The two highest-numbered diodes now take the free names, and the session stops if a
  number between 1 and the count is missing.

With the session of 6c09429, the release run's global_route.odb was taken through the dummy
session, the repair session and detailed route at 8 threads (0 violations, antennas clean after
one round of 134 diodes), filled, streamed and read by ``signoff run --only`` (run
``eval-release-dummy-session``, not a sign-off). No clock pin is over 150 ps at tt any more (worst
93.94 ps, at a FIFO flop of band B), electrical passes with no pin over slew or capacitance, and
setup is +0.542 ns, hold +0.023 ns over both modes and every corner.

An attempt in the same pass to split heavily loaded parent nets of core_clk (a level-4 net of
the release tree carries 31 loads and 516 fF, and its buffer takes 0.75 ns at ss) gained
0.013 ns of insertion on the placement estimate and raised skew from 0.539 to 0.597 ns, so it
was not kept.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Built from
     - Result
   * - eval-release-repair
     - 8cc0e33 (repair stage without the dummy loads)
     - release-dba913a's global_route.odb
     - routed, 0 violations. ``signoff run --only``: no slew or capacitance
       miss, setup +0.529 ns, hold +0.032 ns, DRC and LVS pass. Clock pin slew
       still 3 pins at 203.87 ps at tt
   * - eval-release-repair-dummy
     - 729525c
     - release-dba913a's global_route.odb
     - routed, 0 violations. ``signoff run --only`` (antenna, corners, parasitics,
       slack, clocks, electrical, routing): no slew or capacitance miss, setup
       +0.512 ns, hold +0.037 ns. Clock pin slew 3 pins at 163.08 ps at tt.
       DRC and LVS not run
   * - eval-release-dummy-session
     - 6c09429
     - release-dba913a's global_route.odb
     - routed, 0 violations. ``signoff run --only`` (antenna, corners,
       parasitics, slack, clocks, electrical, routing): all pass. Clock pin
       slew 93.94 ps at tt, no pin over; setup +0.542 ns, hold +0.023 ns.
       DRC and LVS not run
   * - clean-8cc0e33
     - 8cc0e33
     - a fresh clone, empty build folder
     - stopped in global route, GRT-0232 in the first antenna round

Antenna repair at global route
------------------------------

The nets that carry diodes on the release run's global_route.odb were tabulated
(637 nets, 3,928 diodes, read from the database's guides and pins):

.. list-table::
   :header-rows: 1

   * - Nets with diodes
     - Nets
     - Diodes
   * - all
     - 637
     - 3,928
   * - driven by placement's repeaters (``net*``)
     - 443
     - \-
   * - two pins besides the diodes
     - 404
     - 3,135
   * - into an SRAM input
     - 65
     - 461
   * - guides longer than 1.5 times the pins' half perimeter
     - 193
     - 882
   * - half perimeter 250 to 1,000 um
     - 480
     - 3,024

251 nets carry 11 diodes. The median half perimeter is 481 um and the median guide length
676 um, of which a third is on met1 and met2. So most violations are not detours on low metal:
they are repeater-to-repeater connections of 250 to 1,000 um into one small gate.

The margin was tried once at global route: the stage on the release run's tree with
``-ratio_margin 10`` in place of 30 (4 threads, global route only, not routed further). The first
round found 664 violations in place of 862, and put in 2,840 diodes in place of 3,851, with
1,622 nets rerouted in place of 2,209; setup on the estimate ended at +0.02 ns (-0.00 ns with
30). That is a quarter fewer, not a cure, and the route stage's rounds would carry more. The
repeater spacing that placement's repair chooses is where the cause lies. Neither the margin
nor the repeater spacing has been changed.

Open
----

- Global route's antenna repair is marginal. Its first round puts 3,700 to 3,900 diodes on
  repeater-to-repeater nets of 250 to 1,000 um, and a rerouting of 2,100 nets may fail
  (above).
- The core_clk tree (4.266 ns and 0.657 ns on clean-6c09429).
- The dummy-load session stops if a diode name between ANTENNA_1 and the count is missing after
  renaming. That guard has not been seen to fail on a bad database.
