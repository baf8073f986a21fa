# Heuchera-DPD

Heuchera-DPD is the concurrent dual-band subband digital predistorter of a dual-band
public-safety radio transmitter, built in sky130hd at 90 MHz. Each band enters as 22.5 MS/s
complex baseband, is split into four subbands by a critically sampled 16-tap polyphase bank,
gets its self and cross-modulation terms weighted by coefficients chosen by subband, term and
envelope bin, and is rebuilt into a FIFO toward its DAC. A capture unit records observation
samples for off-chip adaptation, and an 8-bit daisy-chained ring carries configuration,
coefficients, capture readout, clock-stop and reset requests. Five asynchronous clocks
(core_clk, daca_clk, dacb_clk, obs_clk, ring_clk), one flat level, built with `LANES = 2`.

![Routed layout](runs/routed.png)

The layout above is the routed and filled database of the run of record, `clean-a024091`
(standard cells grey, SRAM macros pink, signal routing on met1 to met4): lane 0's two
coefficient macros on the west, lane 1's on the east, the capture macros in the south row and
the datapath in the centre band. runs/placed.png shows an earlier release run after placement,
with the channels between the capture macros and the macros above them kept free of logic; the
floorplan and its placement rules are unchanged since.

**Status: release 1.4 passes the sign-off command, and every target of the specification is
met.** The run of record is `clean-a024091` (runs/release_1_4.rst): a fresh clone of commit
c3ac977 with an empty build folder, built by `make signoff`, with the route stage's antenna
rounds onward built again at a024091, the one later change to a stage's input; everything
before them is what a clean build of a024091 makes. Then `make handoff`. The sign-off
command's verdict is SIGNOFF PASS (29 checks passed; frozen, rebuilt, levels, faults and record
not applicable), and `signoff run signoff/heuchera_dpd.toml --release`, run afterwards in the
same clone on the same build, gives SIGNOFF PASS (30 checks, record comparing 23 figures with runs/signoff.csv). Setup, hold, recovery and removal are met
in both modes at every corner, no pin is over slew or capacitance, no clock pin is over 150 ps
at tt, DRC finds no violations and LVS passes. Every own check passes: floorplan rules, scan
shift, four-state, the clock trees (core_clk 3.337 ns of insertion and 0.510 ns of skew at ss,
against 3.5 and 0.6 ns), idle power at ss (9.54% of full load, against 15%), antenna ratios on
the GDS (0 nets over) and the bench at `LANES = 3` and 4. signoff/pending is empty.

Release 1.4 is release 1.3's design laid out again with antenna repair that holds on the GDS.
Measured on the final GDS, with the SRAMs' own metal and gates and each diode counted as
diffusion only, the release 1.3 flow's layout had 41 nets over the technology LEF's antenna
limits, up to 2.3 times, while check_antennas passed it: the kit's LEF gives the diode cell a
gate area, so every diode counted as a gate too. The flow now reads a copy of the cell LEF
without it, puts a buffer beside each gate that diodes can't protect, and checks the GDS
itself (`make gds_antenna`; design review, Z1). The RTL, constraints, floorplan, placement and
clock trees are release 1.3's.

Still open, as findings in doc/design_review.rst: inner nets of the designed core_clk tree run
over the flow's own 0.22 ns clock-path slew limit at ss (W3: 188 of the 216 G, L1, L2 and stage
nets on clean-02267a5's tree stage, by `make tree_slew`, and the tree stage is unchanged; every
clock pin is within the sign-off limit), global route's antenna repair is marginal (V10), and
the bench's reach has gaps that are listed (X2, X3, X4).

## Targets and results

Figures are from the run of record `clean-a024091` at commit a024091 unless a row says
otherwise. Every figure that involves an SRAM rests on its typical-only timing and power views
and is an estimate.

