# TOOLS
SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
# The testbench runs in the simulator from the file list that the bench's make fragment writes.
SIM_BENCH = $(SIM) sim -f $(BENCH_DIR)/bench.f --top $(BENCH_TOP)
EQ ?= eqcheck

# Own checks in the simulator start from X. Netlist runs take the cell models without their
# timing.
SIM_FOUR_STATE = $(SIM) sim --timescale 1ns/1ps --threads 2 --build-threads 2
SIM_NETLIST = $(SIM) sim -nospecify --timescale 1ns/1ps --threads 2 --build-threads 2

# SYNTHESIS
# The first flavour gives the flip-flops. SLVT is taken only where a path needs it.
SYNTH_VT ?= LVT SLVT
SYNTH_THREADS ?= 8
RTL_FILE_LIST ?= rtl/files.f
SYNTH_DIR := $(BUILD_DIR)/synth
RTL_SOURCES = $(shell sed -e 's/\#.*//' $(RTL_FILE_LIST) 2>/dev/null)

$(SYNTH_DIR)/synth.v: $(RTL_FILE_LIST) $(RTL_SOURCES) constraints/manghen_zns.sdc tools/synth.tcl
	mkdir -p $(@D)
	rm -rf $(@D)/stages
	SYNTH_VT="$(SYNTH_VT)" SYNTH_THREADS=$(SYNTH_THREADS) \
	  $(SYNTH) tools/synth.tcl $(@D) $(RTL_FILE_LIST) > $(@D)/synth.log 2>&1 \
	  || { tail -n 20 $(@D)/synth.log; exit 1; }
	cat $(@D)/synth_summary.txt

# EQUIVALENCE
# The placed netlist is written from the last placed database, with its flip-flops swapped
# for scan flops and the chains stitched.
EQ_THREADS ?= 8
EQ_BUDGET_S ?= 3600
EQ_DIR := $(BUILD_DIR)/eqcheck
EQ_PLACED_DB ?= $(BUILD_DIR)/detail_place.odb
EQ_PLACED_NETLIST ?= $(EQ_DIR)/placed.v
EQ_ENV = SYNTH="$(SYNTH)" EQ="$(EQ)" EQ_THREADS=$(EQ_THREADS) EQ_BUDGET_S=$(EQ_BUDGET_S)

equivalence-synth: $(SYNTH_DIR)/synth.v
	$(EQ_ENV) tclsh tools/eqcheck.tcl synth $(EQ_DIR)/synth $< $(SYNTH_DIR) $(RTL_FILE_LIST)

$(EQ_DIR)/placed.v: $(EQ_PLACED_DB) tools/placed_netlist.tcl
	mkdir -p $(@D)
	PLACED_DB=$< PLACED_NETLIST=$@ $(PNR) -no_init -no_splash -exit tools/placed_netlist.tcl > $(@D)/placed_netlist.log 2>&1 \
	  || { tail -n 20 $(@D)/placed_netlist.log; exit 1; }

equivalence: $(EQ_PLACED_NETLIST) $(SYNTH_DIR)/synth.v
	$(EQ_ENV) tclsh tools/eqcheck.tcl placed $(EQ_DIR)/placed $< $(SYNTH_DIR) $(RTL_FILE_LIST)

.PHONY: equivalence-synth equivalence

# MUTANT PROOFS
# Mutants that the testbench cannot catch because no port shows them are proved equal to the
# RTL, and a mutant that the testbench catches has to fail the same proof. Mutant 96 holds only
# with the clock ratio of the interface, and control 4 fails under that same clock rule.
MUTANT_PROOF_DIR := $(BUILD_DIR)/mutant_proofs
MUTANT_PROOFS ?= 93 108 96
MUTANT_CONTROLS ?= 2 4

mutant-proofs:
	@failed=0; \
	for mutant in $(MUTANT_PROOFS); do \
	  python3 tools/mutant_proof.py $$mutant $(MUTANT_PROOF_DIR)/$$mutant || failed=$$((failed + 1)); \
	done; \
	for mutant in $(MUTANT_CONTROLS); do \
	  python3 tools/mutant_proof.py $$mutant $(MUTANT_PROOF_DIR)/control_$$mutant --expect fail || failed=$$((failed + 1)); \
	done; \
	[ $$failed -eq 0 ] || { echo "$$failed mutant proofs did not end as expected, logs in $(MUTANT_PROOF_DIR)"; exit 1; }

.PHONY: mutant-proofs
