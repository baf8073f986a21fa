Underrun ECO on release 1.1
===========================

Release 1.2 adds a sticky underrun flag per band (Heuchera-DPD interface,
Underrun flags) as an ECO on the routed and filled database of release 1.1.
The released RTL and flow scripts are unchanged, and ``make`` still rebuilds
the released database from them: in the run of record the rebuilt
``final.def`` and ``synth.v`` have the same checksums as those of
clean-49647e3.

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
