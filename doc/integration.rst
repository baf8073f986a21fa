Heuchera-DPD integration notes
==============================

``heuchera_dpd`` is a flat hard block in sky130hd, built with ``LANES = 2``
on a die of 2438.00 x 2037.28 um, with six
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros inside (four for coefficients,
two for capture). Signals use met1 to met4, and met5 carries only the supply
straps. The ports, registers and their rules are in the Heuchera-DPD
interface, the floorplan and clocking are derived in the Heuchera-DPD plan,
and firmware follows the Heuchera-DPD reset and clock-stop sequence.

Measured figures below name the run that made them. clean-a024091 is the run
of record, a fresh clone built to GDS at a024091, which the sign-off command
passes, also with its release bars; it is the run of release 1.4.
clean-02267a5 is the run of release 1.3, clean-49647e3 that of release 1.1
and release-dba913a that of release 1.0. Every figure that passes through an SRAM is an estimate (see SRAM
views).

Clocks
------

Every clock enters on its own pin and is asynchronous to every other one in
both modes, so the chip must not balance them against each other. The block
gates its own clocks: core_clk's four gates sit at the end of its trunk in the
centre band, and the stop gates of daca_clk, dacb_clk and obs_clk beside their
pins. Each pin is fed from a free-running source.

===========  =====  ========  ================================  ============  ===============
Clock        Pin    Freq.     Source                            Target at ss  clean-a024091
                                                                (ns)          at ss (ns)
===========  =====  ========  ================================  ============  ===============
core_clk     north  90 MHz    chip PLL                          3.5 / 0.6     3.337 / 0.510
daca_clk     east   22.5 MHz  band A DAC chain, continuous      3.0 / 0.5     1.903 / 0.157
dacb_clk     east   22.5 MHz  band B DAC chain, continuous      3.0 / 0.5     1.802 / 0.165
obs_clk      south  45 MHz    observation ADC, during capture   3.0 / 0.5     1.978 / 0.177
ring_clk     north  20 MHz    ring master                       3.0 / 0.5     2.754 / 0.257
===========  =====  ========  ================================  ============  ===============

Each pair is the insertion delay to the latest sink and the skew. Every clock
meets both targets. The hand-off SDC of
each mode states, for every clock and corner, the measured arrival at the
earliest sink, at the mean of the port registers and at the latest sink
(below, func mode, clean-a024091). Port budgets count from that mean, so the
chip must clock the register at its end of each port path against the arrival
at the block's clock pin plus that mean.

==========  =======================  =======================  =======================
Clock       ss_100C_1v60 (ns)        tt_025C_1v80 (ns)        ff_n40C_1v95 (ns)
==========  =======================  =======================  =======================
core_clk    2.558 / 2.962 / 3.337    1.401 / 1.609 / 1.800    0.908 / 1.049 / 1.162
daca_clk    1.579 / 1.757 / 1.903    0.884 / 0.978 / 1.046    0.589 / 0.654 / 0.700
dacb_clk    1.481 / 1.655 / 1.802    0.837 / 0.927 / 0.993    0.556 / 0.620 / 0.665
obs_clk     1.630 / 1.821 / 1.978    0.923 / 1.020 / 1.101    0.628 / 0.689 / 0.741
ring_clk    2.260 / 2.575 / 2.754    1.307 / 1.471 / 1.576    0.871 / 0.980 / 1.050
==========  =======================  =======================  =======================

Each entry is the earliest sink, the mean arrival from which the port budgets
count, and the latest sink, rise edge, with the SDC's derates and clock pin
driver.

The DAC clocks must keep running while a band is off, because the stop
logic, the reset synchronisers and the reset sequence's quiesce steps of
those domains run on them. obs_clk may stop, but only after firmware has
closed the obs gate. core_clk and ring_clk run whenever the block is in use.

Ports
-----

Every output comes straight from a register, and every input goes straight
into one (the band inputs under their handshake enable). The budgets below are
the outside delays of the functional mode, counted from the mean clock arrival
at the block's port registers, with a ``sky130_fd_sc_hd__buf_2`` driver and a
20 fF load assumed at every port. In scan_shift every port has 10 ns each way.

======  ==========================================  =====  =========  ===========================
Edge    Pins                                        Layer  Clock      Outside delay (func)
======  ==========================================  =====  =========  ===========================
west    ``in_a_*``, ``in_b_*``                      met3   core_clk   5.0 ns in, ``in_X_ready``
                                                                      5.0 ns out
east    ``dac_a_*``, ``dac_b_*``, ``daca_clk``,     met3   daca_clk,  20 ns out
        ``dacb_clk``                                       dacb_clk
