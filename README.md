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

The layout above is the routed and filled database of the release run (standard cells grey,
SRAM macros pink, signal routing on met1 to met4): lane 0's two coefficient macros on the west,
lane 1's on the east, the capture macros in the south row and the datapath in the centre band.
runs/placed.png shows the same run after placement, with the channels between the capture
macros and the macros above them kept free of logic.

**Status: release 1.0 is not signed off.** Release 1.0 is commit dba913a, built by the release
run `release-dba913a` (runs/release_1_0.rst) from a fresh clone with an empty build folder, to
GDS and through every sign-off check and own check. The verdict is SIGNOFF FAIL. Setup, hold,
recovery and removal are met in both modes at every corner, DRC finds no violations, LVS
passes, and every hand-off view reads back. Open, each in signoff/pending with its figure:

- Slew and capacitance: 93 pins over 1.5 ns of slew at ss (worst 4.707 ns at a coefficient
  macro's `din0[10]`) and 6 drivers over their capacitance limit (worst 620 fF against
  353.4 fF). Antenna repair at global route left 4,110 diodes (up to 22 on one net, 257 nets
  with 11), and nothing repaired slew or capacitance after it. The worst driver, a repair
  buffer, carries 620 fF, and its slew passes through the next buffer to the macro pin.
- The core_clk tree: 4.295 ns of insertion and 0.688 ns of skew at ss, against 3.5 and 0.6 ns
  (from 4.776 and 1.098 ns in the closing run of the closure pass).
- Clock pin slew at tt: 3 of 7,507 clock pins over 150 ps, worst 211 ps at
  `u_stop_a.u_request_sync.stage1`.

Since release 1.0, slew and capacitance are repaired again after global route's antenna rounds,
in a stage of its own, and dummy loads that the tree stage leaves far from their drivers are
moved there (runs/electrical_repair.rst). Both were judged on the release run's global route
database, routed again and read by `signoff run --only`, which is no sign-off: no pin was left
over slew or capacitance, and the three clock pins fell from 211 to 163 ps at tt, still over
150 ps. A clean run at 8cc0e33 stopped in global route (GRT-0232 in antenna
repair) after a change to the tree stage that has since been taken back. No run of record has
been made with these changes, so the figures below are still the release run's.

## Targets and results

Figures are from the release run `release-dba913a` at commit dba913a unless a row says
otherwise. Every figure that involves an SRAM rests on its typical-only timing and power views
and is an estimate.

