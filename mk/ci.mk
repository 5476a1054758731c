# Landing checks
#
# `make check` is the test command of the project: every landing runs it.
# It holds the shipped release, 1.1, to its function checks on both levels
# and runs the flow through global placement. The locked limits and the
# patched sources come first. Then the function checks of both levels and
# the flow run side by side, in three lanes of THREADS + 2 * CI_JOBS threads
# together. Each early check runs in the flow lane, so it takes THREADS as
# well. Release 1.0 is frozen and locked, and its function checks run in
# `make signoff`, not here.

SIGNOFF ?= signoff
CI_OUT := $(BUILD)/ci
CI_JOBS ?= 5
CI_FIRST := ci-lock ci-eco-src
CI_LANE_TOP := ci-function-top
CI_LANE_CHAN := ci-function-chan
CI_LANE_FLOW := ci-place-chan ci-floorplan-fault ci-vt ci-equiv-chan \
	ci-early-chan ci-synth-top ci-early-top
CI_STEPS := $(CI_FIRST) $(CI_LANE_TOP) $(CI_LANE_CHAN) $(CI_LANE_FLOW)

.PHONY: check $(CI_STEPS)

check:
	@scripts/check.sh $(CI_FIRST) == $(CI_LANE_TOP) -- $(CI_LANE_CHAN) -- $(CI_LANE_FLOW)

# Locked limits against their copies
ci-lock:
	$(SIGNOFF) lock

# Release 1.1 is the 1.0 sources with the patches of eco/ applied to a copy
ci-eco-src:
	$(MAKE) --no-print-directory eco-src

# Design description, testbench, coverage and mutants of release 1.1 at
# each level
CI_FUNCTION := lock,design,bench,coverage,mutants

ci-function-top:
	$(SIGNOFF) run signoff/gcu_eco.toml --only $(CI_FUNCTION) -j $(CI_JOBS) --out $(CI_OUT)/gcu_eco_function

ci-function-chan:
	@test -f $(BUILD)/eco/src/rtl/chan_rsp.v || { echo "ci: the patched sources are missing, so the check cannot run"; exit 1; }
	$(SIGNOFF) run signoff/gcu_chan_eco.toml --only $(CI_FUNCTION) -j $(CI_JOBS) --out $(CI_OUT)/gcu_chan_eco_function

# Partition through global placement, with its floorplan and scan check
ci-place-chan:
	$(MAKE) --no-print-directory place-chan

# The floorplan check rejects a damaged layout
ci-floorplan-fault:
	$(MAKE) --no-print-directory check-chan-fault

# No SLVT cell, and the Vt report rejects a netlist that has one
ci-vt:
	$(MAKE) --no-print-directory vt-chan check-vt-fault

# Placed partition netlist against the RTL
ci-equiv-chan:
	$(MAKE) --no-print-directory equiv-chan

# Constraints and taps of the placed partition
ci-early-chan:
	$(MAKE) --no-print-directory place-chan
	$(SIGNOFF) run signoff/gcu_chan.toml --early $(BUILD)/gcu_chan/4_place.def -j $(THREADS) --out $(CI_OUT)/gcu_chan_early

# Top synthesis on the placed partition's views, and its constraints
ci-synth-top:
	$(MAKE) --no-print-directory views-chan synth-top

ci-early-top:
	$(MAKE) --no-print-directory synth-top
	$(SIGNOFF) run signoff/gcu.toml --early $(BUILD)/gcu/synth/gcu.v -j $(THREADS) --out $(CI_OUT)/gcu_early
