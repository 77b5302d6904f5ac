DESIGN := manghen_zns
BUILD_DIR ?= build/$(DESIGN)
NETLIST ?= $(BUILD_DIR)/synth/synth.v
SDC_FILE ?= constraints/$(DESIGN).sdc
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PNR_THREADS ?= 8
OPENROAD ?= openroad
export DESIGN BUILD_DIR NETLIST SDC_FILE PLATFORM_DIR

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk
-include model/model.mk

PNR_RUN = $(PNR) -threads $(PNR_THREADS) -no_splash -exit

.PHONY: synth floorplan pins macros pdn scan_swap global_place scan_stitch detail_place place \
  picture check-floorplan check-floorplan-bad clean-layout

synth: $(NETLIST)

# LAYOUT STAGES
# Each stage reads the database of the one before and writes its own database and DEF.
floorplan: $(BUILD_DIR)/floorplan.odb
pins: $(BUILD_DIR)/pins.odb
macros: $(BUILD_DIR)/macros.odb
pdn: $(BUILD_DIR)/pdn.odb
scan_swap: $(BUILD_DIR)/scan_swap.odb
global_place: $(BUILD_DIR)/global_place.odb
scan_stitch: $(BUILD_DIR)/scan_stitch.odb
detail_place: $(BUILD_DIR)/detail_place.odb
place: detail_place

$(BUILD_DIR)/floorplan.odb: $(NETLIST)
$(BUILD_DIR)/pins.odb: $(BUILD_DIR)/floorplan.odb flow/plan.tcl
$(BUILD_DIR)/macros.odb: $(BUILD_DIR)/pins.odb flow/plan.tcl
$(BUILD_DIR)/pdn.odb: $(BUILD_DIR)/macros.odb
$(BUILD_DIR)/scan_swap.odb: $(BUILD_DIR)/pdn.odb
$(BUILD_DIR)/global_place.odb: $(BUILD_DIR)/scan_swap.odb $(SDC_FILE)
$(BUILD_DIR)/scan_stitch.odb: $(BUILD_DIR)/global_place.odb
$(BUILD_DIR)/detail_place.odb: $(BUILD_DIR)/scan_stitch.odb $(SDC_FILE)

$(BUILD_DIR)/%.odb: flow/%.tcl flow/setup.tcl
	@mkdir -p $(BUILD_DIR)/logs
	@echo "== $*"
	@start=$$(date +%s); \
	$(PNR_RUN) flow/$*.tcl > $(BUILD_DIR)/logs/$*.log 2>&1 \
	  || { tail -n 20 $(BUILD_DIR)/logs/$*.log; exit 1; }; \
	echo "   $$(( $$(date +%s) - start )) s, log $(BUILD_DIR)/logs/$*.log"

# PICTURE
picture: $(BUILD_DIR)/layout.png

$(BUILD_DIR)/layout.png: $(BUILD_DIR)/detail_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD_DIR)/detail_place.def PICTURE_FILE=$@ \
	  $(OPENROAD) -threads $(PNR_THREADS) -no_splash -exit flow/picture.tcl > $(BUILD_DIR)/logs/picture.log 2>&1 \
	  || { tail -n 20 $(BUILD_DIR)/logs/picture.log; exit 1; }

# FLOORPLAN CHECK
# The first run holds the floorplan to its size, the second the placed design to the plan.
check-floorplan: $(BUILD_DIR)/floorplan.odb $(BUILD_DIR)/detail_place.odb
	CHECK_DB=$(BUILD_DIR)/floorplan.odb CHECK_STAGE=floorplan $(PNR_RUN) scripts/check_floorplan.tcl
	CHECK_DB=$(BUILD_DIR)/detail_place.odb CHECK_STAGE=placed $(PNR_RUN) scripts/check_floorplan.tcl

# The check must reject a placed design with a rotated macro, a pin on the wrong side, a
# broken scan chain and a flow setting that routes signals on M8.
check-floorplan-bad: $(BUILD_DIR)/detail_place.odb
	@if CHECK_DB=$(BUILD_DIR)/detail_place.odb CHECK_STAGE=placed CHECK_BREAK=1 \
	    $(PNR_RUN) scripts/check_floorplan.tcl > $(BUILD_DIR)/logs/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a broken design"; exit 1; \
	fi; \
	for rule in orientation "pin side" "scan chain" "routing layers"; do \
	  grep -q "FAIL $$rule" $(BUILD_DIR)/logs/check_floorplan_bad.log \
	    || { echo "check_floorplan missed the broken $$rule"; exit 1; }; \
	done; \
	echo "check_floorplan rejected the broken design"

clean-layout:
	rm -f $(BUILD_DIR)/*.odb $(BUILD_DIR)/*.def $(BUILD_DIR)/layout.png
	rm -rf $(BUILD_DIR)/reports $(BUILD_DIR)/logs
