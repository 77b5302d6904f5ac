# OWN CHECKS
# The project's checks of what the sign-off command does not measure. They judge what is
# already built and fail on a missing input, so that a check never starts the flow; make
# signoff builds every stage first. Each has a second target that plants a fault in a copy
# under build/own_checks and must see its check fail.
OWN_DIR := build/own_checks
PYTHON ?= python3

.PHONY: signoff check-spares check-spares-bad check-scan check-scan-bad check-reset-x check-reset-x-bad check-slvt check-slvt-bad \
  check-clock-tree check-clock-tree-bad check-clock-slew check-clock-slew-bad hold-buffers hold-buffers-bad check-ready-tree check-ready-tree-bad

# SCAN SHIFT
# Chains are traced in the netlist and checked against the lengths that stitching reported.
SCAN_NETLIST ?= $(BUILD_DIR)/place/placed.v
SCAN_STITCH_REPORT ?= $(BUILD_DIR)/reports/scan_order.rpt
SCAN_RUN = $(PYTHON) scripts/scan_shift.py --netlist $(SCAN_NETLIST) --simulator "$(SIM_NETLIST)" \
  --platform $(PLATFORM_DIR)

check-scan:
	$(SCAN_RUN) --work $(OWN_DIR)/scan $(if $(SCAN_STITCH_REPORT),--stitch-report $(SCAN_STITCH_REPORT))

# Two faulted copies, one with the scan inputs of two flops on different chains exchanged
# and one with a scan input left open, are simulated against the chains of the netlist.
check-scan-bad:
	@mkdir -p $(OWN_DIR)
	@for fault in swap cut; do \
	  log=$(OWN_DIR)/scan_bad_$$fault.log; \
	  if $(SCAN_RUN) --work $(OWN_DIR)/scan_bad_$$fault --plant $$fault > $$log 2>&1; then \
	    echo "scan shift passed a netlist with the $$fault fault"; exit 1; \
	  fi; \
	  grep -q '^MISMATCH' $$log || { echo "scan shift failed without a mismatch on the $$fault fault"; tail -n 5 $$log; exit 1; }; \
	  echo "scan shift rejected the $$fault fault: $$(grep '^planted' $$log | cut -d' ' -f2-)"; \
	done

