Heuchera-DPD plan
=================

Heuchera-DPD is the predistorter of a dual-band public-safety transmitter. It
takes two complex baseband streams (band A and band B, 22.5 MS/s each), splits
each band into four subbands, weights a small set of basis terms of every
subband sample with coefficients read from SRAM, and rebuilds each band into a
FIFO that feeds that band's DAC. A capture unit records the observation
receiver for off-chip adaptation, and an 8-bit register ring carries
configuration, coefficients, capture readout, clock stop and domain resets.

The block is one flat level, ``heuchera_dpd``, in sky130hd at 90 MHz, with
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros for coefficients and capture. The
lane count ``LANES`` (2 to 4) sets the size. Every subband sample gets
``2 * LANES`` terms and every lane owns two coefficient macros. The
requirements plan three lanes and about 37,000 placed cells. No lane count
comes near that cell count in synthesis (see the run record Cell count by lane
count), so the block is built with ``LANES = 2``, the nearest, which gives six
macros and four terms per subband sample. ``LANES = 3`` and 4 remain settings
of the same RTL, and this note gives their figures alongside. What is seen at the ports and registers is specified in
the Heuchera-DPD interface document. This note fixes the arithmetic, the
schedule, the clocks and resets, and derives the floorplan.

Data flow
---------

Each band runs through the same chain, and the two chains share the basis
generator and the lanes by time slots.

* The input buffer collects blocks of four samples from the band's valid/ready
  port and computes the block envelope.
* The analysis bank is a 16-tap polyphase filter bank with a four-point DFT.
  It turns one block into one sample of each of the four subbands.
* The basis generator forms ``2 * LANES`` terms for every subband sample. The
  cross-modulation terms use the other band's envelope from the same frame.
* Lane ``L`` multiplies terms ``2L`` and ``2L+1`` by coefficients chosen by
  band, subband, term and envelope bin, and adds them to the partial sum that
  arrives from lane ``L-1``.
* The synthesis bank rebuilds four output samples per block.
* The band FIFO carries them from core_clk to the band's DAC clock.

Work is organised in frames of 16 core cycles. In each frame each band either
brings one block or none, so the sustained rate is four samples per band per
frame (90 MHz / 4 = 22.5 MS/s). A block whose fourth sample is accepted in
frame ``f`` is processed in frame ``f+1``.

Number formats and arithmetic
-----------------------------

Samples are 16-bit two's complement I and Q. Every 32-bit word in the design
(FIFO, capture, coefficient and ring data) carries I in bits 31:16 and Q in
bits 15:0. Arithmetic is exact up to the named rounding points, and the
reference model in ``model/`` follows it bit for bit.

=========================  ====================================================
Notation                   Meaning
=========================  ====================================================
``R(a, n)``                ``(a + 2^(n-1)) >>> n``, round half up
``sat16(a)``               clamp to [-32768, 32767]
``j^e`` applied to (I, Q)  e mod 4 = 0: (I, Q), 1: (-Q, I), 2: (-I, -Q), 3: (Q, -I)
band index                 A = 0, B = 1
subband ``k``              0 centre, 1 at +fs/4, 2 at fs/2 (band edge), 3 at -fs/4
=========================  ====================================================

Input buffer and envelope
~~~~~~~~~~~~~~~~~~~~~~~~~

A block is four accepted samples ``b_0`` (oldest) to ``b_3``. The buffer hands
a full block to the analysis bank at the edge that ends frame cycle 15. The
band envelope is

``E16 = (sum over the four samples of I^2 + Q^2) >> 18``

which is unsigned and at most 32768. A band that brings no block in a frame
has ``E16 = 0`` in that frame.

Analysis bank
~~~~~~~~~~~~~

The prototype filter is fixed in the design:

``h = [7, 7, -42, -42, 41, 41, 256, 256, 256, 256, 41, 41, -42, -42, 7, 7] / 256``

Branch ``p`` (0 to 3) sees ``x_p[n] = b_(3-p)`` of block ``n`` and has taps
``s_p[m] = h[4m + p]``, which gives ``[7, 41, 256, -42]`` for branches 0 and 1
and ``[-42, 256, 41, 7]`` for branches 2 and 3. Each branch output is

``A_p[n] = sum over m = 0..3 of s_p[m] * x_p[n-m]``

per component, kept exact. The DFT gives ``V_k = sum over p of j^(k*p) * A_p``
and the subband sample is ``v_k = R(V_k, 11)`` per component. Its magnitude
stays below 22144 per component, so no saturation is needed. The delay lines
advance only when a block is processed and are zero after a core reset.

Basis terms
~~~~~~~~~~~

For subband sample ``x = v_k`` of one band, with all four subband samples
``x_0`` to ``x_3`` of the block at hand and ``E_o`` the other band's ``E16``
in the same frame:

* ``p = xI^2 + xQ^2`` (below 2^30), ``pn = p >> 14``, ``bin = min(31, p >> 22)``
* ``pe = (pn * E_o) >> 16``
* ``q(a, b) = (R(aI*bI - aQ*bQ, 16), R(aI*bQ + aQ*bI, 16))``
* ``im(a, b, c) = (R(qI*cI + qQ*cQ, 16), R(qQ*cI - qI*cQ, 16))`` with
  ``q = q(x_a, x_b)``, that is ``x_a x_b conj(x_c)``

=======  ==========================  ============================================
Term     Value                       Use
=======  ==========================  ============================================
``t0``   ``x``                       linear
``t1``   ``R(x * pn, 16)``           self-modulation
``t2``   ``R(x * E_o, 16)``          cross-modulation
``t3``   ``R(x * pe, 16)``           cross-modulation with self power
``t4``   by subband, table below     intermodulation
``t5``   by subband, table below     intermodulation
``t6``   ``R(t1 * pn, 16)``          self term in x|x|^4, LANES = 4 only
``t7``   ``R(t2 * E_o, 16)``         cross term in x E_o^2, LANES = 4 only
=======  ==========================  ============================================

The products with ``pn``, ``pe`` and ``E_o`` are signed by unsigned, per
component. Intermodulation terms are formed only where a product
``x_a x_b conj(x_c)`` with ``a + b - c = k`` lands in band:

====  ================================  ================================
k     ``t4``                            ``t5``
====  ================================  ================================
0     ``im(1, 3, 0)``                   ``im(0, 1, 1)``
1     ``im(0, 0, 3)``                   ``im(1, 0, 0)``
2     0 (band edge)                     0
3     ``im(0, 0, 1)``                   ``im(3, 0, 0)``
====  ================================  ================================

Every term fits 16 bits without saturation (the largest intermodulation term
is 10113). ``LANES = 2`` uses ``t0`` to ``t3``.

