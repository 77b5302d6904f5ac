DESIGN := manghen_zns
BUILD_DIR ?= build/$(DESIGN)
NETLIST ?= $(BUILD_DIR)/synth/synth.v
SDC_FILE ?= constraints/$(DESIGN).sdc
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PNR_THREADS ?= 8
OPENROAD ?= openroad
# The netlist and the layout are built against the 1.0 GHz grade, the faster of the two that
# they serve. Sign-off and the own checks set the grade that they judge.
SPEED_GRADE ?= 1000
export DESIGN BUILD_DIR NETLIST SDC_FILE PLATFORM_DIR SPEED_GRADE

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk
-include model/model.mk
include tb/bench.mk
include tools/bench.mk
include eco.mk
include ci.mk
include signoff.mk
include handoff.mk

PNR_RUN = $(PNR) -threads $(PNR_THREADS) -no_splash -exit

.PHONY: synth floorplan pins macros pdn scan_swap global_place spares scan_stitch detail_place place \
  ready_tree cts global_route detail_route route eco finish gds ir-drop ir-drop-bad picture-route clock-layers clock-layers-bad worst-paths \
  picture check-floorplan check-floorplan-bad clean-layout timing-classes

synth: $(NETLIST)

# LAYOUT STAGES
# Each stage reads the database of the one before and writes its own database and DEF.
floorplan: $(BUILD_DIR)/floorplan.odb
pins: $(BUILD_DIR)/pins.odb
macros: $(BUILD_DIR)/macros.odb
pdn: $(BUILD_DIR)/pdn.odb
scan_swap: $(BUILD_DIR)/scan_swap.odb
global_place: $(BUILD_DIR)/global_place.odb
spares: $(BUILD_DIR)/spares.odb
scan_stitch: $(BUILD_DIR)/scan_stitch.odb
detail_place: $(BUILD_DIR)/detail_place.odb
place: detail_place

$(BUILD_DIR)/floorplan.odb: $(NETLIST)
$(BUILD_DIR)/pins.odb: $(BUILD_DIR)/floorplan.odb flow/plan.tcl
$(BUILD_DIR)/macros.odb: $(BUILD_DIR)/pins.odb flow/plan.tcl
$(BUILD_DIR)/pdn.odb: $(BUILD_DIR)/macros.odb
$(BUILD_DIR)/scan_swap.odb: $(BUILD_DIR)/pdn.odb
$(BUILD_DIR)/global_place.odb: $(BUILD_DIR)/scan_swap.odb $(SDC_FILE)
$(BUILD_DIR)/spares.odb: $(BUILD_DIR)/global_place.odb
$(BUILD_DIR)/scan_stitch.odb: $(BUILD_DIR)/spares.odb
$(BUILD_DIR)/detail_place.odb: $(BUILD_DIR)/scan_stitch.odb $(SDC_FILE)

ready_tree: $(BUILD_DIR)/ready_tree.odb
cts: $(BUILD_DIR)/cts.odb
global_route: $(BUILD_DIR)/global_route.odb
detail_route: $(BUILD_DIR)/detail_route.odb
route: detail_route

# The select of the request registers gets its tree once they are placed, ahead of the clock.
$(BUILD_DIR)/ready_tree.odb: $(BUILD_DIR)/detail_place.odb $(SDC_FILE)
$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/ready_tree.odb $(SDC_FILE)
$(BUILD_DIR)/global_route.odb: $(BUILD_DIR)/cts.odb $(SDC_FILE)
$(BUILD_DIR)/detail_route.odb: $(BUILD_DIR)/global_route.odb $(SDC_FILE)

# ECO
# Hold and slew are repaired on the routed database with extracted parasitics, and only the
# nets of new, resized or moved cells are routed again.
eco: $(BUILD_DIR)/eco.odb

$(BUILD_DIR)/eco.odb: $(BUILD_DIR)/detail_route.odb $(SDC_FILE)

# Each corner is then repaired again in a session of its own, slow first, on parasitics
# extracted as sign-off extracts them.
$(BUILD_DIR)/eco_slow.odb: $(BUILD_DIR)/eco.odb $(BUILD_DIR)/eco.spef flow/eco_corner.tcl flow/setup.tcl $(SDC_FILE)
$(BUILD_DIR)/eco_fast.odb: $(BUILD_DIR)/eco_slow.odb $(BUILD_DIR)/eco_slow.spef flow/eco_corner.tcl flow/setup.tcl \
  $(SDC_FILE)