| Target | Specification | Result | Run, commit |
| --- | --- | --- | --- |
| Throughput | 4 core cycles per sample per band | 4.000 | bench test=workload, clean-a024091 |
| Clock stop | 64 random-phase stops per stoppable clock under 50,000 cycles, all passing | 64 each in 38,089 core cycles on the RTL, and the run passes on the synthesised and final netlists | bench test=clock_stop and its gatesim runs, clean-a024091 |
| Resets | each case of the specification | test=resets and test=reset_cases pass on the RTL and both netlists; the cases covered only in part are listed in the interface's Reset tests section | clean-a024091 |
| Underrun flags | never lost to a clear (interface, Underrun flags) | test=underrun passes on the RTL and both netlists at `LANES = 2`, and on the RTL at `LANES = 3` and 4 | clean-a024091 |
| Latency, analysis to synthesis | at most 12 cycles, equal for every subband | 9 cycles (7 + LANES) | plan, bench bit-exact, clean-a024091 |
| Identity reconstruction | at least 40.0 dB (model: 44.1 dB) | 43.74 dB | bench test=identity, clean-a024091 |
| Mutants | 26 of 30, 14 of 20 in control | pass, 96.7% (29 of 30) and 100% (20 of 20); survivors listed in runs/mutants.rst | clean-a024091 |
| Coverage | 90% of lines and branches | 99.48% of lines, 98.48% of branches | clean-a024091 |
| Gate-level bench | every run on the synthesised and final netlists | 22 of 22 | clean-a024091 |
| Cell count | about 37,000 placed | 74,577 placed cells before the tree (78,757 in the final layout), 63,844 synthesised (LANES 2, the nearest lane count); the plan's Cell area by unit section accounts for them | floorplan rules and sign-off, clean-a024091; `make size_by_unit`, 0175814 |
| Setup at ss, both modes | met, with 5% OCV | +0.409 ns (func), +5.335 ns (scan_shift) | clean-a024091 |
| Hold at ff, both modes | met | +0.033 ns | clean-a024091 |
| Recovery at ss, removal at ff | met | recovery +6.281 ns (func), +6.101 ns (scan_shift); removal +0.343 ns | clean-a024091 |
| Slew, capacitance | Liberty's and 1.5 ns | 0 pins over at every corner in both modes (worst slew 0.454 ns at ss, at a coefficient macro's `addr0[0]`) | clean-a024091 |
| Clock skew and insertion delay at ss | core_clk 0.6 and 3.5 ns, others 0.5 and 3.0 ns | core_clk 0.510 and 3.337 ns; daca 0.157 and 1.903, dacb 0.165 and 1.802, obs 0.177 and 1.978, ring 0.257 and 2.754 (all met) | flow/clock_skew.tcl, clean-a024091 |
| Port register skew | 0.5 ns from the mean clock arrival | core_clk 0.237 ns, all 284 port registers within (met); every other clock met | clean-a024091 |
| Clock pin slew at tt | 150 ps | 0 of 7,528 pins over, worst 121.24 ps | clean-a024091 |
| Utilization, outline | 45% at the floorplan, die at most 5 mm2, 1.18 to 1.22 | 46.64% placed before the tree, 48.59% in the final layout, 4.967 mm2, 1.197 | floorplan rules and sign-off, clean-a024091 |
| Routing layers | signals met1 to met4, met5 power only | routed, 0 router violations; no antenna violation in the database (sign-off) or on the GDS (`make gds_antenna`) | clean-a024091 |
| DRC, LVS | the kit's decks clean | DRC 0 violations (SRAMs as black boxes, density not checked), LVS pass | clean-a024091 |
| Static IR drop | 3% per rail | 0.072% (VDD), 0.064% (VSS), with the grid fed at all 134 met5 strap ends (doc/integration.rst) | clean-a024091 |
| Idle power | at most 15% of full load (standard cells), at ss, 1.60 V, 100 C | 7.356 mW idle, 77.14 mW full load, 9.54% (estimate) | flow/idle_power.sh at ss_100C_1v60 with the max extraction, clean-a024091 |
| Scan | twelve chains shift through | all twelve shift, length and order checked | flow/scan_shift.py, clean-a024091 |
| No control output unknown after reset | four-state simulation | pass | flow/four_state.sh, clean-a024091 |
| Hand-off views | each read back by the tool that uses it | every view passes (below) | `make handoff`, clean-a024091 |

## Releases and the run of record

| Release | Commit | Run | Verdict | What it holds |
| --- | --- | --- | --- | --- |
| 1.0 | dba913a | `release-dba913a` (runs/release_1_0.rst) | SIGNOFF FAIL (slew, capacitance, clock pin slew; core_clk tree missed) | not signed off |
| 1.1 | 49647e3 | `clean-49647e3` (runs/clean_49647e3.rst) | SIGNOFF PASS, also with `--release`; every target met | core_clk tree designed by script |
| 1.2 | 313b91b | `clean-c70f0fa` (runs/eco_underrun.rst) | SIGNOFF PASS on release 1.1 and on the ECO | underrun flags as an ECO on release 1.1's layout |
| 1.3 | 02267a5 | `clean-02267a5` (runs/release_1_3.rst) | SIGNOFF PASS, also with `--release`; every target met | underrun flags in the RTL with the two mends, a new full layout; 41 nets over the antenna limits on its GDS, replaced by 1.4 |
| 1.4 | a024091 | `clean-a024091` (runs/release_1_4.rst) | SIGNOFF PASS, also with `--release`; every target met | antenna repair that holds on the GDS, a new layout from global route on |

