# Own checks beside the sign-off command

CHECKS := $(BUILD)/checks

# Final layouts, from the flow or, with CHECK_SOURCE=signoff, from the sign-off
# command's own export of each level
CHECK_SOURCE ?= flow
ifeq ($(CHECK_SOURCE),signoff)
CHECK_CHAN_NETLIST ?= $(BUILD)/signoff/gcu_chan/layout/final.v
CHECK_CHAN_DEF ?= $(BUILD)/signoff/gcu_chan/layout/final.def
CHECK_TOP_NETLIST ?= $(BUILD)/signoff/gcu/layout/final.v
CHECK_TOP_DEF ?= $(BUILD)/signoff/gcu/layout/final.def
CHECK_CHAN_SPEF_SS ?= $(BUILD)/signoff/gcu_chan/parasitics/SS.spef
CHECK_CHAN_SPEF_TT ?= $(BUILD)/signoff/gcu_chan/parasitics/TT.spef
CHECK_CHAN_SPEF_FF ?= $(BUILD)/signoff/gcu_chan/parasitics/FF.spef
CHECK_TOP_SPEF_SS ?= $(BUILD)/signoff/gcu/parasitics/SS.spef
CHECK_TOP_SPEF_TT ?= $(BUILD)/signoff/gcu/parasitics/TT.spef
CHECK_TOP_SPEF_FF ?= $(BUILD)/signoff/gcu/parasitics/FF.spef
else
CHECK_CHAN_NETLIST ?= $(BUILD)/gcu_chan/final/gcu_chan.v
CHECK_CHAN_DEF ?= $(BUILD)/gcu_chan/final/gcu_chan.def
CHECK_TOP_NETLIST ?= $(BUILD)/gcu/final/gcu.v
CHECK_TOP_DEF ?= $(BUILD)/gcu/final/gcu.def
CHECK_CHAN_SPEF_SS ?= $(BUILD)/gcu_chan/final/gcu_chan_SS.spef
CHECK_CHAN_SPEF_TT ?= $(BUILD)/gcu_chan/final/gcu_chan_TT.spef
CHECK_CHAN_SPEF_FF ?= $(BUILD)/gcu_chan/final/gcu_chan_FF.spef
CHECK_TOP_SPEF_SS ?= $(BUILD)/gcu/final/gcu_SS.spef
CHECK_TOP_SPEF_TT ?= $(BUILD)/gcu/final/gcu_TT.spef
CHECK_TOP_SPEF_FF ?= $(BUILD)/gcu/final/gcu_FF.spef
endif

# Placed layouts, synthesized netlists and the partition's abstract
CHECK_CHAN_PLACED_DEF ?= $(BUILD)/gcu_chan/4_place.def
CHECK_TOP_PLACED_DEF ?= $(BUILD)/gcu/4_place.def
CHECK_CHAN_SYNTH ?= $(BUILD)/gcu_chan/synth/gcu_chan.v
CHECK_TOP_SYNTH ?= $(BUILD)/gcu/synth/gcu.v
CHECK_CHAN_LEF ?= $(BUILD)/gcu_chan/views/gcu_chan.lef

# Cell models: the kit's Verilog, read where it lies, and a run-time copy
# renamed for the LVT cells, which have the same functions
CHECK_KIT_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECK_KIT_MODELS := $(sort $(wildcard $(CHECK_KIT_VERILOG)/asap7sc7p5t_*.v))
CHECK_LVT_MODELS := $(CHECKS)/cells/lvt.v
CHECK_CELLS := $(CHECK_KIT_MODELS) $(CHECK_KIT_VERILOG)/empty.v $(CHECK_LVT_MODELS) rtl/macro/fakeregfile_64x64.v rtl/macro/fakeregfile_128x64.v
CHECK_ICG_MODEL := $(wildcard $(CHECK_KIT_VERILOG)/asap7sc7p5t_SEQ_RVT_*.v)

# RTL of each level, register-file models included
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
CHECK_CHAN_DESIGN ?= designs/gcu_chan.json
CHECK_TOP_DESIGN ?= design.json
CHECK_CHAN_RTL = $(call design_files,$(CHECK_CHAN_DESIGN))
CHECK_TOP_RTL = $(call design_files,$(CHECK_TOP_DESIGN))

