# testbench build and runs with Verilator, from the project root: make -f tb/bench.mk bench

BENCH_DIR ?= build/tb
BENCH_JOBS ?= 4
BENCH_PERIOD_NS ?= 0.909
BENCH_SEED ?=

BENCH_RTL := rtl/lpm_pkg.sv $(filter-out rtl/lpm_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# the clock gate wrapper instantiates the kit's cell, whose model is read where it is installed
FLOW_HOME ?= /opt/orfs/flow
BENCH_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_FILES := tb/fakeram_256x128.sv tb/ref/lpm_ref_pkg.sv tb/lpm_tb_pkg.sv tb/lpm_tb_stream.sv \
  tb/lpm_tb_phy.sv tb/lpm_tb_peer.sv tb/lpm_tb_port_monitor.sv tb/lpm_tb.sv
BENCH_INCLUDES := $(wildcard tb/*.svh tb/ref/*.svh)
BENCH_RUNS := workload latency contention steering narrowing hint corrupt config core_reset phy_reset \
  one_lane last_lane

# cases that run at the end of other runs, since sign-off takes twelve runs, and alone by name
BENCH_PHASES := last_lane_loss phy_reset_credits steering_return pd_release hint_relock grant_cycle_write \
  credit_wait_wake repeated_home_writes staggered_wakes move_read_wake carrier_reset_wait loaded_home_return \
  home_write_read spaced_home_writes core_reset_ready relock_stale_control phy_reset_drain
BENCH_BINARY := $(BENCH_DIR)/obj/Vlpm_tb

.PHONY: bench bench-build $(addprefix bench-,$(BENCH_RUNS) $(BENCH_PHASES))

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_RTL) $(BENCH_FILES) $(BENCH_INCLUDES)
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(BENCH_JOBS) \
	  --top lpm_tb -Itb -Itb/ref $(BENCH_CELLS) $(BENCH_RTL) $(BENCH_FILES) -Mdir $(BENCH_DIR)/obj > $(BENCH_DIR)/build.log 2>&1 \
	  || (tail -40 $(BENCH_DIR)/build.log; exit 1)

# each run passes when its last line is BENCH PASS
$(addprefix bench-,$(BENCH_RUNS) $(BENCH_PHASES)): bench-%: $(BENCH_BINARY)
	@start=$$(date +%s.%N); \
	$(BENCH_BINARY) +test=$* $(if $(BENCH_SEED),+seed=$(BENCH_SEED)) +period_ns=$(BENCH_PERIOD_NS) \
	  > $(BENCH_DIR)/$*.log 2>&1; \
	end=$$(date +%s.%N); \
	last=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/$*.log | tail -1); \
	printf '%-12s %-11s %6.2f s  %s\n' $* "$${last:-BENCH CRASH}" $$(echo "$$end - $$start" | bc) \
	  "$$(grep '^FIGURE' $(BENCH_DIR)/$*.log | tr '\n' ' ')"; \
	test "$$(grep -v '^- ' $(BENCH_DIR)/$*.log | grep -v '^$$' | tail -1)" = "BENCH PASS"

bench: $(BENCH_BINARY)
	@status=0; for run in $(BENCH_RUNS); do $(MAKE) -s -f tb/bench.mk bench-$$run || status=1; done; exit $$status

# the bench with the merge stage's link reset forced one core_clk edge late at every port, and a check
# of each port's credits (tb/lpm_tb_link_order.sv); RTL only, since it reads names inside the block
ORDER_DIR ?= build/tb_order
ORDER_RUNS := phy_reset core_reset phy_reset_credits phy_reset_drain
ORDER_BINARY := $(ORDER_DIR)/obj/Vlpm_tb_link_order

.PHONY: bench-order $(addprefix order-,$(ORDER_RUNS))

$(ORDER_BINARY): $(BENCH_RTL) $(BENCH_FILES) $(BENCH_INCLUDES) tb/lpm_tb_link_order.sv
	@mkdir -p $(ORDER_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(BENCH_JOBS) \
	  --top lpm_tb_link_order -Itb -Itb/ref $(BENCH_CELLS) $(BENCH_RTL) $(BENCH_FILES) tb/lpm_tb_link_order.sv \
	  -Mdir $(ORDER_DIR)/obj > $(ORDER_DIR)/build.log 2>&1 || (tail -40 $(ORDER_DIR)/build.log; exit 1)

$(addprefix order-,$(ORDER_RUNS)): order-%: $(ORDER_BINARY)
	@$(ORDER_BINARY) +test=$* $(if $(BENCH_SEED),+seed=$(BENCH_SEED)) +period_ns=$(BENCH_PERIOD_NS) \
	  > $(ORDER_DIR)/$*.log 2>&1; \
	last=$$(grep -E '^BENCH (PASS|FAIL)' $(ORDER_DIR)/$*.log | tail -1); \
	printf 'order %-18s %s\n' $* "$${last:-BENCH CRASH}"; \
	test "$$(grep -v '^- ' $(ORDER_DIR)/$*.log | grep -v '^$$' | tail -1)" = "BENCH PASS"

bench-order: $(ORDER_BINARY)
	@status=0; for run in $(ORDER_RUNS); do $(MAKE) -s -f tb/bench.mk order-$$run || status=1; done; exit $$status