# FOUR-STATE RESET
RESET_X_DIR := $(OWN_DIR)/reset_x
RESET_X_FILE_LIST ?= $(RTL_FILE_LIST)
RESET_X_FILES = $(shell sed -e 's/\#.*//' $(RESET_X_FILE_LIST)) $(wildcard models/*.v) tests/reset_x_tb.sv

reset_x_run = $(SIM_FOUR_STATE) -f $(1)/files.f --top reset_x_tb > $(1)/sim.log 2>&1

check-reset-x:
	@mkdir -p $(RESET_X_DIR)
	@for file in $(RESET_X_FILES); do echo $$file; done > $(RESET_X_DIR)/files.f
	$(call reset_x_run,$(RESET_X_DIR)) || { grep -E '^(UNKNOWN|RESET-X|tag)|rror' $(RESET_X_DIR)/sim.log; exit 1; }
	@grep -E '^(UNKNOWN|OUTPUT|tag|RESET-X)' $(RESET_X_DIR)/sim.log | grep -v '^OUTPUT scan_out'
	@grep -q '^RESET-X PASS' $(RESET_X_DIR)/sim.log

# The copy of the GC port loses the reset of gc_valid, which the check must then see unknown.
check-reset-x-bad:
	@mkdir -p $(RESET_X_DIR)_bad
	sed -e "/if (rst) begin/,/end else begin/{/gc_valid <= 1'b0;/d}" rtl/zns_gc_port.sv > $(RESET_X_DIR)_bad/zns_gc_port.sv
	@! cmp -s rtl/zns_gc_port.sv $(RESET_X_DIR)_bad/zns_gc_port.sv || { echo "no reset of gc_valid to remove"; exit 1; }
	@for file in $(subst rtl/zns_gc_port.sv,$(RESET_X_DIR)_bad/zns_gc_port.sv,$(RESET_X_FILES)); do \
	  echo $$file; \
	done > $(RESET_X_DIR)_bad/files.f
	@if $(call reset_x_run,$(RESET_X_DIR)_bad); then echo "reset check passed gc_valid without its reset"; exit 1; fi
	@grep -q '^UNKNOWN gc_valid' $(RESET_X_DIR)_bad/sim.log || { echo "reset check failed without naming gc_valid"; exit 1; }
	@echo "reset check rejected the copy without the reset of gc_valid: $$(grep '^UNKNOWN' $(RESET_X_DIR)_bad/sim.log)"

# SLVT SHARE
# The latest layout stage there is, or else the synthesized netlist.
SLVT_DESIGN ?= $(firstword $(wildcard $(addprefix $(BUILD_DIR)/,final.def eco.def detail_route.def \
  global_route.def cts.def detail_place.def)) $(NETLIST))

check-slvt:
	$(PYTHON) scripts/vt_share.py $(SLVT_DESIGN)

check-slvt-bad:
	@mkdir -p $(OWN_DIR)/slvt
	@if $(PYTHON) scripts/vt_share.py $(SLVT_DESIGN) --plant $(OWN_DIR)/slvt/too_many_slvt$(suffix $(SLVT_DESIGN)) \
	    > $(OWN_DIR)/slvt/bad.log 2>&1; then \
	  echo "SLVT check passed a copy with 40% SLVT"; exit 1; \
	fi
	@grep -q '^FAIL SLVT share' $(OWN_DIR)/slvt/bad.log || { tail -n 5 $(OWN_DIR)/slvt/bad.log; exit 1; }
	@echo "SLVT check rejected the copy: $$(grep '^FAIL' $(OWN_DIR)/slvt/bad.log)"

# CLOCK TREE
# Insertion delay and skew at the slow and fast corners, on the routed database if there is
# one, or else on the clock tree's, with the NoC response registers held to their own window.
# The second target must see a skew limit and a window of 1 ps refused.
CLOCK_TREE_DB ?= $(firstword $(wildcard $(BUILD_DIR)/final.odb) $(BUILD_DIR)/cts.odb)

check-clock-tree:
	@mkdir -p $(OWN_DIR)/clock_tree
	@failed=0; \
	for corner in slow fast; do \
	  log=$(OWN_DIR)/clock_tree/$$corner.log; \
	  CLOCK_TREE_DB=$(CLOCK_TREE_DB) CLOCK_TREE_CORNER=$$corner $(PNR_RUN) scripts/clock_tree.tcl > $$log 2>&1 \
	    || failed=1; \
	  grep -E '^(corner|clock |clk |reg_clk |PASS|FAIL)' $$log || tail -n 5 $$log; \
	  grep -q '^PASS clk register' $$log && grep -q '^PASS reg_clk register' $$log || failed=1; \
	  [ $$(grep -c '^PASS clk response window' $$log) -eq 2 ] || failed=1; \
	  ! grep -q '^FAIL' $$log || failed=1; \
	done; \
	exit $$failed

check-clock-tree-bad:
	@mkdir -p $(OWN_DIR)/clock_tree
	@if CLOCK_TREE_DB=$(CLOCK_TREE_DB) CLOCK_TREE_CORNER=slow CLOCK_TREE_SKEW_LIMIT_PS=1 $(PNR_RUN) \
	    scripts/clock_tree.tcl > $(OWN_DIR)/clock_tree/bad.log 2>&1; then \
	  echo "clock tree check passed a skew limit of 1 ps"; exit 1; \
	fi
	@grep -q '^FAIL clk register skew' $(OWN_DIR)/clock_tree/bad.log || { tail -n 5 $(OWN_DIR)/clock_tree/bad.log; exit 1; }
	@echo "clock tree check rejected a limit of 1 ps: $$(grep '^FAIL clk register' $(OWN_DIR)/clock_tree/bad.log)"
	@if CLOCK_TREE_DB=$(CLOCK_TREE_DB) CLOCK_TREE_CORNER=fast CLOCK_TREE_WINDOW_PS=1 $(PNR_RUN) \
	    scripts/clock_tree.tcl > $(OWN_DIR)/clock_tree/bad_window.log 2>&1; then \
	  echo "clock tree check passed a response window of 1 ps"; exit 1; \
	fi
	@grep -q '^FAIL clk response window' $(OWN_DIR)/clock_tree/bad_window.log || { tail -n 5 $(OWN_DIR)/clock_tree/bad_window.log; exit 1; }
	@echo "clock tree check rejected a response window of 1 ps: $$(grep -m1 '^FAIL clk response' $(OWN_DIR)/clock_tree/bad_window.log)"

# CLOCK SLEW
# Slew at every pin of the clock network on sign-off's parasitics, at SS, TT and FF in both
# modes, held to the specification's 45 ps for clock nets. The three corners of a mode run side
# by side. The second target must see a register's clock pin taken off the network and a leaf
# buffer made a BUFx2 refused.
CLOCK_SLEW_DB ?= $(BUILD_DIR)/final.odb
CLOCK_SLEW_SPEF ?= $(basename $(CLOCK_SLEW_DB)).spef
CLOCK_SLEW_RUN = CLOCK_SLEW_DB=$(CLOCK_SLEW_DB) CLOCK_SLEW_SPEF=$(CLOCK_SLEW_SPEF) $(PNR) -threads 2 -no_splash -exit \
  scripts/clock_slew.tcl

check-clock-slew: $(CLOCK_SLEW_SPEF)
	@mkdir -p $(OWN_DIR)/clock_slew
	@failed=0; \
	for mode in func shift; do \
	  for corner in SS TT FF; do \
	    CLOCK_SLEW_CORNER=$$corner CLOCK_SLEW_MODE=$$mode $(CLOCK_SLEW_RUN) \
	      > $(OWN_DIR)/clock_slew/$${mode}_$$corner.log 2>&1 & \
	  done; \
	  wait; \
	  for corner in SS TT FF; do \
	    log=$(OWN_DIR)/clock_slew/$${mode}_$$corner.log; \
	    grep -E '^(corner|  |PASS|FAIL)' $$log || tail -n 5 $$log; \
	    grep -q "^PASS clock slew at $$corner in $$mode" $$log && ! grep -q '^FAIL' $$log || failed=1; \
	  done; \
	done; \
	exit $$failed

check-clock-slew-bad: $(CLOCK_SLEW_SPEF)
	@mkdir -p $(OWN_DIR)/clock_slew
	@if CLOCK_SLEW_CORNER=SS CLOCK_SLEW_MODE=func CLOCK_SLEW_BREAK=1 $(CLOCK_SLEW_RUN) \
	    > $(OWN_DIR)/clock_slew/bad.log 2>&1; then \
	  echo "clock slew check passed the planted faults"; exit 1; \
	fi
	@for fault in "the clock network reaches" "clock slew at SS in func"; do \
	  grep -q "^FAIL $$fault" $(OWN_DIR)/clock_slew/bad.log \
	    || { echo "clock slew check missed: $$fault"; grep -v '^  ' $(OWN_DIR)/clock_slew/bad.log | tail -n 5; exit 1; }; \
	done
	@echo "clock slew check rejected the planted faults:"; grep '^FAIL' $(OWN_DIR)/clock_slew/bad.log

# HOLD BUFFERS
# Hold-repair buffers of the final netlist, by cell and by the pins that they drive. The
# second target gives the count a netlist cut short, which it must refuse.
HOLD_NETLIST ?= $(BUILD_DIR)/final.v

hold-buffers:
	$(PYTHON) scripts/hold_buffers.py $(HOLD_NETLIST)

hold-buffers-bad:
	@mkdir -p $(OWN_DIR)/hold_buffers
	@head -c 200000 $(HOLD_NETLIST) > $(OWN_DIR)/hold_buffers/cut.v
	@if $(PYTHON) scripts/hold_buffers.py $(OWN_DIR)/hold_buffers/cut.v > $(OWN_DIR)/hold_buffers/bad.log 2>&1; then \
	  echo "hold buffer count read a netlist cut short"; exit 1; \
	fi
	@grep -q '^FAIL' $(OWN_DIR)/hold_buffers/bad.log || { tail -n 5 $(OWN_DIR)/hold_buffers/bad.log; exit 1; }
	@echo "hold buffer count refused the cut netlist: $$(grep '^FAIL' $(OWN_DIR)/hold_buffers/bad.log)"

# SPARE CELLS
# Spares by cell and by the unit that each cluster sits in, the farthest point of the rows from
# a cluster, and for every spare gate that is not used, its inputs on its tie and its output
# open. SPARE_USED_MAX is the count that a change may use. The second target must see a cut
# tie, a loaded spare output and a missing gate refused.
SPARE_CHECK_DB ?= $(BUILD_DIR)/final.odb
SPARE_USED_MAX ?= 0

check-spares:
	@mkdir -p $(OWN_DIR)/spares
	SPARE_DB=$(SPARE_CHECK_DB) SPARE_USED_MAX=$(SPARE_USED_MAX) $(PNR_RUN) scripts/spare_cells.tcl \
	  > $(OWN_DIR)/spares/check.log 2>&1 || { grep -v '^read\|generated-by' $(OWN_DIR)/spares/check.log; exit 1; }
	@grep -v '^read\|generated-by' $(OWN_DIR)/spares/check.log

check-spares-bad:
	@mkdir -p $(OWN_DIR)/spares
	@if SPARE_DB=$(SPARE_CHECK_DB) SPARE_BREAK=1 $(PNR_RUN) scripts/spare_cells.tcl > $(OWN_DIR)/spares/bad.log 2>&1; then \
	  echo "spare check passed a broken copy"; exit 1; \
	fi; \
	for fault in "spare_3_nand2/A is on no net" "2 spare cells used" "cluster 7 has no xor2"; do \
	  grep -q "^FAIL $$fault" $(OWN_DIR)/spares/bad.log || { echo "spare check missed: $$fault"; tail -n 5 $(OWN_DIR)/spares/bad.log; exit 1; }; \
	done; \
	echo "spare check rejected the broken copy: $$(grep -c '^FAIL' $(OWN_DIR)/spares/bad.log) failures"

# READY TREE
# The tree of noc_req_ready on the final database: every select reached from the port through
# one tree cell at each level, each with the master the tree gave it, and the branch spread at
# SS on sign-off's parasitics. The second target must see a resized group inverter, a buffer
# between the tree and a select, and a select fed from outside the tree refused.
READY_TREE_DB ?= $(BUILD_DIR)/final.odb
READY_TREE_SPEF ?= $(basename $(READY_TREE_DB)).spef

check-ready-tree: $(READY_TREE_SPEF)
	@mkdir -p $(OWN_DIR)/ready_tree
	READY_TREE_DB=$(READY_TREE_DB) READY_TREE_SPEF=$(READY_TREE_SPEF) $(PNR_RUN) scripts/ready_tree.tcl \
	  > $(OWN_DIR)/ready_tree/check.log 2>&1 || { grep -v '^read\|generated-by' $(OWN_DIR)/ready_tree/check.log; exit 1; }
	@grep -E '^(selects|level|path|branch|PASS|FAIL)' $(OWN_DIR)/ready_tree/check.log

check-ready-tree-bad: $(READY_TREE_SPEF)
	@mkdir -p $(OWN_DIR)/ready_tree
	@if READY_TREE_DB=$(READY_TREE_DB) READY_TREE_SPEF=$(READY_TREE_SPEF) READY_TREE_BREAK=1 $(PNR_RUN) \
	    scripts/ready_tree.tcl > $(OWN_DIR)/ready_tree/bad.log 2>&1; then \
	  echo "ready tree check passed a broken tree"; exit 1; \
	fi; \
	for fault in "ready_tree_group2_true is INVx11" "reaches planted_tree_pad" "reaches no driver"; do \
	  grep -q "^FAIL .*$$fault" $(OWN_DIR)/ready_tree/bad.log \
	    || { echo "ready tree check missed: $$fault"; grep '^FAIL\|rror' $(OWN_DIR)/ready_tree/bad.log | head; exit 1; }; \
	done; \
	echo "ready tree check rejected the broken tree: $$(grep -c '^FAIL' $(OWN_DIR)/ready_tree/bad.log) failures"

# SIGN-OFF
# Every stage is built from the sources: revision 01's layout, then revision 02 as the
# metal-only ECO on it, with its patched RTL synthesized anew for the equivalence check. The
# sign-off command runs whole for each speed grade of each revision, and then every own check
# runs on each revision, the scan shift on the final netlist. The own checks that depend on
# the grade hold both: the SDC check reads both grades' constraints, the clock tree check takes
# the tighter grade's spread rule and the IR script both grades' macro power. Revision 02
# shares revision 01's constraints and placement, which sign-off's frozen check holds equal,
# so the SDC and floorplan checks run once. A failure does not stop the rest, and the exit
# status tells whether anything failed. Only SIGNOFF PASS counts as a pass: an open verdict
# leaves the design not signed off, whatever the pending list holds. Each run writes its
# figures to runs/signoff.csv, to be committed with the layout they come from. The two grades
# of a revision run side by side, about 11 GB each.
SIGNOFF_JOBS ?= 4
SIGNOFF_GRADES := $(DESIGN) $(DESIGN)_1ghz $(DESIGN)_eco1 $(DESIGN)_eco1_1ghz
SIGNOFF_CHECKS := check-sdc check-floorplan clock-layers check-scan check-reset-x check-slvt check-clock-tree check-clock-slew ir-drop \
  hold-buffers check-spares check-ready-tree
REV02_CHECKS := clock-layers check-scan check-reset-x check-slvt check-clock-tree check-clock-slew ir-drop hold-buffers check-spares \
  eco-layers check-ready-tree
REV02_CHECK_VARS = OWN_DIR=$(OWN_DIR)/rev02 CLOCK_LAYERS_DB=$(ECO_DIR)/final.odb IR_FINAL_DB=$(ECO_DIR)/final.odb \
  IR_SIGNOFF_LEVEL=$(DESIGN)_eco1 \
  SCAN_NETLIST=$(ECO_DIR)/final.v RESET_X_FILE_LIST=$(ECO_RTL_FILE_LIST) SLVT_DESIGN=$(ECO_DIR)/final.def \
  CLOCK_TREE_DB=$(ECO_DIR)/final.odb CLOCK_SLEW_DB=$(ECO_DIR)/final.odb HOLD_NETLIST=$(ECO_DIR)/final.v SPARE_CHECK_DB=$(ECO_DIR)/final.odb \
  SPARE_USED_MAX=120 READY_TREE_DB=$(ECO_DIR)/final.odb

signoff: $(BUILD_DIR)/final.gds $(BUILD_DIR)/final.def $(NETLIST) $(ECO_DIR)/final.gds $(ECO_DIR)/final.def \
    $(ECO_DIR)/synth/synth.v
	@mkdir -p $(OWN_DIR)/signoff
	@failed=0; \
	summary=""; \
	for pair in "$(DESIGN) $(DESIGN)_1ghz" "$(DESIGN)_eco1 $(DESIGN)_eco1_1ghz"; do \
	  start=$$(date +%s); \
	  for grade in $$pair; do \
	    $(SIGNOFF) run signoff/$$grade.toml -j $(SIGNOFF_JOBS) --record --out build/signoff/$$grade \
	      > $(OWN_DIR)/signoff/$$grade.log 2>&1 & \
	  done; \
	  wait; \
	  for grade in $$pair; do \
	    log=$(OWN_DIR)/signoff/$$grade.log; \
	    grep -q '^SIGNOFF PASS' $$log && verdict=pass || { verdict=FAIL; failed=$$((failed + 1)); }; \
	    summary="$$summary"$$(printf '%-24s %-5s %6d s  %s' $$grade $$verdict $$(( $$(date +%s) - start )) \
	      "$$(grep -E '^SIGNOFF ' $$log | tail -n 1)")$$'\n'; \
	  done; \
	done; \
	for check in $(SIGNOFF_CHECKS) $(addprefix rev02:,$(REV02_CHECKS)); do \
	  start=$$(date +%s); \
	  case $$check in \
	    rev02:*) target=$${check#rev02:}; vars="$(REV02_CHECK_VARS)"; log=$(OWN_DIR)/signoff/rev02_$$target.log ;; \
	    *) target=$$check; vars=""; log=$(OWN_DIR)/signoff/$$check.log ;; \
	  esac; \
	  $(MAKE) --no-print-directory $$target SCAN_NETLIST=$(BUILD_DIR)/final.v $$vars > $$log 2>&1 \
	    && verdict=pass || { verdict=FAIL; failed=$$((failed + 1)); }; \
	  summary="$$summary"$$(printf '%-24s %-5s %6d s  %s' $$check $$verdict $$(( $$(date +%s) - start )) $$log)$$'\n'; \
	done; \
	printf '%s' "$$summary"; \
	[ $$failed -eq 0 ] || { echo "$$failed of $(words $(SIGNOFF_GRADES) $(SIGNOFF_CHECKS) $(REV02_CHECKS)) failed"; exit 1; }
