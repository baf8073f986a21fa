Heuchera-DPD interface
======================

This note specifies what is seen at the ports and registers of
``heuchera_dpd``. The arithmetic behind the DAC words, the schedule and the
floorplan are in the Heuchera-DPD plan. Every rule a testbench needs is stated
here once. Where two requests can meet on one address or resource, the outcome
is given, or the order is stated to be free.

Ports
-----

Every port is a scalar or a packed vector. Every output comes straight from a
register. The band inputs are loaded into registers under an enable formed from
``in_X_valid`` and ``in_X_ready``, and every other input goes straight into a
register. Budgets are the outside
delays of the functional mode, counted from the mean clock arrival at the port
registers, with a ``sky130_fd_sc_hd__buf_2`` driver and a 20 fF load on every
port. In scan_shift every port has 25% of the 40 ns period (10 ns) each way.

=====================  =====  =====  ==========  ===================================
Port                   Dir    Width  Clock       Budget (func)
=====================  =====  =====  ==========  ===================================
``core_clk``           in     1                  90 MHz
``in_a_i``             in     16     core_clk    input 5.0 ns
``in_a_q``             in     16     core_clk    input 5.0 ns
``in_a_valid``         in     1      core_clk    input 5.0 ns
``in_a_ready``         out    1      core_clk    output 5.0 ns
``in_b_i``             in     16     core_clk    input 5.0 ns
``in_b_q``             in     16     core_clk    input 5.0 ns
``in_b_valid``         in     1      core_clk    input 5.0 ns
``in_b_ready``         out    1      core_clk    output 5.0 ns
``daca_clk``           in     1                  22.5 MHz
``dac_a_i``            out    16     daca_clk    output 20 ns
``dac_a_q``            out    16     daca_clk    output 20 ns
``dac_a_valid``        out    1      daca_clk    output 20 ns
``dacb_clk``           in     1                  22.5 MHz
``dac_b_i``            out    16     dacb_clk    output 20 ns
``dac_b_q``            out    16     dacb_clk    output 20 ns
``dac_b_valid``        out    1      dacb_clk    output 20 ns
``obs_clk``            in     1                  45 MHz, runs only during capture
``obs_in_i``           in     16     obs_clk     input 10 ns
``obs_in_q``           in     16     obs_clk     input 10 ns
``ring_clk``           in     1                  20 MHz
``ring_in_data``       in     8      ring_clk    input 25 ns
``ring_in_frame``      in     1      ring_clk    input 25 ns
``ring_out_data``      out    8      ring_clk    output 25 ns
``ring_out_frame``     out    1      ring_clk    output 25 ns
``por_n``              in     1      none        asynchronous, 10 ns bound inside
``scan_en``            in     1      all         25% of the period
``test_mode``          in     1      none        static, 0 in func
``scan_in``            in     12     per chain   25% of the period
``scan_out``           out    12     per chain   25% of the period
=====================  =====  =====  ==========  ===================================

All clocks are asynchronous to each other. daca_clk and dacb_clk are
frequency-locked to core_clk at an unknown phase and run continuously. The
register on each port path lies within 3% of its period or 500 ps, whichever
is larger, of the mean clock arrival at the slow and fast corners.

Band input
----------

A transfer on ``in_X`` (X is ``a`` or ``b``) happens at a core_clk edge where
``in_X_valid`` and ``in_X_ready`` are both 1. ``in_X_ready`` is a register.
A band accepts at most four samples per frame.

A frame is 16 core_clk cycles. ``frame_cycle`` is 0 in the first cycle after
the core reset is released and counts 0 to 15 from there. Per band the input
keeps a count of held samples (0 to 4). ``in_X_ready`` is 1 in the cycle after
an edge exactly when all of the following hold at that edge:

* ``band_on`` of the band, as synchronised into the core, is 1, the band is
  not held by a reset sequence (from step 3 until its quiesce request drops
  in step 6), and the band's core clock gate is open,
* the count after the edge is below 3, or it is 3 while the FIFO has credit for
  a whole block and the cycle after the edge is not frame cycle 15.

Credit means ``free - words_in_flight >= 4`` after the edge, where ``free`` is
the FIFO's free word count as seen by the core and ``words_in_flight`` rises by
4 when a fourth sample is accepted and falls by 1 with every FIFO write. At
the edge that ends frame cycle 15 a count of 4 hands the block to the analysis
bank and the count returns to 0.

Frame pairing
~~~~~~~~~~~~~

