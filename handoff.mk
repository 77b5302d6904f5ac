# HAND-OFF VIEWS
# The views that chip integration reads, written from the routed database that sign-off
# judges: layout, abstract, timing models, netlists, parasitics, constraints of each speed
# grade, mode and corner, and the clock layer report. Every session runs on 4 threads.
# Revision 02 is handed off by default; HANDOFF_REVISION=01 writes revision 01's views into a
# folder of their own.
HANDOFF_REVISION ?= 02
ifeq ($(HANDOFF_REVISION),01)
HANDOFF_LAYOUT := $(BUILD_DIR)
HANDOFF_LEVEL := $(DESIGN)
HANDOFF_DIR := build/handoff_rev01
HANDOFF_WORK := build/handoff_work_rev01
else
HANDOFF_LAYOUT := $(ECO_DIR)
HANDOFF_LEVEL := $(DESIGN)_eco1
HANDOFF_DIR := build/handoff
HANDOFF_WORK := build/handoff_work
endif
HANDOFF_BAD := $(HANDOFF_WORK)/bad
HANDOFF_THREADS := 4
HANDOFF_CORNERS := SS FF
HANDOFF_MODES := func shift
HANDOFF_GRADES := 900 1000
HANDOFF_MODEL_GRADE := 900
# The SDC check compares each grade with its own sign-off run of this layout, which must
# include the slack check. make signoff writes both grades' reports of both revisions.
HANDOFF_REPORT_900 ?= build/signoff/$(HANDOFF_LEVEL)/report.json
HANDOFF_REPORT_1000 ?= build/signoff/$(HANDOFF_LEVEL)_1ghz/report.json
STA ?= sta

HANDOFF_PNR = $(PNR) -threads $(HANDOFF_THREADS) -no_splash -exit
HANDOFF_OPENROAD = $(OPENROAD) -threads $(HANDOFF_THREADS) -no_splash -exit
HANDOFF_STA = $(STA) -threads $(HANDOFF_THREADS) -no_splash -exit
HANDOFF_ENV = HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_LIB_DIR=$(HANDOFF_WORK)/lib \
  HANDOFF_DB=$(HANDOFF_LAYOUT)/final.odb HANDOFF_DEF=$(HANDOFF_LAYOUT)/final.def

HANDOFF_NETLISTS = $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN)_pg.v
HANDOFF_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).spef)
HANDOFF_MODELS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).lib)
HANDOFF_SDCS = $(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF_DIR)/$(DESIGN)_$(grade)_$(mode)_$(corner).sdc)))
HANDOFF_VIEWS = $(HANDOFF_DIR)/$(DESIGN).gds $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_NETLISTS) $(HANDOFF_SPEFS) \
  $(HANDOFF_MODELS) $(HANDOFF_SDCS) $(HANDOFF_DIR)/clock_layers.rpt
HANDOFF_SEQ_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(foreach vt,LVT RVT SLVT,\
  $(HANDOFF_WORK)/lib/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

.PHONY: handoff check-handoff-liberty check-handoff-liberty-bad check-handoff-sdc check-handoff-sdc-bad \
  check-handoff-lef check-handoff-lef-bad

handoff: $(HANDOFF_VIEWS)
	@ls -l $(HANDOFF_VIEWS)

# The clock gates' CLK to GCLK arcs lose their when condition in these run-time copies, as
# in sign-off's reading. The copy must differ, or the kit has changed.
$(HANDOFF_WORK)/lib/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	sed -e '/timing_type : combinational/{n;s/when : "(ENA) + (!ENA \* SE)";//}' $< > $@
	@! cmp -s $< $@ || { echo "no clock gate arc with a when condition in $<"; rm -f $@; exit 1; }

$(HANDOFF_DIR)/$(DESIGN).gds: $(HANDOFF_LAYOUT)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# Abstract and both netlists in one session.
$(HANDOFF_NETLISTS): $(HANDOFF_DIR)/$(DESIGN).lef

$(HANDOFF_DIR)/$(DESIGN).lef: $(HANDOFF_LAYOUT)/final.odb flow/handoff_views.tcl flow/handoff_setup.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)
	$(HANDOFF_ENV) $(HANDOFF_PNR) flow/handoff_views.tcl > $(HANDOFF_WORK)/views.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/views.log; exit 1; }