# PARASITICS
# A stage's DEF extracted by the open engine that sign-off runs, for the timing rounds and the
# path reports. The DEF has no recipe of its own, so the file follows the stage's database.
%.spef: %.odb flow/extract.tcl
	@mkdir -p $(@D)/logs
	@echo "== parasitics of $*"
	@EXTRACT_DEF=$*.def EXTRACT_SPEF=$@ $(OPENROAD) -threads 1 -no_splash -exit flow/extract.tcl \
	  > $(@D)/logs/extract_$(notdir $*).log 2>&1 || { tail -n 20 $(@D)/logs/extract_$(notdir $*).log; exit 1; }

$(BUILD_DIR)/eco_%.odb:
	@mkdir -p $(BUILD_DIR)/logs
	@echo "== eco_$*"
	@start=$$(date +%s); \
	ECO_CORNER=$* $(PNR_RUN) flow/eco_corner.tcl > $(BUILD_DIR)/logs/eco_$*.log 2>&1 \
	  || { tail -n 20 $(BUILD_DIR)/logs/eco_$*.log; exit 1; }; \
	echo "   $$(( $$(date +%s) - start )) s, log $(BUILD_DIR)/logs/eco_$*.log"

$(BUILD_DIR)/%.odb: flow/%.tcl flow/setup.tcl
	@mkdir -p $(BUILD_DIR)/logs
	@echo "== $*"
	@start=$$(date +%s); \
	$(PNR_RUN) flow/$*.tcl > $(BUILD_DIR)/logs/$*.log 2>&1 \
	  || { tail -n 20 $(BUILD_DIR)/logs/$*.log; exit 1; }; \
	echo "   $$(( $$(date +%s) - start )) s, log $(BUILD_DIR)/logs/$*.log"

# FINISH
# Fill after the ECO, then the final database, DEF and netlist in one session.
finish: $(BUILD_DIR)/final.odb

$(BUILD_DIR)/final.def $(BUILD_DIR)/final.v: $(BUILD_DIR)/final.odb

$(BUILD_DIR)/final.odb: $(BUILD_DIR)/eco_fast.odb flow/finish.tcl flow/setup.tcl
	@mkdir -p $(BUILD_DIR)/logs
	@echo "== finish"
	@start=$$(date +%s); \
	$(PNR_RUN) flow/finish.tcl > $(BUILD_DIR)/logs/finish.log 2>&1 \
	  || { tail -n 20 $(BUILD_DIR)/logs/finish.log; exit 1; }; \
	echo "   $$(( $$(date +%s) - start )) s, log $(BUILD_DIR)/logs/finish.log"

# GDS
# The kit's cell layouts are merged into the final DEF. The SRAMs have none and stay empty.
PYTHON_EXE ?= python3
gds: $(BUILD_DIR)/final.gds

# The DEF has no recipe of its own, so the GDS follows the database that writes it.
$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.def flow/gds.py
	@echo "== gds"
	$(PYTHON_EXE) flow/gds.py $(BUILD_DIR)/final.def $@ > $(BUILD_DIR)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(BUILD_DIR)/logs/gds.log; exit 1; }

# CLOCK LAYERS
# Every clock trunk on M5 to M7 apart from pin access. The second target must see the same
# check fail once M5 is taken out of the allowed range.
CLOCK_LAYERS_DB ?= $(BUILD_DIR)/final.odb

clock-layers: $(CLOCK_LAYERS_DB)
	@mkdir -p $(dir $<)reports
	CLOCK_DB=$< $(PNR_RUN) scripts/clock_layers.tcl > $(dir $<)reports/clock_layers.rpt 2>&1 \
	  || { cat $(dir $<)reports/clock_layers.rpt; exit 1; }
	@grep -v "^read\|generated-by" $(dir $<)reports/clock_layers.rpt

