Heuchera-DPD reset and clock-stop sequence
==========================================

Firmware reaches the block only through the register ring, one six-byte
packet per access. The served header carries a status. BUSY asks for the same
packet again, and REFUSED means that the block is in the wrong state for it.
``CTRL`` holds all four control bits, so every ``CTRL`` write is a
read-modify-write. Register and bit names are those of the Heuchera-DPD
interface. Durations are worst cases in ring_clk cycles (50 ns at 20 MHz),
counted from the ring_clk edge at which the write commits, or from the rise
of ``por_n``.

Each request is followed by a poll of ``STATUS`` until the bits below read
the value given. A poll that runs past its limit means that a clock the step needs is
stopped.

=====================  ===============================  ==============================
After                  Poll ``STATUS`` until            Limit
=====================  ===============================  ==============================
``por_n`` rises        bits 10:8 are 0, and bit 11      6 cycles (300 ns)
                       if obs_clk runs
band on or off         bit 5 (A) or 6 (B) is 0          7 cycles (350 ns)
``UNDERRUN`` write     bit 20 (A) or 21 (B) is 0        7 cycles (350 ns)
``obs_run`` change     bit 7 is 0                       5 cycles (250 ns) while
                                                        obs_clk runs
``COEF_CMD``           bit 14 is 0                      6 cycles (300 ns)
``bank_sel`` change    bit 4 is 0                       9 cycles (450 ns) per swap
``CAP_CTRL`` start     bits 13:12 are 2 or 3            1,028 obs_clk and 5 ring_clk
                                                        cycles (23.1 us at 45 MHz)
``RESET`` write        bit 15 is 0, then bits 11:4      11 to 46 cycles, then 5 more
                       are 0                            (see Domain resets)
=====================  ===============================  ==============================

Power-on
--------

#. Run core_clk, daca_clk, dacb_clk and ring_clk, and hold ``por_n`` low for
   at least 100 ns. obs_clk may be stopped.
#. Wait two ring_clk cycles after ``por_n`` rises before the first packet. A
   packet whose header arrives earlier is lost.
#. Read ``ID``, which returns ``0x48440000 + LANES``.
#. Poll ``STATUS`` as in the table. It then reads 0x00000, or 0x00800 while
   obs_clk has not run.

Both bands are off, ``obs_run`` is 0, bank 0 is active and the capture is
IDLE. The coefficient macros are not cleared, so both banks are loaded
before a band is switched on. We load bank 1, swap, and load bank 0 with the
same words.

Coefficients and bank swap
--------------------------

#. For each word, write ``COEF_ADDR`` (lane in bits 10:9, word in 8:0),
   ``COEF_DATA`` and ``COEF_CMD`` = 1, then poll bit 14. A read takes
   ``COEF_CMD`` = 2, the same poll and a read of ``COEF_DATA``. Only the
   shadow bank, the one that ``CTRL.bank_sel`` does not name, can be reached.
#. To swap, write ``CTRL`` with ``bank_sel`` inverted and poll bit 4. Bit 3
   then equals ``bank_sel``, and the old active bank is the shadow bank.

The ``CTRL`` write is BUSY while bit 14 is 1, and ``COEF_CMD`` is BUSY while
bit 4 is 1. A swap completes with the bands on or off.

DAC clock stop and restart
--------------------------

The chip keeps daca_clk and dacb_clk running. The block stops its own copy of
a band's clock behind a clock gate.

#. To stop band A, clear ``band_on_a`` (bit 0) in ``CTRL`` and poll bit 5.
   Bit 0 is then 0 and ``dac_a_valid`` stays 0. The words in the FIFO and a
   partial input block are kept.
#. To restart it, set ``band_on_a`` again and poll bit 5. Bit 0 is then 1,
   and the DAC resumes with the next word of the stream, or once 8 words are
   queued if it had not started.

