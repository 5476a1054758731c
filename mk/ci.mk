# Landing checks
#
# `make check` is the test command of the project: every landing runs it.

SIGNOFF ?= signoff
CI_OUT := $(BUILD)/ci
CI_JOBS ?= 4
CI_STEPS := ci-lock ci-function ci-place-chan ci-floorplan-fault \
	ci-vt ci-equiv-chan ci-early-chan ci-synth-top ci-early-top

.PHONY: check $(CI_STEPS) ci-function-top ci-function-chan

check:
	@scripts/check.sh $(CI_STEPS)

# Locked limits against their copies
ci-lock:
	$(SIGNOFF) lock

# Design description, testbench, coverage and mutants on the RTL of each level
CI_FUNCTION := lock,design,bench,coverage,mutants

ci-function-top:
	$(SIGNOFF) run signoff/gcu.toml --only $(CI_FUNCTION) -j $(CI_JOBS) --out $(CI_OUT)/gcu_function

ci-function-chan:
	$(SIGNOFF) run signoff/gcu_chan.toml --only $(CI_FUNCTION) -j $(CI_JOBS) --out $(CI_OUT)/gcu_chan_function

# Run both levels side by side, since each takes about ten minutes
ci-function:
	@$(MAKE) --no-print-directory -j 2 ci-function-top ci-function-chan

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
	$(SIGNOFF) run signoff/gcu_chan.toml --early $(BUILD)/gcu_chan/4_place.def -j $(CI_JOBS) --out $(CI_OUT)/gcu_chan_early

# Top synthesis on the placed partition's views, and its constraints
ci-synth-top:
	$(MAKE) --no-print-directory views-chan synth-top

ci-early-top:
	$(MAKE) --no-print-directory synth-top
	$(SIGNOFF) run signoff/gcu.toml --early $(BUILD)/gcu/synth/gcu.v -j $(CI_JOBS) --out $(CI_OUT)/gcu_early
