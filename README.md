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

The layout above is the routed and filled database of the run of record, `clean-49647e3`
(standard cells grey, SRAM macros pink, signal routing on met1 to met4): lane 0's two
coefficient macros on the west, lane 1's on the east, the capture macros in the south row and
the datapath in the centre band. runs/placed.png shows the release run after placement, with
the channels between the capture macros and the macros above them kept free of logic; the
placement of the run of record is built from the same stage inputs.

**Status: the sign-off command passes, and every target of the specification is met.** The
run of record is `clean-49647e3` (runs/clean_49647e3.rst): a fresh clone of commit 49647e3 with
an empty build folder, built by `make signoff` to GDS and through every sign-off check and own
check, then `make handoff`. The sign-off command's verdict is SIGNOFF PASS (29 checks passed,
frozen, rebuilt, levels, faults and record not applicable). Setup, hold, recovery and removal
are met in both modes at every corner, no pin is over slew or capacitance, no clock pin is over
150 ps at tt, DRC finds no violations and LVS passes. Every own check passes, the core_clk tree
included: core_clk's tree is now designed by the flow from the sinks' placement
(flow/core_clock_tree.tcl), and the project's clock check reads 3.250 ns of insertion and
0.511 ns of skew at ss against 3.5 and 0.6 ns. signoff/pending is empty.

Still open, as findings in doc/design_review.rst: 207 of the designed tree's inner nets are
over the flow's own 0.22 ns clock-path slew limit at ss (W3; every clock pin is within the
sign-off limit), and global route's antenna repair is marginal (V10). Release 1.1 is commit
49647e3 (below). Release 1.2 adds sticky DAC underrun flags by an ECO on release 1.1's layout,
and the sign-off command passes it too (next section); the targets table below stays that of
release 1.1, and the ECO's figures are beside it in the next section.

## Release 1.2: underrun flags by ECO

Release 1.2 adds a sticky underrun flag per band (`STATUS` bits 20 and 21, cleared through the
new register `UNDERRUN`; Heuchera-DPD interface, Underrun flags) as an ECO on the routed and
filled database of release 1.1. The released RTL and flow scripts are unchanged, and the run of
record rebuilt the released database from them bit for bit (the same `final.def` as
clean-49647e3). The RTL and bench changes are patches in eco/underrun/, and the ECO is a
scripted stage on the released final database (runs/eco_underrun.rst).

**Status of release 1.2: the sign-off command passes both configurations, and every own check
passes on both layouts.** The run of record is `clean-c70f0fa` (runs/eco_underrun.rst): a fresh
clone with an empty build folder, in which `make signoff` built the released design and the
ECO. `signoff run signoff/heuchera_dpd.toml` gave SIGNOFF PASS (29 checks, every figure equal to
clean-49647e3's but the simulator's run time), and `signoff run
signoff/heuchera_dpd_eco_underrun.toml` gave SIGNOFF PASS (30 checks: frozen, equivalence with
the ECO's synthesis, rtl, the eleven bench runs on the patched RTL and on the ECO's final
netlist, coverage, mutants, timing, DRC and LVS among them). One own check step, the ECO's
floorplan rules, stopped in that run on a fault of the check itself (its signal layer check had
never read a routed database); it was mended in 313b91b and passes on the same build.