Lanes and coefficients
~~~~~~~~~~~~~~~~~~~~~~

Coefficients are Q2.14 complex words (16384 is 1.0). The read address is 9
bits, ``{band, k[1:0], term, bin[4:0]}``, where the term bit is 0 for term
``2L`` and 1 for term ``2L+1``. Each product ``P_j = t_j * c_j`` is exact and
the subband output is

``y = sat16(R(sum over j < 2*LANES of P_j, 14))``

per component. One macro of a 512-word coefficient bank therefore holds 2 bands
x 4 subbands x 2 terms x 32 bins.

Synthesis bank
~~~~~~~~~~~~~~

The four outputs ``y_0`` to ``y_3`` of a block arrive one after the other. The
inverse DFT gives ``w_r = sum over k of j^(-k*r) * y_k``. Branch ``r`` has taps
``g_r[m] = h[4m + 3 - r]`` (``[-42, 256, 41, 7]`` for r = 0, 1 and
``[7, 41, 256, -42]`` for r = 2, 3), and
``z_r[n] = sum over m of g_r[m] * w_r[n-m]``. Output sample ``j`` in time order
is ``sat16(R(z_(3-j), 7))``, and sample 0 is written to the FIFO first.

Reconstruction and subband rejection
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rates fix critical sampling. Two bands at 22.5 MS/s split four ways give
eight subband samples per 16-cycle frame, so each lane has exactly two cycles,
one per term, for every subband sample. An oversampled bank would need more
lane cycles than the frame holds. A critically sampled bank with a matched FIR synthesis
rebuilds the input exactly only when every branch is a pure delay, and that
prototype has no selectivity. We therefore chose taps for which each
analysis-synthesis branch pair is nearly a delay.

With identity coefficients (term 0 = 1.0, all others 0) the DFT pair cancels
and output sample ``j`` sees the branch cascade ``s_(3-j)`` followed by
``g_(3-j)``. That cascade is the autocorrelation of ``[7, 41, 256, -42]``,
which is ``[-294, 70, 31, 69030, 31, 70, -294]``. The output is therefore the
input delayed by three blocks (12 samples), scaled by 69030/65536 (+0.45 dB),
plus an error from the six side lobes. For a white input the error power is
``2 * (31^2 + 70^2 + 294^2) / 69030^2`` of the signal, which is 44.1 dB down.

The figures below trade against each other. Larger outer taps give the
prototype more stopband and bigger side lobes, so a better rejection costs
reconstruction.

=====================================  ========  =================================================
Figure                                 Value     Source
=====================================  ========  =================================================
Reconstruction SNR, identity           44.1 dB   ``model/filterbank_figures.py``, a fixed-point model
coefficients, against the delayed                of the two banks, 4,000 samples of white Gaussian
and scaled input                                 noise at 8000 rms per component
Same, from the side lobes alone        44.1 dB   side-lobe sum above
Adjacent-subband rejection             24.6 dB   the same script: least attenuation of ``h`` over
                                                 0.1875 to 0.3125 of the sample rate, against DC
Identity test pass level               40.0 dB   test=identity fails below it
=====================================  ========  =================================================

The testbench drives its own stimulus (band-limited noise), so its figure
differs a little from the model's, and the pass level leaves 4 dB for that.
test=identity measured 43.5 to 43.9 dB on the RTL (see Verification).

Frame schedule and latency
--------------------------

``frame_cycle`` counts 0 to 15 on ungated core_clk. It is 0 in the first
cycle after the core reset is released. Frame edge ``c`` is the core_clk edge
that ends frame cycle ``c``, so a register loaded at edge ``c`` shows its value
in cycle ``c+1``. Everything below is fixed to these edges, whether or not a
band brings a block. A block whose fourth sample is accepted in frame ``P-1``
is handed over at edge 15 of that frame and processed in frame ``P``.

==========  ====================================================================
Frame edge  Event (frame ``P``)
==========  ====================================================================
15 of P-1   full input buffers hand over their blocks
0 to 3      band A analysis branches, one per cycle
1 to 4      band A DFT sums, all four subband samples held from cycle 5
5           slot 0 (band A, k = 0) in the slot select register, the squarer
            starts, band B envelope ready for band A's slots
6           slot 0 in the basis sample register, edge ``F``
7           lane 0 loads slot 0's first address and its bank bit
8 to 12     band B analysis, 8 cycles behind band A on the same datapath
9           band A envelope ready for band B's slots
13, 14      slot 4 (band B, k = 0) in the slot select and sample registers
==========  ====================================================================

One analysis datapath serves both bands, one branch per cycle, and each band
keeps its own delay lines and subband registers. The block envelopes are
computed from the newest tap of each delay line on a shared squarer, band B in
cycles 0 to 3 and band A in cycles 4 to 7. The slot select register at the basis input then turns
them into a stream of one subband sample every two cycles, band A in slots 0
to 3 and band B in slots 4 to 7. Slot ``s`` is in the basis sample register at
edge ``e0 = F + 2s`` with ``F = 6``, so slot 7 lands on edge 4 of the next
frame. Each band's subband registers hold until that band's next block, which
covers every read of the intermodulation operands.

We count latency per slot from the basis sample register, the same point for
every subband of both bands. Lane ``L`` works on a slot ``L`` cycles after lane
0, so the macro read and the partial sum of one lane stay one register apart
from the next. The table counts edges from ``e0``.

===========  ===============================================================
Edge         Step
===========  ===============================================================
e0-1         slot in the slot select register
e0           slot in the basis sample register, first stage of the ``|x|^2``
             multiplier (fed from the slot select register)
e0+1+L       lane ``L`` address register loaded with the term ``2L``
             address (for lane 0 with ``p``, ``pn`` and ``bin``), in the
             macro's side gap, driving ``addr1`` directly
e0+2+L       macro ``L`` samples the term ``2L`` address
e0+3+L       term ``2L`` read data (launched after the falling edge) and
             ``t_2L`` registered at lane ``L``, macro ``L`` samples the term
             ``2L+1`` address
e0+4+L       term ``2L+1`` read data and ``t_2L+1`` registered, product
             of term ``2L`` registered in carry-save form (three rows)
e0+5+L       pair register holds ``P_2L``, product of term ``2L+1`` in
             carry-save form
e0+6+L       pair register holds ``P_2L + P_2L+1``
e0+7+L       partial sum of lane ``L`` = pair + partial sum of lane ``L-1``
             (registered at ``e0+6+L``)
e0+7+LANES   rounding and saturation register, the synthesis-bank input
===========  ===============================================================