south   ``obs_in_*``, ``obs_clk``                   met2   obs_clk    10 ns in
north   ``ring_*``, ``ring_clk``, ``core_clk``,     met2   ring_clk   25 ns each way, scan ports
        ``por_n``, ``scan_*``, ``test_mode``                          25% of the chain's period
======  ==========================================  =====  =========  ===========================

The band and DAC pins lie within the centre band of the west and east edges,
and the observation pins under the capture macros. Each DAC output is
launched on its own band clock, so the DAC samples it on that clock. On
clean-a024091 every port register lies within 0.237 ns of its clock's mean
arrival (core_clk at ss), inside the 0.5 ns bar.

Power-on reset
--------------

``por_n`` is asynchronous and active low, with a minimum low time of 100 ns,
and it must be free of glitches. Inside the block it reaches the reset
synchronisers within 10 ns. It resets all five domains, and each domain
leaves reset two edges of its own clock after ``por_n`` rises.

* While in reset the block drives idle bytes on ``ring_out`` (data 0, frame
  bit 0). A downstream ring node in the middle of a packet would take those as
  the rest of its packet, so ``por_n`` should reset every node of the ring
  together.
* ``dac_X_valid`` and the DAC data are cleared asynchronously at any phase of
  the band clock, so each DAC must ignore the band clock edge nearest the fall
  of ``por_n``.

The core, daca, dacb and obs domains can also be reset alone from the ring,
and the block sequences those itself. There is no other reset pin.

Scan and test mode
------------------

There are twelve chains, each on one clock, so no chain needs a lock-up latch
and the clocks need no phase relation during shift.

========  ==========  ========================
Chains    Clock       Ports
========  ==========  ========================
0 to 7    core_clk    ``scan_in/out[7:0]``
8         daca_clk    ``scan_in/out[8]``
9         dacb_clk    ``scan_in/out[9]``
10        obs_clk     ``scan_in/out[10]``
11        ring_clk    ``scan_in/out[11]``
========  ==========  ========================

* ``test_mode`` is static. It is 0 in functional use. At 1 it bypasses every
  reset synchroniser, so ``por_n`` drives each domain reset directly and must
  be held high while the chains shift.
* ``scan_en`` at 1 shifts every chain and opens every clock gate. It is 0 in
  functional use.
* Shift runs every clock pin at 25 MHz (40 ns). The scan_shift mode is the
  only test mode that the block's constraints time.
* In the RTL ``scan_out`` is tied to 0. The chains exist only in the netlists,
  stitched by location after global placement, and the stitch stage writes
  the shift order of each chain to the build's scan chain report
  (``reports/scan_chains.txt``), which is not among the hand-off views.

Power
-----

The supply pins ``VDD`` and ``VSS`` are the ends of the met5 straps on the
west and east edges, and the macros' ``vccd1`` and ``vssd1`` rings are tied to
them inside. The chip grid must reach them on met5.

The 3% static drop per rail (54 mV at 1.8 V) holds for the chip as a whole,
and the drops of the chip grid and the block grid add. We claim 1% (18 mV)
per rail for the block, from its strap ends to its cells, and leave 2%
(36 mV) to the chip grid up to those strap ends. The block's sign-off checks
its own drop against the full 3%, with the strap ends held ideal and 4 mW on
every macro (the requirement is 4 mW per coefficient macro and 2 mW per
capture macro, and both uses share one macro master). The drop it measured,
0.07% (1.28 mV) in the first whole sign-off run (commit d2899ae), is far
inside the 1% share, and that share is held by the measured figure, not by a
sign-off bar.

Supply points
~~~~~~~~~~~~~

The sign-off IR check feeds the grid at every supply pin at once. The measured
drop holds only when the chip connects every one of these pins, on both
edges:

=====  =====  ======  =====  ============================  ==============
Net    Layer  Width   Pitch  Strap centres, y in the die   Pins per edge
=====  =====  ======  =====  ============================  ==============
VSS    met5   3.2 um  60 um  40.88 um to 2020.88 um        34
VDD    met5   3.2 um  60 um  70.88 um to 1990.88 um        33
=====  =====  ======  =====  ============================  ==============

That is 67 pins on the west edge and the same 67 on the east edge, 134 in all.
The straps of the two nets alternate 30 um apart and run the full width of the
die. Each pin is the last 3.2 um of its strap, a 3.2 x 3.2 um met5 square at
the die edge. The hand-off abstract marks each whole strap as a pin shape, so
the chip grid may also land along it, but the sign-off figure was measured
with the feed at the strap ends alone. The counts and positions are those of the power grid built from
commit 8a710b1 (``make pdn``), which has the grid and outline of the
signed-off run.

A sparser connection, such as one edge only or every other strap, is not
covered by the sign-off figure. The chip must then analyse the block's drop
with its own feed points.

SRAM views
----------

