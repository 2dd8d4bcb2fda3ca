# no committed file may hold the content of a kit file, packed or unpacked
KIT_DIRS = $(FLOW_HOME)/platforms/asap7 $(or $(PDK_ROOT),/opt/pdk)
KIT_COPIES = python3 $(LPM_ROOT)/checks/kit_copies.py $(addprefix --kit ,$(KIT_DIRS))
KIT_CASES_DIR ?= $(LPM_BUILD)/kit_copies

.PHONY: kit-copies kit-copies-cases
kit-copies:
	$(KIT_COPIES) --repo $(LPM_ROOT)

# each case commits kit files into a scratch clone (copy or unpack, kit file, path in the clone),
# and the check must then name them
kit-copies-cases:
	@passed=0; failed=0; \
	for case in $(LPM_ROOT)/tests/cases/kit_copy_*.txt; do \
	  name=$$(basename $$case .txt); clone=$(KIT_CASES_DIR)/$$name; rm -rf $$clone; \
	  git clone -q $(LPM_ROOT) $$clone || exit 1; \
	  expected=; \
	  while read how kit path; do \
	    kit=$$(echo $$kit | sed "s|\$$FLOW_HOME|$(FLOW_HOME)|"); mkdir -p $$clone/$$(dirname $$path); \
	    case $$how in copy) cp $$kit $$clone/$$path;; unpack) gzip -dc $$kit > $$clone/$$path;; esac; \
	    expected="$$expected $$path"; \
	  done < $$case; \
	  git -C $$clone add $$expected && git -C $$clone -c user.name=case -c user.email=case@localhost commit -q -m "$$name" || exit 1; \
	  if $(KIT_COPIES) --repo $$clone > $$clone.log 2>&1; then \
	    echo "$$name: passed the check, but should fail"; failed=$$((failed + 1)); \
	  elif [ $$(grep -c -E "^FAIL: ($$(echo $$expected | tr ' ' '|')) has the content of" $$clone.log) -eq $$(echo $$expected | wc -w) ]; then \
	    echo "$$name: refused, $$(grep -m1 '^FAIL' $$clone.log)"; passed=$$((passed + 1)); \
	  else \
	    echo "$$name: the check did not name every copy"; cat $$clone.log; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$passed -gt 0 -a $$failed -eq 0
