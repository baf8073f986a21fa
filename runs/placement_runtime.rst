Placement run time and the synthesis-bank path
==============================================

The first placed runs spent most of their time inside timing-driven global placement, and
the change that cured it exposed a long path in the synthesis bank.

First attempts
--------------

The first full-size run (LANES 3, 104,602 cells, an SDC-wide max_transition of 0.5 ns) found
6,176 slew violations in the first timing-driven repair and was stopped after 59 minutes. The
SRAM pins' limit moved into the flow's copy of the SRAM view and the SDC limit became the
library's 1.5 ns. At LANES 2 (commit 4f10df7) placement then took 1,796 s and met timing:

::

    group         setup_wns    setup_tns    failing   hold_wns    failing
    core_clk          0.435        0.000          0      0.378          0

A stack trace of the slow step showed the placer's timing pass inside
``rsz::Resizer::findResizeSlacks`` and ``rsz::Rebuffer::fullyRebuffer``, working on every net
it weighs, including the reset, enable and scan nets of several thousand pins.

Fix and its side effect
-----------------------

We removed the synthesis buffers before placement, as their sizes assume no wires, and held
the 147 nets of more than 64 pins untouched through timing-driven placement, to be buffered by
``repair_design`` after it. Global placement fell to 904 s. Without the delay-oriented
mapping's buffers, core_clk then missed:

::

    core_clk         -1.494     -162.133        289      0.377          0
    Startpoint: u_core.u_synthesis.output_count[5]$_DFFE_PN0P_
    Endpoint: u_core.u_synthesis.gen_output[0].stage_tail_i[19]$_DFF_P_
     58    0.204    0.524    0.477    1.537 ^ _110681_/Y (sky130_fd_sc_hd__nand2_8)
    110    0.327    0.503    0.687    2.224 ^ load_slew15558/X (sky130_fd_sc_hd__buf_16)

The count's decode and its fanout to the filter's tap multiplexers took 6 ns before the
branch filter's adders. Two fixes followed: placement now ends with ``repair_timing -setup``
(the same database reached +0.090 ns), and the RTL registers the band and branch select from
the next count (commit 9267ca9), so the multiplexers start from flip-flops.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Global placement (s)
     - core_clk setup WNS (ns)
     - Failing endpoints
   * - buffers kept, all nets timed
     - 4f10df7
     - about 1,700 (whole place stage 1,796)
     - 0.435
     - 0
   * - buffers removed, wide nets held
     - 4f10df7 RTL, working-tree flow
     - 904
     - -1.494
     - 289
   * - same, with setup repair
     - 4f10df7 RTL, working-tree flow
     - 904
     - 0.090
     - 0

The final run with both fixes is recorded in placed_trial.rst.
