# the whole sign-off, outside CI: each level from the committed sources to GDS, the sign-off command's
# whole run on each, then the project's own checks. Steps in one group run side by side; every step
# runs even after an earlier one fails, each prints its verdict and time as it ends, and the summary
# decides. The top's whole run is the long pole: its constraint audit traces the top's 6,268 ports one
# at a time, before the exceptions and again after them, at about 2,800 to 3,300 ports an hour, each
# mode in a session of its own; on six jobs func and shift run side by side, and the whole run on
# brezno_lpm_r20 took 2 hours 40 minutes. On brezno_lpm_r23, beside CI and other sign-off runs, its
# checks waited for memory and the audit started only after 2 hours 20 minutes, so the limit is five
# hours. The run starts as soon as the top is laid out, under that limit;
# a stopped run leaves each check's verdict that it reached in build/signoff/brezno_lpm.txt. The top's
# own checks read its extraction, so they wait for its parasitics check.
# From the steps' own runs on lpm_port_r13 and brezno_lpm_r20: layouts about 10 minutes, the partition's
# whole run 37, the top's 160, its own checks about 50 after its parasitics, so the target ends in
# about three hours
SIGNOFF_JOBS ?= 4
SIGNOFF_TOP_JOBS ?= 6
SIGNOFF_DRC_JOBS ?= 6
SIGNOFF_TOP_WHOLE_SECONDS ?= 18000
SIGNOFF_OUT := build/signoff
SIGNOFF_GROUPS := lpm_port-layout "brezno_lpm-layout lpm_port-signoff" \
  "brezno_lpm-signoff lpm_port-own brezno_lpm-own scan-shift reset-x coverage"

# every check of the top's whole run but drc and the four that read the constraint audit; with drc
# and the early run, the checks of the top in runs of their own, for a layout not yet worth a whole run:
# make signoff-brezno_lpm-checks signoff-brezno_lpm-drc signoff-brezno_lpm-early
SIGNOFF_TOP_CHECKS := lock,design,bench,coverage,mutants,gatesim,size,equiv,rtl,structure,crossings,frozen,placement,macros,grid,routing,antenna,power,ir,lvs,corners,parasitics,slack,electrical,rebuilt,levels,goals,faults,record

.PHONY: signoff $(addprefix signoff-,lpm_port-layout brezno_lpm-layout lpm_port-signoff brezno_lpm-checks brezno_lpm-drc \
  brezno_lpm-early lpm_port-own brezno_lpm-own scan-shift reset-x coverage brezno_lpm-signoff)

