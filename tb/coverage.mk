# line and branch coverage of rtl/ over every run of the bench, from the project root: make -f tb/coverage.mk coverage

ifndef BENCH_RUNS
include tb/bench.mk
endif

COVERAGE_DIR ?= build/verify/coverage
COVERAGE_OUT ?= $(COVERAGE_DIR)
COVERAGE_JOBS ?= 2
COVERAGE_MIN_LINES ?= 90
COVERAGE_MIN_BRANCHES ?= 90

# the bench's runs and those that sign-off makes at both levels
COVERAGE_SIGNOFF_RUNS := $(shell python3 -c 'import json, sys; print(" ".join(arg[6:] for path in sys.argv[1:] for arg in json.load(open(path))["bench"]["plusargs"] if arg.startswith("+test=")))' designs/lpm_port.json design.json)
COVERAGE_SIGNOFF_STATUS := $(.SHELLSTATUS)
COVERAGE_RUNS ?= $(sort $(BENCH_RUNS) $(COVERAGE_SIGNOFF_RUNS))
COVERAGE_BINARY := $(COVERAGE_DIR)/obj/Vlpm_tb

.PHONY: coverage coverage-build coverage-cases

coverage-build: $(COVERAGE_BINARY)

$(COVERAGE_BINARY): $(BENCH_RTL) $(BENCH_FILES) $(BENCH_INCLUDES)
	@mkdir -p $(COVERAGE_DIR)
	@start=$$(date +%s); \
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(COVERAGE_JOBS) --coverage-line \
	  --top lpm_tb -Itb -Itb/ref $(BENCH_CELLS) $(BENCH_RTL) $(BENCH_FILES) -Mdir $(COVERAGE_DIR)/obj > $(COVERAGE_DIR)/build.log 2>&1 \
	  || { tail -40 $(COVERAGE_DIR)/build.log; exit 1; }; \
	echo "coverage build: $$(( $$(date +%s) - start )) s"

# every run must pass, since coverage from a failing run counts nothing
coverage: $(COVERAGE_BINARY)
	@test "$(COVERAGE_SIGNOFF_STATUS)" = 0 || { echo "the sign-off runs could not be read from designs/lpm_port.json and design.json"; exit 1; }
	@test -n "$(strip $(COVERAGE_RUNS))" || { echo "no runs to measure"; exit 1; }
	@start=$$(date +%s); rm -rf $(COVERAGE_OUT)/runs $(COVERAGE_OUT)/annotated; mkdir -p $(COVERAGE_OUT)/runs; \
	printf '%s\n' $(COVERAGE_RUNS) | xargs -P $(COVERAGE_JOBS) -I RUN sh -c \
	  '$(COVERAGE_BINARY) +test=RUN +period_ns=$(BENCH_PERIOD_NS) +verilator+coverage+file+$(COVERAGE_OUT)/runs/RUN.dat \
	    > $(COVERAGE_OUT)/runs/RUN.log 2>&1; true'; \
	failed=0; for run in $(COVERAGE_RUNS); do \
	  last=$$(grep -v '^- ' $(COVERAGE_OUT)/runs/$$run.log | grep -v '^$$' | tail -1); \
	  test "$$last" = "BENCH PASS" -a -f $(COVERAGE_OUT)/runs/$$run.dat || { echo "$$run: $${last:-no output}"; failed=1; }; \
	done; \
	echo "coverage runs: $(words $(COVERAGE_RUNS)) in $$(( $$(date +%s) - start )) s"; \
	test $$failed -eq 0 || exit 1; \
	verilator_coverage --write $(COVERAGE_OUT)/merged.dat --write-info $(COVERAGE_OUT)/merged.info \
	  --annotate $(COVERAGE_OUT)/annotated $(COVERAGE_OUT)/runs/*.dat > $(COVERAGE_OUT)/merge.log 2>&1 \
	  || { cat $(COVERAGE_OUT)/merge.log; exit 1; }; \
	python3 checks/coverage.py --info $(COVERAGE_OUT)/merged.info --sources rtl \
	  --min-lines $(COVERAGE_MIN_LINES) --min-branches $(COVERAGE_MIN_BRANCHES) --uncovered $(COVERAGE_OUT)/uncovered.txt

# each case narrows the runs or the sources, and the figure must then fall below the bar
coverage-cases: $(COVERAGE_BINARY)
	@passed=0; failed=0; \
	for case in tests/cases/coverage_*.mk; do \
	  name=$$(basename $$case .mk); log=$(COVERAGE_DIR)/case_$$name.log; \
	  if $(MAKE) --no-print-directory -f tb/coverage.mk -f $$case coverage COVERAGE_OUT=$(COVERAGE_DIR)/case_$$name > $$log 2>&1; then \
	    echo "$$name: passed, but should fail"; failed=$$((failed + 1)); \
	  elif grep -q '^coverage FAIL' $$log; then \
	    echo "$$name: refused, $$(grep '^coverage FAIL' $$log)"; passed=$$((passed + 1)); \
	  else \
	    echo "$$name: the check did not run"; tail -5 $$log; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$passed -gt 0 -a $$failed -eq 0