# Clock of each scan chain, in chain order
CHECK_CHAN_CHAINS := core_clk core_clk core_clk core_clk
CHECK_TOP_CHAINS := $(foreach chain,$(shell seq 0 18),core_clk) ring_clk

# Faults planted in copies of the inputs
CHECK_SLOW_NET := ret_grant[0]
CHECK_SLOW_PF := 1.0
CHECK_LATE_NET := clknet_leaf_0_core_clk
CHECK_LATE_PF := 0.5
CHECK_ROOT_NET := clknet_0_core_clk
CHECK_ROOT_PF := 0.1

.PHONY: checks checks-fault flat-timing clock-insertion utilization scan-shift-chan scan-shift-top four-state-chan four-state-top
.PHONY: flat-timing-fault clock-insertion-fault utilization-fault scan-shift-chan-fault scan-shift-chan-off-fault scan-shift-top-fault four-state-chan-fault four-state-top-fault

# Run every check, even after one fails, and name those that failed
CHECK_TARGETS := flat-timing clock-insertion utilization scan-shift-chan scan-shift-top four-state-chan four-state-top

define check_all
	@failed=""; \
	for target in $(1); do \
	    $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "check: failed:$$failed"; exit 1; fi; \
	echo "$(2)"
endef

checks:
	$(call check_all,$(CHECK_TARGETS),check: every own check passed)

checks-fault:
	$(call check_all,$(addsuffix -fault,$(CHECK_TARGETS)) scan-shift-chan-off-fault,check: every own check rejected its bad input)

# Start a check's folder afresh
define check_start
	@rm -rf $(1)
	@mkdir -p $(1)
endef

# Run one step of a check into its log and keep its status: title, log,
# command, and the line that a passing step prints. A step that ends with 0
# but never prints that line has not run, and fails.
define check_step
	@echo "check: $(1)"
	@$(3) > $(2) 2>&1; status=$$?; \
	if [ $$status = 0 ] && ! grep -q -E '$(4)' $(2); then echo "check: $(2) has no line '$(4)'"; status=1; fi; \
	echo $$status > $(basename $(2)).status; \
	grep -h -E '^(flat|clock|size|scan|four-state|fault): ' $(2) | grep -v '^scan: reading' || tail -n 8 $(2)
endef

