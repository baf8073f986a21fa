BUILD_DIR ?= build/heuchera_dpd
LANES ?= 2
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
export BUILD_DIR LANES RTL_FILES

# One OpenROAD run at a time on 8 threads, so results repeat exactly
OPENROAD = openroad -threads 8 -no_init -exit
YOSYS = yosys -q
PYTHON_EXE ?= python3
LOGS = $(BUILD_DIR)/logs
TIMED = /usr/bin/time -f "$@ %e s" -a -o $(LOGS)/times.txt

SRAM = sky130_sram_2kbyte_1rw1r_32x512_8
VIEWS = $(BUILD_DIR)/views/$(SRAM).lib $(BUILD_DIR)/views/$(SRAM).lef $(BUILD_DIR)/views/sky130_fd_sc_hd.lef
SETTINGS = flow/settings.tcl flow/rc.tcl
CORNERS = $(SETTINGS) flow/corners.tcl
SDC = constraints/heuchera_dpd_func.sdc constraints/heuchera_dpd_scan_shift.sdc
MODES = func scan_shift

# STAGE INPUTS BY CONTENT
# A stage reruns when the content of its scripts and sources changes. Each stamp is rewritten only
# then, so a fresh checkout with new dates does not rebuild a kept build folder.
STAMPS = $(BUILD_DIR)/stamps
views_INPUTS = flow/macro_views.py
synth_INPUTS = $(RTL_FILES) flow/synth.tcl
floorplan_INPUTS = flow/floorplan.tcl flow/pins.tcl $(SETTINGS)
scan_INPUTS = flow/scan.tcl $(SETTINGS)
pdn_INPUTS = flow/pdn.tcl $(SETTINGS)
global_INPUTS = flow/global_place.tcl flow/pins.tcl $(SETTINGS) $(SDC)
stitched_INPUTS = flow/scan_stitch.tcl flow/reset_tree.tcl $(SETTINGS) $(SDC)
placed_INPUTS = flow/place.tcl flow/dead_cells.tcl $(SETTINGS) $(SDC)
cts_INPUTS = flow/cts.tcl flow/core_clock_tree.tcl flow/dead_cells.tcl $(CORNERS) $(SDC)
global_route_INPUTS = flow/global_route.tcl flow/dead_cells.tcl $(CORNERS) $(SDC)
global_route_repair_INPUTS = flow/dummy_loads.tcl flow/global_route_repair.tcl $(CORNERS) $(SDC)
detailed_INPUTS = flow/route.tcl $(SETTINGS)
routed_INPUTS = flow/route_antenna.tcl $(SETTINGS)
eco_INPUTS = flow/eco.tcl $(CORNERS) $(SDC)
final_INPUTS = flow/final.tcl $(SETTINGS)
gds_INPUTS = flow/gds.py

$(STAMPS)/%: FORCE
	@sh flow/stamp.sh $@ $($*_INPUTS)

FORCE:

.PHONY: synth floorplan scan pdn global stitch place cts global_route global_route_repair route eco final gds timing timing_final reset_report size_by_unit tree_slew route_estimate picture check_floorplan scan_shift four_state clock_skew idle_power gds_antenna bench_lanes handoff ci signoff clean FORCE

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan.odb
scan: $(BUILD_DIR)/scan.odb
pdn: $(BUILD_DIR)/pdn.odb
global: $(BUILD_DIR)/global.odb
stitch: $(BUILD_DIR)/stitched.odb
place: $(BUILD_DIR)/placed.odb
cts: $(BUILD_DIR)/cts.odb
global_route: $(BUILD_DIR)/global_route.odb
global_route_repair: $(BUILD_DIR)/global_route_repair.odb
route: $(BUILD_DIR)/routed.odb
eco: $(BUILD_DIR)/eco.odb
final: $(BUILD_DIR)/final.odb
gds: $(BUILD_DIR)/final.gds
timing: $(foreach mode,$(MODES),$(BUILD_DIR)/reports/timing_placed_$(mode)_ss.txt)
timing_final: $(foreach mode,$(MODES),$(foreach corner,ss ff,$(BUILD_DIR)/reports/timing_final_$(mode)_$(corner).txt))

# MACRO AND CELL VIEWS
$(VIEWS) &: $(STAMPS)/views
	python3 flow/macro_views.py $(BUILD_DIR)/views

# SYNTHESIS
$(BUILD_DIR)/synth.v: $(STAMPS)/synth | $(VIEWS)
	@mkdir -p $(LOGS)
	$(TIMED) $(YOSYS) -c flow/synth.tcl -l $(LOGS)/synth.log

# FLOORPLAN AND SCAN
$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/synth.v $(VIEWS) $(STAMPS)/floorplan
	$(TIMED) $(OPENROAD) -log $(LOGS)/floorplan.log flow/floorplan.tcl

