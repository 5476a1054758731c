# Whole sign-off of every level
#
# `make signoff` rebuilds both levels to GDS from the checkout, runs the
# sign-off command on the partition and then on the top, and runs the
# project's own checks on the final layouts. It runs outside CI.

SIGNOFF_JOBS ?= 6

# Each whole run renews its level's row of runs/signoff.csv
SIGNOFF_FLAGS ?= --record
SIGNOFF_STEPS := signoff-chan-layout signoff-chan signoff-top-layout signoff-top checks

.PHONY: signoff $(SIGNOFF_STEPS)

signoff:
	@scripts/check.sh $(SIGNOFF_STEPS)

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
