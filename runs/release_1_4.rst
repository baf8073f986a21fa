Release 1.4: antenna ratios that hold on the GDS
================================================

Release 1.4 is release 1.3's design laid out again with antenna repair that
sees the diodes as they are drawn. Measured on the final GDS, with the SRAM
macros' own metal and gates and each driver or diode counted only from the
metal layer that joins it to the gate, the release 1.3 flow's layout broke
the technology LEF's antenna rules on 41 signal nets, while check_antennas
passed it (design review, Z1). The RTL, constraints, floorplan, placement and
clock trees are unchanged.

Cause
-----

The kit's LEF gives ``sky130_fd_sc_hd__diode_2``'s DIODE pin an
ANTENNAGATEAREA of 0.4347 um2, equal to its diffusion. OpenROAD's checker
and repair count it, so every diode added gate area as well as diffusion.
On ``net2721``, a ``buf_16`` repeater into one flop's D pin, eleven diodes
took the gate area from 0.144 to 4.926 um2, and check_antennas read the met4
side-area ratio as 384 where the drawn layout has 13,124 against a limit of
5,938::

    Net: net2721
      Pin:   capture_address_value\[2\]$_DFF_PN0_/D (sky130_fd_sc_hd__sdfrtp_1)
        Layer: met4
          Partial area ratio:  383.68
          Required ratio: 5938.28 (Side area)

With the gate area taken off the diode, check_antennas on the same detailed
routes gives 13,124 too, and its figures for the eleven other nets of the
twelve worst equal the GDS measure within 0.3%.

A diode adds 0.4347 um2 of diffusion and so lifts a metal layer's limit by
about 174. Diodes alone would have needed about 50 on some nets: on base-d6eb18a's
global routes, with the copy and no other change, five repair rounds put in
6,080 diodes and still left 8 nets over.

Fixes
-----

* ``flow/macro_views.py`` writes a copy of the cell LEF without the diode's
  gate area, and the flow and the stream read it.
* ``buffer_antenna_gates`` (``flow/settings.tcl``) puts a ``buf_8`` beside
  every gate that is over its limit by more than eight diodes clear, or still
  over with eight diodes on its net. Its 0.7425 um2 input then ends the long
  wire, in place of a 0.06 to 0.25 um2 pin. It runs before the antenna rounds
  of the global route stage and of the repair stage. On the routed wires each
  round of ``flow/route_antenna.tcl`` buffers such gates first, takes the
  wires off every net whose pins changed or moved, and routes again, and puts
  in diodes only when no gate qualifies.
* ``make gds_antenna`` (``flow/gds_antenna.py``) measures the final GDS and
  runs as an own check of ``make signoff``. tests/cases/gds_antenna_bad.sh
  shows it failing on a bare gate at the end of a long met2 wire and on a
  diode joined only through met3.
* The sign-off configuration names the flow's SRAM LEF copy, with 0.06 um2 of
  gate area on each input, under ``[[macro]]``.

The SRAM's drawn inputs have 0.60 um2 of gate area each (0.222 um2 at the
clocks), so 0.06 um2 in its LEF copy errs toward protection.

base-d6eb18a
------------

A fresh clone of d6eb18a, the last commit of the release 1.3 flow, with an
empty build folder, built by ``make gds`` on this machine (1 h 10 min at 8
threads). Its placement and tree stage logs equal clean-a024091's line for
line, apart from run times. ``make gds_antenna`` on its GDS::

    capture_address_value[2]$_DFF_PN0_/D (net net2721): 13124 on met4, against 5938, gate 0.1440 um2, diffusion 8.3457 um2
    capture_address_value[3]$_DFF_PN0_/D (net net2719): 13033 on met4, against 5938, gate 0.1440 um2, diffusion 8.3457 um2
    u_ring.mid_frame$_DFF_PN0_/SCD (net net25625): 11207 on met4, against 4869, gate 0.1566 um2, diffusion 5.6727 um2
    _085306_/A2 (net u_capture.dout_low[13]): 11024 on met3, against 4869, gate 0.1590 um2, diffusion 5.6727 um2
    ...
    FAIL 41 nets over, worst ratio over limit 2.302

14 nets are over on met3 and 27 on met4, 27 of them by more than 10%. The
twelve worst are each one long wire into one small gate, driven by a
``buf_16`` repeater or by a port or read-data ``buf_4``, and each carries
eleven diodes. None of the 41 reaches an SRAM pin on its failing
layer, and the SRAM's own GDS has no group over its limit.

Trials on its global routes
---------------------------

base-d6eb18a's ``global_route_repair.odb`` was written out as DEF and read
with the LEF copy, its 3,680 diodes taken off, and global routing and five
antenna rounds run again at 4 threads (no timing, so no repair between):

.. list-table::
   :header-rows: 1

   * - Trial
     - Gates buffered
     - Violations before repair
     - Diodes put in
     - Nets left over
   * - eval-gr-diodes: diodes and jumpers alone
     - 0
     - 554
     - 6,080
     - 8 (up to 2.0 times the limit)
   * - eval-gr-buffers: ``buffer_antenna_gates`` first
     - 131
     - 446
     - 2,550
     - 1 (``net2721``, 46 diodes, which passed the first check)
   * - the same, then the repair stage's call
     - 1
     - 1
     - 0
     - 0

The second call, with its rule for a net that already carries eight diodes,
is why the repair stage and the routed rounds call it too.

clean-a024091
-------------

