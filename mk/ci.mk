# Landing checks
#
# `make check` is the test command of the project: every landing runs it.
# It holds release 1.2 to its function checks on both levels and runs the
# flow through global placement. The locked limits and the patched sources
# come first. Then five lanes run side by side: the bench
# and coverage of each level, the mutants of each level, and the flow, in
# THREADS + 4 * CI_JOBS threads together. The mutants check builds its own
# copy of the bench, so it needs no other lane, and each level's check
# starts at once instead of after that level's bench. Each early check runs
# in the flow lane, so it takes THREADS as well. Release 1.0 is frozen and
# locked, and its function checks run in `make signoff`, not here. The flow
# lane runs release 1.0's partition flow, whose stage scripts release 1.2
# runs too, since release 1.2 starts from release 1.0's final layouts.

SIGNOFF ?= signoff
CI_OUT := $(BUILD)/ci
CI_JOBS ?= 3
CI_FIRST := ci-lock ci-src
CI_LANE_FLOW := ci-place-chan ci-floorplan-fault ci-vt ci-equiv-chan \
	ci-early-chan ci-synth-top ci-early-top
CI_LANES := ci-function-top -- ci-mutants-top -- ci-function-chan -- ci-mutants-chan -- $(CI_LANE_FLOW)
CI_STEPS := $(CI_FIRST) $(filter-out --,$(CI_LANES))

.PHONY: check $(CI_STEPS)

check:
	@scripts/check.sh $(CI_FIRST) == $(CI_LANES)

# Locked limits against their copies
ci-lock:
	$(SIGNOFF) lock

# Release 1.2 is the 1.0 sources with its patches of eco/ applied to a copy
ci-src:
	$(MAKE) --no-print-directory src-1.2

# Design description, testbench and coverage, then mutants, of release 1.2
# at each level
CI_FUNCTION := lock,design,bench,coverage

ci-function-top:
	$(SIGNOFF) run signoff/gcu_1_2.toml --only $(CI_FUNCTION) -j $(CI_JOBS) --out $(CI_OUT)/gcu_1_2_function

ci-mutants-top:
	$(SIGNOFF) run signoff/gcu_1_2.toml --only mutants -j $(CI_JOBS) --out $(CI_OUT)/gcu_1_2_mutants

ci-function-chan:
	$(SIGNOFF) run signoff/gcu_chan_1_2.toml --only $(CI_FUNCTION) -j $(CI_JOBS) --out $(CI_OUT)/gcu_chan_1_2_function

ci-mutants-chan:
	$(SIGNOFF) run signoff/gcu_chan_1_2.toml --only mutants -j $(CI_JOBS) --out $(CI_OUT)/gcu_chan_1_2_mutants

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
