Underrun ECO on release 1.1
===========================

Release 1.2 adds a sticky underrun flag per band (Heuchera-DPD interface,
Underrun flags) as an ECO on the routed and filled database of release 1.1.
The released RTL and flow scripts are unchanged, and ``make`` still rebuilds
the released database from them: in the run of record the rebuilt
``final.def`` and ``synth.v`` have the same checksums as those of
clean-49647e3.

This record describes the tree at commit 69b9fb4, the last at which the ECO
is part of the build. From 8712ef6 the flags are in rtl/, with the changes
of release 1.3 to their clear and to the bank swap, and release 1.3 is a new
full layout (release_1_3.rst). The patches, design file and configuration
stay in eco/underrun/ and the ECO's scripts in flow/, but ``make`` has no
target for them any more, and CI and ``make signoff`` do not run them. To
build the ECO again, check out 69b9fb4.

How it is made
--------------

* ``eco/underrun/rtl.patch`` and ``bench.patch`` are applied to copies of
  rtl/, tb/ and model/ (``make eco_sources``), and the patched RTL is
  synthesised with the released synthesis script.
* ``flow/eco_cones.py`` compares every register, macro input and output of
  the two netlists. 6,517 sinks differ in structure, since synthesis maps the
  whole design again. ABC's ``cec`` proves 6,512 of them unchanged, and its
  counterexamples name the other five: ``packet_ok``, ``packet_read[21:20]``
  and ``ring_out_data[5:4]`` of the ring node. With the 14 new registers,
  their cones (271 cells) are written as edits.
* ``flow/eco_place.tcl`` applies the edits to the released final database,
  with unchanged register names. New registers go to the middle of the
  clock tree leaf nearest their logic and take the reset tree leaf nearest
  to them. The old logic that nothing else uses is removed. Only new cells
  are legalised, with every released cell locked, and only nets whose pins
  changed lose their wires, with the released li1 and met1 wires that run
  over a new cell.
* ``flow/eco_route.sh`` routes them with ``detailed_route``, repairs antennas
  in up to three rounds and fills. A pin that the router cannot reach
  (DRT-1231) stops it, and the next attempt also reroutes that cell's nets.
* ``signoff/heuchera_dpd_eco_underrun.toml`` holds the same limits, points at
  the patched RTL and bench and the ECO's layout, and freezes the ports,
  outline, placement and clock tree of the released database, less the 14
  new clock sinks and the 21 removed cells.

Trials on the database of clean-49647e3
---------------------------------------

The stages were judged on a copy of clean-49647e3's build before the run of
record.

* The first placement put each new register at the mean place of the cells
  it connects to. One flag ended 486 um from its clock leaf's driver, so the
  registers now go to their leaf first.
* The first route kept every wire that the change did not touch. It started
  with 3,323 violations and took about 8 minutes an iteration, because
  released li1 and met1 wires ran over the new cells' pins. Tearing up those
  377 nets as well gave 2,561 violations at the first iteration and 0 at the
  sixth.
* Antenna repair on global routes, in the placement stage, was tried and
  dropped. It put 88 diodes on 69 nets, most of them released nets (clock
  tree nets among them), because it reads global routes and not the
  released wires. The detailed route's own antenna rounds stay.
* Each route attempt stopped once with DRT-1231 on
  ``u_core.u_analysis.gen_history[1].gen_branch[0].line[109]``'s ``RESET_B``,
  a released register whose reset net runs over a new cell. The second
  attempt, with that cell's nets rerouted too, routed clean.
* The routed trial (scripts of 8df6ce2) went through the sign-off command's
  timing, layout, decks, frozen, gatesim and equivalence groups. All passed
  but electrical, with DRC 0, LVS and every run of the bench on its final
  netlist among them::

      fail slew/func/ss_100C_1v60: 20 pins over; worst eco_underrun_165/Y 3.096 ns (at most 1.479)
      fail capacitance/func/ss_100C_1v60: 9 pins over; worst eco_underrun_257/Y 169.7 fF (at most 93.39)

  Synthesis maps the new logic for short wires, and some of its nets cross
  the die. The placement stage now runs ``repair_design`` with every released
  cell and every untouched net held (dont_touch). On the same database it
  resized 9 new cells and put in 5 buffers, and no released cell changed.

Run of record
-------------

``clean-c70f0fa`` is a fresh clone with an empty build folder. It was
cloned at 8c1aa34 and built the released stages to GDS with ``make final
gds``, while the ECO's scripts were tried on the copy above. It was then
brought forward to c70f0fa, which changes no input of a released stage (every
stamp kept its content), and ``make signoff`` ran there: it remade nothing
of the release and built the ECO. An earlier ``make signoff`` at eeca2dc was
stopped while its ECO routed, once the trial showed the slew and capacitance
misses, and started again at c70f0fa.