A block is four consecutive transfers of one band. If its fourth transfer is
in frame ``f`` it is processed in frame ``f+1``, and ``in_X_ready`` rises in
frame cycle 0 of frame ``f+1`` if the band is still on. A testbench learns
the frame phase from that rise. The two blocks processed in one frame form a
pair, and either may be missing. Each block's cross-modulation terms use the
other block's envelope from the pair, or 0 if that band brought no block. The
filter-bank state of a band advances only with its own blocks, so gaps in a
band's input change its output only through the pairing.

DAC output
----------

``dac_X_valid`` is a register on the free-running band clock. It is 1 after an
edge exactly when the DAC data register loaded a word at that edge. The data
registers ``dac_X_i`` and ``dac_X_q`` hold their value when nothing is loaded.

Stream
~~~~~~

The stream of band X is the sequence of words that the reference model
produces for that band's blocks in order, four per block, sample 0 first,
given the frame pairing seen at the inputs. The DAC receives the stream in
order. Between words valid may be low for any number of band clock cycles.
No word is lost, repeated or changed by a stop and restart of either band's
clock, of obs_clk, or by back-pressure. Only a reset removes words (see
Resets).

Start level and underrun
~~~~~~~~~~~~~~~~~~~~~~~~

The read side of the FIFO starts delivering once its synchronised fill reaches
8 words. The first word loads at the fourth band clock edge after the
core_clk edge that writes the eighth word, or the fifth when the synchroniser
takes one edge more. The read side then delivers one word per band clock edge
while words are present. When the FIFO runs empty it delivers nothing until
the fill reaches 8 again. An underrun is thus a gap of valid low in the
stream, never a repeated or invented word. At the sustained rate of four
samples per frame the FIFO does not run empty once it has started. A band
stopped before its read side had started can run empty once after the
restart, which sets the underrun flag.

Underrun flags
~~~~~~~~~~~~~~

Each band has a sticky underrun flag, shown in ``STATUS``
bit 20 (band A) and bit 21 (band B) and cleared through ``UNDERRUN``. The
flag is a register on the free-running band clock.

Set
  The flag is set at a band clock edge at which all of these hold: the read
  side has started (it reached the start level and has not stopped since),
  the band's DAC gate enable is 1, no quiesce of the FIFO is in progress, and
  the FIFO is empty. That is the edge at which the read side stops and waits
  for 8 words again, so each gap that an underrun puts into the stream sets
  the flag once. Seen at the ports, it is the first edge of a gap in
  ``dac_X_valid`` that neither a closed gate nor a quiesce explains. A band
  stopped by ``CTRL`` does not set it, because its gate enable is 0, and a
  band stopped by a reset sequence does not, because its read side is
  quiesced. Neither does the wait for the first 8 words after a reset, a
  quiesce or a start. A stop keeps the read side started, so a band
  restarted with its FIFO empty sets the flag at its first enabled edge.
Clear
  A write of ``UNDERRUN`` with bit 0 (A) or bit 1 (B) at 1 clears that
  band's flag, and a 0 in a bit leaves that flag as it is. The write
  changes a toggle of the ring domain, which reaches the band clock through
  a two-stage synchroniser. An underrun at any band clock edge after the
  ring_clk edge at which the write commits is never cleared by that write,
  and the flag stays 1. One at the band clock edge at or just before the
  commit may be cleared or kept. Earlier underruns are cleared, and the
  flag is 0 after the third band clock edge that follows the commit,
  provided no new underrun occurs. One edge more is needed when the commit
  falls so close to a band clock edge that the first stage misses it.
  Clearing a flag that is 0 does nothing.
Reset
  The flag is 0 after ``por_n`` and after a reset of its band's DAC domain
  (``RESET`` bit 1 for band A, bit 2 for band B). A core reset alone does
  not clear it. The ring's toggles are cleared by ``por_n`` only. After a
  DAC domain reset alone, a toggle left at 1 arrives as one more clear
  within three band clock edges of the release, while the flag is 0 and the
  read side cannot yet have started.
Latency to ``STATUS``
  Bits 20 and 21 pass a two-stage synchroniser on ring_clk, so a read takes
  a change of the flag from the third ring_clk edge after it, at the latest.
  A clear therefore shows in ``STATUS`` within 7 ring_clk cycles (350 ns:
  four band clock periods and three ring_clk edges) of the commit, provided
  that the band clock runs and no new underrun occurs. The flag has no
  effect on the stream.

Observation input
-----------------

``obs_in_i`` and ``obs_in_q`` are sampled at every edge of the gated obs
clock and written to the capture memory only while a capture is writing. There
is no handshake, and samples outside a capture are ignored.

Ring
----

