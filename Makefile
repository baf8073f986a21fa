BUILD_DIR ?= build/heuchera_dpd
LANES ?= 2
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
export BUILD_DIR LANES RTL_FILES

# One OpenROAD run at a time on 8 threads, so results repeat exactly
OPENROAD = openroad -threads 8 -no_init -exit
YOSYS = yosys -q
LOGS = $(BUILD_DIR)/logs
TIMED = /usr/bin/time -f "$@ %e s" -a -o $(LOGS)/times.txt

SRAM = sky130_sram_2kbyte_1rw1r_32x512_8
VIEWS = $(BUILD_DIR)/views/$(SRAM).lib $(BUILD_DIR)/views/$(SRAM).lef
SETTINGS = flow/settings.tcl
SDC = constraints/heuchera_dpd_func.sdc constraints/heuchera_dpd_scan_shift.sdc
MODES = func scan_shift

.PHONY: synth floorplan scan pdn place timing route_estimate picture check_floorplan clean

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan.odb
scan: $(BUILD_DIR)/scan.odb
pdn: $(BUILD_DIR)/pdn.odb
global: $(BUILD_DIR)/global.odb
place: $(BUILD_DIR)/placed.odb
timing: $(foreach mode,$(MODES),$(BUILD_DIR)/reports/timing_placed_$(mode).txt)

# MACRO VIEWS
$(VIEWS) &: flow/macro_views.py
	python3 flow/macro_views.py $(BUILD_DIR)/views

# SYNTHESIS
$(BUILD_DIR)/synth.v: $(RTL_FILES) flow/synth.tcl | $(VIEWS)
	@mkdir -p $(LOGS)
	$(TIMED) $(YOSYS) -c flow/synth.tcl -l $(LOGS)/synth.log

# FLOORPLAN AND SCAN
$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/synth.v $(VIEWS) flow/floorplan.tcl flow/pins.tcl $(SETTINGS)
	$(TIMED) $(OPENROAD) -log $(LOGS)/floorplan.log flow/floorplan.tcl

$(BUILD_DIR)/scan.odb: $(BUILD_DIR)/floorplan.odb flow/scan.tcl $(SETTINGS)
	$(TIMED) $(OPENROAD) -log $(LOGS)/scan.log flow/scan.tcl

# POWER GRID
$(BUILD_DIR)/pdn.odb: $(BUILD_DIR)/scan.odb flow/pdn.tcl $(SETTINGS)
	$(TIMED) $(OPENROAD) -log $(LOGS)/pdn.log flow/pdn.tcl

# PLACEMENT
$(BUILD_DIR)/global.odb: $(BUILD_DIR)/pdn.odb flow/global_place.tcl flow/pins.tcl $(SETTINGS) $(SDC)
	$(TIMED) $(OPENROAD) -log $(LOGS)/global_place.log flow/global_place.tcl

$(BUILD_DIR)/placed.odb: $(BUILD_DIR)/global.odb flow/place.tcl $(SETTINGS) $(SDC)
	$(TIMED) $(OPENROAD) -log $(LOGS)/place.log flow/place.tcl

# REPORTS
$(BUILD_DIR)/reports/timing_placed_%.txt: $(BUILD_DIR)/placed.odb flow/timing.tcl $(SETTINGS) $(SDC)
	MODE=$* $(TIMED) $(OPENROAD) -log $(LOGS)/timing_$*.log flow/timing.tcl

route_estimate: $(LOGS)/route_estimate.log
$(LOGS)/route_estimate.log: $(BUILD_DIR)/placed.odb flow/route_estimate.tcl $(SETTINGS)
	$(TIMED) $(OPENROAD) -log $(LOGS)/route_estimate.log flow/route_estimate.tcl

$(BUILD_DIR)/placed.png: $(BUILD_DIR)/placed.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -log $(LOGS)/picture.log flow/picture.tcl

picture: $(BUILD_DIR)/placed.png

CHECK_DB ?= $(BUILD_DIR)/placed.odb
check_floorplan: $(CHECK_DB)
	CHECK_DB=$(CHECK_DB) $(OPENROAD) -log $(LOGS)/check_floorplan.log flow/check_floorplan.tcl

# CONTINUOUS INTEGRATION
ci:
	bash flow/ci.sh

clean:
	rm -rf $(BUILD_DIR)