The latency is ``7 + LANES`` cycles against the limit of 12 in the
Heuchera-DPD requirements. Every 16 x 16 multiply takes two stages at ss, a
carry-save reduction and a final add. The envelope bin needs the square of the
sample, so the squarer reads the slot one edge before the basis sample
register. Counted from the slot select register
the latency is ``8 + LANES``, which still meets the limit at ``LANES = 4``.

=======  ==============  ==================  =================  ==========  ===================
LANES    last lane adds  rounding register   latency (cycles)   margin      from slot select
=======  ==============  ==================  =================  ==========  ===================
2        e0+8            e0+9                9                  3           10
3        e0+9            e0+10               10                 2           11
4        e0+10           e0+11               11                 1           12
=======  ==============  ==================  =================  ==========  ===================

Every lane's read port is busy in every cycle while both bands stream (8 slots
x 2 terms = 16 reads per 16-cycle frame), so there is no spare read slot.

Bank swap
~~~~~~~~~

A subband sample's reads span ``LANES + 1`` cycles and the last slot of one
frame is still in the lanes when slot 0 of the next starts, so no single cycle
can swap all lanes cleanly. Each lane therefore carries its own bank bit. At
frame edge ``F + 1`` = 7 of every frame, taken from the ungated frame counter
whether or not a block is present, lane 0's bit loads the synchronised
``bank_sel`` together with slot 0's first address. Lane ``L`` loads lane
``L-1``'s bit at edge ``7 + L``, beside the address, and a copy one cycle later
selects the read data. Slot 7's last lane 0 address is loaded at edge 6 of the
next frame, one edge before the next bank load. Every term of every subband
sample in a frame is thus read from one bank. The acknowledgement ``bank_ack``
is the last lane's bit, which changes at frame edge ``6 + LANES``.

``csb1`` is asserted only on the active macro and only in cycles that carry a
term read of a present block. Each macro has its own register for
``addr1[8:7]`` beside those pins, loaded only by reads of that macro, so the
idle bank's upper address bits hold still. The basis-and-lanes clock gate is
held open while any lane's bank bit differs from the core's synchronised
``bank_sel`` request, so a swap completes even with both bands idle. The ring
passes a new ``CTRL.bank_sel`` to the core only once the synchronised
``bank_ack`` equals the previous request, so every swap completes before the
next one starts.

Band FIFO and depth
-------------------

