Placed trial netlist
====================

The full-size design at LANES 2, placed on its floorplan at 90 MHz: RTL of commit
3010673, flow of commit 0a4fb13, ``make place timing route_estimate picture check_floorplan``, rebuilt from
synthesis on 8 threads. Timing is at ss_100C_1v60 with 5% OCV, the specification's
uncertainty, scan flops and clock gates, placement parasitics and ideal clocks. Every path
through an SRAM uses its typical-only view with a 10% derate, so those figures are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - synthesised cells
     - 63,464
   * - placed standard cells (no taps or end caps)
     - 67,969, 527,283 um2
   * - macros
     - 6, 1,707,231 um2
   * - core
     - 2416.84 x 2015.52 um, 1.199:1
   * - utilization (cells and macros over core)
     - 45.87% placed
   * - global route estimate, met1 to met4
     - 0 overflow; usage 26.2%, 21.3%, 12.4%, 7.4%; 3,373,955 um
   * - stage times
     - synthesis 111 s, floorplan to grid 38 s, global placement 732 s, placement 108 s

Slack after placement (ns):

::

    mode func          setup_wns    setup_tns    failing   hold_wns    failing
    core_clk               0.104        0.000          0      0.378          0
    daca_clk              22.240        0.000          0      0.681          0
    dacb_clk              21.917        0.000          0      0.716          0
    obs_clk               10.829        0.000          0      0.204          0
    ring_clk              20.503        0.000          0      0.311          0
    path delay             5.117        0.000          0          -          -
    asynchronous           1.043        0.000          0      0.353          0

    mode scan_shift
    core_clk              14.173        0.000          0      0.378          0
    path delay             0.572        0.000          0          -          -

core_clk meets with 0.104 ns, so the placed worst slack is inside the 5% (0.56 ns) that the
trial allows. The run before this one (RTL of commit 9267ca9) had 294 endpoints missing before
setup repair, most behind the shared analysis datapath's position select
(``u_core.u_analysis.position`` to ``u_core.subband``), the pattern that the synthesis bank
had before commit 9267ca9. Its selects are now registered from the next position as well.
115 endpoints then missed before repair, and repair resized and cloned a few cells. The worst
path is now the synthesis bank's registered band select through the tap multiplexers and two
adders into ``stage_tail`` (0.104 ns); it holds no decode logic any more, so a further gain
there needs one more pipeline stage in the synthesis bank.

.. list-table::
   :header-rows: 1

   * - RTL
     - Endpoints missing before repair
     - core_clk WNS after repair (ns)
   * - 9267ca9 (synthesis select registered)
     - 294
     - 0.114
   * - 3010673 (analysis selects registered)
     - 115
     - 0.104

Coefficient read path
---------------------

The address registers drive ``addr1`` straight from the side gap, the subband bits from
their copy beside ``addr1[8:7]``, and the read data is taken after the falling edge
(estimates, typical SRAM view):

::

    Startpoint: u_core.gen_lane[1].u_lane.subband_high[1]$_DFFE_PN0P_
    Endpoint: u_core.gen_lane[1].u_lane.u_coef0.u_macro
       0.641    0.641 ^ u_core.gen_lane[1].u_lane.subband_high[1]$_DFFE_PN0P_/Q (sky130_fd_sc_hd__sdfrtp_1)
       0.000    1.914 ^ u_core.gen_lane[1].u_lane.u_coef0.u_macro/addr1[8]
               8.760   slack (MET)

    Startpoint: u_core.gen_lane[0].u_lane.u_coef1.u_macro (falling edge, core_clk)
       0.465    6.021 v u_core.gen_lane[0].u_lane.u_coef1.u_macro/dout1[1]
       0.303    6.324 v wire14338/X (sky130_fd_sc_hd__buf_2)
       0.833    7.157 v _066960_/X (sky130_fd_sc_hd__mux2_2)
    Endpoint: u_core.gen_lane[0].u_lane.coefficient[1]$_DFF_P_
               3.056   slack (MET)

Not checked here: clock trees (all clocks ideal), the ff corner, hold repair, scan
stitching (each scan flop still takes its own output on its scan input), routing, and any
sign-off check beyond ``signoff run --early`` (lock, sdc, constrained, exceptions, taps),
which passed on the placed database of commit 8007143 and on a clean clone's global placement. The floorplan rules check passed with
0 misses on this database.