The ring is a byte stream. ``ring_in_frame`` marks byte 0 of a packet. Every
byte, with its frame bit, leaves on ``ring_out`` exactly 3 ring_clk cycles
after it enters (sampled at edge ``e``, driven on ``ring_out`` at edge
``e+2``). Bytes outside packets pass unchanged.

A packet has six bytes:

======  ==================================
Byte    Content
======  ==================================
0       header
1       register address
2 to 5  data bits 31:24, 23:16, 15:8, 7:0
======  ==================================

==========  =================================  ===================================
Header bit  Request (bit 7 = 1)                Served (bit 7 = 0)
==========  =================================  ===================================
7           1                                  0
6           WR, 1 write, 0 read                WR, unchanged
5:4         HOP[5:4]                           status
3:0         HOP[3:0]                           0
==========  =================================  ===================================

A request with HOP above 0 leaves with HOP - 1 and the rest of the packet
unchanged. A request with HOP = 0 is served here and leaves as a served
header with one of these status codes:

======  ===========  ===================================================
Code    Name         Meaning
======  ===========  ===================================================
00      OK           served
01      BUSY         not served now, repeat later
10      REFUSED      not served in this state or in this direction
11      NO_REGISTER  no such address, or the packet has no address byte
======  ===========  ===================================================

The status is decided as the header leaves, from the state at that edge. A
served read replaces the four data bytes with the register value taken at the
same edge, or with zeros if the status is not OK. A served write passes its
data bytes unchanged and commits at the ring_clk edge after the one that
samples byte 5, only with status OK. A packet cut short by a new frame bit
before byte 5 commits nothing. Served headers pass unchanged.

Registers
---------

=======  =============  ======  ===========================================================
Address  Name           Access  Notes
=======  =============  ======  ===========================================================
0x00     ``ID``         R       ``0x48440000 + LANES``
0x01     ``CTRL``       RW      a write is BUSY while a coefficient access is pending
0x02     ``STATUS``     R
0x03     ``RESET``      RW      a write is BUSY while a sequence runs
0x04     ``COEF_ADDR``  RW      a write is BUSY while a coefficient access is pending
0x05     ``COEF_DATA``  RW      BUSY both ways while a coefficient access is pending
0x06     ``COEF_CMD``   W       see Coefficient access
0x07     ``UNDERRUN``   W       always served, see Underrun flags
0x08     ``CAP_CTRL``   W       see Capture
0x09     ``CAP_ADDR``   RW      always served
0x0A     ``CAP_DATA``   R       see Capture
=======  =============  ======  ===========================================================

Writes to ``ID``, ``STATUS`` and ``CAP_DATA`` and reads of ``COEF_CMD``,
``UNDERRUN`` and ``CAP_CTRL`` are REFUSED. Every other address answers NO_REGISTER. Unused bits
read 0 and are ignored on write.

.. list-table:: CTRL
   :header-rows: 1

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 0
     - ``band_on_a``
     - 0
     - band A runs (DAC clock gate, core band path, input)
   * - 1
     - ``band_on_b``
     - 0
     - band B runs
   * - 2
     - ``obs_run``
     - 0
     - obs clock gate open
   * - 3
     - ``bank_sel``
     - 0
     - requested active coefficient bank

.. list-table:: STATUS
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - daca running
     - band A stop gate enable
   * - 1
     - dacb running
     - band B stop gate enable
   * - 2
     - obs running
     - obs stop gate enable
   * - 3
     - ``bank_ack``
     - bank of the last lane
   * - 4
     - swap pending
     - ``CTRL.bank_sel`` differs from bit 3, or the lanes have not yet
       followed the last value written
   * - 5
     - band A pending
     - ``CTRL.band_on_a`` differs from bit 0
   * - 6
     - band B pending
     - ``CTRL.band_on_b`` differs from bit 1
   * - 7
     - obs pending
     - ``CTRL.obs_run`` differs from bit 2
   * - 8
     - core in reset
     - core domain reset asserted
   * - 9
     - daca in reset
     -
   * - 10
     - dacb in reset
     -
   * - 11
     - obs in reset
     - stays 1 while obs_clk is stopped after an obs reset
   * - 13:12
     - capture state
     - 0 IDLE, 1 BUSY, 2 DONE, 3 ABORTED
   * - 14
     - coefficient access pending
     -
   * - 15
     - reset sequence running
     -
   * - 19:16
     - core gate enables
     - {coefficient write, basis and lanes, band B, band A}
   * - 20
     - band A underrun
     - sticky (see Underrun flags)
   * - 21
     - band B underrun
     - sticky

