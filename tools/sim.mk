# four-state runs of the testbench in poppy, from the project root: make -f tools/sim.mk sim-poppy

include tb/bench.mk

POPPY_DIR ?= build/tb/poppy
POPPY_RUNS ?= latency core_reset phy_reset
POPPY_THREADS ?= 1

.PHONY: sim-poppy

# poppy compiles and runs at once. A run passes when poppy exits with 0, its log has no
# ERROR, FATAL or compile error line, and the last line is BENCH PASS, since the bench
# cannot see the RTL's assertions
sim-poppy:
	@mkdir -p $(POPPY_DIR)
	@status=0; for run in $(POPPY_RUNS); do \
	  log=$(POPPY_DIR)/$$run.log; \
	  start=$$(date +%s.%N); \
	  poppy sim --threads $(POPPY_THREADS) +incdir+tb +incdir+tb/ref --timescale 1ns/1ps $(BENCH_CELLS) $(BENCH_RTL) \
	    $(BENCH_FILES) --top lpm_tb +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  code=$$?; \
	  end=$$(date +%s.%N); \
	  errors=$$(grep -c -E '^(ERROR|FATAL):|: error:' $$log); \
	  last=$$(grep -v '^$$' $$log | tail -1); \
	  result=PASS; \
	  if [ $$code -ne 0 ] || [ $$errors -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then result=FAIL; status=1; fi; \
	  printf '%-21s %-4s %6.2f s  exit %s, %s errors, last line %s\n' $$run $$result \
	    $$(echo "$$end - $$start" | bc) $$code $$errors "$$last"; \
	done; exit $$status