# Pass only if every step of the folder ended with 0: folder, name
define check_verdict
	@failed=$$(grep -L -x 0 $(1)/*.status | xargs -r -n 1 basename | sed 's/\.status$$//'); \
	if [ -n "$$failed" ]; then echo "check: $(2) FAILED in" $$failed; exit 1; fi; \
	echo "check: $(2) passed"
endef

# Pass only if a step of the folder failed and its log shows the verdict
# that the bad input must cause: folder, name, pattern
define check_rejected
	@if grep -L -x 0 $(1)/*.status | grep -q . && grep -q -E '$(3)' $(1)/*.log; then \
	    echo "check: $(2) rejected the bad input, as it must"; \
	else \
	    echo "check: $(2) did not reject the bad input as it must, so the check is broken"; exit 1; \
	fi
endef

# Pass only if a figure of the bad input's summary lies beyond the clean
# one's by a margin: clean summary, bad summary, key, signed margin
define check_moved
	@awk -v key=$(3) -v margin=$(4) 'FNR == 1 { file++ } $$1 == key { value[file] = $$2 } \
	    END { if (!(1 in value) || !(2 in value)) { print "check: no " key " to compare"; exit 1 } \
	          moved = value[2] - value[1]; printf "check: %s %.1f clean, %.1f with the bad input\n", key, value[1], value[2]; \
	          exit !(margin < 0 ? moved <= margin : moved >= margin) }' $(1) $(2)
endef

# Stop at once on a missing input
define check_inputs
	@for file in $(1); do test -f $$file || { echo "check: $$file does not exist"; exit 1; }; done
endef

# LVT models from the kit's RVT models
$(CHECK_LVT_MODELS): $(CHECK_KIT_MODELS)
	@test -n "$(CHECK_KIT_MODELS)" || { echo "check: no cell models in $(CHECK_KIT_VERILOG)"; exit 1; }
	@mkdir -p $(dir $@)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(CHECK_KIT_MODELS) > $@

# Flat timing: one session for each mode and corner
flat_env = TOP=gcu PARTITION=gcu_chan MODE=$(1) CORNER=$(2) OUT=$(3) TOP_NETLIST=$(4) TOP_SPEF=$(5) CHAN_NETLIST=$(6) CHAN_SPEF=$(7)

flat-timing:
	$(call check_start,$(CHECKS)/flat_timing)
	$(call check_step,flat timing func SS,$(CHECKS)/flat_timing/func_SS.log,$(call flat_env,func,SS,$(CHECKS)/flat_timing,$(CHECK_TOP_NETLIST),$(CHECK_TOP_SPEF_SS),$(CHECK_CHAN_NETLIST),$(CHECK_CHAN_SPEF_SS)) $(PNR) scripts/flat_timing.tcl,^flat: .* passed$$)
	$(call check_step,flat timing func FF,$(CHECKS)/flat_timing/func_FF.log,$(call flat_env,func,FF,$(CHECKS)/flat_timing,$(CHECK_TOP_NETLIST),$(CHECK_TOP_SPEF_FF),$(CHECK_CHAN_NETLIST),$(CHECK_CHAN_SPEF_FF)) $(PNR) scripts/flat_timing.tcl,^flat: .* passed$$)
	$(call check_step,flat timing shift SS,$(CHECKS)/flat_timing/shift_SS.log,$(call flat_env,shift,SS,$(CHECKS)/flat_timing,$(CHECK_TOP_NETLIST),$(CHECK_TOP_SPEF_SS),$(CHECK_CHAN_NETLIST),$(CHECK_CHAN_SPEF_SS)) $(PNR) scripts/flat_timing.tcl,^flat: .* passed$$)
	$(call check_step,flat timing shift FF,$(CHECKS)/flat_timing/shift_FF.log,$(call flat_env,shift,FF,$(CHECKS)/flat_timing,$(CHECK_TOP_NETLIST),$(CHECK_TOP_SPEF_FF),$(CHECK_CHAN_NETLIST),$(CHECK_CHAN_SPEF_FF)) $(PNR) scripts/flat_timing.tcl,^flat: .* passed$$)
	$(call check_verdict,$(CHECKS)/flat_timing,flat timing)

# A slow path: extra load on the partition net behind ret_grant[0]. The
# setup WNS must fall by 100 ps from the clean run's and fail.
flat-timing-fault:
	$(call check_start,$(CHECKS)/flat_timing_fault)
	$(call check_inputs,$(CHECK_CHAN_SPEF_SS))
	@tclsh tests/cases/spef_load.tcl $(CHECK_CHAN_SPEF_SS) $(CHECKS)/flat_timing_fault/slow_SS.spef '$(CHECK_SLOW_NET)' $(CHECK_SLOW_PF)
	@mkdir -p $(CHECKS)/flat_timing_fault/clean $(CHECKS)/flat_timing_fault/slow
	$(call check_step,flat timing func SS,$(CHECKS)/flat_timing_fault/clean/func_SS.log,$(call flat_env,func,SS,$(CHECKS)/flat_timing_fault/clean,$(CHECK_TOP_NETLIST),$(CHECK_TOP_SPEF_SS),$(CHECK_CHAN_NETLIST),$(CHECK_CHAN_SPEF_SS)) $(PNR) scripts/flat_timing.tcl,^flat: .* passed$$)
	$(call check_step,flat timing func SS with the slow path,$(CHECKS)/flat_timing_fault/slow/func_SS.log,$(call flat_env,func,SS,$(CHECKS)/flat_timing_fault/slow,$(CHECK_TOP_NETLIST),$(CHECK_TOP_SPEF_SS),$(CHECK_CHAN_NETLIST),$(CHECKS)/flat_timing_fault/slow_SS.spef) $(PNR) scripts/flat_timing.tcl,^flat: .* passed$$)
	$(call check_rejected,$(CHECKS)/flat_timing_fault/slow,flat timing,FAILED: setup WNS)
	$(call check_moved,$(CHECKS)/flat_timing_fault/clean/func_SS.summary,$(CHECKS)/flat_timing_fault/slow/func_SS.summary,setup_wns_ps,-100)

# Clock insertion and skew at each corner
clock_env = TOP=gcu PARTITION=gcu_chan CORNER=$(1) OUT=$(2) TOP_NETLIST=$(3) TOP_SPEF=$(4) CHAN_NETLIST=$(5) CHAN_SPEF=$(6)

clock-insertion:
	$(call check_start,$(CHECKS)/clock_insertion)
	$(call check_step,clock insertion SS,$(CHECKS)/clock_insertion/SS.log,$(call clock_env,SS,$(CHECKS)/clock_insertion,$(CHECK_TOP_NETLIST),$(CHECK_TOP_SPEF_SS),$(CHECK_CHAN_NETLIST),$(CHECK_CHAN_SPEF_SS)) $(PNR) scripts/clock_insertion.tcl,^clock: [A-Z]+ passed)
	$(call check_step,clock insertion TT,$(CHECKS)/clock_insertion/TT.log,$(call clock_env,TT,$(CHECKS)/clock_insertion,$(CHECK_TOP_NETLIST),$(CHECK_TOP_SPEF_TT),$(CHECK_CHAN_NETLIST),$(CHECK_CHAN_SPEF_TT)) $(PNR) scripts/clock_insertion.tcl,^clock: [A-Z]+ passed)
	$(call check_step,clock insertion FF,$(CHECKS)/clock_insertion/FF.log,$(call clock_env,FF,$(CHECKS)/clock_insertion,$(CHECK_TOP_NETLIST),$(CHECK_TOP_SPEF_FF),$(CHECK_CHAN_NETLIST),$(CHECK_CHAN_SPEF_FF)) $(PNR) scripts/clock_insertion.tcl,^clock: [A-Z]+ passed)
	$(call check_verdict,$(CHECKS)/clock_insertion,clock insertion)

# A late clock branch: extra load on one net of the partition's tree, at SS
# and at FF. The skew of the whole tree must grow by 50 ps over the clean
# run's and fail at both corners, and the partition tree's own figure must
# grow by 20 ps. At FF the skew alone can fail the check.
#
# A late partition root: extra load under the partition's clock pin delays
# every sink of each copy alike. The partition tree stays within its target
# and the insertion within its cap, while the whole tree's skew must fail.
clock-insertion-fault:
	$(call check_start,$(CHECKS)/clock_insertion_fault)
	$(call check_inputs,$(CHECK_CHAN_SPEF_SS) $(CHECK_CHAN_SPEF_FF))
	@tclsh tests/cases/spef_load.tcl $(CHECK_CHAN_SPEF_SS) $(CHECKS)/clock_insertion_fault/late_SS.spef '$(CHECK_LATE_NET)' $(CHECK_LATE_PF)
	@tclsh tests/cases/spef_load.tcl $(CHECK_CHAN_SPEF_FF) $(CHECKS)/clock_insertion_fault/late_FF.spef '$(CHECK_LATE_NET)' $(CHECK_LATE_PF)
	@tclsh tests/cases/spef_load.tcl $(CHECK_CHAN_SPEF_SS) $(CHECKS)/clock_insertion_fault/root_SS.spef '$(CHECK_ROOT_NET)' $(CHECK_ROOT_PF)
	@mkdir -p $(CHECKS)/clock_insertion_fault/clean $(CHECKS)/clock_insertion_fault/late $(CHECKS)/clock_insertion_fault/root
	$(call check_step,clock insertion SS,$(CHECKS)/clock_insertion_fault/clean/SS.log,$(call clock_env,SS,$(CHECKS)/clock_insertion_fault/clean,$(CHECK_TOP_NETLIST),$(CHECK_TOP_SPEF_SS),$(CHECK_CHAN_NETLIST),$(CHECK_CHAN_SPEF_SS)) $(PNR) scripts/clock_insertion.tcl,^clock: [A-Z]+ passed)
	$(call check_step,clock insertion FF,$(CHECKS)/clock_insertion_fault/clean/FF.log,$(call clock_env,FF,$(CHECKS)/clock_insertion_fault/clean,$(CHECK_TOP_NETLIST),$(CHECK_TOP_SPEF_FF),$(CHECK_CHAN_NETLIST),$(CHECK_CHAN_SPEF_FF)) $(PNR) scripts/clock_insertion.tcl,^clock: [A-Z]+ passed)
	$(call check_verdict,$(CHECKS)/clock_insertion_fault/clean,clock insertion on the clean input)
	$(call check_step,clock insertion SS with the late branch,$(CHECKS)/clock_insertion_fault/late/SS.log,$(call clock_env,SS,$(CHECKS)/clock_insertion_fault/late,$(CHECK_TOP_NETLIST),$(CHECK_TOP_SPEF_SS),$(CHECK_CHAN_NETLIST),$(CHECKS)/clock_insertion_fault/late_SS.spef) $(PNR) scripts/clock_insertion.tcl,^clock: [A-Z]+ passed)
	$(call check_step,clock insertion FF with the late branch,$(CHECKS)/clock_insertion_fault/late/FF.log,$(call clock_env,FF,$(CHECKS)/clock_insertion_fault/late,$(CHECK_TOP_NETLIST),$(CHECK_TOP_SPEF_FF),$(CHECK_CHAN_NETLIST),$(CHECKS)/clock_insertion_fault/late_FF.spef) $(PNR) scripts/clock_insertion.tcl,^clock: [A-Z]+ passed)
	$(call check_rejected,$(CHECKS)/clock_insertion_fault/late,clock insertion at SS,SS FAILED: .*skew)
	$(call check_rejected,$(CHECKS)/clock_insertion_fault/late,clock insertion at FF,FF FAILED: skew)
	$(call check_moved,$(CHECKS)/clock_insertion_fault/clean/SS.summary,$(CHECKS)/clock_insertion_fault/late/SS.summary,skew_ps,50)
	$(call check_moved,$(CHECKS)/clock_insertion_fault/clean/FF.summary,$(CHECKS)/clock_insertion_fault/late/FF.summary,skew_ps,50)
	$(call check_moved,$(CHECKS)/clock_insertion_fault/clean/SS.summary,$(CHECKS)/clock_insertion_fault/late/SS.summary,partition_tree_ps,20)
	$(call check_step,clock insertion SS with the late partition root,$(CHECKS)/clock_insertion_fault/root/SS.log,$(call clock_env,SS,$(CHECKS)/clock_insertion_fault/root,$(CHECK_TOP_NETLIST),$(CHECK_TOP_SPEF_SS),$(CHECK_CHAN_NETLIST),$(CHECKS)/clock_insertion_fault/root_SS.spef) $(PNR) scripts/clock_insertion.tcl,^clock: [A-Z]+ passed)
	$(call check_rejected,$(CHECKS)/clock_insertion_fault/root,clock insertion with the partition in its target,SS FAILED: skew)
	@grep -q "partition tree .* within the partition's" $(CHECKS)/clock_insertion_fault/root/SS.log \
	    && echo "check: the partition tree stayed within its target while the whole tree failed" \
	    || { echo "check: the late partition root took the partition tree over its target, so it shows nothing of the whole tree"; exit 1; }

# Utilization, channels and outlines of both levels, placed and routed
size_env = DESIGN=$(1) STAGE=$(2) DEF=$(3) OUT=$(4) TARGET=$(5) EXTRA_LEF=$(6)

utilization:
	$(call check_start,$(CHECKS)/utilization)
	$(call check_step,utilization of the placed partition,$(CHECKS)/utilization/gcu_chan_placed.log,$(call size_env,gcu_chan,placed,$(CHECK_CHAN_PLACED_DEF),$(CHECKS)/utilization,54,) $(PNR) scripts/utilization.tcl,^size: .* passed$$)
	$(call check_step,utilization of the routed partition,$(CHECKS)/utilization/gcu_chan_routed.log,$(call size_env,gcu_chan,routed,$(CHECK_CHAN_DEF),$(CHECKS)/utilization,54,) $(PNR) scripts/utilization.tcl,^size: .* passed$$)
	$(call check_step,channels and outline of the placed top,$(CHECKS)/utilization/gcu_placed.log,$(call size_env,gcu,placed,$(CHECK_TOP_PLACED_DEF),$(CHECKS)/utilization,,$(CHECK_CHAN_LEF)) $(PNR) scripts/utilization.tcl,^size: .* passed$$)
	$(call check_step,channels and outline of the routed top,$(CHECKS)/utilization/gcu_routed.log,$(call size_env,gcu,routed,$(CHECK_TOP_DEF),$(CHECKS)/utilization,,$(CHECK_CHAN_LEF)) $(PNR) scripts/utilization.tcl,^size: .* passed$$)
	$(call check_verdict,$(CHECKS)/utilization,utilization)

# A partition with a third of its cells gone, and a top with its last
# partition moved east, both from the placed layouts, which pass
utilization-fault:
	$(call check_start,$(CHECKS)/utilization_fault)
	$(call check_inputs,$(CHECK_CHAN_PLACED_DEF) $(CHECK_TOP_PLACED_DEF) $(CHECK_CHAN_LEF))
	@DEF=$(CHECK_CHAN_PLACED_DEF) FAULT_DEF=$(CHECKS)/utilization_fault/thinned.def $(PNR) tests/cases/utilization_fault.tcl > $(CHECKS)/utilization_fault/thinned.plant 2>&1 \
	    || { tail -n 5 $(CHECKS)/utilization_fault/thinned.plant; exit 1; }
	@DEF=$(CHECK_TOP_PLACED_DEF) EXTRA_LEF=$(CHECK_CHAN_LEF) FAULT_DEF=$(CHECKS)/utilization_fault/widened.def $(PNR) tests/cases/utilization_fault.tcl > $(CHECKS)/utilization_fault/widened.plant 2>&1 \
	    || { tail -n 5 $(CHECKS)/utilization_fault/widened.plant; exit 1; }
	@grep -h "^fault:" $(CHECKS)/utilization_fault/*.plant
	@mkdir -p $(CHECKS)/utilization_fault/thinned $(CHECKS)/utilization_fault/widened
	$(call check_step,utilization of the thinned partition,$(CHECKS)/utilization_fault/thinned/gcu_chan.log,$(call size_env,gcu_chan,thinned,$(CHECKS)/utilization_fault/thinned.def,$(CHECKS)/utilization_fault/thinned,54,) $(PNR) scripts/utilization.tcl,^size: .* passed$$)
	$(call check_step,channels of the widened top,$(CHECKS)/utilization_fault/widened/gcu.log,$(call size_env,gcu,widened,$(CHECKS)/utilization_fault/widened.def,$(CHECKS)/utilization_fault/widened,,$(CHECK_CHAN_LEF)) $(PNR) scripts/utilization.tcl,^size: .* passed$$)
	$(call check_rejected,$(CHECKS)/utilization_fault/thinned,utilization,FAILED: utilization)
	$(call check_rejected,$(CHECKS)/utilization_fault/widened,channel width,FAILED: channel)

# Aspect range of the top's die, width over height, which the utilization
# steps of the top read by the design's name
CHECK_TOP_ASPECT := 1.8 2.2
utilization utilization-fault aspect-fault: export ASPECT_gcu = $(CHECK_TOP_ASPECT)

# A top whose die is raised to the first outline's 1.53:1, from the placed
# layout, which passes
.PHONY: aspect-fault
utilization-fault: aspect-fault

aspect-fault:
	$(call check_start,$(CHECKS)/aspect_fault)
	$(call check_inputs,$(CHECK_TOP_PLACED_DEF) $(CHECK_CHAN_LEF))
	@DEF=$(CHECK_TOP_PLACED_DEF) EXTRA_LEF=$(CHECK_CHAN_LEF) FAULT_DEF=$(CHECKS)/aspect_fault/raised.def $(PNR) tests/cases/aspect_fault.tcl > $(CHECKS)/aspect_fault/raised.plant 2>&1 \
	    || { tail -n 5 $(CHECKS)/aspect_fault/raised.plant; exit 1; }
	@grep -h "^fault:" $(CHECKS)/aspect_fault/raised.plant
	@mkdir -p $(CHECKS)/aspect_fault/clean $(CHECKS)/aspect_fault/raised
	$(call check_step,aspect of the placed top,$(CHECKS)/aspect_fault/clean/gcu.log,$(call size_env,gcu,placed,$(CHECK_TOP_PLACED_DEF),$(CHECKS)/aspect_fault/clean,,$(CHECK_CHAN_LEF)) $(PNR) scripts/utilization.tcl,^size: .* passed$$)
	$(call check_step,aspect of the raised top,$(CHECKS)/aspect_fault/raised/gcu.log,$(call size_env,gcu,raised,$(CHECKS)/aspect_fault/raised.def,$(CHECKS)/aspect_fault/raised,,$(CHECK_CHAN_LEF)) $(PNR) scripts/utilization.tcl,^size: .* passed$$)
	$(call check_verdict,$(CHECKS)/aspect_fault/clean,aspect of the placed top)
	$(call check_rejected,$(CHECKS)/aspect_fault/raised,aspect,FAILED: .*aspect)

# Scan shift through every chain: trace the chains, write the bench, run it
scan_env = TOP=$(1) NETLISTS="$(2)" CHAIN_CLOCKS="$(3)" OUT=$(4)

define scan_shift
	$(call check_step,scan chains of $(1),$(4)/chains.log,$(call scan_env,$(1),$(2),$(3),$(4)) $(PNR) scripts/scan_shift.tcl,^scan: every scan flop lies on one of)
	@printf '%s\n' $(4)/scan_shift_tb.sv $(CHECK_CELLS) $(2) > $(4)/files.f
	$(call check_step,scan shift of $(1) in the simulator,$(4)/shift.log,$(call SIM_BENCH,$(4)/files.f,scan_shift_tb,1,),^scan: all [0-9]+ chains shift)
endef

scan-shift-chan: $(CHECK_LVT_MODELS)
	$(call check_start,$(CHECKS)/scan_shift_chan)
	$(call check_inputs,$(CHECK_CHAN_NETLIST))
	$(call scan_shift,gcu_chan,$(CHECK_CHAN_NETLIST),$(CHECK_CHAN_CHAINS),$(CHECKS)/scan_shift_chan)
	$(call check_verdict,$(CHECKS)/scan_shift_chan,scan shift of the partition)

scan-shift-top: $(CHECK_LVT_MODELS)
	$(call check_start,$(CHECKS)/scan_shift_top)
	$(call check_inputs,$(CHECK_CHAN_NETLIST) $(CHECK_TOP_NETLIST))
	$(call scan_shift,gcu,$(CHECK_CHAN_NETLIST) $(CHECK_TOP_NETLIST),$(CHECK_TOP_CHAINS),$(CHECKS)/scan_shift_top)
	$(call check_verdict,$(CHECKS)/scan_shift_top,scan shift of the top)

# A chain cut halfway in the partition, alone and inside the top
define plant_chain_cut
	$(call check_inputs,$(CHECK_CHAN_NETLIST))
	@TOP=gcu_chan NETLIST=$(CHECK_CHAN_NETLIST) FAULT_NETLIST=$(1)/chain_cut.v $(PNR) tests/cases/scan_chain_cut.tcl > $(1)/chain_cut.plant 2>&1 \
	    || { tail -n 5 $(1)/chain_cut.plant; exit 1; }
	@grep -h "^fault:" $(1)/chain_cut.plant
endef

scan-shift-chan-fault: $(CHECK_LVT_MODELS)
	$(call check_start,$(CHECKS)/scan_shift_chan_fault)
	$(call plant_chain_cut,$(CHECKS)/scan_shift_chan_fault)
	$(call scan_shift,gcu_chan,$(CHECKS)/scan_shift_chan_fault/chain_cut.v,$(CHECK_CHAN_CHAINS),$(CHECKS)/scan_shift_chan_fault)
	$(call check_rejected,$(CHECKS)/scan_shift_chan_fault,scan shift of the partition,^scan: chain 1 FAILED)

# One flop of the partition left off its chain; the ECO's checks name a new flop
CHECK_OFF_CHAIN_FLOP ?= u_rsp*taken*

scan-shift-chan-off-fault: $(CHECK_LVT_MODELS)
	$(call check_start,$(CHECKS)/scan_shift_chan_off_fault)
	$(call check_inputs,$(CHECK_CHAN_NETLIST))
	@TOP=gcu_chan NETLIST=$(CHECK_CHAN_NETLIST) FAULT_NETLIST=$(CHECKS)/scan_shift_chan_off_fault/off_chain.v FLOP='$(CHECK_OFF_CHAIN_FLOP)' \
	    $(PNR) tests/cases/scan_flop_off_chain.tcl > $(CHECKS)/scan_shift_chan_off_fault/off_chain.plant 2>&1 \
	    || { tail -n 5 $(CHECKS)/scan_shift_chan_off_fault/off_chain.plant; exit 1; }
	@grep -h "^fault:" $(CHECKS)/scan_shift_chan_off_fault/off_chain.plant
	$(call scan_shift,gcu_chan,$(CHECKS)/scan_shift_chan_off_fault/off_chain.v,$(CHECK_CHAN_CHAINS),$(CHECKS)/scan_shift_chan_off_fault)
	$(call check_rejected,$(CHECKS)/scan_shift_chan_off_fault,scan shift of the partition,scan flops lie on no chain)

scan-shift-top-fault: $(CHECK_LVT_MODELS)
	$(call check_start,$(CHECKS)/scan_shift_top_fault)
	$(call check_inputs,$(CHECK_TOP_NETLIST))
	$(call plant_chain_cut,$(CHECKS)/scan_shift_top_fault)
	$(call scan_shift,gcu,$(CHECKS)/scan_shift_top_fault/chain_cut.v $(CHECK_TOP_NETLIST),$(CHECK_TOP_CHAINS),$(CHECKS)/scan_shift_top_fault)
	$(call check_rejected,$(CHECKS)/scan_shift_top_fault,scan shift of the top,^scan: chain 13 FAILED)

# Four-state reset runs on the RTL and on the synthesized netlists
define four_state
	@printf '%s\n' $(2) > $(4)/$(3).f
	$(call check_step,four-state run of $(1) on the $(3),$(4)/$(3).log,$(call SIM_BENCH,$(4)/$(3).f,$(1)_four_state_tb,1,),^four-state: passed)
endef

four-state-chan: $(CHECK_LVT_MODELS)
	$(call check_start,$(CHECKS)/four_state_chan)
	$(call check_inputs,$(CHECK_CHAN_SYNTH) $(CHECK_ICG_MODEL))
	$(call four_state,gcu_chan,tests/gcu_chan_four_state_tb.sv $(CHECK_ICG_MODEL) $(CHECK_CHAN_RTL),rtl,$(CHECKS)/four_state_chan)
	$(call four_state,gcu_chan,tests/gcu_chan_four_state_tb.sv $(CHECK_CELLS) $(CHECK_CHAN_SYNTH),netlist,$(CHECKS)/four_state_chan)
	$(call check_verdict,$(CHECKS)/four_state_chan,four-state run of the partition)

four-state-top: $(CHECK_LVT_MODELS)
	$(call check_start,$(CHECKS)/four_state_top)
	$(call check_inputs,$(CHECK_CHAN_SYNTH) $(CHECK_TOP_SYNTH) $(CHECK_ICG_MODEL))
	$(call four_state,gcu,tests/gcu_four_state_tb.sv $(CHECK_ICG_MODEL) $(CHECK_TOP_RTL),rtl,$(CHECKS)/four_state_top)
	$(call four_state,gcu,tests/gcu_four_state_tb.sv $(CHECK_CELLS) $(CHECK_CHAN_SYNTH) $(CHECK_TOP_SYNTH),netlist,$(CHECKS)/four_state_top)
	$(call check_verdict,$(CHECKS)/four_state_top,four-state run of the top)

# A flop behind req_valid that keeps its unknown start value, in the
# partition alone and inside the top
define plant_held_x
	$(call check_inputs,$(CHECK_CHAN_SYNTH))
	@TOP=gcu_chan NETLIST=$(CHECK_CHAN_SYNTH) FAULT_NETLIST=$(1)/held_x.v $(PNR) tests/cases/four_state_hold.tcl > $(1)/held_x.plant 2>&1 \
	    || { tail -n 5 $(1)/held_x.plant; exit 1; }
	@grep -h "^fault:" $(1)/held_x.plant
endef

four-state-chan-fault: $(CHECK_LVT_MODELS)
	$(call check_start,$(CHECKS)/four_state_chan_fault)
	$(call plant_held_x,$(CHECKS)/four_state_chan_fault)
	$(call four_state,gcu_chan,tests/gcu_chan_four_state_tb.sv $(CHECK_CELLS) $(CHECKS)/four_state_chan_fault/held_x.v,netlist,$(CHECKS)/four_state_chan_fault)
	$(call check_rejected,$(CHECKS)/four_state_chan_fault,four-state run of the partition,^four-state: cycle .*unknown)

four-state-top-fault: $(CHECK_LVT_MODELS)
	$(call check_start,$(CHECKS)/four_state_top_fault)
	$(call check_inputs,$(CHECK_TOP_SYNTH))
	$(call plant_held_x,$(CHECKS)/four_state_top_fault)
	$(call four_state,gcu,tests/gcu_four_state_tb.sv $(CHECK_CELLS) $(CHECKS)/four_state_top_fault/held_x.v $(CHECK_TOP_SYNTH),netlist,$(CHECKS)/four_state_top_fault)
	$(call check_rejected,$(CHECKS)/four_state_top_fault,four-state run of the top,^four-state: cycle .*unknown)