Bits 0 to 3, 8 to 11 and 16 to 21 come from other clock domains through
two-stage synchronisers, so they follow their source by up to three ring_clk
cycles.

.. list-table:: RESET, COEF_ADDR, COEF_DATA, COEF_CMD, UNDERRUN, CAP_CTRL, CAP_ADDR, CAP_DATA
   :header-rows: 1

   * - Register
     - Bits
     - Meaning
   * - ``RESET``
     - 3:0
     - {obs, dacb, daca, core}. Writing a nonzero value starts one sequence
       for that set. Reads return the set while it runs and 0 after.
   * - ``COEF_ADDR``
     - 10:9, 8:0
     - lane, word address ``{band, k[1:0], term, bin[4:0]}``
   * - ``COEF_DATA``
     - 31:0
     - word to write, and after a read command the word read
   * - ``COEF_CMD``
     - 1:0
     - 01 write ``COEF_DATA`` to the lane's shadow bank, 10 read the shadow
       bank into ``COEF_DATA``, 00 and 11 do nothing
   * - ``UNDERRUN``
     - 1:0
     - {B, A}. A 1 clears that band's underrun flag, a 0 does nothing.
   * - ``CAP_CTRL``
     - 0
     - 1 starts a capture, 0 does nothing (REFUSED while BUSY)
   * - ``CAP_ADDR``
     - 9:0
     - capture read pointer, samples 0 to 1023
   * - ``CAP_DATA``
     - 31:0
     - sample at ``CAP_ADDR``, after which ``CAP_ADDR`` steps by one and
       wraps at 1024

Band on and off
---------------

``CTRL.band_on_a`` controls three things for band A, and band B is alike.
Edges are counted from the ring_clk edge at which ``CTRL`` takes the new value,
and each synchroniser may take one edge more than stated.

* In the core, ``in_a_ready`` is 0 from the third core_clk edge on. Transfers
  complete until then. The complete blocks drain to the FIFO, and a partial
  block stays in the input buffer until the band is on again. The core band
  gate closes two edges after ready falls, once every reserved word is in the
  FIFO (``STATUS`` bit 16).
* On the DAC side the gate enable falls at the third daca_clk edge, so the
  gated clock gives no pulse from the fourth edge on. Words in the FIFO stay
  there and valid is 0 while the gate is closed.
* ``STATUS`` bit 0 falls within 7 ring_clk cycles (350 ns: four daca_clk
  periods and three ring_clk edges), and bit 5 is 1 until then.

When the bit is set again, the DAC gate enable rises at the third daca_clk
edge. Delivery resumes with the next word of the stream if the read side had
started, or once the fill reaches 8 if it had not. In the core the band gate
opens at the third core_clk edge and ``in_a_ready`` can rise at the fourth,
or at the third while the band gate is still open from the stop, under the
rules of Band input. The partial block is completed by the next
transfers. ``STATUS`` shows the change within the same 7 ring_clk cycles.

Bits 5 to 7 of ``STATUS`` compare ``CTRL`` with the DAC or obs gate only. The
core band gate is shown in bits 16 and 17, and it can still be open, draining
into the FIFO, after bit 0 or 1 has fallen.

Writing the same value again does nothing. If the bit is changed back before
the first change is seen by the target clock, the gate may never move, and the
stream is unchanged either way. The last value written always wins, and
``STATUS`` reports the band pending until the DAC gate matches it.

Observation clock
-----------------

obs_clk runs only while the observation ADC captures. ``CTRL.obs_run`` moves
the obs gate enable at the third obs_clk edge after ``CTRL`` changes, so a
change made while obs_clk is stopped stays pending (``STATUS`` bit 7) until
obs_clk runs. Firmware starts obs_clk, sets ``obs_run``, waits for ``STATUS``
bit 2, captures, clears ``obs_run``, waits for bit 2 to fall and only then
stops obs_clk. A capture that is writing when the gate closes is aborted.

Coefficient access
------------------

Each lane has two coefficient macros. ``CTRL.bank_sel`` names the active bank,
which the lane reads, and the other is the shadow bank, which is the only one
the ring can reach. A write of ``COEF_CMD`` crosses to the core, performs one
access on port 0 of the shadow macro of the lane in ``COEF_ADDR`` and returns.
``STATUS`` bit 14 is 1 from the commit until the access has returned, at most
6 ring_clk cycles (three core_clk edges to synchronise, five for the access,
three ring_clk edges back), and a read result is then in ``COEF_DATA``.

``COEF_CMD`` is REFUSED when ``COEF_ADDR`` names a lane of ``LANES`` or above,
and BUSY while an access is pending, while a bank swap is pending, or while a
reset sequence that includes core runs. REFUSED takes precedence over BUSY.
The status is decided from the header, before the data arrives, so 00 and 11
are answered OK and start nothing.