The ECO stage's own lines::

    eco_cones: 6517 sinks differ in structure, 0 in value
    eco_cones: round 3, 6512 sinks proved unchanged
    [INFO RSZ-0034] Found 9 slew violations.
    [INFO RSZ-0039] Resized 9 instances.
    [INFO RSZ-0038] Inserted 5 buffers in 6 nets.
    eco: 21 dead cells and 21 empty nets removed
    eco: 290 cells added, 21 removed, 748 nets to route
    eco_route: attempt 1, no access to u_core.u_analysis.gen_history\[1\].gen_branch\[0\].line\[109\]$_DFFE_PN0P_/RESET_B
    [INFO DRT-0199]   Number of violations = 2481.   (first iteration of attempt 2)
    [INFO DRT-0199]   Number of violations = 0.      (fifth)
    [INFO ANT-0002] Found 23 net violations.
    [INFO GRT-0015] Inserted 48 diodes.
    [INFO ANT-0002] Found 0 net violations.
    eco_route: routed in attempt 2

.. list-table:: Cells and nets touched
   :header-rows: 1

   * - Item
     - ECO
   * - registers added (plain ``dfrtp_1``, outside the scan chains)
     - 14
   * - registers rewired (their D pins moved to new logic)
     - 5
   * - logic cells added, copied from the new synthesis
     - 271
   * - buffers added by ``repair_design``, new cells resized by it
     - 5, 9
   * - diodes added by the antenna round
     - 48
   * - released cells removed (old logic that nothing else used)
     - 21
   * - released cells moved or resized
     - 0
   * - clock and reset leaf pins added
     - 14 and 14
   * - nets torn up and routed again: touched by the change, and released
       wires over new cells
     - 748 (414 and 334)

.. list-table:: Run time, 8 threads
   :header-rows: 1

   * - Stage
     - ECO
     - full rebuild of the release
   * - synthesis
     - 118 s
     - 122 s
   * - changed registers (``eco_cones.py``, with ABC's ``cec``)
     - 136 s
     - \-
   * - placement and everything before routing
     - 216 s
     - 2,216 s (floorplan to the tree's end)
   * - global route and its repair
     - (inside the placement stage)
     - 4,367 s
   * - detailed route, antenna rounds and fill
     - 2,208 s (about 460 s of it in the stopped first attempt)
     - 4,193 s
   * - GDS
     - 40 s
     - 30 s
   * - total to GDS
     - about 46 minutes
     - about 3 hours 2 minutes

Verdict
-------

``SIGNOFF PASS heuchera_dpd: 29 passed`` on the released layout, every figure
equal to clean-49647e3's but the simulator's run time, and ``SIGNOFF PASS
heuchera_dpd_eco_underrun: 30 passed; not applicable: rebuilt, levels,
faults, record`` on the ECO's layout. The ECO's run passed frozen (ports,
outline, placement and clock tree as released, less the named exceptions),
equivalence with the ECO's synthesis (7,524 registers and 354 macro inputs
proved), rtl, crossings (12 of 12, the new synchronisers among them), the
eleven bench runs on the patched RTL and gatesim on the ECO's synthesis and
final netlists (22 of 22, test=underrun among them), coverage, mutants,
timing, DRC 0 and LVS. ``--record`` wrote the ECO's figures to
runs/signoff.csv beside the release's.

The own checks passed on both layouts except one step: the ECO's floorplan
rules stopped with ``invalid command name "odb::dbWire_getShapes"`` in the
signal layer check, which had never read a routed database. 313b91b mends
it, and ``make eco_check_floorplan`` then passed on this build with 0
misses (utilization reported and not judged; the 14 new registers listed as
left out of scan). The ECO's scan shift simulation shifted all twelve chains
and listed the 14 registers left out. Four-state, clock skew and insertion,
and idle power passed on both.

What the ECO moved, at ss unless named:

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.1
     - release 1.2 (ECO)
   * - setup, func / scan_shift
     - +0.417 / +3.215 ns
     - +0.419 / +3.129 ns
   * - hold, ff
     - +0.040 ns
     - +0.040 ns
   * - removal, ff
     - +0.326 ns
     - +0.319 ns
   * - ring_clk insertion / skew (clock_skew.tcl)
     - 2.915 / 0.295 ns
     - 2.944 / 0.322 ns
   * - daca_clk, dacb_clk insertion / skew
     - 2.099 / 0.222, 1.966 / 0.139 ns
     - 2.102 / 0.218, 1.965 / 0.140 ns
   * - core_clk insertion / skew
     - 3.250 / 0.511 ns
     - 3.250 / 0.511 ns
   * - worst capacitance, ss
     - 6.468 of 10.08 fF
     - 36.85 of 39.38 fF (``_106735_``, a released cell that now drives new logic)
   * - cell area, placed cells
     - 611,375 um2, 80,057
     - 613,147 um2, 80,374
   * - wire length
     - 3.035 m
     - 3.055 m
   * - idle power (estimate)
     - 9.21%
     - 9.24%

The scan_shift setup slack and ring_clk's insertion moved most: the ring's
clock leaves took new sinks and were routed again. ring_clk stays 56 ps
inside its 3.0 ns limit. The trial, with other placements and 6 threads,
read 2.991 ns there.

Not done: hand-off views of the ECO's layout (``make handoff`` reads the
released final database), and ``signoff run --release`` on the ECO's
configuration. The new registers are not in a scan chain, so the stuck-at
faults of the flag logic are not reached by the scan patterns of release
1.1.
