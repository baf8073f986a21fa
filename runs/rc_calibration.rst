RC calibration
==============

The flow estimated every signal wire as met1 and every clock wire as met3, and global-route
estimates took the technology LEF's layer values. On the first full run (database
``build/heuchera_dpd3``) global route read -0.23 ns of setup slack at ss while extraction read
-3.7 ns. The LEF values are about half of what OpenRCX extracts: met1 is 0.085 fF/um and
0.89 ohm/um in the LEF, against 0.18 fF/um and 1.67 ohm/um from the PDK's max rules. We fitted
new values to the routed layout and put them in ``flow/rc.tcl``.

Extraction and fit
------------------

We copied ``routed.odb`` and ``global_route.odb`` of that run and extracted ``routed.odb`` as
sign-off does, once with ``rules.openrcx.sky130A.max.calibre`` (ss) and once with
``rules.openrcx.sky130A.min.calibre`` (ff)::

    foreach {layer ohms} {licon 0 mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
      [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef ss.spef

For each of the 71,042 extracted nets we took the routed length on each layer and the via count
of each cut from the DEF of the routed database, and the total C (coupling counted as ground) and
the sum of resistors from the SPEF. Per-layer C, per-layer R and per-cut R came from a least
squares fit without offset. Routed signal wire is 38% met1, 34% met2, 20% met3 and 8% met4; clock
nets (leaf nets included) are 36% met1, 24% met2, 26% met3 and 14% met4. The resistance fit
returns the rules' own values (met1 1.665 ohm/um in the max table) and the set via resistances
within 0.35 ohm. The C fit leaves 15% rms error per net and reads 3% low in total, the share of
pin access that no per-micron figure carries.

Global route adds a met1 stub from each pin to the centre of its gcell, so its met1 length is
1.72 times the routed met1 length (met2 to met4 agree within 3%, and nets over 500 um within 3%
overall). C per routed micron therefore made global route pessimistic (see below), and the
layer capacitance in ``flow/rc.tcl`` is fitted against the global routes' own layer lengths,
taken from ``estimate_parasitics -global_routing`` with a unit capacitance on one layer at a
time. Resistance and vias keep the routed fit. Met5 carries no signal, so its values come from
the rules' tables (width 1.6 um, 4.8 um spacing).

.. list-table:: Fitted values (R in ohm/um, C in fF/um, vias in ohm a cut)
   :header-rows: 1

   * - Layer
     - R ss
     - C ss, routed length
     - C ss, used
     - R ff
     - C ff, routed length
     - C ff, used
   * - met1
     - 1.666
     - 0.1755
     - 0.1556
     - 0.9375
     - 0.1517
     - 0.1325
   * - met2
     - 1.667
     - 0.1653
     - 0.1536
     - 0.9380
     - 0.1318
     - 0.1234
   * - met3
     - 0.2316
     - 0.2027
     - 0.2004
     - 0.1266
     - 0.1714
     - 0.1695
   * - met4
     - 0.2312
     - 0.1768
     - 0.1757
     - 0.1264
     - 0.1548
     - 0.1536
   * - met5
     - 0.0242
     - \-
     - 0.131
     - 0.0144
     - \-
     - 0.108
   * - mcon / via / via2 / via3 / via4
     - 9.49 / 4.81 / 3.64 / 3.31 / 0.38
     -
     -
     - 9.40 / 4.68 / 3.54 / 3.35 / 0.38
     -
     -

The wire values for placement follow the layer mix of routed nets over 100 um, where wire
resistance counts: signal 1.132 ohm/um and 0.1796 fF/um at ss (0.635 and 0.1510 at ff), clock
1.083 ohm/um and 0.1804 fF/um (0.608 and 0.1527). ``flow/rc.tcl`` gives the single corner of
``load_design`` the ss values and each corner of ``load_corners`` its own, always by corner, so
that the database keeps the LEF's layer values. Both procedures source it after ``read_liberty``
and ``read_db``.

Twenty nets of largest extracted C
----------------------------------

``flow/rc_table.tcl`` reads ``global_route.odb`` through ``load_design``, optionally sources a
file named by ``RC``, ranks the nets of the SPEF by total C, walks their routed wires in
``routed.odb`` and tabulates both estimates against extraction (ss, max rules)::

    BUILD_DIR=build/rc LANES=2 GLOBAL_ROUTE_ODB=build/rc/global_route.odb \
      ROUTED_ODB=build/rc/routed.odb SPEF=build/rc/ss.spef [RC=flow/rc.tcl] \
      openroad -threads 2 -no_init -exit flow/rc_table.tcl

Each estimate cell reads before / after (LEF values and met1 / met3 wires, then ``flow/rc.tcl``).

.. list-table::
   :header-rows: 1

   * - Net
     - Routed (um)
     - met1/met2/met3/met4 (um)
     - C place (fF)
     - C groute (fF)
     - C ext (fF)
     - R place (ohm)
     - R groute (ohm)
     - R ext (ohm)
   * - net17972
     - 3372
     - 743/449/1416/764
     - 148 / 314
     - 280 / 607
     - 718
     - 1562 / 2115
     - 1686 / 2804
     - 2724
   * - net17952
     - 3748
     - 724/595/1696/733
     - 151 / 320
     - 311 / 677
     - 698
     - 1589 / 2150
     - 1823 / 3067
     - 2970
   * - net17964
     - 3244
     - 647/931/1315/351
     - 150 / 317
     - 271 / 578
     - 659
     - 1577 / 2154
     - 1967 / 3358
     - 3228
   * - net17979
     - 3310
     - 597/601/1456/656
     - 151 / 320
     - 279 / 605
     - 643
     - 1590 / 2180
     - 1807 / 2970
     - 2779
   * - net17963
     - 3174
     - 412/99/1587/1076
     - 151 / 320
     - 263 / 592
     - 616
     - 1588 / 2149
     - 1122 / 1752
     - 1663
   * - net17965
     - 3233
     - 749/521/1245/718
     - 152 / 323
     - 269 / 580
     - 612
     - 1607 / 2182
     - 1762 / 2927
     - 2850
   * - net17971
     - 3229
     - 1151/525/884/669
     - 156 / 331
     - 273 / 571
     - 611
     - 1643 / 2238
     - 2080 / 3542
     - 3388
   * - net17959
     - 3126
     - 404/437/1567/718
     - 148 / 315
     - 260 / 577
     - 607
     - 1564 / 2118
     - 1345 / 2190
     - 2124
   * - net17967
     - 3256
     - 769/461/1291/735
     - 143 / 303
     - 273 / 589
     - 581
     - 1506 / 2045
     - 1711 / 2863
     - 2765
   * - net17953
     - 3367
     - 1579/600/867/321
     - 153 / 324
     - 280 / 570
     - 573
     - 1610 / 2072
     - 2252 / 4049
     - 4013
   * - net17960
     - 3210
     - 1105/1059/704/342
     - 154 / 327
     - 272 / 555
     - 572
     - 1627 / 2302
     - 2605 / 4444
     - 4239
   * - net19425
     - 3010
     - 1330/425/1067/188
     - 235 / 498
     - 258 / 533
     - 490
     - 2478 / 3378
     - 2254 / 3762
     - 3624
   * - net15098
     - 2617
     - 573/854/598/593
     - 123 / 260
     - 213 / 448
     - 485
     - 1292 / 1666
     - 1583 / 2794
     - 2738
   * - net15102
     - 2571
     - 1/2/1130/1437
     - 122 / 259
     - 207 / 480
     - 473
     - 1288 / 1662
     - 495 / 696
     - 668
   * - net15099
     - 2634
     - 586/940/606/501
     - 122 / 258
     - 214 / 448
     - 468
     - 1285 / 1658
     - 1652 / 2921
     - 2879
   * - net17978
     - 2343
     - 221/40/1323/759
     - 161 / 341
     - 197 / 447
     - 460
     - 1693 / 2282
     - 827 / 1215
     - 1194
   * - net17966
     - 2324
     - 737/418/666/502
     - 150 / 318
     - 192 / 403
     - 459
     - 1581 / 2045
     - 1335 / 2332
     - 2310
   * - u_core.gen_lane[0].u_lane.u_coef0.din0[2]
     - 1982
     - 83/41/1211/647
     - 161 / 342
     - 167 / 381
     - 450
     - 1700 / 2262
     - 696 / 985
     - 847
   * - net17265
     - 2331
     - 55/464/1277/535
     - 196 / 416
     - 197 / 440
     - 448
     - 2070 / 2843
     - 1266 / 1873
     - 1674
   * - net15107
     - 2591
     - 565/810/585/631
     - 123 / 260
     - 210 / 442
     - 431
     - 1292 / 1666
     - 1516 / 2684
     - 2639

On these nets global route went from 0.44 to 0.95 of the extracted C (0.85 to 1.09 per net)
and from 0.64 to 1.04 of the extracted R. These nets are 2.0 to 3.7 mm long as routed. The placement estimate stays at 0.60 of the
extracted C after the change, because the Steiner tree is about half the routed length on
these nets. That is a placement problem, not an RC one, and repair at placement takes a
margin for it.

Timing at ss
------------

One corner (ss_100C_1v60 and the SRAM view), func mode, ``constraints/heuchera_dpd_func.sdc``
read after the parasitics with ``::clock_tree_built 1``, so clocks are propagated. Global route
is ``estimate_parasitics -global_routing`` on ``global_route.odb``; extraction is the SPEF above
read on ``routed.odb``.

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Slew pins
     - Cap pins
   * - global route, LEF values
     - -0.226
     - -1.0
     - +0.264
     - 58
     - 26
   * - global route, C per routed micron
     - -4.448
     - -5521
     - +0.168
     - \-
     - \-
   * - global route, ``flow/rc.tcl``
     - -3.968
     - -4340
     - +0.171
     - 8,278
     - 741
   * - extracted, max rules
     - -3.689
     - -3812
     - +0.235
     - 8,904
     - 754

The extracted WNS equals sign-off's -3.689 ns. With ``flow/rc.tcl`` global route is 0.28 ns
pessimistic on WNS. Over the 200 worst endpoints of the extraction, the estimated slack is
0.07 ns lower on average (median 0.03 ns), against 3.30 ns higher with the LEF values. Of the
slew pins, 7,873 are in both lists, 1,031 only in the extraction and 405 only in the estimate;
of the cap pins, 669 are in both, 85 only extracted and 72 only estimated. With the LEF values
the estimate found 58 slew and 26 cap pins, nearly all also in the extraction. A session with
both corners (``load_corners``, ``read_built_sdc func``, then ``flow/rc.tcl``) gave the same
setup WNS of -3.968 ns.

Open points
-----------

- The fit comes from one layout. Values should be checked again once cells leave the channels,
  since the layer mix will move.
- The ff values were fitted but not checked against extracted ff timing.
- The twenty nets are ranked by C only, not by slack.
- Sessions with one corner always take the ss values, so a one-corner ff session would need
  its own values.
- ``flow/timing.tcl`` and ``flow/clock_skew.tcl`` now read ``flow/rc.tcl`` for estimates and
  extract with the PDK's rules for their corner. The table's "before" figures were made with the
  settings of commit c72c406, before ``load_design`` sourced ``flow/rc.tcl``.
