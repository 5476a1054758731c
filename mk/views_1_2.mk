# Hand-off views of release 1.2
#
# The views of both levels of release 1.2, written by the scripts of release
# 1.0 with the settings of 1.2, so that each mode's constraints carry the
# boundary minimums. `make views-1.2` writes them to build/views_1_2, and
# `make check-models-1.2` times each model against its routed level.

VIEWS_1_2_VARS := VIEWS=$(BUILD)/views_1_2 \
	VIEW_CHAN_DIR=$(CHAN12) VIEW_CHAN_ENV='$(CHAN12_ENV) SETUP=flow/gcu_chan_1_2/views_setup.tcl STAGE_SCRIPT=flow/gcu_chan/views.tcl' \
	VIEW_TOP_DIR=$(TOP12) VIEW_TOP_ENV='$(TOP12_ENV) SETUP=flow/gcu_1_2/views_setup.tcl STAGE_SCRIPT=flow/gcu/views.tcl' \
	VIEW_TOP_CHAN_VIEWS='$(TOP12_CHAN_VIEWS)' VIEW_CHAN_SCRIPT=flow/common_1_2/stage.tcl VIEW_TOP_SCRIPT=flow/common_1_2/stage.tcl \
	VIEW_INPUTS='flow/common_1_2/stage.tcl flow/common_1_2/views.tcl flow/gcu_chan_1_2/views_setup.tcl flow/gcu_1_2/views_setup.tcl $(CHAN12_COMMON) $(TOP12_COMMON)'

.PHONY: views-1.2 check-models-1.2
views-1.2: $(TOP12_FINAL) $(CHAN12)/final/gcu_chan.gds $(TOP12)/final/gcu.gds $(TOP12_CHAN_VIEWS)
	@$(MAKE) --no-print-directory views $(VIEWS_1_2_VARS)

check-models-1.2: views-1.2
	@$(MAKE) --no-print-directory check-models $(VIEWS_1_2_VARS)