A fresh clone of c3ac977 in a folder beside the working checkout, with an
empty build folder, built by ``make signoff``. Detailed routing left 44 nets
over on the routed wires, ten of them into SRAM inputs at the LEF copy's
0.06 um2. The three diode rounds of ``flow/route_antenna.tcl`` at c3ac977
left four of those (``din0``, ``csb1`` and ``addr1`` pins), which stood 1.34
to 2.29 times over after the second round. ``make gds_antenna``
passed that GDS (0 nets over, since the SRAM's drawn inputs have ten times
that gate area), but check_antennas, which the sign-off command runs, found
the four nets over on its database, and the run was stopped during its
checks. a024091 changes ``flow/route_antenna.tcl``
alone, which only the route stage's second half reads, and the clone was
brought forward to it: ``make signoff`` then rebuilt ``routed.odb`` onward
from the same ``detailed.odb``, and everything before is what a clean build
of a024091 makes. ``make handoff`` and ``signoff run --release`` (with its own
output folder) ran afterwards in the same clone. CI (``.ci/run`` with an
empty HOME) ran from another clean clone of a024091 beside the checks.

Stage times at 8 threads: synthesis 47 s, global placement 281 s, stitching
21 s, placement 242 s, tree 517 s, global route 1,295 s, dummy-load session
5 s, repair session 112 s, detailed route 1,122 s, antenna rounds 731 s,
final and GDS 22 s: 1 h 14 min to GDS. Global route takes 15 minutes longer
than before, in its gate buffers and in five antenna rounds that now find
more to repair.

Antennas, stage by stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - Check before repair
     - Gates buffered
     - Diodes put in
     - Left
   * - global route
     - 572 nets
     - 154
     - 2,718 (and 249 jumpers) in five rounds
     - 4 on the global routes
   * - repair session
     - 4 nets
     - 1
     - 0 (6 jumpers)
     - 0
   * - routed wires
     - 44 nets
     - 13, then 1
     - 54
     - 0 after three rounds, 0 router violations

The final layout carries 2,772 diodes and 169 gate buffers, against 3,871
diodes in base-d6eb18a.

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
    PASS  GDS antennas
    PASS  bench at LANES 3 and 4
    PASS  signoff run
    signoff: 10 passed, 0 failed

``make gds_antenna``: ``PASS 0 nets over``, 523 s. ``make handoff`` built
every hand-off view and read each one back in 7 minutes.

``signoff run signoff/heuchera_dpd.toml --release``, run afterwards in the
same clone on the same build with its own output folder, gave ``SIGNOFF PASS
heuchera_dpd: 30 passed; not applicable: frozen, rebuilt, levels, faults``,
with record comparing 23 figures with runs/signoff.csv as this run's
``--record`` wrote it. Release 1.4 is taken from this run.

Figures
~~~~~~~

Sign-off figures at ss_100C_1v60 unless a row names another corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - clean-02267a5 (release 1.3)
     - clean-a024091
   * - nets over an antenna rule on the GDS (``make gds_antenna``)
     - 41 in base-d6eb18a, the same flow (not measured on clean-02267a5)
     - 0
   * - diodes, gate buffers
     - 3,871 and 0 in base-d6eb18a
     - 2,772 and 169
   * - setup, func and scan_shift
     - +0.324 and +5.337 ns
     - +0.409 and +5.335 ns
   * - hold at ff, both modes
     - +0.051 ns
     - +0.033 ns
   * - recovery, func and scan_shift
     - +6.260 and +6.100 ns
     - +6.281 and +6.101 ns
   * - removal at ff
     - +0.354 ns
     - +0.343 ns
   * - pins over slew or capacitance limits
     - 0 (worst slew 0.526 ns)
     - 0 (worst slew 0.454 ns at a coefficient macro's ``addr0[0]``; worst
       capacitance 23.13 of 26.56 fF)
   * - clock pins over 150 ps at tt
     - 0 of 7,528 (worst 119.48 ps)
     - 0 of 7,528 (worst 121.24 ps)
   * - port register skew, core_clk
     - 0.227 ns
     - 0.237 ns
   * - clock insertion and skew (own check): core_clk, ring_clk
     - 3.328 and 0.492 ns; 2.985 and 0.276 ns
     - 3.337 and 0.510 ns; 2.754 and 0.257 ns
   * - idle power at ss (estimate)
     - 9.55% (7.362 mW against 77.09 mW)
     - 9.54% (7.356 mW against 77.14 mW)
   * - placed cells, cell area
     - 79,681, 606,973 um2
     - 78,757, 606,946 um2
   * - wire length
     - 3.005 m
     - 3.007 m
   * - IR drop, VDD and VSS
     - 0.072% and 0.064%
     - 0.072% and 0.064%
   * - DRC, LVS
     - 0, pass
     - 0, pass

Coverage (99.48% of lines, 98.48% of branches), mutants (96.7% and 100%,
the same survivor), gatesim (22 of 22) and the bench figures equal
clean-02267a5's.

Not checked
~~~~~~~~~~~

* The 0.06 um2 on the SRAM inputs is the LEF copy's figure, a tenth of the
  drawn gate, so the flow protects those nets more than the GDS needs; the
  14 buffers at SRAM inputs and diodes on their nets rest on it.
* ``make gds_antenna`` reports the nets over a limit and not the margin of
  those under it.
* Setup slack at the buffered gates was read only on base-d6eb18a, at the
  SRAM inputs (5 ns or more) and at four of the listed pins (21 ns or more).
  The flow chooses the gates by antenna ratio alone, and sign-off timing is
  what shows that the buffers cost nothing here.