Each band FIFO is asynchronous, 32 words of 32 bits, with 6-bit Gray pointers.
The write side runs on core_clk (the memory on the band's gated clock). The
read control runs on the free-running DAC clock and advances only while the
stop gate's enable is 1, so a reset sequence can clear it while the band is
stopped. Only the DAC data register sits on the gated DAC clock. The read side
is primed when its synchronised fill reaches 8 words (the start level) at an
enabled edge, and it loads from the next edge on, one word per DAC clock edge
while words are present. It clears the primed flag when the FIFO runs empty.
Primed flag and read pointer are kept through a stop.

The input side reserves FIFO space before it accepts the fourth sample of a
block. ``words_in_flight`` rises by 4 at that acceptance and falls by 1 with
every FIFO write, and the fourth sample needs ``fifo_free - words_in_flight
>= 4``. The core's free count already includes a write made at the same edge.
Overflow is impossible by construction, so the depth only has to keep the
credit from throttling a sustained stream.

The synthesis bank takes a band's fourth subband result after its rounding
register and writes the four output samples on consecutive edges, sample 0
first. For a block processed in frame ``P`` the FIFO writes land on these
edges:

=====  =====================================  =================================
Band   Write edges                            At LANES = 2
=====  =====================================  =================================
A      7 + LANES to 10 + LANES of frame P+1   9 to 12
B      LANES - 1 to LANES + 2 of frame P+2    1 to 4
=====  =====================================  =================================

From the hand-over edge the last write comes 27 + LANES edges later for band A
and 35 + LANES for band B. A band accepts at most one block per frame and its
fourth sample no earlier than edge 3 after a full frame, so at most three whole
blocks and the last words of a fourth are in flight at once (band B): 13 words
at ``LANES = 2``, 14 at 3 and 15 at 4.

==============================================  =========  =========  =========
Term                                            LANES = 2  LANES = 3  LANES = 4
==============================================  =========  =========  =========
words in flight, the new block included         13         14         15
FIFO fill, start level plus one block           12         12         12
read pointer seen late (2 DAC + 3 core cycles)  3          3          3
total                                           28         29         30
depth (next power of two for Gray pointers)     32         32         32
==============================================  =========  =========  =========

The spare words (4, 3 and 2) cover the rest of the jitter. The start level of 8
words is 32 core cycles (356 ns) of cushion, which covers the 12-cycle gap
between a band's write bursts in consecutive frames.

Memories
--------

======================  ======  ====================================================
Memory                  Macros  Use
======================  ======  ====================================================
coefficient bank 0, 1   2 per   512 x 32 each, port 1 reads the active bank for the
                        lane    lane, port 0 writes and reads the shadow bank for the
                                ring
capture                 2       ``u_cap0`` samples 0 to 511, ``u_cap1`` 512 to 1023,
                                port 0 written on obs_clk, port 1 read on ring_clk
======================  ======  ====================================================

The shadow bank of a lane is the macro that ``CTRL.bank_sel`` does not select.
Port 0 of the shadow macro and port 1 of the active macro never address the
same macro, so the ring never meets a lane read on one word. Both ports of the
coefficient macros run on gated branches of core_clk (``clk1`` on the
basis-and-lanes gate, ``clk0`` on the coefficient-write gate).

A port 0 access takes five core_clk edges, and the coefficient-write gate
passes the last four. The port registers load at the first gated edge, the
macro reads at the second, and each lane registers both macros' ``dout0``
beside the macros at the third. The selected word reaches ``coef_rdata`` at
the fourth, together with the acknowledgement. The macro model launches ``dout0`` from the falling edge, so
taking it straight across the die to ``coef_rdata`` left half a cycle, and the
closing run missed setup there by 0.733 ns.

The capture state lives in the ring domain. A start is refused while a capture
is busy, the writer is cleared on the free-running obs side when obs_clk is
stopped in mid-capture, and the ring reads the capture macros only once the
capture is done, so a read never meets a write on one address.

The macro pin sides decide the floorplan. In the R0 view of the LEF:

================================================  ========================================
Pins                                              Edge
================================================  ========================================
``din0``, ``dout0``, ``wmask0``, ``addr0[1:0]``   bottom
``clk0``, ``csb0``, ``web0``, ``addr0[8:2]``      left, 40 to 185 um above the bottom
``dout1``, ``addr1[1:0]``, ``clk1``               top
``csb1``                                          right, 21 um below the top
``addr1[6:2]``                                    right, 320 to 348 um below the top
``addr1[8:7]``                                    bottom, among port 0
``vccd1``, ``vssd1``                              met4 rings
================================================  ========================================

The macro obstruction covers met1 to met4 and met5 carries only power, so no
signal crosses a macro. Only the top edge faces the lane for port 1. We drive
``addr1[8:7]`` (band and the upper subband bit, known from the schedule) from
a register copy per macro, placed beside those pins, and register the lower
read address bits in the macro's side gap with a routing corridor kept there.

Every address and mask pin has a 0.04 ns input slew limit in the SRAM view
that no sky130_fd_sc_hd driver meets. The SDC holds these pins and the other
macro control inputs to 0.5 ns, the view's default limit, and the sign-off
configuration lists them with that reason. The flow reads a copy of the
Liberty without the 0.04 ns limit, so that repair does not chase it.

The SRAM ships only a typical-corner Liberty (tt, 1.8 V, 25 C). Every timing
and power figure that involves a macro rests on that view and is an estimate.

Clocks and root gates
---------------------

All five clocks enter from outside and are asynchronous to each other in both
modes. Setup uncertainty is 3% of the period and hold uncertainty 50 ps.

============  ==========  ===========  ======================================================
Clock         Frequency   Period (ns)  Root gates (``dpd_icg``, placed near the root)
============  ==========  ===========  ======================================================
core_clk      90 MHz      11.111       band A, band B, basis and lanes (with ``clk1``),
                                       coefficient write (``clk0``), control ungated
daca_clk      22.5 MHz    44.444       one stop gate ahead of the FIFO read side and DAC data
dacb_clk      22.5 MHz    44.444       one stop gate, as daca_clk
obs_clk       45 MHz      22.222       one stop gate ahead of the capture writer datapath and
                                       the capture macros' ``clk0``
ring_clk      20 MHz      50.000       none
============  ==========  ===========  ======================================================

The core control (frame counter, accept logic, credit, gate enables,
synchronisers) stays on the ungated clock. The band gates close only after the
band has drained, the basis-and-lanes gate is open only while a block is in the
basis or lane pipeline or a bank swap is pending, and the coefficient-write
gate is open only during a port 0 access. With both bands off all four core
root gates are closed and only the control runs, which is what the idle-power
target needs.

The gates sit near the roots because the radio idles between bursts with the
PLL running. The macro clock pins hang below the gates, so their insertion
delay is shared with the gate. The targets at ss are 3.5 ns insertion and
0.6 ns skew on core_clk and 3.0 ns and 0.5 ns on the other clocks.

Clock stop
~~~~~~~~~~

``CTRL.band_on_a``, ``band_on_b`` and ``obs_run`` each cross into the
free-running side of their clock through a two-stage synchroniser. An enable
register there follows the synchronised request, changing just after a rising
edge while the gate's latch is closed, so the integrated clock gate only ever
drops or adds whole pulses. The enable is 0 in reset, so a gate opens after
reset only when its request is 1. The enable returns to the ring through a
synchroniser and shows in ``STATUS``.

``band_on`` also crosses into the core. When it falls, ``in_X_ready`` goes low
the next cycle, and the band gate closes only after ready has been low for a
cycle and every complete block has been written to the FIFO. A partial block
waits in the stopped buffer. When it rises, the band gate opens first and
ready rises one cycle later. The FIFO keeps its words while the DAC clock is
held, so a stopped and restarted band neither loses nor repeats a sample.

obs_clk runs only during capture, so a change of ``obs_run`` completes only
while obs_clk runs and stays pending in ``STATUS`` otherwise.

Resets
------

There are five reset domains (core, daca, dacb, obs, ring). Each has a
``dpd_reset_sync`` on its free-running clock. It is asserted asynchronously
by ``por_n`` low or by the ring's request for that domain, and released by two
flops in its own clock. The ring domain is reset by ``por_n`` only and holds
the configuration. Every register is 0 after reset unless stated, so both
bands are off, obs is stopped and bank 0 is active after power-up. The
coefficient and capture macros are not cleared.

Power-on reset
~~~~~~~~~~~~~~

``por_n`` clears every domain at once, both sides of every crossing included,
so no handshake has to finish before it. The reset pins only need their
minimum pulse width, which the ss Liberty gives for ``dfrtp`` as 0.37 ns at a
sharp input edge and 8.3 ns at a 5 ns slew. We specify a minimum low time of
100 ns (two ring_clk periods). That leaves more than ten times the worst pulse
width for the reset tree to degrade the pulse. A domain whose clock is stopped
stays in reset until that clock has run two edges.

Ring-requested resets
~~~~~~~~~~~~~~~~~~~~~

A write to ``RESET`` starts one sequence for the set of domains it names. The
sequence never clears a running partner's flops asynchronously. Each FIFO and
the capture memory stops its port on the running side first and acknowledges,
and only then is the target reset.

#. If core is in the set, wait until no coefficient access is pending.
   Coefficient commands, capture starts (obs in the set) and new ``RESET``
   writes are answered BUSY from the write to the end.
#. Quiesce every band FIFO that has exactly one of its two domains in the
   set. The read side stops first in every case. It drops valid and primed,
   clears its read pointer synchronously and acknowledges, so it never reads
   across a write pointer clear or a core reset.
#. If core is not in the set, the write side of each such FIFO then drops
   ready, drains the band's reserved blocks into the FIFO, clears its write
   pointer (words in flight are then 0) and acknowledges.
#. Assert the domain resets of the set for 4 ring_clk cycles (200 ns). With
   obs in the set, a busy capture goes to aborted and any other state to idle
   in the first of these cycles, and the start toggle is cleared.
#. Release them and wait 3 ring_clk cycles (150 ns).
#. Drop the quiesce requests and wait until every acknowledgement has cleared.
   The ``RESET`` bits then read 0.

Requests and acknowledgements cross by two-stage synchronisers. The lengths
follow from the slowest clock that must see each step.

* The 200 ns assertion spans four daca_clk periods (177.8 ns), far beyond the
  cells' pulse width.
* A released domain's synchroniser needs its second edge, which comes at most
  three periods after the ring releases it (133.3 ns for a DAC clock), so
  150 ns covers it.

Counted from the ring_clk edge at which the ``RESET`` write commits, a set that
needs no quiesce (every band FIFO with both or neither of its domains in the
set, such as obs alone) takes 11 ring_clk cycles: one to latch the set, one to
enter the hold, one more to assert, 4 asserted, 3 settling and one to finish.
Each handshake adds its round trip.

* A read-side hold or release takes two or three DAC clock edges through the
  synchroniser, one for the acknowledgement register and two or three ring_clk
  edges back, 5 or 6 ring_clk cycles.
* A write-side hold waits until no reserved word is left, up to 50 core cycles
  after the last reservation plus 3 for ready and the acknowledgement, and two
  or three core_clk and ring_clk edges for the crossings, at most about 16
  ring_clk cycles.

A daca or dacb reset in full traffic thus ends within about 40 ring_clk cycles
(2 us) and a core reset alone within about 23 (1.15 us), plus up to 6 ring_clk
cycles while a pending coefficient access finishes.

``dac_X_valid`` and the DAC data register are cleared only by their own
domain's reset. A ring-requested reset of core, daca or dacb alone stops the
read side on its own clock first, so valid is already 0 when any reset is
asserted and no word reaches a DAC with valid high that the stream does not
contain. A FIFO with both of its domains in one reset (``por_n``, or a set
that holds core and that band's DAC domain) has valid cleared asynchronously.
The core reset clears the credit and ``in_X_ready``.

In ``test_mode`` every reset synchroniser is bypassed and ``por_n`` drives each
domain reset directly.

Reset distribution
~~~~~~~~~~~~~~~~~~

Each domain's reset leaves the ``stage2`` flop of its synchroniser, passes the
test bypass (two ``nand2`` gates after synthesis) and a buffer tree, and is
released at the asynchronous pins of the domain's flops. The tree is built by
script after global placement, ahead of scan stitching:

* The synchroniser flops and the bypass gates of the domain are placed side by
  side at the centroid of the domain's reset pins.
* The reset pins are cut by recursive bisection into leaf groups of at most 14
  pins within 80 um, each driven by a buffer at its centroid. The buffers are
  grouped again, up to 8 at a time, until one buffer sits beside the driver.
  Every branch of a domain has the same depth.
* Buffers are ``buf_4`` up to 60 fF of load, ``buf_8`` up to 120 fF,
  ``buf_12`` up to 180 fF and ``buf_16`` above. Delay cells are never used.
* The tree nets are held (dont_touch) through placement repair, clock tree
  synthesis and routing, so repair does not rebuild them as fanout trees.

=======  ===========  ======  ==================
Domain   Reset pins   Levels  Buffers by level
=======  ===========  ======  ==================
core     2,111        4       224 / 28 / 4 / 1
ring     251          3       26 / 4 / 1
daca     63           3       13 / 2 / 1
dacb     63           2       8 / 1
obs      51           3       18 / 3 / 1
=======  ===========  ======  ==================

The levels and buffer counts follow the placement and come from one build. The closing run's
trees are tabulated in its run record.

Release is timed as recovery at ss and removal at ff, with the SDC's 5% derates.
core_clk sets the budget, since the other clocks are two to four and a half
times slower and their trees are shallower. The recovery time of ``sdfrtp`` on
``RESET_B`` is negative at ss and is credited.

=====================================  ========
Recovery at ss                         ns
=====================================  ========
core_clk period                        11.111
Setup uncertainty                      -0.334
Clock skew allowance                   -0.600
Recovery time, ``RESET_B``             +0.302
``stage2`` clock to Q and bypass       -1.930
Tree budget, derated                   8.549
=====================================  ========

We hold each tree to about half of that (4 ns) on the placement estimate, so
that routed wires and the built clock tree fit in the rest. Removal needs the
release to arrive after the capture edge by the hold uncertainty, the removal
time and the skew.

=====================================  ========
Removal at ff                          ns
=====================================  ========
Hold uncertainty                       0.050
Removal time, ``RESET_B``              0.177
Clock skew allowance                   0.600
Required after the launch edge         0.827
``stage2`` clock to Q and bypass       0.551
Shortest tree needed                   0.276
=====================================  ========

In scan shift the path starts at ``por_n``, bounded by the 10 ns maximum delay
from the port. After the port buffer, the shared bypass gate and its wire
(2.6 ns at ss) and the recovery credit, 7.7 ns remain for the tree.

Scan
----

There are twelve chains, each on one clock, so no lock-up latches are needed.

========  ==========  ========================
Chains    Clock       Ports
========  ==========  ========================
8         core_clk    ``scan_in/out[7:0]``
1         daca_clk    ``scan_in/out[8]``
1         dacb_clk    ``scan_in/out[9]``
1         obs_clk     ``scan_in/out[10]``
1         ring_clk    ``scan_in/out[11]``
========  ==========  ========================

Flops are swapped for scan flops at the floorplan, and chains are stitched by
location after global placement. Every chain ends on a flop with an
asynchronous reset that is not a synchroniser's first stage, so ``scan_out`` is
known after reset. Every clock gate takes ``scan_en`` on its test enable, so gated
branches shift. The scan_shift mode runs every clock at 25 MHz (40 ns).

Floorplan
---------

Data flows west to east through a centre band between two rows of coefficient
macros. The band inputs enter on the west edge, the DAC ports leave on the
east edge, the observation input comes in on the south edge under the capture
macros, and the ring, reset, core_clk and scan pins sit on the north edge.

Core area
~~~~~~~~~

Utilization is standard cells plus macros over the core area, measured at the
floorplan after scan replacement, and starts at 45%. The floorplan script
counts every flop of the synthesized netlist at the area of its scan twin, so
the figure holds after the swap. The outline is 1.2:1, wider than tall, and the
die adds a margin of about 10 um on every side.

The cell areas below are those of the project synthesis script (``make
synth``) in the run record Cell count by lane count. They include about 15,000
buffers and inverters from the sizing step and leave out the scan twins, which
the floorplan run adds. The planning estimate was 0.50 mm^2 (37,000 cells of
13.5 um^2).

=======  ===========  ===========  ==============  ===============================
LANES    Cells        Macros       Core at 45%     Core at 1.2:1, on the site
         (mm^2)       (mm^2)       (mm^2)          grid (um)
=======  ===========  ===========  ==============  ===============================
2        0.439        6 x 0.285    4.77            2392.5 x 1993.8
                      = 1.707
3        0.553        2.276        6.29            2747.1 x 2290.2
4        0.617        2.845        7.69            3038.8 x 2532.3
=======  ===========  ===========  ==============  ===============================

The outline will be fixed from the measured cell area at RTL freeze.

Cell area by unit
~~~~~~~~~~~~~~~~~

At ``LANES = 2`` synthesis gives 63,332 standard cells, 1.71 times the 37,000
of the planning estimate (made for three lanes), but 435,540 um^2 of cell
area, 0.87 times its 0.50 mm^2. The excess is in the number of cells and not
in their area. The average cell is 6.9 um^2 against the 13.5 um^2 assumed, because the mapping
builds the arithmetic from small cells. 71% of the cells are 5 um^2 or smaller
(two-input gates, ``inv_1``, ``clkbuf_1``), and 10,328 are buffers and
inverters (41,500 um^2).

The table splits the design by unit, from a run of the same synthesis
described at the end of this section. A flop, clock gate or macro belongs to
the unit that holds it in the RTL, and a logic cell to the unit whose flops,
clock gates or macros it drives. Logic that drives two or more units is shown
as shared, and the top level holds only port buffers. Areas leave out the
macros.

====================  =========  ======  =====  ===========  =====
Unit                  Instances  Cells   Flops  Area (um^2)  Share
====================  =========  ======  =====  ===========  =====
``dpd_analysis``      1          16,155  1,770  107,049      24.6%
``dpd_band_fifo``     2          10,563  2,226  84,397       19.4%
``dpd_lane``          2          13,509  703    81,846       18.8%
``dpd_synthesis``     1          11,362  1,433  79,369       18.2%
``dpd_basis``         1          7,989   512    50,427       11.6%
``dpd_input_buffer``  2          1,002   272    8,681        2.0%
``dpd_ring``          1          669     173    6,759        1.6%
shared logic                     1,160   0      5,163        1.2%
``dpd_capture``       1          376     101    3,820        0.9%
``dpd_coef_port``     1          432     91     3,761        0.9%
``dpd_core``          1          201     32     1,617        0.4%
``dpd_reset_ctrl``    1          116     35     1,286        0.3%
``dpd_frame_ctrl``    1          63      27     851          0.2%
``dpd_clock_stop``    3          12      9      293          0.1%
top level                        12      0      60           0.0%
total                 18         63,621  7,384  435,378      100%
flat netlist                     63,332  7,377  435,540
====================  =========  ======  =====  ===========  =====

``dpd_core`` here is only the core's root gates and the logic between its
units. What the numbers show:

* Flops hold 37% of the cell area (7,377 flops, 160,461 um^2).
* The band FIFOs keep their 32 words in flops, 2,048 of their 2,226 flops, so
  they are a fifth of the area.
* The analysis bank holds 1,024 flops in its delay lines and 448 in its DFT
  sums, which also hold the subband samples. The synthesis bank holds 864 in
  its delay lines and 288 in its inverse DFT sums.
* The arithmetic units (analysis, basis, lanes, synthesis) hold 73% of the
  area. A lane, with its complex multiplier and pair adder, is about
  41,000 um^2.
* The analysis and synthesis banks and the FIFOs do not scale with ``LANES``
  and hold 62% of the area (270,815 um^2). A further lane adds about
  41,000 um^2 and its basis terms.

The floorplan counts every flop at its scan twin, 6.26 um^2 larger (7.51 um^2
for ``dfstp``), which adds 46,173 um^2. The 481,713 um^2 that results is still
below the planning estimate, so the estimate of cell area holds while the
estimate of cell count does not.

The figures come from ``make size_by_unit`` (``flow/size_by_unit.tcl``) at
commit 8a710b1. The script repeats the synthesis with every unit kept as a
module up to flop mapping, then flattens, so that ABC maps the whole design at
once as in ``make synth``. Its total is 289 cells (0.46%) above and 163 um^2
(0.04%) below the flat netlist, with 7 more flops and 313 more buffers and
inverters. The script elaborates with the hierarchy kept, and optimisation
does not cross a unit boundary before the flattening. The elaboration alone,
flattened at once, already moves the flat netlist by 596 cells and 993 um^2.
Keeping the units apart through logic mapping as well gives 15% more cells and 9.8% more area, and is not used. Each lane mapped alone meets
ABC's delay target and is sized up for it (10,141 cells against 6,597), while
for the flat design ABC's own estimate of the longest path is 68.9 ns against
its 11.1 ns target.

Rows and centre band
~~~~~~~~~~~~~~~~~~~~

From south to north the core holds a 60 um channel with the obs inputs, the
capture row, a 60 um channel, the south coefficient row, the centre band, the
north coefficient row and a 60 um channel along the north edge. The fixed part
is 3 x 60 + 3 x 416.54 = 1429.6 um, so the centre band is ``H - 1429.6`` um
high. Each macro's top edge is then moved away from its channel to the next
line 0.8 um above a multiple of 6.9 um, where the macro pins land on the
routing grid, so every channel keeps at least 60 um and the band loses up to
3 x 6.9 um. At ``LANES = 2`` this gives 549.5 um.

* North row: bank 0 (``u_coef0``) of every lane, MX, port 1 facing down into
  the centre band. Port 0 faces the north channel, which holds the ring and
  the coefficient write registers.
* South coefficient row: bank 1 (``u_coef1``), R0, port 1 facing up, directly
  below its partner. Lane ``L`` sits between its two macros.
* Capture row on the south edge, in the columns of lanes 0 and 1: ``u_cap0``
  MY and ``u_cap1`` R0, so both port 0 control columns face the gap between
  them and port 0 faces the obs channel.
* The gap between the lane columns runs the full height of the core. At
  ``LANES = 2`` it is 936 um wide and holds cells as well as the centre band.
* Centre band, west to east: input buffers, envelopes and analysis banks, the
  basis generator, lanes 0 to ``LANES-1``, synthesis banks and FIFO write
  sides. The FIFO read sides and DAC registers sit at the east edge.

Only R0, MX and MY are used. Macros get a 10 um halo, and the first 60 um at
each end of every gap between two macros of a row gets a soft blockage, since
the routes into the gap converge there. A 10 um corridor beside the halo on
the east side of every lane macro, from its ``addr1[6:2]`` pins to the centre
band, is kept free of cells for those routes.

Channels and core width
~~~~~~~~~~~~~~~~~~~~~~~

Every macro edge carries pins, so every edge needs a channel. A channel is
60 um where port buses or address registers sit and 30 um where only one
macro's side pins face the core edge. In a coefficient row the west edge faces
only lane 0's port 0 controls (30 um), each gap between macros holds one
lane's ``addr1[6:2]`` registers and the next macro's port 0 controls (at least
60 um), and the east edge holds the last lane's address registers (60 um). The
core width is the larger of the utilization width and the row width, and
width beyond the row goes into the gaps between the lanes. The core height
always follows from the utilization width.

=======  =================================  ===========  ==================  ======  ============
LANES    Row width                          Utilization  Core (W x H, um)    Lane    Centre band
                                            width                            gap
=======  =================================  ===========  ==================  ======  ============
2        30 + 2 x 683.1 + 2 x 60            2392.4       2392.5 x 1993.8     936.3   549.5 um
         = 1516.2
3        30 + 3 x 683.1 + 3 x 60            2746.9       2747.1 x 2290.2     303.9   846.2 um
         = 2259.3
4        30 + 4 x 683.1 + 4 x 60            3038.5       3038.8 x 2532.3     72.1    1087.7 um
         = 3002.4
=======  =================================  ===========  ==================  ======  ============

With the synthesized cell areas the utilization width sets the core at every
lane count. At ``LANES = 4`` the margin is only 36 um, and with the planning
estimate of cell area the row would set the width there (3002.4 um against
2986.6 um), so the rule stays. The floorplan script derives every position by
query from the macro size and ``LANES``, and the CI floorplan check runs it at
the built size and once at ``LANES = 4``.

Pins by edge
~~~~~~~~~~~~

=====  ==============================================================  =====
Edge   Pins                                                            Count
=====  ==============================================================  =====
west   ``in_a_*``, ``in_b_*`` (16 + 16 + valid + ready each), within    68
       the centre band
east   ``dac_a_*``, ``dac_b_*`` (16 + 16 + valid each), ``daca_clk``,   68
       ``dacb_clk``, within the centre band
south  ``obs_in_i``, ``obs_in_q``, ``obs_clk``, under the capture row   33
north  ``ring_in_*``, ``ring_out_*``, ``ring_clk``, ``por_n``,          47
       ``core_clk``, ``scan_en``, ``test_mode``, ``scan_in[11:0]``,
       ``scan_out[11:0]``
=====  ==============================================================  =====

Pins on the west and east edges use met3 and those on the north and south
edges met2. core_clk enters on met2 at the north end of the gap between the
two north macros nearest the middle of the core, so its trunk runs down that
gap into the centre band. At ``LANES = 2`` that is the only gap, about
1180 um from the west edge.

core_clk has the tightest insertion budget (3.5 ns at ss). At ``LANES = 2``
both ends of the centre band are about 2.0 mm from that pin (Manhattan), and
the ``clk0`` pin of lane 0's south macro, on the coefficient-write branch,
about 2.6 mm. At ``LANES = 3`` the pin moves to the gap between lanes 1 and 2,
and the far sinks at the west grow to 2.8 mm (input buffers) and 3.5 mm
(``clk0``). Each clock port has a strong buffer beside its pin. The trunks use a
non-default rule. The first whole run gave 4.11 ns of insertion and 0.79 ns of
skew on core_clk at ss, and the tree builder's trees that followed stayed above
the 3.5 ns and 0.6 ns targets (4.266 and 0.657 ns in clean-6c09429).

core_clk's tree is therefore designed by the flow from the sinks' placement
(``flow/core_clock_tree.tcl``), and the tree builder builds only the other four
clocks:

* One trunk runs from the port buffer down the gap between the north macros to
  the centre of all core_clk sinks, 936 um at ``LANES = 2``, under the
  non-default rule. Its load (about 190 fF) needs no repeater.
* The four root gates sit side by side at the trunk's end, each at the root of
  its branch, so a closed gate stops its whole branch. The ungated branch
  leaves the same point through one ``clkbuf`` in place of a gate.
* Below each gate, or that stage, every branch has the same four levels: G
  buffers beside the gate, each driving one part of the branch (three L1
  buffers each at most); L1 buffers (four L2 buffers each); L2 buffers (four
  leaf buffers each); and leaf buffers, each at the centre of at most 20 sinks
  within 160 um of half perimeter. A macro clock pin has a leaf buffer of its
  own beside it. Every sink is six cells from the pin, and the tree stage stops
  if one is not.
* Groups are formed by cutting a set of points in two along the longer side of
  its box, at equal counts per group, unless a cut elsewhere shortens the two
  parts' boxes by a fifth or more, which splits off far sinks such as the
  coefficient macros' ``clk0`` pins. Every node drives two children or more.
* An L1 buffer sits two thirds of the way from the centre of its children to
  the trunk end, and an L2 buffer a third of the way, so that a far part's wire
  is shared out between the levels.
* The branches are not padded with delay chains. Each branch, then each L1 and
  L2 part, whose latest sink is more than 0.05 ns ahead of the latest of all
  gets a smaller ``clkbuf`` one size at a time, timed on the placement
  estimate, as long as its latest sink stays behind the latest of all.

The budget below is the latest path at ss, with the SDC's derates, on the
placement estimate of the tree stage's database, for the last builder tree
(clean-6c09429) and the designed tree (clean-49647e3).

=============================================  =============  =============
Stage (latest sink, ss, placement estimate)    clean-6c09429  clean-49647e3
=============================================  =============  =============
Outside driver to the pin                      0.12           0.12
Port buffer (``buf_16``) and trunk             0.44           0.38
Root gate (``sdlclkp_4``)                      0.48           0.60
Gate buffer                                    0.37           \-
Levels between the gate and the leaf buffers   2.35 (five)    1.62 (three)
Leaf buffer and leaf wires                     0.57           0.51
Total                                          4.33           3.23
=============================================  =============  =============

The designed tree's three levels on that path are a G buffer trimmed to
``clkbuf_4`` (0.49 ns), an L1 ``clkbuf_16`` (0.50 ns) and an L2 buffer trimmed
to ``clkbuf_8`` (0.63 ns). The root gate is slower than before, since its
clock input now comes down the 936 um trunk with 0.30 ns of slew. On the same estimate the
project's clock check reads 3.228 ns of insertion and 0.440 ns of skew on the
tree stage's database of clean-49647e3.

The levels are set by fanout and by the wire that the far parts need, not by
the flow's clock-path slew limit of 0.22 ns at ss (``flow/corners.tcl``). The
leaf nets keep within it, so every register and macro clock pin does, but 207
of the tree's G, L1 and L2 nets do not, up to 0.73 ns on the tree stage's
estimate, and the worst of them are on buffers that the trim made smaller.
Meeting 0.22 ns on every net would need about 125 fF a stage, a fifth level and
more buffers a level, and a trim that does not work by slew; this is open
(design review, W3).

The skew budget is 0.6 ns. The trim leaves 0.44 ns on the placement estimate:
it only slows parts down, to within 0.05 ns of the latest sink, and does not
trim below the L2 buffers, so the spread among a part's leaves stays. On the
routed and extracted layout of clean-49647e3 the project's clock check reads
3.250 ns of insertion and 0.511 ns of skew at ss, against 3.228 and 0.440 ns on
the tree stage's estimate: routing added 0.02 ns to the latest sink and 0.07 ns
to the skew, and leaves 0.25 ns of the insertion target and 0.09 ns of the skew
target. The latest sink is in band A's FIFO storage and the earliest in lane
0's port 0 data registers.

Power grid and IR budget
~~~~~~~~~~~~~~~~~~~~~~~~

=======  ===========  ======  ===========  ========================================
Layer    Direction    Width   Pitch        Role
=======  ===========  ======  ===========  ========================================
met1     horizontal   0.48    row          cell rails
met4     vertical     1.6     32.0         straps, one of each net in every row
                                           segment beside a macro
met5     horizontal   3.2     60.0         straps over everything, dropped onto the
                                           macros' met4 ``vccd1`` and ``vssd1`` rings
=======  ===========  ======  ===========  ========================================

Widths and pitches are in um and per net. The supply nets are ``VDD`` and
``VSS``, and their pins are the met5 strap ends on the west and east edges (about 33 straps per net at ``LANES = 2``), and
sign-off feeds the grid there. Signals route on met1 to met4.

The limit is a 3% static drop per rail, 54 mV at the typical 1.8 V corner
where the drop is measured. The macro share is fixed by the requirements,
4 mW per coefficient macro and 2 mW per capture macro. Sign-off adds one figure
per macro master and both uses share one master, so the IR check carries
4 mW on all six macros at ``LANES = 2`` (24 mW), 4 mW more than needed. The
full-load cell power is not measured yet. We plan the grid for 70 mW of cells,
above the 53 to 62 mW estimated before synthesis for three lanes (design
review, R7), so about 94 mW or 52 mA per rail.

Almost all of the drop is on met5, because the met1 rails and met4 straps are
short between feed points. A strap of length ``W`` fed from both ends with its
current ``I_s`` spread evenly drops ``I_s * R_s / 8`` at its middle. With
``H / p`` straps of width ``w`` at pitch ``p`` per rail and met5 at
0.0285 ohm/sq, the drop is ``I * 0.0285 * (W / H) * (p / w) / 8``, or
0.22 mV times ``p / w``. Putting all current at the middle doubles it. Giving
met5 two thirds of the budget (36 mV) with that factor of two asks for
``p / w`` of 80 or less. The grid above has ``p / w`` = 18.75, so we expect
about 4.2 mV on met5 (8.4 mV with all current at the middle). At ``LANES = 4``
with ten macros it is 4.9 mV. This estimate
leaves out vias and the macros' own rings, and the sign-off IR check on the
routed layout replaces it.

Sizes and margins
-----------------

==========================================  =====================  =====================
Item                                        Value                  Margin
==========================================  =====================  =====================
throughput per band                         4 samples per frame    exactly the 22.5 MS/s
                                                                   needed
lane read slots                             16 of 16 per frame     none
latency, basis sample to synthesis          9 cycles (LANES = 2)   3 cycles to the limit
FIFO depth                                  32 words               4 words over the loop
FIFO start level                            8 words (356 ns)
coefficient bank                            512 words              full
capture depth                               1,024 samples          full
input port budget (in 5.0 ns)               5.78 ns inside
DAC port budget (out 20 ns)                 23.1 ns inside
obs port budget (in 10 ns)                  11.6 ns inside
ring port budget (25 ns each way)           23.5 ns inside
por_n low                                   100 ns                 over 10x pulse width
ring-requested reset                        200 ns on, 150 ns off  22 ns and 17 ns over
                                                                   the DAC clock need
utilization                                 45%                    starting value
IR drop per rail                            54 mV limit            about 4.2 mV on met5,
                                                                   estimate
==========================================  =====================  =====================

The inside figures are the period less the setup uncertainty and the outside
delay. Every budget counts from the mean clock arrival at the port registers,
and the port registers must lie within 2% of the period or 300 ps of that mean.

Verification
------------

The reference model in ``model/`` is a bit-exact frame-level model of the
arithmetic above. The testbench is written from the interface document, derives
the frame pairing from port events and checks every DAC word against the model.
Its runs are listed below, and each prints its own figures.

=================  =====================================================================
Run                Checks
=================  =====================================================================
test=workload      both bands sustained, ``FIGURE cycles_per_sample`` at most 4.0, the
                   activity for power
test=idle          both bands off with core_clk running, all four core root gates closed
test=clock_stop    64 random-phase stops per stoppable domain in under 50,000 core cycles,
                   band off in a source gap with a partial block held
test=resets        each domain reset alone and all together in mid-traffic at its
                   minimum length, from a random start, at 16 phases of the band clocks,
                   an access in the first cycle after, no DAC word with valid high
                   outside the stream
test=identity      reconstruction SNR with identity coefficients, fails below 40.0 dB
test=ring          bank swap requested at every cycle of the frame, also with both bands
                   idle, every subband sample of a frame on one bank
test=capture       back-to-back captures, a read before obs_clk starts, a stop in
                   mid-capture, a start while busy, stops swept across the last word
test=backpressure  irregular valid on both bands, credit limits and ready timing
test=saturation    full-scale steps and coefficients near 2.0, at least 20 lane sums
                   clipped in each direction
test=reset_cases   ring accesses aimed at each step of the reset sequences (the
                   interface's Reset tests), and bank-return cases after a core reset,
                   six of them with the ring at eight core cycles and 100 ps so that
                   the request falls at frame edge 7
test=underrun      underrun flag set, read and cleared on both bands, with clears
                   committed 1 to 4 band clock edges ahead of a set
=================  =====================================================================

The project's own scripts cover what sign-off does not measure: a scan shift
simulation through every chain, a four-state Icarus run in which no control
output is unknown after reset, skew and insertion delay per clock at ss, idle
against full-load standard-cell power on the final netlist, antenna ratios
measured on the final GDS with the SRAMs' own metal and gates, and the CI
floorplan check (utilization, keep-outs, pin sides, macro orientation, chains,
routing layers). Each runs in ``make signoff``, and the floorplan check in CI
as well.

Every testbench run passes on the RTL with Verilator 5.046 at the built
``LANES = 2``, in the sign-off command's bench and on its synthesised and final
netlists. ``make bench_lanes`` runs all of them at ``LANES = 3`` and 4 too, on
a copy of the RTL with only the default of ``LANES`` changed. The table gives
the figures of the first runs on seeds 1, 2 and 3, before the gate-level
runs (the ``LANES = 3`` runs on the RTL just before the default moved to 2).

=================  ==============================  ==============  ==============  =============
Run                Figure                          LANES = 2       LANES = 3       LANES = 4
=================  ==============================  ==============  ==============  =============
test=workload      cycles_per_sample               4.000           4.000           4.000
test=identity      identity_snr_db (at least 40)   43.66 to 43.84  43.50 to 43.81  43.78 to 43.92
test=clock_stop    clock_stop_core_cycles          37232 to 37333  37285 to 37380  37313 to 37394
                   (under 50,000)
=================  ==============================  ==============  ==============  =============
