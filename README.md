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

The layout above is the routed and filled database of the first whole sign-off run (standard
cells grey, SRAM macros pink, signal routing on met1 to met4): lane 0's two coefficient macros
on the west, lane 1's on the east, the capture macros in the south row and the datapath in the
centre band.

**Status: not signed off.** The full-size design has been taken through scan stitching, clock
trees, routing and GDS, and one `make signoff` has run every check to a verdict
(runs/first_signoff.rst). Timing, slew and capacitance, clock pin slew and the core_clk tree
targets are missed, and each miss stands in signoff/pending with its figure. A timing ECO on the
routed database halved the failing setup endpoints but made recovery worse, so it is not used
(runs/first_signoff.rst). The RTL is frozen (see below).

## Targets and results

Figures of the sign-off run are from `make signoff BUILD_DIR=build/heuchera_dpd3 ECO=0` at
commit d2899ae (runs/first_signoff.rst). Every figure that involves an SRAM rests on its
typical-only timing and power views and is an estimate.

| Target | Specification | Result | Run, commit |
| --- | --- | --- | --- |
| Throughput | 4 core cycles per sample per band | 4.000 | bench test=workload in the sign-off run, d2899ae |
| Clock stop | 64 random-phase stops per stoppable clock under 50,000 cycles, all passing | 64 each in 37,344 cycles, pass | bench test=clock_stop, d2899ae |
| Latency, analysis to synthesis | at most 12 cycles, equal for every subband | 9 cycles (7 + LANES) | plan, bench bit-exact, d2899ae |
| Identity reconstruction | at least 40.0 dB (model: 44.1 dB) | 43.73 dB | bench test=identity, d2899ae |
| Mutants | 26 of 30, 14 of 20 in control | pass (one survivor listed in runs/mutants.rst) | sign-off run, d2899ae |
| Coverage | 90% of lines and branches | 99.2% lines, 98.4% branches, in CI since 2080a70 | sign-off run, d2899ae |
| Gate-level bench | every run on the synthesised and final netlists | 18 of 18 | sign-off run, d2899ae |
| Cell count | about 37,000 placed | 69,669 placed before the tree, 63,338 synthesised (LANES 2, the nearest lane count) | runs/first_signoff.rst, d2899ae |
| Setup, hold, recovery, removal at ss and ff, both modes | met, with 5% OCV | setup -3.689 ns and recovery -2.953 ns at ss (func), recovery -2.388 ns (scan_shift); hold met | sign-off run, d2899ae; pending |
| Slew, capacitance | Liberty's and 1.5 ns | 8,866 pins over slew and 754 over capacitance at ss | sign-off run, d2899ae; pending |
| Clock skew and insertion delay at ss | core_clk 0.6 and 3.5 ns, others 0.5 and 3.0 ns | core_clk 0.791 and 4.113 ns (missed); daca 0.153 and 2.068, dacb 0.149 and 2.119, obs 0.305 and 2.317, ring 0.291 and 2.611 | flow/clock_skew.tcl, d2899ae; pending |
| Clock pin slew at tt | 150 ps | 353 ps, 41 of 7,377 pins over | sign-off run, d2899ae; pending |
| Utilization, outline | 45% at the floorplan, 1.2:1 | 46.01% placed, 1.199:1 | floorplan rules check, d2899ae |
| Routing layers | signals met1 to met4, met5 power only | routed, 0 router violations, antenna clean | sign-off run, d2899ae |
| DRC, LVS | the kit's decks clean | DRC 0 violations (SRAMs as black boxes, density not checked), LVS pass | sign-off run, d2899ae |
| Static IR drop | 3% per rail | 0.07% (1.28 mV), grid fed at both ends of every met5 strap | sign-off run, d2899ae |
| Power at full load, tt | (no limit) | 32.97 mW, of which 25.66 mW macros (estimate, the lock's 4 mW each) | sign-off run, d2899ae |
| Idle power | at most 15% of full load (standard cells) | 8.166 mW idle, 93.10 mW full load, 8.77% | flow/idle_power.sh, d2899ae |
| Scan | twelve chains shift through | all twelve shift, length and order checked | flow/scan_shift.py, d2899ae |
| No control output unknown after reset | four-state simulation | pass | flow/four_state.sh, d2899ae |

## RTL freeze

The RTL is frozen at commit d8c4f73, the last change that a result called for (the reset
synchroniser fix that the scan shift simulation found). Coverage runs in CI and stands at
99.2% of lines and 98.4% of branches. From here an RTL change needs a reason from a report,
a review finding or a failing test, written in its commit.

## Using it

The tools are those installed on the build machine: Yosys (with read_slang), OpenROAD,
OpenSTA, Verilator, Icarus Verilog, KLayout, and the `signoff` command, which is the
project's sign-off and judges every check that it makes. The project's own scripts cover what
it does not measure. sky130hd, sky130_fd_sc_hd and sky130_sram_macros come from `$PDK_ROOT`.

- Test command (what CI runs): `make ci`. It runs `signoff run --only
  lock,design,bench,coverage,mutants`, the flow through placement with scan stitching,
  `signoff run --early` on the placed database and the floorplan rules check, and ends with a
  line `ci: N passed, N failed`. From a clean clone of commit ce9dfcd it passed in 1,627 s on a
  loaded machine.
- Sign-off: `make signoff` builds the layout to GDS, runs `signoff run signoff/heuchera_dpd.toml`
  and the own checks beside it (floorplan rules, scan shift simulation, four-state simulation,
  clock skew and insertion, idle power) and prints one line for each. It takes about two hours
  to GDS on 8 threads and another hour for the checks. `ECO=1` adds the timing ECO and its
  second route (not used for sign-off, runs/first_signoff.rst).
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