Bank swap
~~~~~~~~~

A swap is requested by writing ``CTRL.bank_sel`` to the other bank. Frame
edge ``c`` is the core_clk edge that ends frame cycle ``c``. The swap takes
effect at a frame edge 7, the first one after ``bank_sel`` has reached the
core (two or three core_clk edges) at which the lanes are clocked. With both
bands idle the lanes clock starts two edges after the request arrives, so edge
7 can be missed once. From then on every term of every subband sample that
enters the basis sample register at frame edge 6 or later uses the new bank,
and no subband sample is ever computed with coefficients from both banks. The
acknowledgement (``STATUS`` bit 3) follows when the last lane has switched,
``LANES - 1`` edges later, and bit 4 (swap pending) is 1 until it arrives.
That takes at most 9 ring_clk cycles (450 ns: 3 core_clk edges to synchronise,
up to 17 to frame edge 7, 3 more to the last lane at ``LANES = 4``, and three
ring_clk edges back). A ``bank_sel`` written while a swap is pending waits
for that swap to complete, and bit 4 stays 1 until every lane holds the last
value written, so the 9-cycle bound applies to each swap in turn. A swap
completes whether or not either band is running. After it the previous active
bank is the shadow bank.

Capture
-------

A capture records 1,024 consecutive obs samples, sample 0 in word 0. The state
lives in the ring domain.

========  ==================================  =====================================
State     Entered by                          ``CAP_DATA`` read
========  ==================================  =====================================
IDLE      power-on, obs reset when not BUSY   REFUSED, data 0
BUSY      accepted start                      BUSY, data 0, pointer unchanged
DONE      writer finished word 1023           OK, sample at ``CAP_ADDR``, then
                                              ``CAP_ADDR`` + 1 (stepped once the
                                              address byte has arrived, even if
                                              the packet is then cut short)
ABORTED   obs gate closing while writing,     REFUSED, data 0
          or obs reset while BUSY
========  ==================================  =====================================

A start in IDLE, DONE or ABORTED is accepted. The ring takes references of the
writer's done and abort toggles at that cycle and enters BUSY, so a result
from an earlier capture can never complete the new one. The writer starts at
word 0 at the third obs_clk edge after the start (two edges to synchronise it)
if the obs gate is open, or at the first edge after the gate opens. A start
made with the gate closed waits in BUSY. Word 0 is the sample registered at
that edge. The writer then stores one sample per obs_clk cycle and reports
done after word 1023 (22.8 us of obs_clk). A word is stored at the gated
obs_clk edge after the one that registers it, so a gate that closes before
word 1023 is stored aborts the capture. DONE is entered one ring_clk cycle
after the done report, once the word at ``CAP_ADDR`` has been fetched. A
write of ``CAP_ADDR`` is served in every state and in DONE fetches the new
word at once, well before the next packet can read it.

Resets
------

Each of the five domains (core, daca, dacb, obs, ring) has its own reset,
asserted asynchronously and released by two flops on its own free-running
clock. No port accepts a transfer while the logic behind it is in reset:
``in_X_ready`` and ``dac_X_valid`` are 0, and ``ring_out`` carries idle bytes
(all zero, frame bit 0) during ``por_n``. Every register returns to 0 unless
stated. The coefficient and capture macros keep their contents, but nothing
reads them until a new coefficient command or a new DONE.

Power-on reset
~~~~~~~~~~~~~~

``por_n`` low resets every domain at once, both sides of every crossing
included. Its minimum low time is 100 ns. After it both bands are off,
obs_run is 0, bank 0 is active, the capture is IDLE and the FIFOs are empty.
A domain whose clock is not running stays in reset until that clock has run
two edges after ``por_n`` rises. The ring takes its first byte at the third
ring_clk rising edge after ``por_n`` rises, so a packet whose header arrives
earlier is lost and nothing in it commits.

Ring-requested resets
~~~~~~~~~~~~~~~~~~~~~

A write of ``RESET`` starts one sequence for the set it names. The ring
domain itself is never in the set. The sequence is:

#. With core in the set, wait for any pending coefficient access to return.
#. Quiesce every band FIFO that has exactly one of its two domains in the
   set. Its read side stops first, on a band clock edge: valid 0, read pointer
   cleared, acknowledge.
#. If core is not in the set, the core then drops ``in_X_ready`` for that
   band, drains the band's reserved blocks into the FIFO, clears its write
   pointer and acknowledges.
