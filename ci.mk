# CONTINUOUS INTEGRATION
SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-function ci-eco-function ci-early check-sdc check-sdc-bad

ci:
	bash .ci/run

ci-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(CI_FUNCTION_CHECKS) -j $(PNR_THREADS) --out build/signoff/ci_function

# Revision 02's testbench runs on its patched RTL, with the lock and the design checks.
ci-eco-function: $(ECO_RTL_FILE_LIST)
	$(SIGNOFF) run signoff/$(DESIGN)_eco1.toml --only lock,design,bench -j $(PNR_THREADS) --out build/signoff/ci_eco_function

ci-early: $(BUILD_DIR)/detail_place.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/detail_place.def -j $(PNR_THREADS) --out build/signoff/ci_early

# SDC CHECK
# The second target must see the check fail on a copy of the SDC without the aging derate.
check-sdc:
	tclsh scripts/check_sdc.tcl

check-sdc-bad:
	tclsh scripts/check_sdc.tcl --demo-failure

# PLACED DESIGN CHECK
# Constraint queries that match nothing, unconstrained endpoints in either mode, and supply
# pins on no net fail the placed design. The second target plants one of each.
check-placed: $(BUILD_DIR)/detail_place.odb
	CHECK_STAGE=detail_place $(PNR_RUN) scripts/check_placed.tcl > $(BUILD_DIR)/logs/check_placed.log 2>&1 \
	  || { grep -E "^(PASS|FAIL|  )" $(BUILD_DIR)/logs/check_placed.log; exit 1; }
	@grep -E "^(PASS|FAIL)" $(BUILD_DIR)/logs/check_placed.log

check-placed-bad: $(BUILD_DIR)/detail_place.odb
	@if CHECK_STAGE=detail_place CHECK_BREAK=1 $(PNR_RUN) scripts/check_placed.tcl > $(BUILD_DIR)/logs/check_placed_bad.log 2>&1; then \
	  echo "check_placed passed a broken design"; exit 1; \
	fi; \
	for rule in "queries func" "endpoints shift" supplies; do \
	  grep -q "^FAIL $$rule" $(BUILD_DIR)/logs/check_placed_bad.log \
	    || { echo "check_placed missed the broken $$rule"; exit 1; }; \
	done; \
	echo "check_placed rejected the broken design"

.PHONY: check-placed check-placed-bad