$(BUILD_DIR)/scan.odb: $(BUILD_DIR)/floorplan.odb $(STAMPS)/scan
	$(TIMED) $(OPENROAD) -log $(LOGS)/scan.log flow/scan.tcl

# POWER GRID
$(BUILD_DIR)/pdn.odb: $(BUILD_DIR)/scan.odb $(STAMPS)/pdn
	$(TIMED) $(OPENROAD) -log $(LOGS)/pdn.log flow/pdn.tcl

# PLACEMENT
$(BUILD_DIR)/global.odb: $(BUILD_DIR)/pdn.odb $(STAMPS)/global
	$(TIMED) $(OPENROAD) -log $(LOGS)/global_place.log flow/global_place.tcl

$(BUILD_DIR)/stitched.odb: $(BUILD_DIR)/global.odb $(STAMPS)/stitched
	$(TIMED) $(OPENROAD) -log $(LOGS)/scan_stitch.log flow/scan_stitch.tcl

$(BUILD_DIR)/placed.odb: $(BUILD_DIR)/stitched.odb $(STAMPS)/placed
	$(TIMED) $(OPENROAD) -log $(LOGS)/place.log flow/place.tcl

# CLOCK TREES
$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/placed.odb $(STAMPS)/cts
	$(TIMED) $(OPENROAD) -log $(LOGS)/cts.log flow/cts.tcl

# ROUTING
$(BUILD_DIR)/global_route.odb: $(BUILD_DIR)/cts.odb $(STAMPS)/global_route
	$(TIMED) $(OPENROAD) -log $(LOGS)/global_route.log flow/global_route.tcl

$(BUILD_DIR)/global_route_repair.odb: $(BUILD_DIR)/global_route.odb $(STAMPS)/global_route_repair
	$(TIMED) $(OPENROAD) -log $(LOGS)/dummy_loads.log flow/dummy_loads.tcl
	$(TIMED) $(OPENROAD) -log $(LOGS)/global_route_repair.log flow/global_route_repair.tcl

$(BUILD_DIR)/detailed.odb: $(BUILD_DIR)/global_route_repair.odb $(STAMPS)/detailed
	$(TIMED) $(OPENROAD) -log $(LOGS)/route.log flow/route.tcl

$(BUILD_DIR)/routed.odb: $(BUILD_DIR)/detailed.odb $(STAMPS)/routed
	$(TIMED) $(OPENROAD) -log $(LOGS)/route_antenna.log flow/route_antenna.tcl

# TIMING ECO ON THE ROUTED DATABASE
$(BUILD_DIR)/eco.odb: $(BUILD_DIR)/routed.odb $(STAMPS)/eco
	$(TIMED) $(OPENROAD) -log $(LOGS)/eco.log flow/eco.tcl

# FILL AND FINAL VIEWS
# ECO=1 takes the final views from the timing ECO on the routed database. Its detailed route
# stops with DRT-1231 on the current layout, so the routed database is taken as it is by default.
ECO ?= 0
FINAL_SOURCE = $(if $(filter 1,$(ECO)),eco,routed)

$(STAMPS)/final_source: FORCE
	@mkdir -p $(STAMPS)
	@echo $(FINAL_SOURCE) | cmp -s - $@ || echo $(FINAL_SOURCE) > $@

$(BUILD_DIR)/final.odb $(BUILD_DIR)/final.def $(BUILD_DIR)/final.v &: $(BUILD_DIR)/$(FINAL_SOURCE).odb $(STAMPS)/final $(STAMPS)/final_source
	FINAL_SOURCE=$(FINAL_SOURCE) $(TIMED) $(OPENROAD) -log $(LOGS)/final.log flow/final.tcl

# LAYOUT STREAM
PDK_LIBS = $(PDK_ROOT)/sky130A/libs.ref
STREAM_LEFS = $(PDK_LIBS)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
  $(BUILD_DIR)/views/sky130_fd_sc_hd.lef $(BUILD_DIR)/views/$(SRAM).lef
STREAM_GDS = $(PDK_LIBS)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds $(PDK_LIBS)/sky130_sram_macros/gds/$(SRAM).gds
LAYER_MAP = $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.def $(VIEWS) $(STAMPS)/gds
	$(TIMED) $(PYTHON_EXE) flow/gds.py --def $< --top heuchera_dpd --map $(LAYER_MAP) \
	  $(addprefix --lef ,$(STREAM_LEFS)) $(addprefix --gds ,$(STREAM_GDS)) --out $@

# REPORTS
$(BUILD_DIR)/reports/timing_placed_%_ss.txt: $(BUILD_DIR)/placed.odb flow/timing.tcl $(SETTINGS) $(SDC)
	MODE=$* STAGE=placed CORNER=ss $(TIMED) $(OPENROAD) -log $(LOGS)/timing_placed_$*_ss.log flow/timing.tcl