`clean-6c09429` (runs/clean_6c09429.rst) passed the sign-off command before release 1.1, with
the own core_clk check missed; no release was marked there.

Release 1.4 is commit a024091, built by `clean-a024091`; the commits after it change only
documents, run records, runs/signoff.csv and the layout picture. Release 1.3's flow, rebuilt
at d6eb18a with the same stage inputs (`base-d6eb18a`), gives a layout with 41 nets over the
antenna limits on its GDS (runs/release_1_4.rst), and release 1.4 replaces it.

Release 1.2's ECO scripts (flow/eco_cones.py, flow/eco_overlaps.py, flow/eco_place.tcl,
flow/eco_route.sh and flow/eco_route.tcl) and its patches, design file and configuration
(eco/underrun/) stay in the tree, but no make target, CI step or sign-off step runs them from
8712ef6 on, since the RTL now has the flags. They build the ECO at 69b9fb4, the last commit at
which it is part of the build.

The first full layout with the flags in, `clean-1c8a80e`, failed sign-off on one DRC marker and
missed the own core_clk check by 3 ps (runs/release_1_3.rst); 8fce4cf and 02267a5 mend both, and
`clean-02267a5` is built from them.

## Hand-off views

`make handoff` builds the views that chip integration receives from the final database, in
build/heuchera_dpd/handoff/, and reads each one back with the tool that will use it
(build/heuchera_dpd/handoff/readback.txt). On the run of record, clean-a024091, every view passed
(7 minutes):

| View | Read back by | Result |
| --- | --- | --- |
| heuchera_dpd.lef, abstract with the met5 straps as VDD and VSS pin shapes and antenna areas on every signal pin | OpenROAD, with the technology LEF, against final.odb | size and all 218 pins equal, gate area on all 127 inputs, diffusion area on all 89 outputs, partial metal area on 216 signal pins |
| heuchera_dpd.gds | KLayout, beside the LEF | one top cell, outline equal to the LEF's size, met5 exactly the LEF's 71 supply pin shapes |
| heuchera_dpd_ss.lib, _tt.lib, _ff.lib, each written in a session with only its corner loaded, from constraints without set_driving_cell | OpenSTA | read, 216 signal pins as the netlist, VDD and VSS as supply pins, insertion on all five clocks |
| heuchera_dpd.v and heuchera_dpd_pwr.v (with supply pins) | OpenSTA | linked, 470,194 instances |
| heuchera_dpd_ss.spef, _tt.spef, _ff.spef | OpenSTA with the netlist and the func SDC | every loaded net annotated; setup 0.409, 3.023 and 3.654 ns, hold 0.319, 0.100 and 0.033 ns |
| heuchera_dpd_func.sdc, heuchera_dpd_scan_shift.sdc, with the measured clock insertion delays | OpenSTA with the netlist | five clocks, no unconstrained endpoint |

Each signal pin of the abstract carries the antenna areas of its net inside the block, taken
from the cell masters in the final database (flow/handoff_antenna.py):

- ANTENNAGATEAREA, the summed gate area of the cell pins on the net. Diodes carry none, as in
  the flow's copy of the cell LEF.
- ANTENNADIFFAREA, the summed diffusion area of the driver and diode pins on the net.
- ANTENNAPARTIALMETALAREA and ANTENNAPARTIALCUTAREA by layer, from the net's routed shapes.
  Segments and via pads that overlap are counted twice, so these areas err high.

The read-back fails on an abstract whose antenna lines are taken out
(tests/cases/handoff_antenna_missing.sh).

Not read back: the LEF and the models have not been used in a chip-level route, antenna check
or timing run, the models' arcs were not compared with flat timing, and there is no scan_shift
model. The models' clock tree paths leave out the clock pin's driver (core_clk's latest sink
reads 4.366 ns in the model against 4.776 ns measured with the SDC's driver on the closing
run's database).

## RTL freeze

The RTL was frozen at commit d8c4f73, the last change that a result called for (the reset
synchroniser fix that the scan shift simulation found). Two changes have come since, each with
its reason in its commit. cf5c67c keeps `in_valid` out of the input buffer's FIFO credit
subtraction, after the tree's timing report showed `in_a_ready` crossing the die twice, and an
equivalence run proved the new module equal to the old. 10658c1 registers the coefficient
macros' port 0 read data beside the macros, after the closing run's worst setup path (-0.733 ns)
crossed the die in half a cycle from the macro's falling-edge output. The access grows from four
to five core_clk edges, inside the interface's 6 ring_clk cycles, and the bench passes.
8712ef6 adds the sticky underrun flags to the RTL, which release 1.2 had carried as a patch, and
mends two faults found by driving the interface's rules through the design (design review, Y1
and Y2): a clear that arrived through its synchroniser dropped an underrun set after the write
committed, and at `LANES = 4` a request that changed back while a bank bit was still moving
down the lanes closed the basis-and-lanes gate with the lanes split. From here an RTL change
needs a reason from a report, a review finding or a failing test, written in its commit.