signoff:
	@mkdir -p $(SIGNOFF_OUT); rm -f $(SIGNOFF_OUT)/*.verdict $(SIGNOFF_OUT)/brezno_lpm.txt; start=$$(date +%s); \
	for group in $(SIGNOFF_GROUPS); do \
	  for step in $$group; do \
	    ( step_start=$$(date +%s); \
	      if $(MAKE) --no-print-directory signoff-$$step > $(SIGNOFF_OUT)/$$step.log 2>&1; then verdict=passed; else verdict=FAILED; fi; \
	      line=$$(printf '%-18s %-7s %6d s  %s' $$step $$verdict $$(( $$(date +%s) - step_start )) \
	        "$$(grep -E '^SIGNOFF [A-Z]+' $(SIGNOFF_OUT)/$$step.log | tail -1 | cut -c1-80)"); \
	      echo "$$line" > $(SIGNOFF_OUT)/$$step.verdict; echo "$$line" ) & \
	  done; \
	  wait; \
	done; \
	passed=$$(cat $(SIGNOFF_OUT)/*.verdict | awk '$$2 == "passed"' | wc -l); failed=$$(cat $(SIGNOFF_OUT)/*.verdict | awk '$$2 != "passed"' | wc -l); \
	echo "signoff: $$(( $$(date +%s) - start )) s"; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

signoff-lpm_port-layout:
	$(MAKE) --no-print-directory lpm_port-final

signoff-brezno_lpm-layout:
	$(MAKE) --no-print-directory brezno_lpm-final

# only SIGNOFF PASS passes a step, though an open run exits 0
# the top's check of its levels reads the partition's run in build/signoff/lpm_port
signoff-lpm_port-signoff:
	signoff run signoff/lpm_port.toml -j $(SIGNOFF_JOBS) | tee $(SIGNOFF_OUT)/lpm_port.txt
	grep -q '^SIGNOFF PASS' $(SIGNOFF_OUT)/lpm_port.txt

# every check of the top's whole run but drc and the constraint audit's, in runs of their own; a partial
# run ends SIGNOFF PARTIAL, so each check's own line decides
signoff-brezno_lpm-checks:
	signoff run signoff/brezno_lpm.toml --only $(SIGNOFF_TOP_CHECKS) -j $(SIGNOFF_TOP_JOBS) --out $(SIGNOFF_OUT)/brezno_lpm_checks \
	  | tee $(SIGNOFF_OUT)/brezno_lpm_checks.txt
	! grep -qE '^(FAIL|OPEN) ' $(SIGNOFF_OUT)/brezno_lpm_checks.txt
	grep -qE '^SIGNOFF (PARTIAL|PASS)' $(SIGNOFF_OUT)/brezno_lpm_checks.txt

signoff-brezno_lpm-drc:
	signoff run signoff/brezno_lpm.toml --only drc -j $(SIGNOFF_DRC_JOBS) --out $(SIGNOFF_OUT)/brezno_lpm_drc | tee $(SIGNOFF_OUT)/brezno_lpm_drc.txt
	grep -q '^PASS  drc' $(SIGNOFF_OUT)/brezno_lpm_drc.txt

# sdc, constrained and exceptions on the routed layout, from sign-off's early run, which traces a bus's
# bits together and ends in about 20 minutes; clocks stands on the project's clock check
signoff-brezno_lpm-early:
	signoff run signoff/brezno_lpm.toml --early build/brezno_lpm/final/brezno_lpm.def -j $(SIGNOFF_TOP_JOBS) \
	  --out $(SIGNOFF_OUT)/brezno_lpm_early | tee $(SIGNOFF_OUT)/brezno_lpm_early.txt
	grep -q '^PASS  sdc' $(SIGNOFF_OUT)/brezno_lpm_early.txt
	grep -q '^PASS  constrained' $(SIGNOFF_OUT)/brezno_lpm_early.txt
	grep -q '^PASS  exceptions' $(SIGNOFF_OUT)/brezno_lpm_early.txt

signoff-lpm_port-own:
	$(MAKE) --no-print-directory lpm_port-figures LPM_PORT_SIGNOFF=$(LPM_BUILD)/signoff/lpm_port

# the whole run writes its extraction once its parasitics check has passed; a run that stops first
# leaves no verdict line, and this step fails
signoff-brezno_lpm-own:
	@waited=0; until grep -qE '^[A-Z/]+ +parasitics|^SIGNOFF ' $(SIGNOFF_OUT)/brezno_lpm.txt 2>/dev/null \
	  || [ $$waited -ge $(SIGNOFF_TOP_WHOLE_SECONDS) ]; do sleep 60; waited=$$((waited + 60)); done
	grep -qE '^PASS +parasitics' $(SIGNOFF_OUT)/brezno_lpm.txt
	$(MAKE) --no-print-directory brezno_lpm-figures TOP_SIGNOFF=$(LPM_BUILD)/signoff/brezno_lpm

signoff-scan-shift:
	$(MAKE) --no-print-directory scan-shift scan-shift-cases

signoff-reset-x:
	$(MAKE) --no-print-directory reset-x reset-x-cases reset-logic reset-logic-cases

signoff-coverage:
	$(MAKE) --no-print-directory coverage coverage-cases

# the whole run of the top, stopped at the time limit; its log is written from the start, since the
# own checks wait on it
signoff-brezno_lpm-signoff:
	@mkdir -p $(SIGNOFF_OUT); rm -f $(SIGNOFF_OUT)/brezno_lpm.txt
	timeout --signal=INT $(SIGNOFF_TOP_WHOLE_SECONDS) signoff run signoff/brezno_lpm.toml -j $(SIGNOFF_TOP_JOBS) \
	  | tee $(SIGNOFF_OUT)/brezno_lpm.txt
	grep -q '^SIGNOFF PASS' $(SIGNOFF_OUT)/brezno_lpm.txt