$(BUILD_DIR)/reports/timing_final_%_ss.txt: $(BUILD_DIR)/final.odb flow/timing.tcl $(SETTINGS) $(SDC)
	MODE=$* STAGE=final CORNER=ss $(TIMED) $(OPENROAD) -log $(LOGS)/timing_final_$*_ss.log flow/timing.tcl

$(BUILD_DIR)/reports/timing_final_%_ff.txt: $(BUILD_DIR)/final.odb flow/timing.tcl $(SETTINGS) $(SDC)
	MODE=$* STAGE=final CORNER=ff $(TIMED) $(OPENROAD) -log $(LOGS)/timing_final_$*_ff.log flow/timing.tcl

# Reset trees on the final views, extracted, one corner a session; the func run at a corner
# writes the SPEF that the scan_shift run reads
RESET_REPORTS = $(foreach corner,ss ff,$(foreach mode,$(MODES),$(BUILD_DIR)/reports/reset_trees_$(mode)_$(corner).txt))
reset_report: $(RESET_REPORTS)
$(BUILD_DIR)/reports/reset_trees_func_%.txt: $(BUILD_DIR)/final.odb flow/reset_report.tcl $(SETTINGS) $(SDC)
	MODE=func CORNER=$* $(TIMED) $(OPENROAD) -log $(LOGS)/reset_report_func_$*.log flow/reset_report.tcl
$(BUILD_DIR)/reports/reset_trees_scan_shift_%.txt: $(BUILD_DIR)/reports/reset_trees_func_%.txt
	MODE=scan_shift CORNER=$* $(TIMED) $(OPENROAD) -log $(LOGS)/reset_report_scan_shift_$*.log flow/reset_report.tcl

# Cells and area by unit, from a synthesis that keeps the units apart up to flop mapping
tree_slew: $(BUILD_DIR)/reports/tree_slew.txt
$(BUILD_DIR)/reports/tree_slew.txt: $(BUILD_DIR)/cts.odb flow/tree_slew.tcl $(SETTINGS) $(SDC) $(VIEWS)
	$(TIMED) $(OPENROAD) -log $(LOGS)/tree_slew.log flow/tree_slew.tcl

size_by_unit: $(BUILD_DIR)/reports/size_by_unit.txt
$(BUILD_DIR)/reports/size_by_unit.txt: $(BUILD_DIR)/synth.v flow/size_by_unit.tcl
	$(TIMED) $(YOSYS) -c flow/size_by_unit.tcl -l $(LOGS)/size_by_unit.log

route_estimate: $(LOGS)/route_estimate.log
$(LOGS)/route_estimate.log: $(BUILD_DIR)/placed.odb flow/route_estimate.tcl $(SETTINGS)
	$(TIMED) $(OPENROAD) -log $(LOGS)/route_estimate.log flow/route_estimate.tcl

$(BUILD_DIR)/%.png: $(BUILD_DIR)/%.odb flow/picture.tcl
	PICTURE_STAGE=$* QT_QPA_PLATFORM=offscreen $(OPENROAD) -log $(LOGS)/picture_$*.log flow/picture.tcl

picture: $(BUILD_DIR)/placed.png $(BUILD_DIR)/final.png

CHECK_DB ?= $(BUILD_DIR)/placed.odb
check_floorplan: $(CHECK_DB)
	CHECK_DB=$(CHECK_DB) $(OPENROAD) -log $(LOGS)/check_floorplan.log flow/check_floorplan.tcl

# OWN CHECKS ON THE LAYOUT
scan_shift: $(BUILD_DIR)/final.v
	@mkdir -p $(LOGS)
	NETLIST=$(BUILD_DIR)/final.v CHAINS=$(BUILD_DIR)/reports/scan_chains.txt SCAN_SIM_DIR=$(BUILD_DIR)/scan_sim \
	  $(TIMED) python3 flow/scan_shift.py

four_state: $(BUILD_DIR)/final.v
	@mkdir -p $(LOGS)
	NETLIST=$(BUILD_DIR)/final.v FOUR_STATE_DIR=$(BUILD_DIR)/four_state $(TIMED) bash flow/four_state.sh

clock_skew: $(BUILD_DIR)/final.odb $(VIEWS)
	@mkdir -p $(LOGS)
	CLOCK_DB=$(BUILD_DIR)/final.odb CLOCK_SKEW_DIR=$(BUILD_DIR)/clock_skew \
	  $(TIMED) openroad -threads 2 -no_init -exit -log $(LOGS)/clock_skew.log flow/clock_skew.tcl

idle_power: $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.v $(VIEWS)
	@mkdir -p $(LOGS)
	POWER_NETLIST=$(BUILD_DIR)/final.v POWER_DB=$(BUILD_DIR)/final.odb POWER_DIR=$(BUILD_DIR)/idle_power \
	  $(TIMED) bash flow/idle_power.sh