clock-layers-bad: $(BUILD_DIR)/final.odb
	@if CLOCK_DB=$< CLOCK_LOWEST_LAYER=M6 $(PNR_RUN) scripts/clock_layers.tcl \
	    > $(BUILD_DIR)/logs/clock_layers_bad.log 2>&1; then \
	  echo "clock_layers passed trunks on M5 with M6 as the lowest layer"; exit 1; \
	fi; \
	grep -q "^FAIL " $(BUILD_DIR)/logs/clock_layers_bad.log \
	  || { echo "clock_layers failed without naming a trunk"; tail -n 5 $(BUILD_DIR)/logs/clock_layers_bad.log; exit 1; }; \
	echo "clock_layers rejected the trunks with M6 as the lowest layer"

# IR DROP
# Static drop on each rail at the final database at both speed grades, with the SRAMs at the
# macro power for IR analysis of each grade's limits and the supplies fed at bumps over the M9
# straps. It also writes the feed points for sign-off. Besides the limit of each grade, VDD is
# held to the block's share of it (MANGHEN-ZNS integration notes, section Supply) in our own
# analysis and in sign-off's, read from the report of each level in IR_SIGNOFF_DIRS, by default both
# grades of IR_SIGNOFF_LEVEL. A level
# without a readable report fails.
IR_GRADES := 900 signoff/manghen_zns.limits.toml 1000 signoff/manghen_zns_1ghz.limits.toml
IR_VDD_SHARE := 1.8
IR_SIGNOFF_LEVEL ?= $(DESIGN)
IR_SIGNOFF_DIRS ?= build/signoff/$(IR_SIGNOFF_LEVEL) build/signoff/$(IR_SIGNOFF_LEVEL)_1ghz

IR_FINAL_DB ?= $(BUILD_DIR)/final.odb

ir-drop: $(IR_FINAL_DB)
	@mkdir -p $(dir $<)reports/ir $(dir $<)logs
	@rm -f $(dir $<)reports/ir/ir_drop.rpt
	@failed=0; \
	IR_DB=$< IR_DIR=$(dir $<)reports/ir IR_GRADES="$(IR_GRADES)" IR_VDD_SHARE=$(IR_VDD_SHARE) \
	  $(PNR_RUN) scripts/ir_drop.tcl > $(dir $<)logs/ir_drop.log 2>&1 || failed=1; \
	cat $(dir $<)reports/ir/ir_drop.rpt 2>/dev/null || { tail -n 5 $(dir $<)logs/ir_drop.log; failed=1; }; \
	$(PYTHON) scripts/ir_signoff.py --share $(IR_VDD_SHARE) $(IR_SIGNOFF_DIRS) || failed=1; \
	exit $$failed

# The second target must see our own analysis fail on both rails at both grades, and VDD fail
# its share at both, with the bumps 80 um apart, half as dense as the tile's. Sign-off's figure
# must fail on a level without a report, on a report cut short and on a VDD drop of 1.9%,
# which sign-off's own limit passes.
IR_BAD_DIR = $(BUILD_DIR)/reports/ir_bad

ir-drop-bad: $(BUILD_DIR)/final.odb
	@mkdir -p $(IR_BAD_DIR)
	@if IR_DB=$< IR_DIR=$(IR_BAD_DIR) IR_GRADES="$(IR_GRADES)" IR_VDD_SHARE=$(IR_VDD_SHARE) IR_BUMP_PITCH=80 \
	    $(PNR_RUN) scripts/ir_drop.tcl > $(BUILD_DIR)/logs/ir_drop_bad.log 2>&1; then \
	  echo "ir_drop passed the bumps at 80 um"; exit 1; \
	fi; \
	for result in "900 VDD worst" "900 VSS worst" "1000 VDD worst" "1000 VSS worst" "900 VDD share" "1000 VDD share"; do \
	  grep -q "^FAIL $$result " $(IR_BAD_DIR)/ir_drop.rpt \
	    || { echo "ir_drop missed the fault at $$result"; tail -n 5 $(BUILD_DIR)/logs/ir_drop_bad.log; exit 1; }; \
	done; \
	echo "ir_drop rejected the bumps at 80 um:"; grep "^FAIL" $(IR_BAD_DIR)/ir_drop.rpt
	@if $(PYTHON) scripts/ir_signoff.py --share $(IR_VDD_SHARE) --plant $(IR_BAD_DIR)/signoff \
	    $(firstword $(IR_SIGNOFF_DIRS)) > $(IR_BAD_DIR)/signoff.log 2>&1; then \
	  echo "sign-off's IR figure passed the faulty reports"; cat $(IR_BAD_DIR)/signoff.log; exit 1; \
	fi; \
	for fault in "missing: no sign-off report" "cut: cannot read" "VDD above the share.*over_share)"; do \
	  grep -q "^FAIL sign-off .*$$fault" $(IR_BAD_DIR)/signoff.log \
	    || { echo "sign-off's IR figure missed the fault: $$fault"; cat $(IR_BAD_DIR)/signoff.log; exit 1; }; \
	done; \
	echo "sign-off's IR figure rejected the faulty reports:"; grep "^FAIL" $(IR_BAD_DIR)/signoff.log