# The parasitics are extracted from the DEF as sign-off extracts its own, so that the
# hand-off SPEF is the one that sign-off timed.
$(HANDOFF_DIR)/$(DESIGN)_FF.spef: $(HANDOFF_DIR)/$(DESIGN)_SS.spef

$(HANDOFF_DIR)/$(DESIGN)_SS.spef: $(HANDOFF_LAYOUT)/final.def flow/handoff_spef.tcl flow/handoff_setup.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)
	$(HANDOFF_ENV) $(HANDOFF_OPENROAD) flow/handoff_spef.tcl > $(HANDOFF_WORK)/spef.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/spef.log; exit 1; }

# One session for each grade, mode and corner, as sign-off times them, so that the budgets
# count from the register that sign-off's session picks.
handoff_field = $(word $(1),$(subst _, ,$(2)))

$(HANDOFF_DIR)/$(DESIGN)_%.sdc: $(HANDOFF_LAYOUT)/final.def $(HANDOFF_SPEFS) $(HANDOFF_SEQ_LIBS) flow/handoff_sdc.tcl \
    flow/handoff_setup.tcl constraints/$(DESIGN).sdc constraints/$(DESIGN)_shift.sdc
	$(HANDOFF_ENV) HANDOFF_GRADE=$(call handoff_field,1,$*) HANDOFF_MODE=$(call handoff_field,2,$*) \
	  HANDOFF_CORNER=$(call handoff_field,3,$*) HANDOFF_OUT=$@ \
	  HANDOFF_PROJECT_SDC=constraints/$(DESIGN)$(if $(filter shift,$(call handoff_field,2,$*)),_shift).sdc \
	  $(HANDOFF_OPENROAD) flow/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_$*.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/sdc_$*.log; exit 1; }

# Timing models of mode func, one session for each corner: with both corners loaded, the
# fast model would take the slow clock-to-output times. Each model carries its corner's
# derates in its arcs, so the top applies no derate to the block's instance. Its arcs count
# from the clock edge and hold no period, so one model serves both grades, and the Liberty
# check holds it to the flat block at each of them.
$(HANDOFF_DIR)/$(DESIGN)_%.lib: $(HANDOFF_LAYOUT)/final.odb $(HANDOFF_DIR)/$(DESIGN)_%.spef \
    $(HANDOFF_DIR)/$(DESIGN)_$(HANDOFF_MODEL_GRADE)_func_%.sdc $(HANDOFF_SEQ_LIBS) flow/handoff_model.tcl flow/handoff_setup.tcl
	$(HANDOFF_ENV) HANDOFF_GRADE=$(HANDOFF_MODEL_GRADE) HANDOFF_CORNER=$* $(HANDOFF_PNR) flow/handoff_model.tcl \
	  > $(HANDOFF_WORK)/model_$*.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/model_$*.log; exit 1; }

$(HANDOFF_DIR)/clock_layers.rpt: $(HANDOFF_LAYOUT)/final.odb scripts/clock_layers.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)
	CLOCK_DB=$< $(HANDOFF_PNR) scripts/clock_layers.tcl > $(HANDOFF_WORK)/clock_layers.log 2>&1 \
	  || { cat $(HANDOFF_WORK)/clock_layers.log; exit 1; }
	grep -v "^read\|generated-by" $(HANDOFF_WORK)/clock_layers.log > $@

# LIBERTY CHECK
# At each grade and corner, the flat block's port slacks are taken first, with the derates of
# the constraints, and then the model's in a one-instance wrapper under the same constraints,
# with no derate on the instance. The pin lists of model, abstract and netlists must agree.
HANDOFF_LIBERTY_INPUTS = $(HANDOFF_MODELS) $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_NETLISTS) $(HANDOFF_SPEFS) \
  $(HANDOFF_SDCS) $(HANDOFF_SEQ_LIBS)