#. Assert the resets of the set for 4 ring_clk cycles (200 ns).
#. Release them and wait 3 ring_clk cycles (150 ns).
#. Drop the quiesce requests and wait for the acknowledgements to clear.

A sequence's length is set by the block, not by firmware. ``STATUS`` bit 15
and the ``RESET`` read value are nonzero until the last step ends. A set
that needs no quiesce takes 11 ring_clk cycles, a core reset alone at most
about 23 and a daca or dacb reset in full traffic at most about 40 (2 us),
plus up to 6 ring_clk cycles for a pending coefficient access. The
Heuchera-DPD plan derives these figures. The running bit of a DAC or obs
domain in ``STATUS`` falls while that domain is in reset and returns after
it.

Other ``STATUS`` bits can still change for up to 5 ring_clk cycles after
bit 15 falls, because the logic behind them starts only at the release and
reaches the ring through a synchroniser. A released domain's reset bit (8 to
11) clears within 2 of them. A stop gate enable returns three edges of its own
clock after the release, so a running bit (0 to 2) returns and its pending
bit (5 to 7) clears within 5. After a core reset with ``CTRL.bank_sel`` at 1,
the swap pending bit (4) clears within 5 as well.

The quiesce handshakes run on the clocks of the FIFO that they stop, so a
sequence needs the DAC clock of every band FIFO that it quiesces, and core_clk
as well unless core is in the set. While one of them is stopped the sequence
waits, and it continues when the clock runs again. An obs reset needs no
obs_clk to finish, and bit 11 then stays 1 until obs_clk has run two edges.

============  =====================================================================
Set           Seen at the ports
============  =====================================================================
core          Both DAC read sides stop before the reset. Both streams lose the
              words in their FIFOs and every block in flight or partly received,
              and the filter banks restart from zero. ``in_X_ready`` is 0 from
              the reset until the bands' rules allow it again, at the earliest
              four core_clk edges after the release. The frame counter restarts
              at frame cycle 0. The lanes restart on bank 0 and follow
              ``CTRL.bank_sel`` at the first frame edge 7, so ``STATUS`` can show
              a swap pending for that long. A ``bank_sel`` written in that time
              waits until the swap to the earlier value has completed.
daca          The band A read side stops, the core stops accepting band A and
              drains it, and then the band A FIFO read side and DAC registers
              are reset. The band A stream loses the words in
              the FIFO and those drained into it. A partial block in the input
              buffer is kept and completed afterwards, and the band A filter
              banks keep their state, so the stream resumes with the model's
              output for the next block. Band B runs on with band A's slots
              empty, which the frame pairing shows.
dacb          As daca, for band B.
obs           A BUSY capture goes to ABORTED, any other state to IDLE. The obs
              gate opens again after the release if ``obs_run`` is 1 and obs_clk
              runs.
============  =====================================================================

The minimum lengths follow from the slowest clock that must see each step.
The assertion is longer than four daca_clk periods (177.8 ns), and the wait
after release is longer than the three DAC clock periods (133.3 ns) in which
the released synchroniser sees its second edge.

What the DAC can receive around a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A ring-requested reset of core, daca or dacb alone stops the DAC read side
  on a band clock edge before any reset is asserted, so valid falls cleanly and
  no word with valid high is outside the stream. The data outputs hold their
  value, and only their own DAC domain's reset or ``por_n`` clears them.
* When a band's FIFO has both sides in one sequence (core with daca, or core
  with dacb), that band is not quiesced and its valid and data are cleared
  asynchronously, as under ``por_n``.
* Under ``por_n`` valid and data are cleared asynchronously at any phase of
  the band clock. The DAC must ignore the band clock edge nearest the fall of
  ``por_n``.

Reset tests
~~~~~~~~~~~