| Target | Specification | Result | Run, commit |
| --- | --- | --- | --- |
| Throughput | 4 core cycles per sample per band | 4.000 | bench test=workload, release-dba913a |
| Clock stop | 64 random-phase stops per stoppable clock under 50,000 cycles, all passing | 64 each in 37,344 core cycles on the RTL, pass; passes on the final netlist too (gatesim, which does not report the cycle count) | bench test=clock_stop, release-dba913a |
| Resets | each case of the specification | test=resets and test=reset_cases pass on the RTL and the final netlist; the cases covered only in part are listed in the interface's Reset tests section | release-dba913a |
| Latency, analysis to synthesis | at most 12 cycles, equal for every subband | 9 cycles (7 + LANES) | plan, bench bit-exact, release-dba913a |
| Identity reconstruction | at least 40.0 dB (model: 44.1 dB) | 43.73 dB | bench test=identity, release-dba913a |
| Mutants | 26 of 30, 14 of 20 in control | pass (survivors listed in runs/mutants.rst) | release-dba913a |
| Coverage | 90% of lines and branches | pass | release-dba913a |
| Gate-level bench | every run on the synthesised and final netlists | 20 of 20 | release-dba913a |
| Cell count | about 37,000 placed | 74,613 placed cells, 63,964 synthesised (LANES 2, the nearest lane count); the plan's Cell area by unit section accounts for them | release-dba913a; `make size_by_unit`, 0175814 |
| Setup at ss, both modes | met, with 5% OCV | +0.443 ns (func), +2.622 ns (scan_shift) | release-dba913a |
| Hold at ff, both modes | met | +0.024 ns | release-dba913a |
| Recovery at ss, removal at ff | met | recovery +6.242 ns (func), +4.133 ns (scan_shift); removal +0.313 ns | release-dba913a |
| Slew, capacitance | Liberty's and 1.5 ns | 93 pins over slew (worst 4.707 ns), 6 over capacitance (worst 620 fF) at ss (missed) | release-dba913a; pending |
| Clock skew and insertion delay at ss | core_clk 0.6 and 3.5 ns, others 0.5 and 3.0 ns | core_clk 0.688 and 4.295 ns (missed); daca 0.209 and 2.216, dacb 0.120 and 2.187, obs 0.075 and 1.928, ring 0.329 and 2.881 | flow/clock_skew.tcl, release-dba913a; pending |
| Port register skew | 0.5 ns from the mean clock arrival | core_clk 0.366 ns, all 284 port registers within (met); every other clock met | release-dba913a |
| Clock pin slew at tt | 150 ps | 3 of 7,507 pins over, worst 211 ps (missed) | release-dba913a; pending |
| Utilization, outline | 45% at the floorplan, die at most 5 mm2, 1.18 to 1.22 | 46.62% placed, 4.968 mm2, 1.197 | floorplan rules and goals, release-dba913a |
| Routing layers | signals met1 to met4, met5 power only | routed, 0 router violations, antenna clean | release-dba913a |
| DRC, LVS | the kit's decks clean | DRC 0 violations (SRAMs as black boxes, density not checked), LVS pass | release-dba913a |
| Static IR drop | 3% per rail | pass, with the grid fed at all 134 met5 strap ends (doc/integration.rst) | release-dba913a |
| Idle power | at most 15% of full load (standard cells) | 9.518 mW idle, 106.67 mW full load, 8.92% (estimate) | flow/idle_power.sh, release-dba913a |
| Scan | twelve chains shift through | all twelve shift, length and order checked | flow/scan_shift.py, release-dba913a |
| No control output unknown after reset | four-state simulation | pass | flow/four_state.sh, release-dba913a |
| Hand-off views | each read back by the tool that uses it | every view passes (below) | `make handoff`, release-dba913a |

## Release 1.0

Release 1.0 is commit dba913a. The release run cloned the project afresh into a folder beside
the working checkout, with an empty build folder, and built it with `make signoff` as the
commits up to dba913a landed. Synthesis through placement ran at f918680, the tree at 5774911
and global route on at dba913a, and the inputs of each earlier stage are the same in content at
dba913a, which is what decides whether a stage reruns. The commits after dba913a change only
documents, run records and the pending list, and 03a1478 corrects a comment in the RTL. The sign-off command's verdict is SIGNOFF FAIL, so
`signoff run signoff/heuchera_dpd.toml --release` does not pass, and release 1.0 is not signed
off. Its open items are those listed under Status, each in signoff/pending with its figure.

## Hand-off views

`make handoff` builds the views that chip integration receives from the final database, in
build/heuchera_dpd/handoff/, and reads each one back with the tool that will use it
(build/heuchera_dpd/handoff/readback.txt). On the release run every view passed:

| View | Read back by | Result |
| --- | --- | --- |
| heuchera_dpd.lef, abstract with the met5 straps as VDD and VSS pin shapes and antenna areas on every signal pin | OpenROAD, with the technology LEF, against final.odb | size and all 218 pins equal, gate area on all 127 inputs and diffusion area on all 89 outputs (antenna areas in a later run, below) |
| heuchera_dpd.gds | KLayout, beside the LEF | one top cell, outline equal to the LEF's size |
| heuchera_dpd_ss.lib, _tt.lib, _ff.lib, each written in a session with only its corner loaded, from constraints without set_driving_cell | OpenSTA | read, pins match the netlist, VDD and VSS as supply pins |
| heuchera_dpd.v and heuchera_dpd_pwr.v (with supply pins) | OpenSTA | linked |
| heuchera_dpd_ss.spef, _tt.spef, _ff.spef | OpenSTA with the netlist | every loaded net annotated |
| heuchera_dpd_func.sdc, heuchera_dpd_scan_shift.sdc, with the measured clock insertion delays | OpenSTA with the netlist | five clocks, no unconstrained endpoint |