## Using it

The tools are those installed on the build machine: Yosys (with read_slang), OpenROAD,
OpenSTA, Verilator, Icarus Verilog, KLayout, and the `signoff` command, which is the
project's sign-off and judges every check that it makes. The project's own scripts cover what
it does not measure. sky130hd, sky130_fd_sc_hd and sky130_sram_macros come from `$PDK_ROOT`.

- Test command (what CI runs): `make ci`. It runs `signoff run --only
  lock,design,bench,coverage,mutants`, the eleven bench runs at `LANES = 3` and at `LANES = 4`
  (`make bench_lanes`, flow/bench_lanes.sh; the sign-off bench builds `LANES = 2` only), the
  flow through placement with scan stitching, `signoff run --early` on the placed database and
  the floorplan rules check, and ends with a line `ci: N passed, N failed`. From a clean clone
  of commit a024091, run by `.ci/run` with an empty HOME, it passed (5 passed, 0 failed) in
  14 min 23 s, with the run of record's sign-off checks running on another build beside it.
- Sign-off: `make signoff` builds the layout to GDS, runs `signoff run signoff/heuchera_dpd.toml`
  beside the rest, and runs the own checks on the final layout (floorplan rules, scan shift
  simulation, four-state simulation, clock skew and insertion, idle power at ss, antenna ratios
  on the GDS) and the bench at `LANES = 3` and 4, printing one line for each. On the run of
  record it took 1 h 14 min to GDS on 8 threads and another 24 minutes for the checks. `ECO=1` takes the final views from the
  timing ECO on the routed database (flow/eco.tcl), which stopped in detailed routing on the
  closing run's layout (runs/closure_pass.rst) and has not been run since; its wire steps moved
  into flow/eco_wires.tcl in 8fce4cf and are untried there. The sign-off command compares the
  specification's limits with the locked copy only where that copy can be found, and reports
  `lock` as N/A in a clone elsewhere. The run of record's clone sat beside the working
  checkout, and lock passed there.
- Hand-off views: `make handoff` (see Hand-off views), 7 minutes on the run of record.
- Reports: `make reset_report` tabulates each domain's reset tree on the final views (pins,
  levels, tree delay, recovery and removal, by mode and corner). `make size_by_unit` gives
  cells and area by unit from synthesis. `make tree_slew` counts, by level, the core_clk tree's
  nets with a load pin over the flow's 0.22 ns clock-path slew limit at ss on the tree stage's
  estimate (flow/tree_slew.tcl; `TREE_DB` and `TREE_SPEF` read another database). `make
  gds_antenna` measures the antenna ratios on the final GDS, with the SRAMs' own metal and
  gates, and counts a driver's or diode's diffusion only from the layer that joins it to the
  gate (flow/gds_antenna.py, about 9 minutes at 4 threads). It fails on any net over the
  technology LEF's limits.
- Flow stages: `make synth floorplan scan pdn global stitch place cts global_route
  global_route_repair route eco final gds`, each writing a checkpoint under
  `build/heuchera_dpd/` (global_route_repair runs the dummy-load session, flow/dummy_loads.tcl,
  and then the repair session; route writes detailed.odb from detailed routing and then
  routed.odb from the antenna rounds, flow/route_antenna.tcl). A stage reruns when the
  content of its inputs changes. `LANES=3 make ...` builds another lane count.
- The filter-bank figures: `python3 model/filterbank_figures.py`.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| rtl/ | SystemVerilog, one module per file; top `heuchera_dpd` |
| model/ | bit-exact frame-level reference model, filter-bank figure script |
| tb/ | self-checking top-level testbench (eleven runs), scan shift, four-state and power harnesses |
| eco/ | the underrun ECO of release 1.2, kept for reference and built at 69b9fb4: RTL and bench patches, design file, configuration, registers left out of scan |
| constraints/ | SDC for the func and scan_shift modes |
| flow/ | Yosys and OpenROAD scripts, one per stage, GDS stream, own checks, CI and sign-off steps |
| signoff/ | sign-off configuration, the specification's limits and the pending list |
| tests/cases/ | bad inputs on which each own check is seen to fail |
| doc/ | specification (plan.rst), interface, design review, firmware sequence, integration notes |
| runs/ | table of runs and a record of each run that decided something |
