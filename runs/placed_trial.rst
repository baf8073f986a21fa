Placed trial netlist
====================

The full-size design at LANES 2, placed on its floorplan at 90 MHz: RTL of commit 9267ca9,
flow of commit 0a4fb13, ``make place timing route_estimate picture check_floorplan`` from a
clean build folder on 8 threads. Timing is at ss_100C_1v60 with 5% OCV, the specification's
uncertainty, scan flops and clock gates, placement parasitics and ideal clocks. Every path
through an SRAM uses its typical-only view with a 10% derate, so those figures are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - synthesised cells
     - 65,145
   * - placed standard cells (no taps or end caps)
     - 69,344, 532,212 um2
   * - macros
     - 6, 1,707,231 um2
   * - core
     - 2416.84 x 2015.52 um, 1.199:1
   * - utilization (cells and macros over core)
     - 45.20% after scan replacement, 45.97% placed
   * - global route estimate, met1 to met4
     - 0 overflow; usage 26.9%, 22.1%, 12.5%, 7.1%; 3,442,727 um
   * - stage times
     - synthesis 150 s, floorplan to grid 40 s, global placement 801 s, placement 148 s

Slack after placement (ns):

::

    mode func          setup_wns    setup_tns    failing   hold_wns    failing
    core_clk               0.114        0.000          0      0.371          0
    daca_clk              21.901        0.000          0      0.682          0
    dacb_clk              21.917        0.000          0      0.717          0
    obs_clk               10.830        0.000          0      0.201          0
    ring_clk              20.315        0.000          0      0.306          0
    path delay             6.074        0.000          0          -          -
    asynchronous           1.165        0.000          0      0.519          0

    mode scan_shift
    core_clk              14.127        0.000          0      0.371          0
    path delay             0.614        0.000          0          -          -

core_clk meets with 0.114 ns, so the placed worst slack is inside the 5% (0.56 ns) that the
trial allows. Before setup repair 294 endpoints missed, most of them behind the shared
analysis datapath's position select (``u_core.u_analysis.position`` to ``u_core.subband``),
the same pattern that the synthesis bank had before commit 9267ca9. Repair resized 17 cells
and cloned 19, and that path is now the worst at 0.114 ns. Registering its select, as was done
for the synthesis bank, is the next RTL change if the tree or routing costs slack there.

Coefficient read path
---------------------

The address registers drive ``addr1`` straight from the side gap and the read data is taken
after the falling edge (estimates, typical SRAM view):

::

    Startpoint: u_core.gen_lane[0].u_lane.address_out[5]$_DFF_PN0_
    Endpoint: u_core.gen_lane[0].u_lane.u_coef1.u_macro
       0.629    0.629 ^ u_core.gen_lane[0].u_lane.address_out[5]$_DFF_PN0_/Q (sky130_fd_sc_hd__sdfrtp_2)
       0.000    1.997 ^ u_core.gen_lane[0].u_lane.u_coef1.u_macro/addr1[5]
               8.677   slack (MET)

    Startpoint: u_core.gen_lane[1].u_lane.u_coef1.u_macro (falling edge, core_clk)
       0.469    6.024 v u_core.gen_lane[1].u_lane.u_coef1.u_macro/dout1[16]
       0.880    7.208 v _068600_/X (sky130_fd_sc_hd__mux2_2)
    Endpoint: u_core.gen_lane[1].u_lane.coefficient[16]$_DFF_P_
               2.974   slack (MET)

Not checked here: clock trees (all clocks ideal), the ff corner, hold repair, scan
stitching (each scan flop still takes its own output on its scan input), routing, and any
sign-off check beyond ``signoff run --early``, which passed on the placed database of the
previous run (lock, sdc, constrained, exceptions, taps). The floorplan rules check passed with
0 misses on this database.
