SYNTH_EXE := gatesyn
PNR_EXE := /usr/local/bin/laypnr
# OpenSTA, in place of laypnr for flat timing (README.rst, "Flat timing")
STA_EXE := /usr/local/bin/sta
EQUIV_EXE := eqcheck
THREADS := 4

LPM_PORT_SYNTH := $(LPM_BUILD)/lpm_port/synth

# synthesis of the partition, flat, slow corner
$(LPM_PORT_SYNTH)/lpm_port.v: $(LPM_PORT_SOURCES) $(LPM_ROOT)/constraints/lpm_port.func.sdc $(LPM_BUILD)/tech/settings.tcl $(LPM_ROOT)/tools/synth_lpm_port.tcl
	@mkdir -p $(LPM_PORT_SYNTH)
	cd $(LPM_ROOT) && /usr/bin/time -f 'synthesis %e s, %M kB' $(SYNTH_EXE) --run-record $(LPM_PORT_SYNTH)/run.json \
	  tools/synth_lpm_port.tcl $(LPM_BUILD)/tech/settings.tcl constraints/lpm_port.func.sdc $(LPM_PORT_SYNTH) $(LPM_PORT_RTL) \
	  > $(LPM_PORT_SYNTH)/synth.log 2>&1 || { tail -30 $(LPM_PORT_SYNTH)/synth.log; exit 1; }
	grep -E '^(cells|registers|area|worst slack|total negative slack)|FLOW-04[02]' $(LPM_PORT_SYNTH)/synth.log

# cell counts of the netlist, the SRAM view last
$(LPM_PORT_SYNTH)/counts.txt: $(LPM_PORT_SYNTH)/lpm_port.v
	$(SYNTH_EXE) counts $(foreach vt,$(LPM_FREE_VTS),$(foreach lib,$(LPM_LIBS_$(vt)_SS),--lib $(lib))) --lib $(LPM_SRAM_LIB) \
	  --top lpm_port -o $@ $<

# layouts as DEF, which OpenROAD reads
%.def: %.odb
	LPM_ODB=$< LPM_DEF=$@ $(PNR_EXE) -no_splash -exit -threads $(THREADS) $(LPM_ROOT)/flow/odb_to_def.tcl > $@.log 2>&1 || { tail $@.log; exit 1; }

# equivalence with the RTL, of the synthesized netlist, the one after global placement and the routed one
LPM_PORT_EQUIV := $(LPM_BUILD)/lpm_port/equiv
$(LPM_PORT_EQUIV)/synth/passed: $(LPM_PORT_SYNTH)/lpm_port.v $(LPM_ROOT)/tools/equiv_lpm_port.sh
	$(LPM_ROOT)/tools/equiv_lpm_port.sh $(LPM_PORT_EQUIV)/synth $(LPM_PORT_SYNTH) $< $(LPM_BUILD)/tech/settings.mk $(LPM_PORT_RTL)
	touch $@

$(LPM_PORT_EQUIV)/placed/passed: $(LPM_PORT_RESULTS)/3_3_place_gp.odb $(LPM_ROOT)/tools/equiv_lpm_port.sh
	$(LPM_ROOT)/tools/equiv_lpm_port.sh $(LPM_PORT_EQUIV)/placed $(LPM_PORT_SYNTH) $< $(LPM_BUILD)/tech/settings.mk $(LPM_PORT_RTL)
	touch $@

$(LPM_PORT_EQUIV)/final/passed: $(LPM_PORT_RESULTS)/6_final.odb $(LPM_ROOT)/tools/equiv_lpm_port.sh $(LPM_ROOT)/flow/odb_to_verilog.tcl
	$(LPM_ROOT)/tools/equiv_lpm_port.sh $(LPM_PORT_EQUIV)/final $(LPM_PORT_SYNTH) $< $(LPM_BUILD)/tech/settings.mk $(LPM_PORT_RTL)
	touch $@

# views of the routed partition for the top: the abstract, and a timing model a corner, each
# corner in a session of its own
$(LPM_PORT_FINAL)/lpm_port.lef: $(LPM_PORT_RESULTS)/6_final.odb $(LPM_ROOT)/flow/lpm_port/abstract.tcl
	@mkdir -p $(LPM_PORT_FINAL)
	LPM_ODB=$< LPM_LEF=$@ $(PNR_EXE) -no_splash -exit -threads $(THREADS) $(LPM_ROOT)/flow/lpm_port/abstract.tcl \
	  > $(LPM_PORT_FINAL)/lpm_port.lef.log 2>&1 || { tail $(LPM_PORT_FINAL)/lpm_port.lef.log; exit 1; }

$(LPM_PORT_FINAL)/lpm_port_%.lib: $(LPM_PORT_RESULTS)/6_final.odb $(LPM_ROOT)/flow/lpm_port/timing_view.tcl $(LPM_ROOT)/constraints/lpm_port.func.sdc
	@mkdir -p $(LPM_PORT_FINAL)
	LPM_ODB=$< LPM_SPEF=$(LPM_PORT_RESULTS)/6_final.spef LPM_SDC=$(LPM_ROOT)/constraints/lpm_port.func.sdc LPM_TIMING_VIEW=1 \
	  LPM_VIEW_LIBS="$(LPM_PORT_VIEW_LIBS_$*)" LPM_VIEW_NAME=lpm_port_$* LPM_VIEW=$@ \
	  $(PNR_EXE) -no_splash -exit -threads $(THREADS) $(LPM_ROOT)/flow/lpm_port/timing_view.tcl \
	  > $@.log 2>&1 || { tail $@.log; exit 1; }

# the four tools must be installed on the machine; none is fetched
.PHONY: tools-present
tools-present:
	@for tool in $(SYNTH_EXE) $(PNR_EXE) $(EQUIV_EXE) poppy; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
