TOP_SYNTH := $(TOP_BUILD)/synth

# synthesis of the top, slow corner, the partitions as black boxes
$(TOP_SYNTH)/brezno_lpm.v: $(TOP_RTL) $(TOP_SOURCES) $(LPM_ROOT)/constraints/brezno_lpm.func.sdc $(LPM_BUILD)/tech/settings.tcl $(LPM_ROOT)/tools/synth_brezno_lpm.tcl
	@mkdir -p $(TOP_SYNTH)
	cd $(LPM_ROOT) && /usr/bin/time -f 'synthesis %e s, %M kB' $(SYNTH_EXE) --run-record $(TOP_SYNTH)/run.json \
	  tools/synth_brezno_lpm.tcl $(LPM_BUILD)/tech/settings.tcl constraints/brezno_lpm.func.sdc $(TOP_SYNTH) $(TOP_RTL) \
	  > $(TOP_SYNTH)/synth.log 2>&1 || { tail -30 $(TOP_SYNTH)/synth.log; exit 1; }
	grep -E '^(cells|registers|area|worst slack|total negative slack)|FLOW-04[02]' $(TOP_SYNTH)/synth.log

# clock tree of the top: skew bounded so that the registers on port paths stay near the mean arrival
# that the port budgets count from, the partitions' insertion delay taken from their views; the
# PHY clocks' trees reach only their partition and are not delayed to match the core clock's
# leaf clusters of up to 32 sinks within 60 um: the default clusters gave the strip 17 levels and
# 699 ps of insertion on the first full pass's placement, and clusters of 64 within 120 um 14 levels
# and 626 ps, but on run brezno_lpm_r20 a skew of 52.2 ps at sign-off against 45.5 ps, the builder's
# own tree 48.4 ps; with 32 within 60 um its tree reads 27.4 ps and the routed top 28.9 ps at
# sign-off, for about 55 ps more insertion
TOP_CTS_ARGS := -buf_list {$(LPM_CLOCK_BUFFERS)} -max_skew 30 -sink_clustering_enable -sink_clustering_size 32 -sink_clustering_max_diameter 60 -repair_clock_nets -no_tree_balance