Two testbench runs hold the reset cases. ``test=resets`` loads both banks,
streams both bands with obs_clk running and repeats seven kinds of reset 16
times each: ``por_n`` alone for 100 ns, ``RESET`` of core, daca, dacb and obs
alone, ``RESET`` of all four, and ``por_n`` for 100 ns 0 to 6 ring_clk cycles
after a ``RESET`` write of a random set has passed through the ring node.
Each reset falls at one of 16 phases of daca_clk, and both bands must deliver
again within 240 core_clk cycles. ``test=reset_cases`` aims ring accesses at
the last cycle of a sequence and the first cycle after it, runs all 15 sets of
``RESET`` to their end from drawn start states, checks the words a DAC reset
loses, resets obs with obs_clk stopped, and steps 100 ns ``por_n`` pulses
through a coefficient read, a capture start and a ``CTRL`` change.
Sign-off's gatesim check runs both tests on the synthesised and the final
netlists, from three random register states and from all ones, with cells of
no delay. The release against each clock is judged by static timing (recovery
at ss, removal at ff), not by simulation.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Case
     - Test
     - Coverage
   * - core reset alone in mid-traffic
     - ``test=resets``, ``RESET`` = 0001, and ``test=reset_cases``
     - Covered. Both DAC streams are checked against the model restarted at
       the reset, and the lanes must return from bank 0 to
       ``CTRL.bank_sel``. ``test=reset_cases`` runs core alone three more
       times from a drawn start state.
   * - daca or dacb reset alone in mid-traffic
     - ``test=reset_cases``, ``RESET`` = 0010 and 0100, and ``test=resets``
     - Covered. In ``test=reset_cases`` the reset band must resume exactly
       with the first block completed after its ``in_X_ready`` gap, so the
       stream loses exactly the words in the FIFO and those drained into it,
       and a partial block must be kept. This is checked for daca and dacb
       alone three times each and for every other set with a DAC domain and
       without core, 12 bands a run. The other band stays bit-exact.
       ``test=resets`` keeps its looser check, which lets the reset band skip
       forward by any number of words.
   * - obs reset alone in mid-traffic
     - ``test=reset_cases``, ``RESET`` = 1000, and ``test=resets``
     - Covered. The capture is BUSY, DONE or IDLE at the reset, and the state
       after it (ABORTED or IDLE) is checked every time. Captures
       started after an obs reset are read back (the first and last 8 words),
       and word 0 must be the sample of the third obs_clk edge after the start,
       within one edge. With obs_clk stopped in mid-capture the capture stays
       BUSY until the obs reset, which ends in its 11 cycles without obs_clk,
       leaves bit 11 at 1 and bit 7 showing ``obs_run`` pending, and aborts
       the capture. A start made while obs_clk is stopped captures from the
       restart. After a firmware stop (``obs_run`` cleared, then obs_clk
       stopped) a start still held in the stopped domain is aborted by the
       reset and stays ABORTED once obs_clk runs. Six obs resets are aimed around the edge that writes
       word 1023. One asserted before that edge must abort the capture, and
       one asserted more than 4 ring_clk cycles after it must leave IDLE.
   * - ring reset alone
     - ``test=resets``, ``por_n`` alone, and ``test=reset_cases``
     - Covered. The ring is reset by ``por_n`` only. ``ring_out`` must stay
       idle and ``in_X_ready`` and ``dac_X_valid`` 0 while ``por_n`` is low.
       In ``test=reset_cases`` every register must read its reset value after
       each of 24 ``por_n`` pulses, ``STATUS`` 0x00000 or 0x00800 while
       obs_clk is stopped, and ``CAP_DATA`` is REFUSED.
   * - an access in the first cycle after each reset ends
     - ``test=reset_cases`` and ``test=resets``
     - In part. For the sets that quiesce no FIFO (1000, 0111 and 1111)
       ``test=reset_cases`` places packets to the ring cycle. The sequence
       must take exactly 11 cycles (a ``RESET`` read decided in its last cycle
       returns the set, a ``STATUS`` read decided in the first cycle after it
       shows bit 15 at 0). A two-byte ``COEF_CMD`` or ``CAP_CTRL`` write
       decided in the next-to-last cycle must be BUSY, and a ``COEF_CMD`` write or read or
       a capture start decided in the first cycle after bit 15 falls must be
       served, its word read back or its capture checked. ``STATUS`` read 5
       cycles after bit 15 falls must show the trailing bits settled. For 0111
       and 1111 ``in_X_ready`` must stay 0 from the assertion through the
       fourth core_clk edge after the release, which the ring timing gives
       (checked where that release lies at least 0.3 ns from a core_clk edge,
       5 to 8 of 8 times a run), and the frame counter must restart at frame
       cycle 0 there. For the sets that quiesce a FIFO the end moves with the
       handshakes, so two-byte ``RESET`` writes every second cycle must be
       BUSY until the end and OK from then on, status only. Not aimed: the
       four-edge ``in_X_ready`` rule after core alone or core with one DAC
       domain, and a coefficient command in the first cycle after such a
       sequence (one follows it later and must read back). After ``por_n``
       (``test=resets``) the first packet is sent in the first ring_clk cycle,
       is lost as allowed, and the repeated write must commit.
   * - minimum length, alone
     - ``test=resets`` and ``test=reset_cases``
     - Covered. ``por_n`` is low for 100 ns, and a ring-requested reset has
       one length, set by the block, in every run. The 11-cycle length of a
       set that needs no quiesce is checked to the cycle, so an assertion
       one ring_clk cycle short fails ``test=reset_cases``.
   * - minimum length, together
     - ``test=reset_cases``, and ``test=resets`` (``por_n`` during a sequence)
     - Covered. ``test=reset_cases`` runs each of the 15 ring-requested sets
       to its end from a drawn start state, core with daca and core with dacb
       included, and checks both streams, the capture state and that traffic
       resumes. ``test=resets`` adds ``por_n`` cutting a sequence.
   * - from a random start state
     - ``test=reset_cases``, ``test=resets``, and gatesim
     - In part. Before each of 21 sequences ``test=reset_cases`` draws the
       traffic pattern, a capture start, obs_clk stopped (after clearing
       ``obs_run``, or with it still set), and one request written just ahead
       of the ``RESET`` write: a band change, a bank swap, an ``obs_run``
       change or a coefficient write, read back afterwards. 24 ``por_n``
       pulses of 100 ns follow drawn contents of ``CTRL``, ``COEF_ADDR``,
       ``COEF_DATA`` and ``CAP_ADDR``, a running capture or a stopped
       obs_clk. Never reached: a coefficient access still pending when a
       sequence with core begins, the sequence's first step. The access
       returns about 5 ring_clk cycles after its commit and a ``RESET`` write
       commits 6 cycles after it at the earliest, so that wait never acts.
       Random flop states come only from gatesim, where the first ``por_n``
       is 200 ns long.
   * - in each cycle of a transfer between clocks
     - ``test=resets`` and ``test=reset_cases``
     - In part. In ``test=resets`` the fall of ``por_n`` and the commit of
       each ``RESET`` write step through 16 phases of daca_clk, a quarter of a
       core_clk cycle apart. ``test=reset_cases`` steps ``por_n`` one core_clk
       cycle at a time through a coefficient read (request, port steps and
       acknowledgement, 12 steps), half an obs_clk period at a time through a
       capture start (6 steps) and a quarter ring_clk period at a time through
       a ``CTRL`` change of all four fields (6 steps). It commits ``CTRL``
       writes 6 to 8 cycles into sequences without a quiesce, so ``band_on``,
       ``obs_run`` and ``bank_sel`` cross while their domain is in reset or at
       its release, and aims obs resets at the done toggle. Not aimed: the
       abort toggle, a ring-requested reset against the coefficient request
       or a capture start in flight (the sequence waits for the access, and
       ``CAP_CTRL`` is BUSY during an obs sequence), dacb_clk against
       daca_clk, which keep one offset in a run, and the frame cycle that a
       reset meets. obs_clk and ring_clk drift against the other clocks.