Each signal pin of the abstract carries the antenna areas of its net inside the block, taken
from the cell masters in the final database (flow/handoff_antenna.py):

- ANTENNAGATEAREA, the summed gate area of the cell pins on the net.
- ANTENNADIFFAREA, the summed diffusion area of the driver and diode pins on the net.
- ANTENNAPARTIALMETALAREA and ANTENNAPARTIALCUTAREA by layer, from the net's routed shapes.
  Segments and via pads that overlap are counted twice, so these areas err high.

No port net of the release database carries a diode, so inputs have a gate area only and
outputs a diffusion area only.

The release run wrote its abstract before these areas were added. The LEF rule and the LEF
read-back have since been run on the release run's database (release-dba913a), and no other
view was rebuilt. Every input carries a gate area of 0.126 to 1.485 um2 and every output a
diffusion area of 0.891 um2. The read-back fails on an abstract whose antenna lines are taken
out (tests/cases/handoff_antenna_missing.sh).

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
  lock,design,bench,coverage,mutants`, the flow through placement with scan stitching,
  `signoff run --early` on the placed database and the floorplan rules check, and ends with a
  line `ci: N passed, N failed`. From a clean clone of commit a5c2c55, run by `.ci/run`
  with an empty HOME, it passed (4 passed, 0 failed) in 1,308 s while the release run routed
  beside it. dba913a changes only the global route script, which CI does not run.
- Sign-off: `make signoff` builds the layout to GDS, runs `signoff run signoff/heuchera_dpd.toml`
  and the own checks beside it (floorplan rules, scan shift simulation, four-state simulation,
  clock skew and insertion, idle power) and prints one line for each. It takes about two hours
  to GDS on 8 threads and another hour for the checks. `ECO=1` adds the timing ECO on the
  routed database, which stopped in detailed routing on the closing run's layout
  (runs/closure_pass.rst) and was not tried on the release run's. The sign-off command compares the specification's limits with the
  locked copy only where that copy can be found, and reports `lock` as N/A in a clone
  elsewhere. The release run's clone sat beside the working checkout, and lock passed there.
- Hand-off views: `make handoff` (see Hand-off views), about 17 minutes on 4 threads.
- Reports: `make reset_report` tabulates each domain's reset tree on the final views (pins,
  levels, tree delay, recovery and removal, by mode and corner). `make size_by_unit` gives
  cells and area by unit from synthesis.
- Flow stages: `make synth floorplan scan pdn global stitch place cts global_route global_route_repair route eco
  final gds`, each writing a checkpoint under `build/heuchera_dpd/`. A stage reruns when the
  content of its inputs changes. `LANES=3 make ...` builds another lane count.
- The filter-bank figures: `python3 model/filterbank_figures.py`.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| rtl/ | SystemVerilog, one module per file; top `heuchera_dpd` |
| model/ | bit-exact frame-level reference model, filter-bank figure script |
| tb/ | self-checking top-level testbench (ten runs), scan shift, four-state and power harnesses |
| constraints/ | SDC for the func and scan_shift modes |
| flow/ | Yosys and OpenROAD scripts, one per stage, GDS stream, own checks, CI and sign-off steps |
| signoff/ | sign-off configuration, the specification's limits and the pending list |
| tests/cases/ | bad inputs on which each own check is seen to fail |
| doc/ | specification (plan.rst), interface, design review, firmware sequence, integration notes |
| runs/ | table of runs and a record of each run that decided something |