Band B is alike with ``band_on_b`` (bit 1), bit 6 and bit 1. Bit 16 or 17
falls once the core has drained the stopped band into its FIFO, and firmware
need not wait for it. The last value written wins.

DAC underrun flags
------------------

Each band has a sticky underrun flag, ``STATUS`` bit 20 for
band A and bit 21 for band B. A flag is set when the band's DAC read side has
started and finds its FIFO empty while the band is on. That is the first edge
of each gap that an underrun puts into the DAC stream. The wait for the first
8 words after a start or a reset sets nothing, and neither does a band
switched off in ``CTRL`` or held by a reset sequence. A burst whose input
stops while ``band_on`` is still 1 runs the FIFO empty and sets the flag. A
band switched off while its FIFO still holds words does not, but one
restarted before its read side had started, or with its FIFO empty, can set it
once after the restart.

#. Read ``STATUS``. A flag shows there within 3 cycles of being set.
#. To clear, write ``UNDERRUN`` with bit 0 (A) or bit 1 (B) at 1 and poll as
   in the table. A 0 in a bit leaves that flag as it is, and a read of
   ``UNDERRUN`` is REFUSED.

We clear both flags once a burst has started and read them before the band is
switched off, so that a 1 marks a gap inside the burst. The write is served at
any time, during a reset sequence as well. The write never clears an underrun
that follows its commit, so a flag that still reads 1 at the limit marks an
underrun at or after the commit. Both flags are 0 after ``por_n``, and a reset
of a band's DAC domain (``RESET`` bit 1 or 2) clears that band's flag. A core
reset alone keeps both. The flags have no effect on the streams.

Observation clock and capture
-----------------------------

#. Start obs_clk at the observation ADC.
#. Set ``obs_run`` (bit 2) in ``CTRL`` and poll bit 7. Bit 2 is then 1.
#. Write ``CAP_CTRL`` = 1 (REFUSED while a capture is BUSY) and poll bits
   13:12 for 2 (DONE) or 3 (ABORTED).
#. In DONE, write ``CAP_ADDR`` = 0 and read ``CAP_DATA`` 1,024 times.
#. Clear ``obs_run`` and poll bit 7. Bit 2 is then 0.
#. Stop obs_clk.

A change of ``obs_run`` made while obs_clk is stopped stays pending in bit 7
until obs_clk runs. obs_clk must not stop while bit 2 is 1. If it does, a
writing capture stays BUSY until an obs reset moves it to ABORTED.

Domain resets
-------------

#. Write ``RESET`` with bit 0 (core), 1 (daca), 2 (dacb) or 3 (obs) set, or
   several together. It answers BUSY while a sequence runs.
#. Poll bit 15 until it is 0. ``RESET`` reads 0 from then on.
#. Poll bits 11:4 until they are 0, within 5 more cycles. Leave out bits 11
   and 7 while obs_clk is stopped.

Bit 15 falls 11 cycles after the commit for a set that quiesces no FIFO
(obs alone, all four, or core with both DAC domains), within about 23 for
another set with core, and within about 40 (2 us) for daca or dacb without core in
full traffic. A pending coefficient access adds up to 6. The sequence needs
daca_clk for a set with exactly one of core and daca, dacb_clk likewise, and
core_clk for a set with daca or dacb but not core. It waits while such a
clock is stopped.

During a sequence ``COEF_CMD`` is BUSY if core is in the set and
``CAP_CTRL`` is BUSY if obs is. A ``CTRL`` write is accepted, taken at once by a
domain not yet in reset and by a domain in reset as it leaves reset. ``CTRL`` itself is kept, so the bands and obs come
back as it says. A core reset loses every sample in flight on both bands and
restarts the lanes on bank 0, which then follow ``bank_sel`` (bit 4 until
they do). A daca or dacb reset loses the words queued for that band's DAC.
An obs reset moves a BUSY capture to ABORTED and any other state to IDLE. The
ring domain is reset by ``por_n`` alone, which clears every register, so
power-on is repeated after it.
