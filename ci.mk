# CONTINUOUS INTEGRATION
SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-function ci-early check-sdc check-sdc-bad

ci:
	bash .ci/run

ci-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(CI_FUNCTION_CHECKS) -j $(PNR_THREADS) --out build/signoff/ci_function

ci-early: $(BUILD_DIR)/detail_place.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/detail_place.def -j $(PNR_THREADS) --out build/signoff/ci_early

# SDC CHECK
# The second target must see the check fail on a copy of the SDC without the aging derate.
check-sdc:
	tclsh scripts/check_sdc.tcl

check-sdc-bad:
	tclsh scripts/check_sdc.tcl --demo-failure