# Antenna ratios measured on the stream, with the macros' own metal and gates
gds_antenna: $(BUILD_DIR)/final.gds $(BUILD_DIR)/final.def $(VIEWS)
	@mkdir -p $(LOGS)
	$(TIMED) $(PYTHON_EXE) flow/gds_antenna.py --gds $(BUILD_DIR)/final.gds --top heuchera_dpd \
	  $(addprefix --lef ,$(STREAM_LEFS)) --map $(LAYER_MAP) --def $(BUILD_DIR)/final.def \
	  --report $(BUILD_DIR)/reports/gds_antenna.txt

# BENCH AT THREE AND FOUR LANES
# The sign-off bench builds the design's LANES = 2 only, and a bank bit that moves down the
# lanes shows its faults only with more of them.
bench_lanes:
	@mkdir -p $(LOGS)
	BENCH_DIR=$(BUILD_DIR)/bench_lanes3 $(TIMED) bash flow/bench_lanes.sh 3
	BENCH_DIR=$(BUILD_DIR)/bench_lanes4 $(TIMED) bash flow/bench_lanes.sh 4

# HAND-OFF VIEWS
# Built from the final views, one corner a session. The func run at each corner extracts the SPEF
# that the scan_shift and model runs read.
HANDOFF = $(BUILD_DIR)/handoff
HANDOFF_CORNERS = ss tt ff
HANDOFF_CLOCKS = $(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/clocks_$(mode)_$(corner).txt))

handoff: $(HANDOFF)/readback.txt $(HANDOFF_CLOCKS)

# The abstract is removed when its antenna areas fail, so that the next run writes it again.
$(HANDOFF)/heuchera_dpd.lef $(HANDOFF)/heuchera_dpd.v $(HANDOFF)/heuchera_dpd_pwr.v &: $(BUILD_DIR)/final.odb flow/handoff.tcl flow/handoff_antenna.py $(SETTINGS)
	@mkdir -p $(LOGS)
	$(TIMED) $(OPENROAD) -log $(LOGS)/handoff.log flow/handoff.tcl
	$(TIMED) $(OPENROAD) -python -log $(LOGS)/handoff_antenna.log flow/handoff_antenna.py \
	  || { rm -f $(HANDOFF)/heuchera_dpd.lef; exit 1; }

$(HANDOFF)/heuchera_dpd.gds: $(BUILD_DIR)/final.gds
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/heuchera_dpd_%.spef $(HANDOFF)/clocks_func_%.txt: $(BUILD_DIR)/final.odb $(VIEWS) flow/handoff_timing.tcl $(SETTINGS) $(SDC)
	@mkdir -p $(LOGS)
	MODE=func CORNER=$* $(TIMED) $(OPENROAD) -log $(LOGS)/handoff_func_$*.log flow/handoff_timing.tcl

$(HANDOFF)/clocks_scan_shift_%.txt: $(HANDOFF)/heuchera_dpd_%.spef flow/handoff_timing.tcl $(SETTINGS) $(SDC)
	MODE=scan_shift CORNER=$* $(TIMED) $(OPENROAD) -log $(LOGS)/handoff_scan_shift_$*.log flow/handoff_timing.tcl

$(HANDOFF)/heuchera_dpd_%.lib: $(HANDOFF)/heuchera_dpd_%.spef flow/handoff_model.tcl $(SETTINGS) $(SDC)
	CORNER=$* $(TIMED) $(OPENROAD) -log $(LOGS)/handoff_model_$*.log flow/handoff_model.tcl

$(HANDOFF)/heuchera_dpd_%.sdc: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/clocks_%_$(corner).txt) flow/handoff_sdc.tcl $(SETTINGS) $(SDC)
	MODE=$* $(OPENROAD) -log $(LOGS)/handoff_sdc_$*.log flow/handoff_sdc.tcl

HANDOFF_VIEWS = $(addprefix $(HANDOFF)/heuchera_dpd,.lef .gds .v _pwr.v) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/heuchera_dpd_$(corner).lib $(HANDOFF)/heuchera_dpd_$(corner).spef) \
  $(foreach mode,$(MODES),$(HANDOFF)/heuchera_dpd_$(mode).sdc)

$(HANDOFF)/readback.txt: $(HANDOFF_VIEWS) flow/readback.sh flow/readback_lef.tcl flow/readback_sta.tcl
	HANDOFF_DIR=$(HANDOFF) $(TIMED) bash flow/readback.sh

# CONTINUOUS INTEGRATION AND SIGN-OFF
ci:
	bash flow/ci.sh

signoff:
	bash flow/signoff.sh

clean:
	rm -rf $(BUILD_DIR)