# WORST PATHS
# The tag-to-data paths, the NoC response inputs and the NoC request ready at each corner,
# with the hold buffers that each carries and the time it spends inside the block.
worst-paths: $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.spef
	@mkdir -p $(BUILD_DIR)/reports
	@for corner in slow fast; do \
	  PATHS_DEF=$(BUILD_DIR)/final.def PATHS_SPEF=$(BUILD_DIR)/final.spef PATHS_CORNER=$$corner \
	    $(OPENROAD) -threads 2 -no_splash -exit scripts/worst_paths.tcl > $(BUILD_DIR)/reports/worst_paths_$$corner.rpt 2>&1 \
	    || { tail -n 5 $(BUILD_DIR)/reports/worst_paths_$$corner.rpt; exit 1; }; \
	  grep -E '^(corner|tag|noc|response)' $(BUILD_DIR)/reports/worst_paths_$$corner.rpt; \
	done

# TIMING CLASSES
# Failing end points of the final database by class, with their worst and total slack, for
# each mode and corner at the grade in SPEED_GRADE. CLASSES_SPEF reads sign-off's parasitics
# of the corner in place of the flow's extraction.
CLASSES_DIR ?= $(BUILD_DIR)/reports/classes_$(SPEED_GRADE)

timing-classes: $(BUILD_DIR)/final.odb
	@mkdir -p $(CLASSES_DIR)
	@for mode in func shift; do \
	  for corner in slow fast; do \
	    spef=$(if $(CLASSES_SPEF_DIR),$(CLASSES_SPEF_DIR)/$$(if [ $$corner = slow ]; then echo SS; else echo FF; fi).spef); \
	    CLASSES_DB=$< CLASSES_CORNER=$$corner CLASSES_MODE=$$mode CLASSES_LIST=1 CLASSES_SPEF=$$spef \
	      $(PNR) -threads 3 -no_splash -exit scripts/timing_classes.tcl > $(CLASSES_DIR)/$${mode}_$$corner.rpt 2>&1 & \
	  done; \
	done; \
	wait; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    awk '/^grade/{p=1} p{print} /^all failing/{p=0}' $(CLASSES_DIR)/$${mode}_$$corner.rpt | grep . \
	      || { tail -n 5 $(CLASSES_DIR)/$${mode}_$$corner.rpt; exit 1; }; \
	  done; \
	done

# EQUIVALENCE WITH RELEASE 1.3
# The request registers' selects moved behind a wrapper in release 1.4. The NoC interface is
# proved equal to its release 1.3 source, register for register, with the kit cells by their
# models. The second target must see the proof fail with the two data inputs of the selects
# exchanged.
RELEASE_1_3 := eb7e318
EQUIV_RELEASE_DIR := build/equiv_release

.PHONY: equivalence-release equivalence-release-bad

equivalence-release:
	@mkdir -p $(EQUIV_RELEASE_DIR)
	git show $(RELEASE_1_3):rtl/zns_noc_if.sv > $(EQUIV_RELEASE_DIR)/zns_noc_if_1_3.sv
	cp rtl/zns_noc_if.sv $(EQUIV_RELEASE_DIR)/zns_noc_if.sv
	yosys -q -l $(EQUIV_RELEASE_DIR)/equiv.log scripts/equiv_release.ys > /dev/null 2>&1 \
	  || { grep -i 'unproven\|error' $(EQUIV_RELEASE_DIR)/equiv.log | tail -n 5; exit 1; }
	@grep 'Equivalence successfully proven' $(EQUIV_RELEASE_DIR)/equiv.log

