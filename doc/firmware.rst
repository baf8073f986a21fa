Heuchera-DPD firmware sequences
===============================

Firmware drives the block through the register ring alone. Every access is one
six-byte packet, and its served header carries a status. BUSY means the same
packet should be sent again later, and REFUSED means the block is in the wrong
state for it. ``CTRL`` holds four bits, so every ``CTRL`` write is a
read-modify-write, and it answers BUSY while a coefficient access is pending.
Register and bit names are those of the Heuchera-DPD interface.

Power-up
--------

#. Run ring_clk, core_clk, daca_clk and dacb_clk, and hold ``por_n`` low for
   at least 100 ns. obs_clk may be stopped.
#. Release ``por_n`` and read ``ID``. It returns ``0x48440000 + LANES``.
#. Read ``STATUS`` until it reads 0x00000, a few ring_clk cycles after the
   release. Without obs_clk it reads 0x00800 (obs in reset) until obs_clk has
   run, which is normal.

Both bands are off, bank 0 is active and the capture is IDLE. The coefficient
macros hold no defined data yet.

Loading coefficients
--------------------

Coefficients are written to the shadow bank, which is the bank that
``CTRL.bank_sel`` does not name. For each word:

#. Write ``COEF_ADDR`` with the lane in bits 10:9 and the word address in bits
   8:0.
#. Write ``COEF_DATA``.
#. Write ``COEF_CMD`` = 1.
#. Read ``STATUS`` until bit 14 is 0, or send the next ``COEF_ADDR`` write and
   repeat it while it answers BUSY.

A read of the shadow bank is the same with ``COEF_CMD`` = 2, followed by a read
of ``COEF_DATA`` once bit 14 is 0. A word costs about four six-byte packets,
1.2 us at 20 MHz, so one bank of 2 x 512 words at ``LANES = 2`` loads in about
1.2 ms.

Bank swap
---------

#. Wait until ``STATUS`` bit 14 is 0.
#. Write ``CTRL`` with ``bank_sel`` inverted and the other bits unchanged.
#. Read ``STATUS`` until bit 4 (swap pending) is 0.

The swap completes with the bands on or off. Until it does, ``COEF_CMD``
answers BUSY. After it the old active bank is the shadow bank. At power-up we
load bank 1, swap, and then load bank 0 with the same set, so that both banks
hold valid data.

Band on and off
---------------

#. Write ``CTRL`` with ``band_on_a`` (bit 0) or ``band_on_b`` (bit 1) set or
   cleared.
#. Read ``STATUS`` until bit 5 (band A) or bit 6 (band B) is 0. Bit 0 or 1
   then shows the DAC clock gate. After band off, bit 16 or 17 falls once the
   core has drained the band into its FIFO.

After band on the source may send at once, since ``in_X_ready`` gates it.
After band off a partial block stays in the block and the DAC keeps the words
not yet delivered. Both resume with the next band on.

Capture
-------

#. Start obs_clk at the observation ADC.
#. Write ``CTRL`` with ``obs_run`` (bit 2) set, and read ``STATUS`` until bit
   2 is 1.
#. Write ``CAP_CTRL`` = 1. REFUSED means a capture is still BUSY.
#. Read ``STATUS`` until bits 13:12 read 2 (DONE) or 3 (ABORTED).
#. In DONE, write ``CAP_ADDR`` = 0 and read ``CAP_DATA`` 1,024 times.
#. Write ``CTRL`` with ``obs_run`` cleared, and read ``STATUS`` until bit 2
   is 0.
#. Stop obs_clk.

obs_clk must never stop while ``STATUS`` bit 2 is 1. If it does, a running
capture stays BUSY, and an obs reset (below) returns it to ABORTED.

Domain resets
-------------

#. Write ``RESET`` with bit 0 (core), 1 (daca), 2 (dacb) or 3 (obs) set, or
   several together.
#. Read ``STATUS`` until bit 15 is 0. ``RESET`` reads 0 at the same point.

``CTRL`` is kept, so the bands and obs come back as ``CTRL`` says. A core
reset loses every sample in flight on both bands, and a daca or dacb reset
loses the words queued for that band's DAC. During an obs reset with obs_clk
stopped, ``STATUS`` bit 11 stays 1 until obs_clk runs.

STATUS at a glance
------------------

=====  ===================================  =================================
Bits   Poll for                             After
=====  ===================================  =================================
4      0                                    bank swap
5, 6   0                                    band on or off
7      0 (needs obs_clk running)            ``obs_run`` change
8-11   0                                    power-up, domain reset
13:12  2 or 3                               capture start
14     0                                    ``COEF_CMD``
15     0                                    ``RESET`` write
=====  ===================================  =================================
