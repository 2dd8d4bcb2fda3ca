# the continuous-integration set, in the order that fails fastest; a step that runs nothing fails
CI_JOBS ?= 12
CI_OUT := build/ci
CI_STEPS := function-lpm_port function-brezno_lpm reset-x coverage lpm_port-ci scan-shift-lpm_port early-lpm_port \
  brezno_lpm-synth early-brezno_lpm

.PHONY: ci $(addprefix ci-,$(CI_STEPS))

ci:
	@mkdir -p $(CI_OUT); passed=0; failed=0; start=$$(date +%s); \
	for step in $(CI_STEPS); do \
	  step_start=$$(date +%s); \
	  if $(MAKE) --no-print-directory ci-$$step > $(CI_OUT)/$$step.log 2>&1 \
	    && ! grep -q 'Nothing to be done' $(CI_OUT)/$$step.log; then \
	    passed=$$((passed + 1)); verdict=passed; \
	  else \
	    failed=$$((failed + 1)); verdict=FAILED; tail -25 $(CI_OUT)/$$step.log; \
	  fi; \
	  printf '%-22s %-7s %5d s\n' $$step $$verdict $$(( $$(date +%s) - step_start )); \
	done; \
	echo "ci: $$(( $$(date +%s) - start )) s"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# bench, mutants and the lock on each level's RTL; phony targets take no pattern rule, so each is written out
ci-function-lpm_port:
	signoff run signoff/lpm_port.toml --only lock,design,bench,mutants -j $(CI_JOBS) --out $(CI_OUT)/function_lpm_port

ci-function-brezno_lpm:
	signoff run signoff/brezno_lpm.toml --only lock,design,bench,mutants -j $(CI_JOBS) --out $(CI_OUT)/function_brezno_lpm

ci-lpm_port-ci:
	$(MAKE) --no-print-directory lpm_port-ci

# constraints and taps before routing
ci-early-lpm_port: $(LPM_PORT_RESULTS)/3_place.def
	signoff run signoff/lpm_port.toml --early $< -j $(CI_JOBS) --out $(CI_OUT)/early_lpm_port

ci-brezno_lpm-synth:
	$(MAKE) --no-print-directory brezno_lpm-synth

ci-early-brezno_lpm:
	signoff run signoff/brezno_lpm.toml --early build/brezno_lpm/synth/brezno_lpm.v -j $(CI_JOBS) --out $(CI_OUT)/early_brezno_lpm
