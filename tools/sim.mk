# four-state runs of the testbench in poppy, from the project root: make -f tools/sim.mk sim-poppy

include tb/bench.mk

POPPY_DIR ?= build/tb/poppy
POPPY_RUNS ?= latency core_reset phy_reset

.PHONY: sim-poppy

# poppy compiles and runs at once; a run passes when its last line is BENCH PASS
sim-poppy:
	@mkdir -p $(POPPY_DIR)
	@status=0; for run in $(POPPY_RUNS); do \
	  poppy sim +incdir+tb +incdir+tb/ref --timescale 1ns/1ps $(BENCH_CELLS) $(BENCH_RTL) $(BENCH_FILES) --top lpm_tb \
	    +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $(POPPY_DIR)/$$run.log 2>&1; \
	  last=$$(grep -v '^$$' $(POPPY_DIR)/$$run.log | tail -1); \
	  printf '%-12s %s\n' $$run "$$last"; \
	  test "$$last" = "BENCH PASS" || status=1; \
	done; exit $$status