Requests that meet
------------------

============================================  ===================================================
Case                                          Outcome
============================================  ===================================================
bank swap against lane reads                  every subband sample of a frame uses one bank, the
                                              change lands on a frame boundary
bank swap against a coefficient access        a ``CTRL`` write is BUSY while an access is pending,
                                              and ``COEF_CMD`` is BUSY while a swap is pending
``bank_sel`` write while a swap is pending    that swap completes first, then the lanes follow the
                                              last value written
coefficient write to the active bank          impossible, port 0 reaches only the shadow macro
coefficient command during a core reset       BUSY for the whole sequence
``CAP_DATA`` read during a capture            BUSY, data 0, ``CAP_ADDR`` unchanged
``CAP_DATA`` read before obs_clk starts       BUSY (the capture is BUSY from the start)
capture start while BUSY                      REFUSED, the running capture continues
capture start during an obs reset sequence    BUSY
stop or start request while one is pending    the last value written wins
``CAP_ADDR`` write during a capture           served, the word is fetched once the capture is
                                              DONE
``RESET`` write while a sequence runs         BUSY, nothing starts
reset sequence during a ring access           the ring is never in the set, so packets pass and
                                              are served as usual
``CTRL`` write during a reset sequence        accepted, taken at once by a domain not in reset
                                              (during the quiesce steps as well) and by a domain
                                              in reset as it leaves reset
obs reset against an ``obs_run`` clear        ABORTED or IDLE, free
obs reset against the capture's last word     ABORTED or IDLE, free
``por_n`` during a packet                     the packet is lost, nothing commits
underrun against an ``UNDERRUN`` write        the flag stays 1 for an underrun after the commit,
                                              free for one at the band clock edge at or just
                                              before it
``UNDERRUN`` write with a band clock stopped  the clear waits in the toggle and arrives when the
                                              band clock runs
two domains in one ``RESET`` write            one sequence for the whole set
============================================  ===================================================
