# TESTBENCH IN THE SIMULATOR
# The same runs as make bench, which builds them in Verilator as sign-off does.
.PHONY: bench-simulator

bench-simulator: $(BENCH_DIR)/bench.f
	@mkdir -p $(BENCH_DIR)/poppy_runs
	$(call bench_runs,poppy_runs,$(SIM_BENCH))
