# Heuchera-DPD

Heuchera-DPD is the concurrent dual-band subband digital predistorter of a dual-band
public-safety radio transmitter, built in sky130hd at 90 MHz. Each band enters as 22.5 MS/s
complex baseband, is split into four subbands by a critically sampled 16-tap polyphase bank,
gets its self and cross-modulation terms weighted by coefficients chosen by subband, term and
envelope bin, and is rebuilt into a FIFO toward its DAC. A capture unit records observation
samples for off-chip adaptation, and an 8-bit daisy-chained ring carries configuration,
coefficients, capture readout, clock-stop and reset requests. Five asynchronous clocks
(core_clk, daca_clk, dacb_clk, obs_clk, ring_clk), one flat level, built with `LANES = 2`.

![Placed layout](runs/placed.png)

The layout above is the placed database (standard cells grey, SRAM macros pink): lane 0's
two coefficient macros on the west, lane 1's on the east, the capture macros in the south row
and the datapath in the centre band.

**Status: not signed off.** The design is placed at 90 MHz on its floorplan with timing met
at ss after placement. Clock trees, routing, GDS and the whole sign-off run are not built yet.

## Targets and results

| Target | Specification | Result | Run, commit |
| --- | --- | --- | --- |
| Throughput | 4 core cycles per sample per band | 4.000 | bench test=workload, 3010673 |
| Clock stop | 64 random-phase stops per stoppable clock under 50,000 cycles, all passing | 64 each in 37,344 cycles, pass | bench test=clock_stop, 3010673 |
| Latency, analysis to synthesis | at most 12 cycles, equal for every subband | 9 cycles (7 + LANES) | plan, bench bit-exact, 3010673 |
| Identity reconstruction | at least 40.0 dB (model: 44.1 dB) | 43.73 dB | bench test=identity, 3010673 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 (the survivor is listed in runs/mutants.rst) | signoff mutants, 3010673 |
| Coverage | 90% of lines and branches | 99.1% lines, 98.4% branches | signoff coverage, 86c3c69 (not yet in CI) |
| Cell count | about 37,000 placed | 67,969 placed, 63,464 synthesised (LANES 2, the nearest lane count) | runs/placed_trial.rst, runs/synthesis_lanes.rst, 3010673 |
| Setup and hold at ss, both modes, after placement | met, with 5% OCV | worst setup +0.104 ns (core_clk, func), worst hold +0.204 ns, ideal clocks | runs/placed_trial.rst, 3010673 |
| Setup, hold, recovery, removal at ss and ff | met in both modes | not run (no clock tree, no ff corner yet) | open |
| Clock skew and insertion delay | core_clk 0.6 and 3.5 ns, others 0.5 and 3.0 ns | not built | open |
| Utilization, outline | 45% at the floorplan, 1.2:1 | 45.20% after scan replacement (0a4fb13), 45.87% placed, 1.199:1 | runs/placed_trial.rst, 3010673 |
| Routing layers | signals met1 to met4, met5 power only | set in the flow; global route estimate 0 overflow | runs/placed_trial.rst |
| Idle power | at most 15% of full load | not measured | open |
| Static IR drop | 3% per rail | not measured | open |

## Using it

The tools are those installed on the build machine: Yosys (with read_slang), OpenROAD,
OpenSTA, Verilator, Icarus Verilog, KLayout, and the `signoff` command, which is the
project's sign-off and judges every check that it makes. sky130hd, sky130_fd_sc_hd and
sky130_sram_macros come from `$PDK_ROOT`.

- Test command (what CI runs): `make ci`. It runs `signoff run --only lock,design,bench,mutants`,
  the flow through placement, `signoff run --early` on the placed database and the
  floorplan rules check, and ends with a line `ci: N passed, N failed`. From a clean clone of
  commit d204870 it passed in 1,350 s and gave the same placed database as the recorded run.
- Flow stages: `make synth floorplan scan pdn global place timing`, each writing a checkpoint
  under `build/heuchera_dpd/`. `LANES=3 make ...` builds another lane count.
- The filter-bank figures: `python3 model/filterbank_figures.py`.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| rtl/ | SystemVerilog, one module per file; top `heuchera_dpd` |
| model/ | bit-exact frame-level reference model, filter-bank figure script |
| tb/ | self-checking top-level testbench (nine runs) |
| constraints/ | SDC for the func and scan_shift modes |
| flow/ | Yosys and OpenROAD scripts, one per stage, the floorplan rules check, CI steps |
| signoff/ | sign-off configuration and the specification's limits |
| doc/ | specification (plan.rst), interface, design review, firmware sequence, integration notes |
| runs/ | table of runs and a record of each run that decided something |
