Heuchera-DPD design review
==========================

The plan was checked against the requirements, the SRAM's LEF and Liberty
and its own budgets by working concrete failing cases through it. Findings
R1 to R8 were raised against the first plan and S1 to S4 against the plan
with those fixes in. T1 and T2 were found by the project's own checks on the
first routed layout, U1 to U9 by reading that layout and its sign-off run, and
V1 to V7 by reading the closing run of the closure pass and the release run,
and V8 to V10 by reading the release database and the runs after it. W1 and W2
were found by reading core_clk's latest path on the tree stage's database of
clean-6c09429, and W3 by reading the slews of the tree that replaced it. X1 to X4
came with the underrun flags, from writing their bench and running it. Y1 and
Y2 were found by driving the interface's rules through the design after the
flags were laid out, and Y3 by reading the idle power check against the
requirements' corner. Y4 to Y6 were found in the first full layout with the
flags in, clean-1c8a80e, by its sign-off run and the project's own checks.
Z1 was found by measuring antenna ratios on the final GDS of the release 1.3
flow, with the macros' own metal and gates and each diode counted as
diffusion only.
Each row gives the case, the fix and the test or run that covers it. The status column names the runs that have passed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 17 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - A bank swap at one cycle for all lanes puts some terms of a subband
       sample on the old bank, because its reads span ``LANES + 1`` cycles
       and frames overlap in the lanes.
     - high
     - A bank bit per lane, loaded by lane 0 with slot 0's first address at
       frame edge 7 and passed down the lanes with the address. The
       acknowledgement is the last lane's bit.
     - test=ring, swap at every cycle of the frame, bit-exact
     - passed on the RTL at ``LANES = 2``, 3 and 4 (Verilator, seeds 1 to 3)
   * - R2
     - A critically sampled 16-tap bank with a windowed-sinc prototype
       rebuilds the band at about 10 dB SNR with identity coefficients, and a
       model that copies the bank hides it.
     - high
     - The prototype is chosen for reconstruction (44.1 dB in the fixed-point
       model, 24.6 dB adjacent-subband rejection). The rates leave no room
       for oversampling.
     - test=identity, fails below 40.0 dB
     - passed on the RTL at ``LANES = 2``, 3 and 4 (Verilator, seeds 1 to 3), 43.5 to 43.9 dB
   * - R3
     - Capture 2 started with obs_clk stopped reports capture 1's done, and
       a read just after obs_clk starts hits the word being written.
     - medium
     - The capture state lives in the ring domain with start, done and abort
       toggles. Reads are served only in DONE.
     - test=capture, back-to-back captures, a read before obs_clk starts, a
       stop in mid-capture
     - passed on the RTL at ``LANES = 2``, 3 and 4 (Verilator, seeds 1 to 3)
   * - R4
     - A band gate closing while ``in_X_ready`` is high or frozen loses
       transfers that complete at the port.
     - high
     - Ready, accept logic and credit run on the ungated clock. Ready falls
       first, and the gate closes only after the band has drained.
     - test=clock_stop, band off in a source gap with a partial block held
     - passed on the RTL at ``LANES = 2``, 3 and 4 (Verilator, seeds 1 to 3)
   * - R5
     - The centre band is 837 um, not 880, and at ``LANES = 4`` four macros
       with 60 um channels need 3032 um against a 2987 um core.
     - medium
     - Centre band ``H - 1429.6`` um. Channels sized by the pins that face
       them. Core width is the larger of the utilization and row widths.
     - CI floorplan check at the built ``LANES = 2`` and once at
       ``LANES = 4``
     - passed at ``LANES = 2`` on the placed database and at ``LANES = 4``
       on the power-grid database (runs record Floorplan rules check)
   * - R6
     - ``addr1[8:7]`` and ``addr1[6:2]`` are not on the edge that faces the
       lane, and every address pin has a 0.04 ns slew limit that no hd cell
       meets.
     - medium
     - Subband bits from a slot counter copy beside ``addr1[8:7]``, other
       bits registered in the side gap with a corridor. The pins are held to
       the SDC's ``max_transition``, with the reason in the sign-off
       configuration.
     - placed-timing run record, coefficient address and read-data paths at
       ss
     - after placement at ss, ideal clocks: address 8.760 ns and read data
       3.056 ns of slack, estimates on the typical SRAM view (runs record
       Placed trial netlist)
   * - R7
     - With both bands off the basis-and-lanes gate stays open, so idle power
       is 18 to 23% of full load against the 15% target.
     - medium
     - That gate opens only while a block is in the basis or lane pipeline
       (or a swap is pending, S4).
     - test=idle, and the idle-power script on the final netlist
     - test=idle passed on the RTL at ``LANES = 2``, 3 and 4 (Verilator, seeds 1 to 3); the idle power check gave 8.67% on the first routed layout (runs/first_routed_pass.rst)
   * - R8
     - A core reset alone clears the FIFO read pointer at a random daca_clk
       phase, and the DAC can take a mixed word with valid high.
     - medium
     - The read side stops on its own clock, with valid 0, before any
       partner reset is asserted (S1), and its own reset clears valid.
     - test=resets, core, daca and dacb alone at 16 phases of the band clock
     - passed on the RTL at ``LANES = 2``, 3 and 4 (Verilator, seeds 1 to 3)
   * - S1
     - A ring-requested reset of one domain clears the FIFO or capture
       memory as a whole, so flops of a running partner are cleared
       asynchronously.
     - high
     - The partner stops its port synchronously and acknowledges before the
       target's reset is asserted. Only ``por_n``, or a reset set that
       holds both domains of a FIFO, clears both sides
       asynchronously.
     - test=resets, each domain alone in mid-traffic with an access in the
       first cycle after
     - passed on the RTL at ``LANES = 2``, 3 and 4 (Verilator, seeds 1 to 3)
   * - S2
     - After an aborted capture the done and start toggles match, so the next
       capture reports done before it is written.
     - medium
     - The writer is cleared on the free-running obs side with an abort
       toggle, the ring takes toggle references at each start, and a start
       while BUSY is refused.
     - test=capture, stop in mid-capture followed by a clean capture
     - passed on the RTL at ``LANES = 2``, 3 and 4 (Verilator, seeds 1 to 3)
   * - S3
     - The latency table left out two cycles, so ``LANES = 4`` exceeded the
       12-cycle limit.
     - high
     - The table was recounted by clock edge, with the address register
       driving the macro and the term pair and previous partial sum added in
       one register: ``7 + LANES`` cycles, 10 at ``LANES = 3`` and 11 at
       ``LANES = 4``. The squarer starts one edge earlier, so counted from
       the slot select register it is 12 at ``LANES = 4``, still within the
       limit.
     - test=workload at ``LANES = 2``, 3 and 4, bit-exact against the model
     - passed at ``LANES = 2``, 3 and 4 on the RTL (Verilator, seeds 1 to 3)
   * - S4
     - A bank swap requested with the radio idle is never acknowledged,
       because the basis-and-lanes gate stays closed.
     - medium
     - The gate stays open from a pending swap until its acknowledgement, and
       the slot 0 event comes from the ungated frame counter.
     - test=ring, swap with both bands off
     - passed on the RTL at ``LANES = 2``, 3 and 4 (Verilator, seeds 1 to 3)
   * - T1
     - In scan shift the sequencer's reset request flops hold scan data, and
       a request cleared the core, DAC and observation reset synchronisers
       through their asynchronous reset in the middle of a shift.
     - high
     - In ``test_mode`` the synchroniser flops are reset from ``por_n``
       alone, as their output already was.
     - scan shift simulation through all twelve chains on the final netlist
     - failed on the first routed netlist (chains 5, 8, 9 and 10); passed with the
       requests masked; the final run is in runs/runs.rst
   * - T2
     - Seven scan chains ended on datapath flops without reset behind clock
       gates that stay closed after reset, so ``scan_out[7:1]`` was unknown.
     - low
     - Every chain ends on a flop with an asynchronous reset that is not a
       synchroniser's first stage.
     - four-state simulation (Icarus) on the final netlist
     - failed on the first routed netlist; the final run is in runs/runs.rst
   * - U1
     - Global route estimated setup WNS -0.23 ns at ss where extraction gave
       -3.7 ns, because every signal wire was estimated as met1 and global
       route took the LEF's layer values.
     - high
     - Layer, via and wire RC fitted to OpenRCX extraction by corner
       (``flow/rc.tcl``).
     - runs/rc_calibration.rst: 20-net table and WNS against extraction
     - on the first routed layout the estimate reads -3.968 ns against
       -3.689 ns extracted. On clean-8a710b1 global route read -1.12 ns and
       sign-off -0.445 ns, so the estimate is now pessimistic on the datapath
       and setup is repaired to a margin after the tree
   * - U2
     - Placement put small cells in the channels between the capture and
       south macro rows, driving wires of up to 600 um into the centre band.
     - high
     - A soft blockage over each such channel and a buffer placed beside
       every ``dout1`` pin.
     - cell count in the channels after global placement, placed picture
     - 10 and 252 cells before, 24 and 2 after (build at 68a4b54)
   * - U3
     - The reset trees were repair's fanout trees, mostly ``clkdlybuf4s15``
       delay cells up to 7 deep, and missed recovery by 2.95 ns.
     - high
     - Each domain's tree is built by script from its synchroniser at the
       centroid of its reset pins, and delay cells serve hold repair only.
     - ``make reset_report`` on the final views, sign-off recovery and removal
     - recovery +6.044 ns (func) and +4.010 ns (scan_shift) on clean-150e144,
       runs/closure_pass.rst
   * - U4
     - Each core_clk root gate drove its own long wire from the pin, so the
       gated branches shared nothing and skewed against each other.
     - high
     - A shared trunk with the gates at its end was tried and made insertion
       worse under the calibrated estimate (5.345 ns). Not fixed.
     - ``make clock_skew``
     - open, listed as pending: 4.776 ns and 1.098 ns on clean-150e144,
       4.266 ns and 0.657 ns on clean-6c09429
   * - U5
     - The macros' ``dout1`` pins drove up to 141.9 fF against their view's
       27.56 fF.
     - medium
     - A ``buf_4`` beside every ``dout1`` pin (192 in all).
     - sign-off capacitance check
     - 0 pins over on clean-150e144. ``dout0`` has no such buffer, and three
       of its pins were over on clean-8a710b1, so it is open for placement
   * - U6
     - The sign-off run of record was not made from a clean checkout at its
       own commit and ran without ``--record``.
     - medium
     - ``make signoff`` runs the command with ``--record``, and the closing
       run is made in a fresh clone with an empty build folder.
     - runs/signoff.csv
     - clean-150e144 (runs/closure_pass.rst), with ``ECO=0`` given on the
       command line after the ECO stopped in routing. clean-6c09429
       (runs/clean_6c09429.rst): a fresh clone at its own commit, default
       ``make signoff``, row written to runs/signoff.csv
   * - U7
     - At ``LANES = 2`` synthesis gives 1.7 times the planned cell count, with
       no account of where the cells are.
     - medium
     - A table of cells, flops and area by unit from a synthesis that keeps
       the units apart up to flop mapping. The area is 0.87 times the plan's,
       so only the count is over.
     - ``make size_by_unit``, the plan's Cell area by unit section
     - run at 0175814, within 0.46% of the flat cell count
   * - U8
     - The static IR figure rests on feeding every met5 strap at both ends,
       which the integration notes did not require of the chip.
     - low
     - The integration notes list the 134 strap ends, by net, layer and
       position, and say that a sparser connection is not covered.
     - the integration notes' Supply points section
     - written from the grid built at 8a710b1
   * - U9
     - CI took 1,627 s on a loaded machine, against an aim of 20 minutes, and
       the flow through placement has grown since.
     - low
     - None needed yet. Placement with repair now takes 377 s against 96 s
       in the first run, and the stitch stage with the reset trees 34 s.
     - ``.ci/run`` from a clean clone
     - 1,479 s at 7e8a5de, 4 passed, with the sign-off decks running beside it
   * - V1
     - The port 0 read from a coefficient macro's falling-edge ``dout0``
       crossed the die through the 4:1 select into ``coef_rdata`` in half a
       cycle, and missed setup by 0.733 ns at ss.
     - high
     - Each lane registers both macros' ``dout0`` beside the macros one gated
       edge after the read, and ``coef_rdata`` and the acknowledgement move one
       edge later (RTL change 10658c1). A buffer sits at every loaded ``dout0``.
     - sign-off setup at ss, bench (coefficient read-back in test=ring)
     - release-dba913a: the path is off the worst list and func setup at ss
       is met
   * - V2
     - The tree builder's delay chains on core_clk were timed before the leaf
       passes and overshot by up to 1.1 ns, and two builder stages sat between
       the port buffer and the root gates beside it.
     - high
     - The chains and those stages are removed, and every trunk fork is
       balanced on the latest sink of each branch once the tree is complete
       (``flow/cts.tcl``).
     - own clock skew and insertion check on the final layout
     - release-dba913a: core_clk 4.295 ns and 0.688 ns (from 4.776 and
       1.098), still over 3.5 and 0.6. ring_clk 0.329 ns, met.
       clean-6c09429: core_clk 4.266 ns and 0.657 ns, ring_clk 0.334 ns
   * - V3
     - Setup repair at placement left about 40 ``buf_1`` cells whose outputs
       drove nothing.
     - low
     - They are removed after each repair (``flow/dead_cells.tcl``).
     - the stage logs (``dead buffers removed``)
     - 42 removed at placement and none left after the tree in
       release-dba913a
   * - V4
     - Fanout repair at global route put a ``buf_1`` with 0.85 ns of slew on
       the synthesis bank's select tree, and the worst path went from -0.23
       to -1.21 ns.
     - high
     - ``buf_1`` is held back while repair runs at global route, and setup is
       repaired there by sizing alone.
     - global route log, sign-off setup
     - release-dba913a: -0.887 ns after repair_design, +0.16 ns after sizing,
       0.00 ns at the end of the stage
   * - V5
     - Global route ended with 6 gcells over at ``dout1`` pins on the macros'
       top edges once the port 0 registers and buffers were in.
     - medium
     - 200 congestion iterations in place of 50.
     - global route log
     - no overflow in release-dba913a
   * - V6
     - The reset cases of the specification were covered only in part: no
       access aimed at the first cycle after a sequence, sets of domains cut
       off by ``por_n``, no check of the words a DAC reset loses.
     - medium
     - ``test=reset_cases`` (see the interface's Reset tests table, which
       lists what stays covered only in part).
     - bench on the RTL, gatesim on the synthesised and final netlists
     - passed in release-dba913a. Fails on two broken RTL copies that
       ``test=resets`` passes
   * - V7
     - Antenna repair at global route left 4,110 diodes (up to 22 on one
       net, against 3,024 in all on the closing run), with no slew or
       capacitance repair after it. 93 pins missed the 1.5 ns slew limit at
       ss (worst 4.707 ns at a coefficient macro's ``din0[10]``), and 6
       drivers were over capacitance (worst 620 fF).
     - high
     - Slew and capacitance are repaired again on the final global routes, in
       a stage of their own after the antenna rounds
       (``flow/global_route_repair.tcl``). The detour on met1 and met2 comes
       from global route's full route after repair. Why this layout needed a
       third more diodes than the closing run's is not explained.
     - sign-off electrical check
     - eval-release-repair (the release run's global route database, routed
       again): no pin over slew or capacitance. clean-6c09429: no pin over
       slew or capacitance at any corner, fixed
   * - V8
     - Leaf splitting in the tree stage moves leaf buffers away from the tree
       builder's dummy loads. One stood 788 um from its driver, and its wire
       gave three daca_clk pins 211 ps of slew at tt.
     - medium
     - Dummy loads more than 200 um from their driver are moved beside it
       after global route, and the diodes left over 200 um away on their nets
       are taken off, in a session of its own before the repair stage
       (``flow/dummy_loads.tcl``).
     - sign-off clock pin slew at tt
     - eval-release-repair-dummy: 211 to 163 ps, still over 150 ps, because
       a diode that antenna repair put at the old wire's far end kept the
       wire. With the diodes taken off, clean-6c09429: 0 of 7,507 clock pins
       over, worst 93.94 ps at tt, fixed
   * - V9
     - The hand-off abstract carried no antenna values, so a chip-level router
       could leave violations on nets that cross the block's edge.
     - medium
     - Gate, diffusion and partial metal areas on every signal pin
       (``flow/handoff_antenna.py``), checked at read-back.
     - LEF read-back, tests/cases/handoff_antenna_missing.sh
     - every signal pin of the release database's abstract carries them.
       The full ``make handoff`` of clean-6c09429 ran with it
   * - V10
     - Global route's first antenna round puts 3,700 to 3,900 diodes on long
       met1 and met2 routes and reroutes about 2,100 nets. With the dummy loads
       moved in the tree stage that reroute failed with GRT-0232 (clean-8cc0e33).
     - high
     - Not fixed. The tree stage keeps its release content, which routes
       (clean-6c09429 passed the step as the release run did). Most diodes sit
       on repeater nets of 250 to 1,000 um into one gate, and a margin of 10
       in place of 30 cut the first round by a quarter
       (runs/electrical_repair.rst).
     - global route log
     - clean-a024091: with the gate buffers of Z1 the first round put in
       2,008 diodes and the stage 2,718 in five rounds, with no GRT-0232.
       No run has probed the margin since, so it stays open
   * - W1
     - core_clk's latest path spends 2.35 ns between the gate buffer and the
       leaf buffers against the plan's 1.10 ns (a fanout-1 stage and four
       H-tree levels), and the ungated branch carries 1.64 ns of delay
       padding: 4.266 ns of insertion and 0.657 ns of skew at ss, against
       3.5 and 0.6 ns.
     - high
     - The tree builder no longer builds core_clk. ``flow/core_clock_tree.tcl``
       designs its tree from the sinks' placement: one trunk to the centre of
       the sinks, the root gates and an ungated stage at its end, and the same
       four levels below each, so every sink is six cells from the pin (the
       tree stage stops otherwise). Early parts are trimmed with smaller
       buffers in place of delay chains.
     - flow/clock_skew.tcl at the tree stage and on the final layout
     - clean-49647e3: 3.250 ns of insertion and 0.511 ns of skew at ss on the
       extracted layout (3.228 and 0.440 ns on the tree stage's estimate),
       fixed
   * - W2
     - One ``clkbuf_16`` drives 800 fF to the four coefficient macros'
       ``clk0`` pins, about 1.2 ns of slew at ss, and the next stage takes
       0.9 to 1.0 ns on that slew.
     - medium
     - Each macro clock pin has a leaf buffer of its own beside it, at the
       depth of its branch's registers.
     - flow/clock_skew.tcl; sign-off clock pin slew at tt
     - clean-49647e3: each ``clk0`` pin on its own leaf buffer, 0 of 7,507
       clock pins over 150 ps at tt (worst 119.58 ps), fixed
   * - W3
     - The designed core_clk tree keeps its leaf nets within the flow's
       clock-path slew limit of 0.22 ns at ss, but 207 of its G, L1 and L2
       nets are over it, up to 0.73 ns on the tree stage's placement
       estimate (clean-49647e3). The worst are on buffers that the trim made
       smaller to slow early parts.
     - medium
     - Not fixed. It would need about 125 fF a stage, a fifth level, more
       buffers a level and a trim that does not work by slew.
     - slew at every load pin of the tree's nets at ss, read on the tree
       stage's database; ``make tree_slew`` (``flow/tree_slew.tcl``) from
       clean-02267a5 on, a report without a verdict
     - open; clean-02267a5: 188 of the 216 G, L1, L2 and stage nets over
       on the tree stage's estimate (worst 0.824 ns) and 191 on the
       extracted final layout (worst 0.876 ns), no leaf net over (worst
       0.184 ns)
   * - X1
     - A band's FIFO that runs empty after priming re-primes, and the DAC
       gets no word for at least 8 band clock cycles, a gap in the
       transmitted band that nothing reports to firmware.
     - medium
     - A sticky underrun flag per band on the band clock, shown in
       ``STATUS`` bits 20 and 21 through two-stage synchronisers and cleared
       by a write of ones to ``UNDERRUN`` (Heuchera-DPD interface, Underrun
       flags).
     - bench test=underrun, and the flag checked in every other run, on the
       RTL and the netlists
     - clean-c70f0fa: SIGNOFF PASS on the ECO's configuration, gatesim 22 of
       22; clean-02267a5: in the RTL, SIGNOFF PASS, gatesim 22 of 22, fixed
   * - X2
     - The bench cannot tell a flag set by the quiesce's own stop edge from
       one set by an underrun at that edge, so a design that ignores the
       quiesce in the set condition passes it.
     - low
     - Not fixed in the bench. The ports show the two cases alike, and the
       sign-off command's equivalence check holds the layout to the RTL.
     - the broken-RTL trial of the underrun run (9 of 10 faults caught)
     - open
   * - X3
     - After a reset of a band's DAC domain alone, the ring's clear toggle
       for that band can arrive as one more clear. It is harmless, but it
       also hides, at the ports, a flag that the reset failed to clear
       whenever that toggle is at 1.
     - low
     - Not fixed. test=underrun checks the reset clear with the toggle at 0.
     - bench test=underrun
     - open
   * - X4
     - test=saturation fails for +seed values 11, 13, 14, 16, 18, 23, 27 and
       29 ("only N low and M high clipped lane sums") on the released RTL
       and bench alike. The bench's runs use the default seed, which
       passes.
     - low
     - Not fixed. The run's stimulus does not clip enough lane sums for
       every seed.
     - bench test=saturation with +seed 1 to 40, outside the sign-off command
     - open
   * - Y1
     - An underrun at the band clock edge after an ``UNDERRUN`` write commits
       is lost. The write's toggle reaches the band clock two edges later,
       and the clear then keeps only a set at its own edge, so ``STATUS``
       bit 20 reads 0 although the gap began after the write.
     - medium
     - The flag keeps the sets of the last three band clock edges, and a
       clear that arrives after one of them leaves it at 1. An underrun at
       any band clock edge after the commit survives the write.
     - bench test=underrun, a write committed with one word left and with
       the FIFO empty at the next edge, both bands
     - clean-02267a5: passes on the RTL and both netlists at
       ``LANES = 2`` and on the RTL at ``LANES = 4``, fixed
   * - Y2
     - At ``LANES = 4``, a core reset with ``CTRL.bank_sel`` at 1 followed by
       a ``CTRL`` write of 0 just after the release leaves the lanes on banks
       1, 1, 1, 0. The gate compared the request with the last lane only and
       closed, ``STATUS`` showed no swap pending, and ``bank_ack`` later
       flipped to 1 with no request once a band streamed.
     - medium
     - The basis-and-lanes gate stays open until every lane holds the
       request, and the ring passes a new ``bank_sel`` to the core only once
       the last lane holds the previous one, with bit 4 at 1 until the lanes
       hold the last value written.
     - test=reset_cases, eighteen bank-return cases, six of them with the
       ring at about 11.2 MHz so that the request falls at frame edge 7, at
       ``LANES = 2`` in the sign-off bench and at ``LANES = 3`` and 4 by
       flow/bench_lanes.sh. Without the fix they fail at ``LANES = 3`` (2 of
       18 cases a seed) and at ``LANES = 4`` (5 or 6 of 18).
     - clean-02267a5: passes on the RTL and both netlists at
       ``LANES = 2`` and on the RTL at ``LANES = 4``; with the eighteen
       cases (3788881, on the same build) the sign-off command's bench,
       coverage, mutants and gatesim (22 of 22) pass, and so does the bench
       at ``LANES = 3`` and 4, fixed
   * - Y3
     - The idle power check read the typical corner and the nominal
       extraction, while the requirements give every target at ss, 1.60 V,
       100 C. Leakage there is far higher, so the ratio moves.
     - medium
     - flow/idle_power.sh and flow/idle_power.tcl read ss_100C_1v60 and the
       max extraction for both runs.
     - flow/idle_power.sh on the final layout
     - clean-02267a5: 9.55% at ss (7.362 of 77.09 mW, estimate),
       fixed
   * - Y4
     - The core_clk tree's trim aims every sink at the latest arrival
       before the trim. In clean-1c8a80e that was 3.355 ns on the estimate,
       and the trimmed parts, cut to small buffers with slews near 1 ns,
       read about 0.11 ns later once extracted: 3.503 ns of insertion and
       0.582 ns of skew at ss, against 3.5 and 0.6 ns. 278 sinks were over
       3.45 ns. No single buffer swap brought them under.
     - medium
     - The trim's target is the lower of the latest arrival before the trim
       and a ceiling of 3.25 ns (``core_tree(trim_ceiling)`` in
       ``flow/core_clock_tree.tcl``), so the extracted tree keeps about
       0.25 ns from the limit.
     - flow/clock_skew.tcl at the tree stage and on the final layout
     - clean-02267a5: 3.328 ns of insertion and 0.492 ns of skew at
       ss on the extracted layout (3.355 and 0.425 ns on the tree stage's
       estimate), fixed
   * - Y5
     - A ``sky130_fd_sc_hd__and2_0`` abutting a ``buf_1`` broke npc.2 in
       clean-1c8a80e's GDS (one marker, at 1630.32, 1127.57 um); both cells
       were placed by the placement stage. Only ``conb_1`` was padded.
     - medium
     - ``padded_masters`` in ``flow/settings.tcl`` lists ``conb_1`` and
       ``and2_0``, and every legalisation after global placement pads
       them by one site on each side.
     - sign-off drc
     - clean-02267a5: DRC 0 violations, fixed
   * - Y6
     - The first antenna round after detailed routing stopped in the
       incremental global route that follows diode insertion: it disabled
       the tree's non-default rule on a congested clock net (GRT-0273) and
       then stopped with GRT-0183 (heap underflow) on a signal net, at 8
       threads and at 4 alike.
     - medium
     - Detailed routing and the antenna rounds are separate stages
       (``detailed.odb``, then ``routed.odb`` from
       ``flow/route_antenna.tcl``), and the antenna stage takes the
       non-default rules off every net before its first round. The routed
       clock wires keep their spacing, and only nets that a repair changes
       are routed again, at the default rule.
     - the antenna stage's log; sign-off drc and antenna
     - clean-02267a5: two rounds (54 and 3 violations, 188 and 3
       diodes), 0 left and no GRT-0183; sign-off antenna and DRC pass, fixed
   * - Z1
     - On the final GDS of d6eb18a's layout (the release 1.3 flow, rebuilt as
       base-d6eb18a), 41 signal nets break the technology LEF's side-area
       rule on met3 or met4, up to 2.30 times the limit (``net2721`` into a
       flop's D: 13,124 against 5,938 on met4), while check_antennas passed.
       The kit's LEF gives ``sky130_fd_sc_hd__diode_2``'s DIODE pin a gate
       area of 0.4347 um2, so every diode counted as gate area too. Repair
       hung eleven diodes on each such net and read its ratio about 34 times
       too low.
     - high
     - The flow reads a copy of the cell LEF without that gate area
       (``flow/macro_views.py``). A gate that more than eight diodes would
       not clear, or that is still over with eight on its net, gets a
       ``buf_8`` beside it (``buffer_antenna_gates`` in
       ``flow/settings.tcl``), in the global route stage, the repair stage
       and each antenna round on the routed wires. ``make gds_antenna``
       measures the GDS as an own check of ``make signoff``, and the
       sign-off configuration names the SRAM LEF copy under ``[[macro]]``.
     - make gds_antenna on the final GDS (tests/cases/gds_antenna_bad.sh
       shows it fail); sign-off antenna
     - base-d6eb18a: FAIL, 41 nets over. clean-a024091: 0 nets over on the
       GDS, 169 gate buffers and 2,772 diodes (3,871 before), sign-off
       antenna passes, fixed

