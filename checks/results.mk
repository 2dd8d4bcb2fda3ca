# reference tables of doc/results.rst, generated from each level's figures (make lpm_port-figures
# brezno_lpm-figures) and the hand-off's budget check (make handoff-checks), and committed with their
# generator; name the runs on the command line, e.g.
# make result-tables RESULTS_RUN_lpm_port=lpm_port_r12 RESULTS_RUN_brezno_lpm=brezno_lpm_r16
RESULTS_FIGURES_lpm_port ?= $(LPM_FIGURES)
RESULTS_FIGURES_brezno_lpm ?= $(LPM_FIGURES)
RESULTS_RUN_lpm_port ?= not named
RESULTS_RUN_brezno_lpm ?= not named
RESULTS_BUDGETS ?= $(HANDOFF_CHECKS)
# the layer_rc log of the partition's characterization route with M1 open to signals, once it is fitted
RESULTS_M1_LAYER_RC ?=

.PHONY: result-tables
result-tables:
	python3 $(LPM_ROOT)/checks/result_tables.py --out $(LPM_ROOT)/doc/results \
	  --figures lpm_port=$(RESULTS_FIGURES_lpm_port) --figures brezno_lpm=$(RESULTS_FIGURES_brezno_lpm) \
	  --run "lpm_port=$(RESULTS_RUN_lpm_port)" --run "brezno_lpm=$(RESULTS_RUN_brezno_lpm)" \
	  --budgets $(RESULTS_BUDGETS) --budget-run "$(RESULTS_RUN_brezno_lpm)" \
	  $(if $(RESULTS_M1_LAYER_RC),--characterization lpm_port=$(RESULTS_M1_LAYER_RC))
