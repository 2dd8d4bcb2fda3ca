# the whole sign-off, outside CI: each level from the committed sources to GDS, the sign-off command on it,
# then the project's own checks; every step runs even after an earlier one fails, and the summary decides
SIGNOFF_JOBS ?= 4
SIGNOFF_TOP_JOBS ?= 4
SIGNOFF_OUT := build/signoff
SIGNOFF_STEPS := lpm_port-layout lpm_port-signoff brezno_lpm-layout brezno_lpm-signoff \
  lpm_port-own brezno_lpm-own scan-shift reset-x coverage

.PHONY: signoff $(addprefix signoff-,$(SIGNOFF_STEPS))

signoff:
	@mkdir -p $(SIGNOFF_OUT); passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  step_start=$$(date +%s); \
	  if $(MAKE) --no-print-directory signoff-$$step > $(SIGNOFF_OUT)/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); verdict=passed; \
	  else \
	    failed=$$((failed + 1)); verdict=FAILED; \
	  fi; \
	  printf '%-20s %-7s %6d s  %s\n' $$step $$verdict $$(( $$(date +%s) - step_start )) \
	    "$$(grep -E '^SIGNOFF [A-Z]+' $(SIGNOFF_OUT)/$$step.log | tail -1)"; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

signoff-lpm_port-layout:
	$(MAKE) --no-print-directory lpm_port-final

# only SIGNOFF PASS passes a step, though an open run exits 0
# the top's check of its levels reads the partition's run in build/signoff/lpm_port
signoff-lpm_port-signoff:
	signoff run signoff/lpm_port.toml -j $(SIGNOFF_JOBS) | tee $(SIGNOFF_OUT)/lpm_port.txt
	grep -q '^SIGNOFF PASS' $(SIGNOFF_OUT)/lpm_port.txt

signoff-brezno_lpm-layout:
	$(MAKE) --no-print-directory brezno_lpm-final

# the top with nothing beside it: on four jobs its run was read at about 20 GB, and its DRC windows and the
# two constraint audits of the slow corner, one thread each, take most of its six hours and more
signoff-brezno_lpm-signoff:
	signoff run signoff/brezno_lpm.toml -j $(SIGNOFF_TOP_JOBS) | tee $(SIGNOFF_OUT)/brezno_lpm.txt
	grep -q '^SIGNOFF PASS' $(SIGNOFF_OUT)/brezno_lpm.txt

signoff-lpm_port-own:
	$(MAKE) --no-print-directory lpm_port-figures

signoff-brezno_lpm-own:
	$(MAKE) --no-print-directory brezno_lpm-figures

signoff-scan-shift:
	$(MAKE) --no-print-directory scan-shift scan-shift-cases

signoff-reset-x:
	$(MAKE) --no-print-directory reset-x reset-x-cases

signoff-coverage:
	$(MAKE) --no-print-directory coverage coverage-cases
