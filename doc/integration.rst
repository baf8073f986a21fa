Heuchera-DPD integration notes
==============================

``heuchera_dpd`` is a flat hard block in sky130hd, built with ``LANES = 2``,
with six ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros inside (four for
coefficients, two for capture). Signals use met1 to met4,
and met5 carries power only. The ports, registers and their rules are in the
Heuchera-DPD interface, and the floorplan and clocking are derived in the
Heuchera-DPD plan.

Clocks
------

Every clock enters on its own pin and is asynchronous to every other one. The
chip must not balance them against each other.

===========  ======  ============  ====================================  =================
Clock        Edge    Frequency     Source                                Insertion / skew
===========  ======  ============  ====================================  =================
core_clk     north   90 MHz        chip PLL                              3.5 ns / 0.6 ns
daca_clk     east    22.5 MHz      band A DAC chain, runs continuously   3.0 ns / 0.5 ns
dacb_clk     east    22.5 MHz      band B DAC chain, runs continuously   3.0 ns / 0.5 ns
obs_clk      south   45 MHz        observation ADC, only during capture  3.0 ns / 0.5 ns
ring_clk     north   20 MHz        ring master                           3.0 ns / 0.5 ns
===========  ======  ============  ====================================  =================

The block gates its own clocks near their pins (four gates on core_clk, one
stop gate each on daca_clk, dacb_clk and obs_clk), so the chip feeds each pin
from a free-running source. The DAC clocks must keep running while a band is
off, because the stop logic and the reset synchronisers of those domains run
on them. obs_clk may stop, but only after firmware has closed the obs gate.

Pins
----

======  ================================================================
Edge    Pins
======  ================================================================
west    ``in_a_*``, ``in_b_*``
east    ``dac_a_*``, ``dac_b_*``, ``daca_clk``, ``dacb_clk``
south   ``obs_in_*``, ``obs_clk``
north   ``ring_*``, ``por_n``, ``core_clk``, ``scan_*``, ``test_mode``
======  ================================================================

The port budgets are the outside delays in the interface document, counted
from the mean clock arrival at the block's port registers.

Resets
------

``por_n`` is asynchronous and active low, with a minimum low time of 100 ns.
It resets all five domains, and each domain leaves reset two edges of its own
clock after ``por_n`` rises. While in reset the block drives idle bytes on
``ring_out`` (data 0, frame bit 0). A downstream ring node that is in the
middle of a packet would take those as the rest of its packet, so ``por_n``
should reset every node of the ring together. The core, daca, dacb and obs
domains can also be reset alone from the ring, and the block sequences those
itself. There is no other reset pin.

Scan
----

``test_mode`` is static and 0 in functional use. With it set, ``por_n`` drives
every domain reset directly. ``scan_en`` shifts every chain and opens every
clock gate. There are twelve chains, each on one clock, on ``scan_in[11:0]``
and ``scan_out[11:0]``, and the shift mode runs every clock at 25 MHz. Each
``scan_out`` bit is 0 until the chains are stitched in the layout.

Power
-----

The supply pins ``VDD`` and ``VSS`` are the ends of the met5 straps on the
west and east edges, and the macros' ``vccd1`` and ``vssd1`` rings are tied to
them inside. The chip grid must reach them on met5.

Each coefficient macro draws 4 mW and each capture macro 2 mW. The block's IR
check counts 4 mW on all six macros, because both uses share one macro
master. The block holds its static drop to 3% per rail measured from its own
strap ends with those ends held ideal. The chip grid's drop up to the strap
ends adds to that figure, so the chip's own budget must allow for it.

Supply points
~~~~~~~~~~~~~

The sign-off IR check feeds the grid at every supply pin at once. The measured
drop, 0.07% (1.28 mV) in the first whole sign-off run (commit d2899ae), holds
only when the chip connects every one of these pins, on both edges:

=====  =====  ======  =====  ============================  ==============
Net    Layer  Width   Pitch  Strap centres, y in the die   Pins per edge
=====  =====  ======  =====  ============================  ==============
VSS    met5   3.2 um  60 um  40.88 um to 2020.88 um        34
VDD    met5   3.2 um  60 um  70.88 um to 1990.88 um        33
=====  =====  ======  =====  ============================  ==============

That is 67 pins on the west edge and the same 67 on the east edge, 134 in all.
The straps of the two nets alternate 30 um apart and run the full width of the
die (2436.62 x 2037.28 um at ``LANES = 2``). Each pin is the last 3.2 um of its
strap, a 3.2 x 3.2 um met5 square at the die edge. The counts and positions are
those of the power grid built from commit 8a710b1 (``make pdn``), which has
the grid and outline of the signed-off run.

A sparser connection, such as one edge only or every other strap, is not
covered by the sign-off figure. The chip must then analyse the block's drop
with its own feed points.

Hand-off views
--------------

``make`` builds each view from a clean checkout.

=========================  ====================================================
View                       Content
=========================  ====================================================
GDS                        final layout, macros included
LEF                        abstract with pins, met1 to met4 obstruction
Liberty                    timing model at the slow, typical and fast corners
Verilog netlist            final netlist with scan
SPEF                       extracted parasitics per corner
SDC, one per mode          ``func`` and ``scan_shift``
=========================  ====================================================

None of these views exists yet, since no layout has been built. Every Liberty
figure that involves an SRAM path rests on the macro's typical-only Liberty
and is an estimate at the slow and fast corners.
