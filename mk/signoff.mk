# Whole sign-off of every level
#
# `make signoff` rebuilds release 1.0 of both levels to GDS from the
# checkout, holds their final layouts to the release run's, applies the ECO
# of release 1.1, runs the sign-off command on the partition and then on the
# top as shipped, and runs the project's own checks and builds and checks the
# hand-off views on those layouts. It also runs the function checks of
# release 1.0, whose sources and testbench are frozen and locked, since CI
# runs those of the shipped release alone. It runs outside CI.
# `make signoff-1.0` signs off release 1.0 as it was released.

SIGNOFF_JOBS ?= 6

# Each whole run renews its level's row of runs/signoff.csv
SIGNOFF_FLAGS ?= --record
SIGNOFF_STEPS := signoff-chan-layout signoff-top-layout signoff-hashes signoff-chan-eco-layout signoff-chan-eco signoff-top-eco-layout signoff-top-eco checks-eco views-eco check-models-eco signoff-function-1.0
SIGNOFF_STEPS_1_0 := signoff-chan-layout signoff-chan signoff-top-layout signoff-top checks

.PHONY: signoff signoff-1.0 signoff-hashes signoff-function-1.0 $(SIGNOFF_STEPS) $(SIGNOFF_STEPS_1_0)

signoff:
	@scripts/check.sh $(SIGNOFF_STEPS)

signoff-1.0:
	@scripts/check.sh $(SIGNOFF_STEPS_1_0)

# Partition to GDS and its views, then its sign-off
signoff-chan-layout:
	$(MAKE) --no-print-directory final-chan

signoff-chan:
	$(SIGNOFF) run signoff/gcu_chan.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# Top to GDS on the partition's views, then its sign-off
signoff-top-layout:
	$(MAKE) --no-print-directory final-top

signoff-top:
	$(SIGNOFF) run signoff/gcu.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# The rebuilt 1.0 layouts against those of the release run, which was made
# with 8 threads; with another count the comparison is reported as not made
RELEASE_1_0_HASHES := signoff/release_1_0.sha256

signoff-hashes:
	@for def in $(CHAN)/final/gcu_chan.def $(TOP)/final/gcu.def; do \
	    echo "hash: $$(sha256sum $$def)"; \
	done
	@if [ "$(THREADS)" = 8 ]; then \
	    sha256sum -c $(RELEASE_1_0_HASHES) || { echo "hash: the rebuilt 1.0 layouts differ from the release run's"; exit 1; }; \
	    echo "hash: both 1.0 final DEFs equal the release run's"; \
	else \
	    echo "hash: not compared, because the release run used 8 threads and this one $(THREADS)"; \
	fi

# Release 1.1: the partition's ECO and views, then its sign-off; the top's GDS
# with the new partition, then its sign-off
signoff-chan-eco-layout:
	$(MAKE) --no-print-directory final-chan-eco views-chan-eco check-eco-except

signoff-chan-eco:
	$(SIGNOFF) run signoff/gcu_chan_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top-eco-layout:
	$(MAKE) --no-print-directory final-top-eco

signoff-top-eco:
	$(SIGNOFF) run signoff/gcu_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# Function checks of release 1.0 on both levels
FUNCTION_1_0 := lock,design,bench,coverage,mutants

signoff-function-1.0:
	$(SIGNOFF) run signoff/gcu_chan.toml --only $(FUNCTION_1_0) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/gcu_chan_function
	$(SIGNOFF) run signoff/gcu.toml --only $(FUNCTION_1_0) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/gcu_function