equivalence-release-bad:
	@mkdir -p $(EQUIV_RELEASE_DIR)
	git show $(RELEASE_1_3):rtl/zns_noc_if.sv > $(EQUIV_RELEASE_DIR)/zns_noc_if_1_3.sv
	sed -e 's/\.a_n      (!request_data_next/.a_n      (!noc_req_data/' rtl/zns_noc_if.sv > $(EQUIV_RELEASE_DIR)/zns_noc_if.sv
	@! cmp -s rtl/zns_noc_if.sv $(EQUIV_RELEASE_DIR)/zns_noc_if.sv || { echo "no select input to exchange"; exit 1; }
	@if yosys -q -l $(EQUIV_RELEASE_DIR)/equiv_bad.log scripts/equiv_release.ys > /dev/null 2>&1; then \
	  echo "the proof passed selects with their data inputs exchanged"; exit 1; \
	fi
	@grep -q 'unproven' $(EQUIV_RELEASE_DIR)/equiv_bad.log || { tail -n 5 $(EQUIV_RELEASE_DIR)/equiv_bad.log; exit 1; }
	@echo "the proof refused the exchanged selects: $$(grep -m1 'unproven' $(EQUIV_RELEASE_DIR)/equiv_bad.log)"

# PICTURE
picture: $(BUILD_DIR)/layout.png

$(BUILD_DIR)/layout.png: $(BUILD_DIR)/detail_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD_DIR)/detail_place.def PICTURE_FILE=$@ \
	  $(OPENROAD) -threads $(PNR_THREADS) -no_splash -exit flow/picture.tcl > $(BUILD_DIR)/logs/picture.log 2>&1 \
	  || { tail -n 20 $(BUILD_DIR)/logs/picture.log; exit 1; }

picture-route: $(BUILD_DIR)/layout_routed.png

$(BUILD_DIR)/layout_routed.png: $(BUILD_DIR)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$@ \
	  $(OPENROAD) -threads $(PNR_THREADS) -no_splash -exit flow/picture.tcl > $(BUILD_DIR)/logs/picture_route.log 2>&1 \
	  || { tail -n 20 $(BUILD_DIR)/logs/picture_route.log; exit 1; }

# FLOORPLAN CHECK
# The first run holds the floorplan to its size, the second the placed design to the plan.
check-floorplan: $(BUILD_DIR)/floorplan.odb $(BUILD_DIR)/detail_place.odb
	CHECK_DB=$(BUILD_DIR)/floorplan.odb CHECK_STAGE=floorplan $(PNR_RUN) scripts/check_floorplan.tcl
	CHECK_DB=$(BUILD_DIR)/detail_place.odb CHECK_STAGE=placed $(PNR_RUN) scripts/check_floorplan.tcl

# The check must reject a placed design with a rotated macro, a pin on the wrong side, a
# broken scan chain, a flow setting that routes signals on M8 and a die wider than the frozen one.
check-floorplan-bad: $(BUILD_DIR)/detail_place.odb
	@if CHECK_DB=$(BUILD_DIR)/detail_place.odb CHECK_STAGE=placed CHECK_BREAK=1 \
	    $(PNR_RUN) scripts/check_floorplan.tcl > $(BUILD_DIR)/logs/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a broken design"; exit 1; \
	fi; \
	for rule in orientation "pin side" "scan chain" "routing layers" "frozen outline"; do \
	  grep -q "FAIL $$rule" $(BUILD_DIR)/logs/check_floorplan_bad.log \
	    || { echo "check_floorplan missed the broken $$rule"; exit 1; }; \
	done; \
	echo "check_floorplan rejected the broken design"

clean-layout:
	rm -f $(BUILD_DIR)/*.odb $(BUILD_DIR)/*.def $(BUILD_DIR)/final.v $(BUILD_DIR)/final.gds $(BUILD_DIR)/*.png
	rm -rf $(BUILD_DIR)/reports $(BUILD_DIR)/logs