handoff_liberty = $(HANDOFF_ENV) $(5) HANDOFF_GRADE=$(1) HANDOFF_CORNER=$(2) HANDOFF_STAGE=$(3) HANDOFF_MODEL=$(4) \
  $(HANDOFF_STA) scripts/check_handoff_liberty.tcl

check-handoff-liberty: $(HANDOFF_LIBERTY_INPUTS)
	@failed=0; \
	for grade in $(HANDOFF_GRADES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    model=$(HANDOFF_DIR)/$(DESIGN)_$$corner.lib; \
	    log=$(HANDOFF_WORK)/check_liberty_$${grade}_$$corner.log; \
	    flat_log=$(HANDOFF_WORK)/check_liberty_flat_$${grade}_$$corner.log; \
	    $(call handoff_liberty,$${grade},$${corner},flat,$$model) > $$flat_log 2>&1 \
	      || { tail -n 5 $$flat_log; failed=1; continue; }; \
	    $(call handoff_liberty,$${grade},$${corner},model,$$model) > $$log 2>&1 || failed=1; \
	    grep -E '^(PASS|FAIL)' $$log; \
	    grep -q '^check_handoff_liberty' $$log || { tail -n 5 $$log; failed=1; }; \
	  done; \
	done; \
	exit $$failed

# The fast corner's model, without its gc_ready pin, stands in for the slow one.
HANDOFF_LIBERTY_PLANT = HANDOFF_WORK=$(HANDOFF_BAD) HANDOFF_PLANT=$(HANDOFF_BAD)/$(DESIGN)_SS.lib

check-handoff-liberty-bad: $(HANDOFF_LIBERTY_INPUTS)
	@mkdir -p $(HANDOFF_BAD)
	@log=$(HANDOFF_BAD)/check_liberty_SS.log; \
	$(call handoff_liberty,900,SS,flat,$(HANDOFF_DIR)/$(DESIGN)_SS.lib,HANDOFF_WORK=$(HANDOFF_BAD)) \
	  > $(HANDOFF_BAD)/check_liberty_flat_SS.log 2>&1 || { tail -n 5 $(HANDOFF_BAD)/check_liberty_flat_SS.log; exit 1; }; \
	if $(call handoff_liberty,900,SS,model,$(HANDOFF_DIR)/$(DESIGN)_FF.lib,$(HANDOFF_LIBERTY_PLANT)) > $$log 2>&1; then \
	  echo "liberty check passed the broken model"; exit 1; \
	fi; \
	for rule in "pins 900 SS" "slack 900 SS"; do \
	  grep -q "^FAIL $$rule" $$log || { echo "liberty check missed the broken $$rule"; tail -n 5 $$log; exit 1; }; \
	done; \
	echo "liberty check rejected the broken model: $$(grep -c '^FAIL' $$log) failures, first $$(grep -m1 '^FAIL slack' $$log)"

# SDC CHECK
# Each grade, mode and corner alone on the hand-off netlist and parasitics, against the
# figures of that grade's sign-off run of the same layout.
HANDOFF_SDC_INPUTS = $(HANDOFF_SDCS) $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_SPEFS) $(HANDOFF_SEQ_LIBS)
handoff_sdc = $(HANDOFF_ENV) $(5) HANDOFF_GRADE=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) \
  HANDOFF_SDC=$(HANDOFF_DIR)/$(DESIGN)_$(1)_$(2)_$(3).sdc HANDOFF_REPORT=$(4) $(HANDOFF_STA) scripts/check_handoff_sdc.tcl