The SRAM macro has one Liberty view, at the typical corner (tt, 1.8 V, 25 C),
for timing and power. Every timing figure through a macro pin, at every
corner, rests on that view derated by 10% early and late in the SDC, and so
do the SRAM paths inside the block's own Liberty models. Each such figure is
an estimate. So is every power and IR figure, which takes the view's power
and 4 mW more on every macro.

The view asks for a 0.04 ns input slew at every address and mask pin, which
no ``sky130_fd_sc_hd`` driver meets, and the block holds those pins to the
SDC's ``max_transition`` instead, with the reason in its sign-off
configuration. The block's DRC treated the macros as black boxes and did not
check density, so the chip's DRC with the macro layout in place covers them.

Release 1.4
-----------

Release 1.4 is release 1.3's design with a new layout from global routing
on, whose antenna ratios hold on the GDS with the SRAMs' own metal and
gates. Ports, pins, outline, power grid, placement, clock trees and scan
chains are release 1.3's, since stitching comes before global routing and
its inputs are unchanged. Release 1.3's layout is replaced.

The abstract's ``ANTENNAGATEAREA`` on each pin counts no diode, since a diode
has no gate. 169 ``buf_8`` cells stand beside gates
that long wires would otherwise leave over the limit, and 2,772 diodes are
placed.

Release 1.3
-----------

Release 1.3 is a new full layout from the sources, with the sticky underrun
flags of the Heuchera-DPD interface (``STATUS`` bits 20 and 21, register
``UNDERRUN``) in the RTL, the clear that keeps recent underruns, and the bank
swap that waits for every lane. Release 1.2 carried the flags as an ECO on
the layout of release 1.1; release 1.3 replaces it, and its views come from
its own run. Ports, pins, outline and power grid are those of release 1.1.

Every register, the flags and their synchronisers among them, is in a scan
chain, and the chains are stitched anew by location, so their lengths and
order differ from release 1.1's and release 1.2's. Tester patterns written
for an earlier release must be generated again from the scan chain report
of release 1.3.

Hand-off views
--------------

``make handoff`` writes the views to ``build/heuchera_dpd/handoff/`` from the
final database, one corner per session, and reads each back with its own tool
(LEF and GDS in OpenROAD and KLayout, the others in OpenSTA), listing the
verdicts in ``readback.txt``. On clean-a024091 every view read back.

==========  =================================  ==============================================
View        Files                              Content
==========  =================================  ==============================================
GDS         ``heuchera_dpd.gds``               final layout, with the standard cells and
                                               SRAM macros streamed in
LEF         ``heuchera_dpd.lef``               abstract with every signal pin, ``VDD`` and
                                               ``VSS`` as pin shapes along every met5 strap,
                                               and every layer below met5 obstructed over
                                               the whole die
Liberty     ``heuchera_dpd_ss.lib``,           timing model at ss_100C_1v60, tt_025C_1v80
            ``_tt.lib``, ``_ff.lib``           and ff_n40C_1v95, each from its own session
                                               with that corner's parasitics and the func
                                               constraints less the port driver and load,
                                               with ``VDD`` and ``VSS`` as supply pins at
                                               the corner's voltage
Netlist     ``heuchera_dpd.v``,                final netlist with the stitched chains,
            ``heuchera_dpd_pwr.v``             without and with supply pins
SPEF        ``heuchera_dpd_ss.spef``,          parasitics extracted from the final layout
            ``_tt.spef``, ``_ff.spef``         at each corner
SDC         ``heuchera_dpd_func.sdc``,         block constraints of each mode, headed by the
            ``heuchera_dpd_scan_shift.sdc``    measured clock arrivals at every corner, with
                                               the port budgets tied to the port registers
                                               found at ss
==========  =================================  ==============================================

The Liberty models hold the port arcs only. The clock crossings, the
``por_n`` bound and every internal path are signed off inside the block.

What the chip provides
----------------------

* Five free-running clocks on their own pins at the frequencies above, not
  balanced against each other. daca_clk and dacb_clk run continuously,
  core_clk and ring_clk whenever the block is in use, and obs_clk during
  capture, stopped only once firmware has closed the obs gate.
* Port paths within the outside delays above, counted from the block's mean
  clock arrival in the hand-off SDC.
* Each band's source pauses with its band, because a band accepts at most
  four samples per frame and never catches up on samples held back during a
  stop.
* ``por_n``, low for at least 100 ns, shared with every other node of the
  ring, and DACs that ignore the band clock edge nearest its fall.
* ``VDD`` and ``VSS`` on met5 at all 134 strap ends, with the chip grid's drop
  to them within its 2% share.
* ``scan_en`` and ``test_mode`` held at 0 in functional use. In test, the
  tester drives each chain's clock pin, ``scan_in`` and ``scan_out`` reach it,
  and ``por_n`` stays high while the chains shift.
* No signal routing over the block below met5.
