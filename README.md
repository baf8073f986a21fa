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

The layout above is the routed and filled database of the closing run (standard cells grey,
SRAM macros pink, signal routing on met1 to met4): lane 0's two coefficient macros on the west,
lane 1's on the east, the capture macros in the south row and the datapath in the centre band.
runs/placed.png shows the same design after placement, with the channels between the capture
macros and the macros above them kept free of logic.

**Status: not signed off.** The closing run (runs/closure_pass.rst) reached GDS from a fresh
clone and ran every sign-off check to a verdict. Recovery, removal, hold, capacitance and clock
pin slew now pass, setup misses by 0.733 ns on 49 endpoints (against 3.689 ns on 2,441), one
pin misses slew, and the core_clk and ring_clk trees and core_clk's port register skew miss
their targets. Each miss stands in signoff/pending with its figure. The timing ECO on the routed
database stops in detailed routing (DRT-1231), so the closing run takes the routed database as
it is.

## Targets and results

Figures are from the closing run `clean-150e144`: a fresh clone of 150e144 with an empty build
folder, built through detailed routing by `make signoff`, then brought to 7ccb86d (which changes
only the ECO script) and finished by `make signoff ECO=0` (runs/closure_pass.rst). Every figure
that involves an SRAM rests on its typical-only timing and power views and is an estimate.

| Target | Specification | Result | Run, commit |
| --- | --- | --- | --- |
| Throughput | 4 core cycles per sample per band | 4.000 | bench test=workload, clean-150e144, 7ccb86d |
| Clock stop | 64 random-phase stops per stoppable clock under 50,000 cycles, all passing | 64 each in 37,344 cycles, pass | bench test=clock_stop, clean-150e144, 7ccb86d |
| Latency, analysis to synthesis | at most 12 cycles, equal for every subband | 9 cycles (7 + LANES) | plan, bench bit-exact, clean-150e144, 7ccb86d |
| Identity reconstruction | at least 40.0 dB (model: 44.1 dB) | 43.73 dB | bench test=identity, clean-150e144, 7ccb86d |
| Mutants | 26 of 30, 14 of 20 in control | pass (survivors listed in runs/mutants.rst) | clean-150e144, 7ccb86d |
| Coverage | 90% of lines and branches | pass | clean-150e144, 7ccb86d |
| Gate-level bench | every run on the synthesised and final netlists | 18 of 18 | clean-150e144, 7ccb86d |
| Cell count | about 37,000 placed | 74,989 placed cells, 63,765 synthesised (LANES 2, the nearest lane count); the plan's Cell area by unit section accounts for them | floorplan rules, clean-150e144; `make size_by_unit`, 0175814 |
| Setup at ss, both modes | met, with 5% OCV | -0.733 ns, 49 of 15,078 endpoints (func); scan_shift met | clean-150e144, 7ccb86d; pending |
| Hold at ff, both modes | met | +0.012 ns (scan_shift at ff) | clean-150e144, 7ccb86d |
| Recovery at ss, removal at ff | met | recovery +6.044 ns (func), +4.010 ns (scan_shift); removal met | clean-150e144, 7ccb86d |
| Slew, capacitance | Liberty's and 1.5 ns | 1 pin over slew (1.683 ns at a macro input), 0 over capacitance | clean-150e144, 7ccb86d; pending |
| Clock skew and insertion delay at ss | core_clk 0.6 and 3.5 ns, others 0.5 and 3.0 ns | core_clk 1.098 and 4.776 ns, ring_clk 0.528 and 2.802 ns (missed); daca 0.125 and 2.025, dacb 0.069 and 2.009, obs 0.336 and 2.366 | flow/clock_skew.tcl, clean-150e144, 7ccb86d; pending |
| Port register skew | 0.5 ns from the mean clock arrival | core_clk 0.508 ns on 3 of 284 registers (missed) | clean-150e144, 7ccb86d; pending |
| Clock pin slew at tt | 150 ps | met on every clock pin | clean-150e144, 7ccb86d |
| Utilization, outline | 45% at the floorplan, die at most 5 mm2, 1.18 to 1.22 | 46.73% placed, 4.963 mm2, 1.196 | floorplan rules and goals, clean-150e144, 7ccb86d |
| Routing layers | signals met1 to met4, met5 power only | routed, 0 router violations, antenna clean | clean-150e144, 7ccb86d |
| DRC, LVS | the kit's decks clean | DRC 0 violations (SRAMs as black boxes, density not checked), LVS pass | clean-150e144, 7ccb86d |
| Static IR drop | 3% per rail | pass, with the grid fed at all 134 met5 strap ends (doc/integration.rst) | clean-150e144, 7ccb86d |
| Idle power | at most 15% of full load (standard cells) | 9.602 mW idle, 107.58 mW full load, 8.93% (estimate) | flow/idle_power.sh, clean-150e144, 7ccb86d |
| Scan | twelve chains shift through | all twelve shift, length and order checked | flow/scan_shift.py, clean-150e144, 7ccb86d |
| No control output unknown after reset | four-state simulation | pass | flow/four_state.sh, clean-150e144, 7ccb86d |