check-handoff-sdc: $(HANDOFF_SDC_INPUTS)
	@failed=0; \
	for entry in $(foreach grade,$(HANDOFF_GRADES),$(grade):$(HANDOFF_REPORT_$(grade))); do \
	  grade=$${entry%%:*}; \
	  report=$${entry#*:}; \
	  for mode in $(HANDOFF_MODES); do \
	    for corner in $(HANDOFF_CORNERS); do \
	      log=$(HANDOFF_WORK)/check_sdc_$${grade}_$${mode}_$$corner.log; \
	      $(call handoff_sdc,$${grade},$${mode},$${corner},$${report}) > $$log 2>&1 || failed=1; \
	      grep -E '^(PASS|FAIL)' $$log; \
	      grep -q '^check_handoff_sdc' $$log || { tail -n 5 $$log; failed=1; }; \
	    done; \
	  done; \
	done; \
	exit $$failed

# A copy of the 900 MHz grade's mode func at SS with a budget on a port that does not exist,
# the GC port's output budgets left out and the aging derate taken off, and a copy of the
# 1.0 GHz grade's with the core period and bounds of the 900 MHz grade.
check-handoff-sdc-bad: $(HANDOFF_SDC_INPUTS)
	@mkdir -p $(HANDOFF_BAD)
	@log=$(HANDOFF_BAD)/check_sdc_900_func_SS.log; \
	if $(call handoff_sdc,900,func,SS,$(HANDOFF_REPORT_900),HANDOFF_PLANT=$(HANDOFF_BAD)/$(DESIGN)_900_func_SS.sdc) \
	    > $$log 2>&1; then \
	  echo "SDC check passed the broken copy"; exit 1; \
	fi; \
	for rule in "queries 900 func SS" "endpoints 900 func SS" "slack 900 func SS setup"; do \
	  grep -q "^FAIL $$rule" $$log || { echo "SDC check missed the broken $$rule"; tail -n 5 $$log; exit 1; }; \
	done; \
	echo "SDC check rejected the broken copy:"; grep '^FAIL' $$log; \
	log=$(HANDOFF_BAD)/check_sdc_1000_func_SS.log; \
	if $(call handoff_sdc,1000,func,SS,$(HANDOFF_REPORT_1000),HANDOFF_PLANT=$(HANDOFF_BAD)/$(DESIGN)_1000_func_SS.sdc \
	    HANDOFF_PLANT_GRADE_FROM=$(HANDOFF_DIR)/$(DESIGN)_900_func_SS.sdc) > $$log 2>&1; then \
	  echo "SDC check passed the 1.0 GHz copy with the 900 MHz period"; exit 1; \
	fi; \
	for rule in "grade 1000 func SS" "slack 1000 func SS setup"; do \
	  grep -q "^FAIL $$rule" $$log || { echo "SDC check missed the broken $$rule"; tail -n 5 $$log; exit 1; }; \
	done; \
	echo "SDC check rejected the 1.0 GHz copy with the 900 MHz period:"; grep '^FAIL' $$log

# LEF CHECK
check-handoff-lef: $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_LAYOUT)/final.def
	HANDOFF_LEF=$< HANDOFF_DEF=$(HANDOFF_LAYOUT)/final.def tclsh scripts/check_handoff_lef.tcl

# A copy with the outline 1 um wider, a NoC pin on the south edge and a supply shape on M7.
check-handoff-lef-bad: $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_LAYOUT)/final.def
	@mkdir -p $(HANDOFF_BAD)
	@log=$(HANDOFF_BAD)/check_lef.log; \
	if HANDOFF_LEF=$< HANDOFF_DEF=$(HANDOFF_LAYOUT)/final.def HANDOFF_PLANT=$(HANDOFF_BAD)/$(DESIGN).lef \
	    tclsh scripts/check_handoff_lef.tcl > $$log 2>&1; then \
	  echo "LEF check passed the broken copy"; exit 1; \
	fi; \
	for rule in outline "pin side" "supplies VDD"; do \
	  grep -q "^FAIL $$rule" $$log || { echo "LEF check missed the broken $$rule"; tail -n 5 $$log; exit 1; }; \
	done; \
	echo "LEF check rejected the broken copy:"; grep '^FAIL' $$log
