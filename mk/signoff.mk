# Whole sign-off of every level
#
# `make signoff` builds and signs off release 1.2 from the checkout. It
# rebuilds release 1.0's layouts first, holds them to the release run's
# hashes and takes the outlines, pins and macro places of release 1.2 from
# them. It then builds the partition of release 1.2 to GDS and runs the
# sign-off command on it, does the same for the top on the partition's new
# views, runs the own checks on the layouts of release 1.2, and runs the
# function checks of release 1.0, whose sources and testbench are frozen and
# locked, since CI runs those of release 1.2 alone. It runs outside CI.
# `make signoff-1.1` signs off release 1.1 (release 1.0's layouts, the ECO of
# the partition and the top with its new GDS), and `make signoff-1.0`
# release 1.0, each as it was released; neither runs in `make signoff`.

SIGNOFF_JOBS ?= 6

# Each whole run renews its level's row of runs/signoff.csv
SIGNOFF_FLAGS ?= --record
SIGNOFF_STEPS := signoff-chan-layout signoff-top-layout signoff-hashes signoff-chan-1.2-layout signoff-chan-1.2 signoff-top-1.2-layout signoff-top-1.2 checks-1.2 signoff-function-1.0
SIGNOFF_STEPS_1_1 := signoff-chan-layout signoff-top-layout signoff-hashes signoff-chan-eco-layout signoff-chan-eco signoff-top-eco-layout signoff-top-eco checks-eco views-eco check-models-eco
SIGNOFF_STEPS_1_0 := signoff-chan-layout signoff-chan signoff-top-layout signoff-top checks

.PHONY: signoff signoff-1.1 signoff-1.0 signoff-hashes signoff-function-1.0 $(sort $(SIGNOFF_STEPS) $(SIGNOFF_STEPS_1_1) $(SIGNOFF_STEPS_1_0))

signoff:
	@scripts/check.sh $(SIGNOFF_STEPS)

signoff-1.1:
	@scripts/check.sh $(SIGNOFF_STEPS_1_1)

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

# Release 1.2: the partition to GDS and its views, then its sign-off; the
# top on the partition's views to GDS, then its sign-off
signoff-chan-1.2-layout:
	$(MAKE) --no-print-directory final-chan-1.2

signoff-chan-1.2:
	$(SIGNOFF) run signoff/gcu_chan_1_2.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top-1.2-layout:
	$(MAKE) --no-print-directory final-top-1.2

signoff-top-1.2:
	$(SIGNOFF) run signoff/gcu_1_2.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
