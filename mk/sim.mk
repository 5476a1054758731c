# Testbench runs

SIM_DIR := $(BUILD)/tb
SIM_TOP := gcu_tb
SIM_PERIOD ?= 1.25
SIM_SEED ?= 1
SIM_JOBS ?= 2
SIM_TOOL ?= verilator

# Start state of every flip-flop and memory in Verilator: 0 zeros, 1 ones, 2 random
SIM_START ?= 2
VERILATOR ?= verilator

# Sources: the RTL, the kit's clock-gate cell, then the bench
SIM_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_SOURCE ?= .
SIM_FROM := $(if $(filter .,$(SIM_SOURCE)),,$(SIM_SOURCE)/)
SIM_RTL := $(sort $(wildcard $(SIM_FROM)rtl/macro/*.v)) $(sort $(wildcard $(SIM_FROM)rtl/*.v))
SIM_BENCH_FILES := $(SIM_FROM)tb/gcu_tb_pkg.sv $(SIM_FROM)tb/gcu_tb.sv
SIM_FILELIST := $(SIM_DIR)/files.f

# The bench's probes inside the design, for stall counts and traces; sign-off builds the bench without them
SIM_DEFINES := +define+GCU_TB_PROBES

# Runs and their plusargs; each run also gets +period_ns
SIM_RUNS := workload workload_long strided indexed mixed random random_ratio core_reset ring_reset reset_sweep ring
SIM_ARGS_workload := +test=workload
SIM_ARGS_workload_long := +test=workload +fabric_latency=37 +figure_prefix=long_
SIM_ARGS_strided := +test=strided +seed=1
SIM_ARGS_indexed := +test=indexed +seed=1
SIM_ARGS_mixed := +test=mixed +seed=1
SIM_ARGS_random := +test=random +seed=1
SIM_ARGS_random_ratio := +test=random +seed=2 +ring_ns=10.37
SIM_ARGS_core_reset := +test=core_reset +seed=1
SIM_ARGS_ring_reset := +test=ring_reset +seed=1
SIM_ARGS_reset_sweep := +test=reset_sweep +seed=1
SIM_ARGS_ring := +test=ring +seed=1

# Release 1.1 from the patched copies, with the workload also at the longest
# round trip of stride 16 at 16 and 24 bytes past a block, of the other
# merged strides and of the scattered gathers. The runs at the merged strides'
# round trips take them at every 8-byte offset past a block.
SIM_ECO_RUNS := $(SIM_RUNS) workload_38 workload_39 workload_41 workload_43 workload_60
SIM_ARGS_workload_38 := +test=workload +fabric_latency=38 +figure_prefix=f38_ +every_offset
SIM_ARGS_workload_39 := +test=workload +fabric_latency=39 +figure_prefix=f39_ +every_offset
SIM_ARGS_workload_41 := +test=workload +fabric_latency=41 +figure_prefix=f41_ +every_offset
SIM_ARGS_workload_43 := +test=workload +fabric_latency=43 +figure_prefix=f43_ +every_offset
SIM_ARGS_workload_60 := +test=workload +fabric_latency=60 +figure_prefix=f60_
SIM_WORKLOAD_RUNS := workload workload_long workload_38 workload_39 workload_41 workload_43 workload_60
SIM_BEFORE := $(BUILD)/eco/before

# Release 1.2 from its patched copies: the runs of release 1.1, whose
# workload now takes every stream in the four phases of the bank-pair
# rotation, the tests of the defects that release 1.2 mends, and the
# partition's return lanes on a bench of their own
SIM_1_2_RUNS := $(SIM_ECO_RUNS) return_turn reach_reset reach_reset_slow_ring workload_44 workload_44_off_block
SIM_ARGS_return_turn := +test=return_turn
SIM_ARGS_reach_reset := +test=reach_reset +seed=1
SIM_ARGS_reach_reset_slow_ring := +test=reach_reset +seed=1 +ring_ns=20

# Past every stream's longest round trip: the rates of the specification's
# table at 44 cycles, which every stream of the two columns must read in each
# rotation phase
SIM_ARGS_workload_44 := +test=workload +fabric_latency=44 +figure_prefix=f44_ +every_offset +streams=stride_24 +lowest_epc=7.393
SIM_ARGS_workload_44_off_block := +test=workload +fabric_latency=44 +figure_prefix=f44_ +streams=unit_stride_offset +lowest_epc=7.111
SIM_ARGS_return_lane :=
SIM_ARGS_return_lane_stream :=

.PHONY: sim sim-1.2 sim-1.1 sim-lane sim-1.0 sim-before sim-runs
sim: sim-1.2 sim-lane

sim-1.2: src-1.2
	@$(MAKE) --no-print-directory sim-runs SIM_SOURCE=$(SRC_1_2) SIM_DIR=$(BUILD)/tb_1_2 SIM_RUNS="$(SIM_1_2_RUNS)"

sim-lane: src-1.2
	@$(MAKE) --no-print-directory sim-runs SIM_SOURCE=$(SRC_1_2) SIM_DIR=$(BUILD)/tb_lane_1_2 SIM_TOP=gcu_chan_ret_tb \
		SIM_BENCH_FILES=$(SRC_1_2)/tb/gcu_chan_ret_tb.sv SIM_RUNS=return_lane
	@$(MAKE) --no-print-directory sim-runs SIM_SOURCE=$(SRC_1_2) SIM_DIR=$(BUILD)/tb_lane_stream_1_2 SIM_TOP=gcu_chan_ret_stream_tb \
		SIM_BENCH_FILES=$(SRC_1_2)/tb/gcu_chan_ret_stream_tb.sv SIM_RUNS=return_lane_stream

sim-1.1: eco-src
	@$(MAKE) --no-print-directory sim-runs SIM_SOURCE=$(BUILD)/eco/src SIM_DIR=$(BUILD)/tb_eco SIM_RUNS="$(SIM_ECO_RUNS)"

sim-1.0:
	@$(MAKE) --no-print-directory sim-runs

# Release 1.0's RTL under the release 1.1 testbench at every round trip of
# the workload, for the figures before the ECO. The 1.0 RTL fails some of
# these runs, so each verdict is printed, and only a run without one fails.
sim-before: eco-src
	@rm -rf $(SIM_BEFORE) && mkdir -p $(SIM_BEFORE)
	@cp -a rtl $(SIM_BEFORE)/ && cp -a $(BUILD)/eco/src/tb $(SIM_BEFORE)/
	@$(MAKE) --no-print-directory -k sim-runs SIM_SOURCE=$(SIM_BEFORE) SIM_DIR=$(BUILD)/tb_before SIM_RUNS="$(SIM_WORKLOAD_RUNS)" || true
	@for run in $(SIM_WORKLOAD_RUNS); do \
	    grep -q '^BENCH \(PASS\|FAIL\)' $(BUILD)/tb_before/logs/$$run.log 2>/dev/null \
	        || { echo "sim: release 1.0 gave no verdict in $$run"; exit 1; }; \
	done

SIM_VERILATOR_BIN := $(SIM_DIR)/verilator/V$(SIM_TOP)
SIM_VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --x-initial unique --x-assign unique --top-module $(SIM_TOP)

.PHONY: sim-build $(addprefix sim-,$(SIM_RUNS))

sim-runs: $(addprefix sim-,$(SIM_RUNS))
	@echo "sim: $(words $(SIM_RUNS)) runs passed with $(SIM_TOOL)"

$(SIM_FILELIST): $(SIM_RTL) $(SIM_BENCH_FILES) mk/sim.mk
	@mkdir -p $(dir $@)
	@test -f $(SIM_CELLS) || { echo "sim: clock-gate cell model $(SIM_CELLS) not found"; exit 1; }
	@printf '%s\n' $(SIM_DEFINES) $(SIM_CELLS) $(SIM_RTL) $(SIM_BENCH_FILES) > $@

$(SIM_VERILATOR_BIN): $(SIM_FILELIST)
	@echo "sim: building the bench with Verilator"
	$(VERILATOR) $(SIM_VERILATOR_FLAGS) -j $(SIM_JOBS) -Mdir $(SIM_DIR)/verilator -f $(SIM_FILELIST) > $(SIM_DIR)/verilator.log 2>&1 || { tail -20 $(SIM_DIR)/verilator.log; exit 1; }

ifeq ($(SIM_TOOL),verilator)
sim-build: $(SIM_VERILATOR_BIN)
sim_command = $(SIM_VERILATOR_BIN) $(SIM_ARGS_$(1)) +verilator+rand+reset+$(SIM_START) +verilator+seed+$(SIM_SEED) +period_ns=$(SIM_PERIOD)
else
sim-build: $(SIM_FILELIST)
	@test -n '$(value SIM_BENCH)' || { echo "sim: SIM_BENCH is not defined by tools/tools.mk"; exit 1; }
sim_command = $(call SIM_BENCH,$(SIM_FILELIST),$(SIM_TOP),$(SIM_SEED),$(SIM_ARGS_$(1)) +period_ns=$(SIM_PERIOD))
endif

# A run passes only when its last line is BENCH PASS
$(addprefix sim-,$(SIM_RUNS)): sim-%: sim-build
	@mkdir -p $(SIM_DIR)/logs
	@echo "sim: run $* ($(SIM_ARGS_$*))"
	@start=$$(date +%s.%N); \
	$(call sim_command,$*) > $(SIM_DIR)/logs/$*.log 2>&1; \
	end=$$(date +%s.%N); \
	grep -E '^(FIGURE|ERROR)' $(SIM_DIR)/logs/$*.log | head -12; \
	last=$$(grep -E '^BENCH (PASS|FAIL)' $(SIM_DIR)/logs/$*.log | tail -1); \
	printf 'sim: %s %s in %.1f s\n' '$*' "$${last:-no verdict}" $$(awk "BEGIN{print $$end - $$start}"); \
	test "$$(grep -v '^- ' $(SIM_DIR)/logs/$*.log | grep -v '^$$' | tail -1)" = "BENCH PASS"