## RTL freeze

The RTL was frozen at commit d8c4f73, the last change that a result called for (the reset
synchroniser fix that the scan shift simulation found). One change has come since, with its
reason in its commit: cf5c67c keeps `in_valid` out of the input buffer's FIFO credit
subtraction, after the tree's timing report showed `in_a_ready` crossing the die twice. An
equivalence run proved the new module equal to the old. From here an RTL change needs a reason
from a report, a review finding or a failing test, written in its commit.

## Using it

The tools are those installed on the build machine: Yosys (with read_slang), OpenROAD,
OpenSTA, Verilator, Icarus Verilog, KLayout, and the `signoff` command, which is the
project's sign-off and judges every check that it makes. The project's own scripts cover what
it does not measure. sky130hd, sky130_fd_sc_hd and sky130_sram_macros come from `$PDK_ROOT`.

- Test command (what CI runs): `make ci`. It runs `signoff run --only
  lock,design,bench,coverage,mutants`, the flow through placement with scan stitching,
  `signoff run --early` on the placed database and the floorplan rules check, and ends with a
  line `ci: N passed, N failed`. From a clean clone of commit 7e8a5de, run by `.ci/run`
  with an empty HOME, it passed (4 passed, 0 failed) in 1,479 s while the sign-off decks ran
  beside it.
- Sign-off: `make signoff` builds the layout to GDS, runs `signoff run signoff/heuchera_dpd.toml`
  and the own checks beside it (floorplan rules, scan shift simulation, four-state simulation,
  clock skew and insertion, idle power) and prints one line for each. It takes about two hours
  to GDS on 8 threads and another hour for the checks. `ECO=1` adds the timing ECO on the
  routed database, which stops in detailed routing on the current layout
  (runs/closure_pass.rst). The sign-off command compares the specification's limits with the
  locked copy only when run from the project's own checkout, and reports `lock` as N/A in a
  clone elsewhere.
- Reports: `make reset_report` tabulates each domain's reset tree on the final views (pins,
  levels, tree delay, recovery and removal, by mode and corner). `make size_by_unit` gives
  cells and area by unit from synthesis.
- Flow stages: `make synth floorplan scan pdn global stitch place cts global_route route eco
  final gds`, each writing a checkpoint under `build/heuchera_dpd/`. A stage reruns when the
  content of its inputs changes. `LANES=3 make ...` builds another lane count.
- The filter-bank figures: `python3 model/filterbank_figures.py`.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| rtl/ | SystemVerilog, one module per file; top `heuchera_dpd` |
| model/ | bit-exact frame-level reference model, filter-bank figure script |
| tb/ | self-checking top-level testbench (nine runs), scan shift, four-state and power harnesses |
| constraints/ | SDC for the func and scan_shift modes |
| flow/ | Yosys and OpenROAD scripts, one per stage, GDS stream, own checks, CI and sign-off steps |
| signoff/ | sign-off configuration, the specification's limits and the pending list |
| tests/cases/ | bad inputs on which each own check is seen to fail |
| doc/ | specification (plan.rst), interface, design review, firmware sequence, integration notes |
| runs/ | table of runs and a record of each run that decided something |