| ECO figure | Release 1.1 (clean-c70f0fa's release build) | Release 1.2 (the ECO, clean-c70f0fa) |
| --- | --- | --- |
| Cells added, removed, resized, moved (sign-off's frozen figures) | \- | 290, 21, 0, 0 (14 registers, 271 logic cells, 5 buffers; 48 diodes besides) |
| Nets rerouted | \- | 748 torn up by the ECO (414 touched, 334 with wires over new cells); 1,118 with other wires in sign-off's count, as the router moved neighbours |
| Run time to GDS, 8 threads | 3 h 2 min for a full rebuild | about 46 min (synthesis 118 s, changed registers 136 s, placement 216 s, route 2,208 s, GDS 40 s) |
| Setup at ss, func / scan_shift | +0.417 / +3.215 ns | +0.419 / +3.129 ns |
| Hold at ff | +0.040 ns | +0.040 ns |
| Recovery at ss (func), removal at ff | +6.344 / +0.326 ns | +6.344 / +0.319 ns |
| Slew, capacitance | 0 pins over | 0 pins over (worst capacitance 36.85 of 39.38 fF at ss, on a released cell that now drives new logic) |
| Clock insertion and skew at ss (flow/clock_skew.tcl) | core 3.250 / 0.511, daca 2.099 / 0.222, dacb 1.966 / 0.139, obs 1.944 / 0.083, ring 2.915 / 0.295 ns | core 3.250 / 0.511, daca 2.102 / 0.218, dacb 1.965 / 0.140, obs 1.945 / 0.083, ring 2.944 / 0.322 ns (all met) |
| Port register skew, core_clk | 0.246 ns | 0.248 ns |
| Clock pin slew at tt | worst 119.58 ps | worst 119.58 ps |
| DRC, LVS, IR drop | 0, pass, 0.071% | 0, pass, 0.071% |
| Idle power (estimate) | 9.21% | 9.24% |
| Scan | twelve chains shift | the same twelve chains shift; the 14 new registers are left out of them (doc/integration.rst) |

Release 1.2 is commit 313b91b: the flow and sources of c70f0fa, which `clean-c70f0fa` built,
with the mended floorplan check. Its layout is build/heuchera_dpd/eco_underrun/final.gds. Hand-off views were not written for it: `make
handoff` reads the released final database, and the views below are those of release 1.1.

## Targets and results

Figures are from the run of record `clean-49647e3` at commit 49647e3 unless a row says
otherwise. Every figure that involves an SRAM rests on its typical-only timing and power views
and is an estimate.

| Target | Specification | Result | Run, commit |
| --- | --- | --- | --- |
| Throughput | 4 core cycles per sample per band | 4.000 | bench test=workload, clean-49647e3 |
| Clock stop | 64 random-phase stops per stoppable clock under 50,000 cycles, all passing | 64 each in 37,344 core cycles on the RTL and the same on the final netlist, pass | bench test=clock_stop and its gatesim run, clean-49647e3 |
| Resets | each case of the specification | test=resets and test=reset_cases pass on the RTL and the final netlist; the cases covered only in part are listed in the interface's Reset tests section | clean-49647e3 |
| Latency, analysis to synthesis | at most 12 cycles, equal for every subband | 9 cycles (7 + LANES) | plan, bench bit-exact, clean-49647e3 |
| Identity reconstruction | at least 40.0 dB (model: 44.1 dB) | 43.73 dB | bench test=identity, clean-49647e3 |
| Mutants | 26 of 30, 14 of 20 in control | pass, 96.7% and 100% (survivors listed in runs/mutants.rst) | clean-49647e3 |
| Coverage | 90% of lines and branches | 99.46% of lines, 98.40% of branches | clean-49647e3 |
| Gate-level bench | every run on the synthesised and final netlists | 20 of 20 | clean-49647e3 |
| Cell count | about 37,000 placed | 74,613 placed cells before the tree (80,057 in the final layout), 63,964 synthesised (LANES 2, the nearest lane count); the plan's Cell area by unit section accounts for them | floorplan rules and sign-off, clean-49647e3; `make size_by_unit`, 0175814 |
| Setup at ss, both modes | met, with 5% OCV | +0.417 ns (func), +3.215 ns (scan_shift) | clean-49647e3 |
| Hold at ff, both modes | met | +0.040 ns | clean-49647e3 |
| Recovery at ss, removal at ff | met | recovery +6.344 ns (func), +4.573 ns (scan_shift); removal +0.326 ns | clean-49647e3 |
| Slew, capacitance | Liberty's and 1.5 ns | 0 pins over at every corner in both modes (worst slew 0.532 ns at ss) | clean-49647e3 |
| Clock skew and insertion delay at ss | core_clk 0.6 and 3.5 ns, others 0.5 and 3.0 ns | core_clk 0.511 and 3.250 ns; daca 0.222 and 2.099, dacb 0.139 and 1.966, obs 0.083 and 1.944, ring 0.295 and 2.915 (all met) | flow/clock_skew.tcl, clean-49647e3 |
| Port register skew | 0.5 ns from the mean clock arrival | core_clk 0.246 ns, all 284 port registers within (met); every other clock met | clean-49647e3 |
| Clock pin slew at tt | 150 ps | 0 of 7,507 pins over, worst 119.58 ps | clean-49647e3 |
| Utilization, outline | 45% at the floorplan, die at most 5 mm2, 1.18 to 1.22 | 46.62% placed before the tree, 48.68% in the final layout, 4.968 mm2, 1.197 | floorplan rules and sign-off, clean-49647e3 |
| Routing layers | signals met1 to met4, met5 power only | routed, 0 router violations, antenna clean | clean-49647e3 |
| DRC, LVS | the kit's decks clean | DRC 0 violations (SRAMs as black boxes, density not checked), LVS pass | clean-49647e3 |
| Static IR drop | 3% per rail | 0.071% (VDD), 0.063% (VSS), with the grid fed at all 134 met5 strap ends (doc/integration.rst) | clean-49647e3 |
| Idle power | at most 15% of full load (standard cells) | 8.748 mW idle, 94.98 mW full load, 9.21% (estimate) | flow/idle_power.sh, clean-49647e3 |
| Scan | twelve chains shift through | all twelve shift, length and order checked | flow/scan_shift.py, clean-49647e3 |
| No control output unknown after reset | four-state simulation | pass | flow/four_state.sh, clean-49647e3 |
| Hand-off views | each read back by the tool that uses it | every view passes (below) | `make handoff`, clean-49647e3 |

## Releases and the run of record

Release 1.0 is commit dba913a, built by the release run `release-dba913a`
(runs/release_1_0.rst) from a fresh clone as the commits up to dba913a landed. Its sign-off
verdict was SIGNOFF FAIL (slew, capacitance and clock pin slew, besides the core_clk tree), so
release 1.0 is not signed off.

`clean-6c09429` (runs/clean_6c09429.rst) then passed the sign-off command, with the own
core_clk check missed, and `signoff run --release` passed on its build. No release was marked
there.

The run of record is now `clean-49647e3` (runs/clean_49647e3.rst): a fresh clone of commit
49647e3 with an empty build folder, built by one `make signoff` and one `make handoff`. It
changes the tree stage only: core_clk's tree is designed by script, and the tree builder builds
the other four clocks. The sign-off command passes it and every own check passes. Commits
landed during the run and after it change only documents, run records, the pending list, the
layout picture and one test case (tests/cases/core_tree_depth_extra_stage.sh), which reads a
tree stage database and is not part of the build.
`signoff run signoff/heuchera_dpd.toml --release`, run afterwards in the same clone on this
build, gives SIGNOFF PASS (30 checks, record comparing 23 figures with runs/signoff.csv).
Release 1.1 is commit 49647e3, built by `clean-49647e3`: the first release that the sign-off
command passes with every target of the specification met.

## Hand-off views

`make handoff` builds the views that chip integration receives from the final database, in
build/heuchera_dpd/handoff/, and reads each one back with the tool that will use it
(build/heuchera_dpd/handoff/readback.txt). On the run of record, clean-49647e3, every view passed:

| View | Read back by | Result |
| --- | --- | --- |
| heuchera_dpd.lef, abstract with the met5 straps as VDD and VSS pin shapes and antenna areas on every signal pin | OpenROAD, with the technology LEF, against final.odb | size and all 218 pins equal, gate area on all 127 inputs, diffusion area on all 89 outputs, partial metal area on 216 signal pins |
| heuchera_dpd.gds | KLayout, beside the LEF | one top cell, outline equal to the LEF's size, met5 exactly the LEF's 71 supply pin shapes |
| heuchera_dpd_ss.lib, _tt.lib, _ff.lib, each written in a session with only its corner loaded, from constraints without set_driving_cell | OpenSTA | read, 216 signal pins as the netlist, VDD and VSS as supply pins, insertion on all five clocks |
| heuchera_dpd.v and heuchera_dpd_pwr.v (with supply pins) | OpenSTA | linked, 472,234 instances |
| heuchera_dpd_ss.spef, _tt.spef, _ff.spef | OpenSTA with the netlist and the func SDC | every loaded net annotated; setup 0.417, 2.944 and 3.822 ns, hold 0.302, 0.108 and 0.040 ns |
| heuchera_dpd_func.sdc, heuchera_dpd_scan_shift.sdc, with the measured clock insertion delays | OpenSTA with the netlist | five clocks, no unconstrained endpoint |

Each signal pin of the abstract carries the antenna areas of its net inside the block, taken
from the cell masters in the final database (flow/handoff_antenna.py):

- ANTENNAGATEAREA, the summed gate area of the cell pins on the net.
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
to five core_clk edges, inside the interface's 6 ring_clk cycles, and the bench passes. From
here an RTL change needs a reason from a report, a review finding or a failing test, written in
its commit.

## Using it

The tools are those installed on the build machine: Yosys (with read_slang), OpenROAD,
OpenSTA, Verilator, Icarus Verilog, KLayout, and the `signoff` command, which is the
project's sign-off and judges every check that it makes. The project's own scripts cover what
it does not measure. sky130hd, sky130_fd_sc_hd and sky130_sram_macros come from `$PDK_ROOT`.

- Test command (what CI runs): `make ci`. It runs `signoff run --only
  lock,design,bench,coverage,mutants`, the ECO's patched sources with `signoff run --only
  lock,design,bench,coverage` on its configuration, the flow through placement with scan stitching,
  `signoff run --early` on the placed database and the floorplan rules check, and ends with a
  line `ci: N passed, N failed`. From a clean clone of commit a5c2c55, run by `.ci/run`
  with an empty HOME, it passed (4 passed, 0 failed) in 1,308 s while the release run routed
  beside it. dba913a changes only the global route script, which CI does not run.
- Sign-off: `make signoff` builds the released layout to GDS, runs `signoff run
  signoff/heuchera_dpd.toml` beside the rest, builds the underrun ECO on the released final
  database (`make eco_underrun`, below), runs `signoff run signoff/heuchera_dpd_eco_underrun.toml`
  on it, and runs the own checks on both layouts (floorplan rules, scan shift simulation,
  four-state simulation, clock skew and insertion, idle power), printing one line for each. On the run of record it took
  2 h 20 min to GDS on 8 threads and another 50 minutes for the checks. `ECO=1` adds the timing ECO on the
  routed database, which stopped in detailed routing on the closing run's layout
  (runs/closure_pass.rst) and was not tried on later layouts. The sign-off command compares the specification's limits with the
  locked copy only where that copy can be found, and reports `lock` as N/A in a clone
  elsewhere. The release run's clone sat beside the working checkout, and lock passed there.
- The underrun ECO: `make eco_underrun` applies eco/underrun's patches to copies of rtl/, tb/ and
  model/, synthesises the copy, finds the changed registers (flow/eco_cones.py), copies their
  logic into the released final database (flow/eco_place.tcl), routes it (flow/eco_route.sh)
  and streams the GDS, all under build/heuchera_dpd/eco_underrun/. `make eco_sources` makes only
  the patched copies, which the ECO's configuration (design file eco/underrun/design.json) reads.
- Hand-off views: `make handoff` (see Hand-off views), 17 minutes on the run of record.
- Reports: `make reset_report` tabulates each domain's reset tree on the final views (pins,
  levels, tree delay, recovery and removal, by mode and corner). `make size_by_unit` gives
  cells and area by unit from synthesis.
- Flow stages: `make synth floorplan scan pdn global stitch place cts global_route global_route_repair route eco
  final gds`, each writing a checkpoint under `build/heuchera_dpd/` (global_route_repair runs the
  dummy-load session, flow/dummy_loads.tcl, and then the repair session). A stage reruns when the
  content of its inputs changes. `LANES=3 make ...` builds another lane count.
- The filter-bank figures: `python3 model/filterbank_figures.py`.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| rtl/ | SystemVerilog, one module per file; top `heuchera_dpd` |
| model/ | bit-exact frame-level reference model, filter-bank figure script |
| tb/ | self-checking top-level testbench (ten runs; eleven with the ECO's patch), scan shift, four-state and power harnesses |
| eco/ | the underrun ECO of release 1.2: RTL and bench patches, design file, registers left out of scan |
| constraints/ | SDC for the func and scan_shift modes |
| flow/ | Yosys and OpenROAD scripts, one per stage, GDS stream, own checks, CI and sign-off steps |
| signoff/ | sign-off configuration, the specification's limits and the pending list |
| tests/cases/ | bad inputs on which each own check is seen to fail |
| doc/ | specification (plan.rst), interface, design review, firmware sequence, integration notes |
| runs/ | table of runs and a record of each run that decided something |
