# Hand-off views of each level

# The folders and environments of the level layouts. `make views-eco` gives
# them those of release 1.1.
VIEWS := $(BUILD)/views
VIEW_CHAN_DIR := $(CHAN)
VIEW_CHAN_ENV = $(CHAN_ENV)
VIEW_TOP_DIR := $(TOP)
VIEW_TOP_ENV = $(TOP_ENV)
VIEW_TOP_CHAN_VIEWS = $(TOP_CHAN_VIEWS)
VIEW_CHAN_SCRIPT := flow/gcu_chan/views.tcl
VIEW_TOP_SCRIPT := flow/gcu/views.tcl
VIEW_INPUTS :=

VIEWS_CHAN := $(VIEWS)/gcu_chan
VIEWS_TOP := $(VIEWS)/gcu
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift

VIEWS_CHAN_FILES := $(addprefix $(VIEWS_CHAN)/,gcu_chan.gds gcu_chan.lef gcu_chan.v gcu_chan_physical.v \
	$(foreach corner,$(VIEW_CORNERS),gcu_chan_$(corner).lib gcu_chan_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),gcu_chan_$(mode).sdc))
VIEWS_TOP_FILES := $(addprefix $(VIEWS_TOP)/,gcu.gds gcu.lef gcu.v gcu_physical.v \
	$(foreach corner,$(VIEW_CORNERS),gcu_$(corner).lib gcu_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),gcu_$(mode).sdc))

.PHONY: views views-chan-handoff views-top-handoff vt-report
views: views-chan-handoff views-top-handoff vt-report
views-chan-handoff: $(VIEWS_CHAN_FILES)
	@echo "views: $(words $^) files of gcu_chan in $(VIEWS_CHAN)"
views-top-handoff: $(VIEWS_TOP_FILES)
	@echo "views: $(words $^) files of gcu in $(VIEWS_TOP)"

# Vt report of both levels from their final layouts, the partition's
# abstract sizing its instances at the top
$(VIEWS)/vt_report.txt: $(VIEW_CHAN_DIR)/final/gcu_chan.def $(VIEW_TOP_DIR)/final/gcu.def $(VIEW_CHAN_DIR)/views/gcu_chan.lef scripts/vt_report.tcl $(BUILD)/lib/kit.tcl
	@mkdir -p $(dir $@)
	set -o pipefail; tclsh scripts/vt_report.tcl --lef $(VIEW_CHAN_DIR)/views/gcu_chan.lef $(VIEW_CHAN_DIR)/final/gcu_chan.def $(VIEW_TOP_DIR)/final/gcu.def | tee $@.new
	mv $@.new $@
vt-report: $(VIEWS)/vt_report.txt

# Partition: the layout, parasitics and the views that the top reads, as
# the partition flow wrote them
$(VIEWS_CHAN)/gcu_chan.gds: $(VIEW_CHAN_DIR)/final/gcu_chan.gds
$(VIEWS_CHAN)/gcu_chan.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_CHAN)/gcu_chan_$(corner).lib): $(VIEWS_CHAN)/%: $(VIEW_CHAN_DIR)/views/%
$(foreach corner,$(VIEW_CORNERS),$(VIEWS_CHAN)/gcu_chan_$(corner).spef): $(VIEWS_CHAN)/%: $(VIEW_CHAN_DIR)/final/%
$(VIEWS_CHAN)/gcu_chan.gds $(VIEWS_CHAN)/gcu_chan.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_CHAN)/gcu_chan_$(corner).lib $(VIEWS_CHAN)/gcu_chan_$(corner).spef):
	@mkdir -p $(dir $@)
	cp $< $@

# Partition: constraints of each mode, and the netlists with func
VIEWS_CHAN_INPUTS := $(VIEW_CHAN_DIR)/final/gcu_chan.odb $(VIEW_CHAN_DIR)/final/gcu_chan_SS.spef flow/gcu_chan/views.tcl $(CHAN_COMMON) $(VIEW_INPUTS)
$(VIEWS_CHAN)/gcu_chan_func.sdc $(VIEWS_CHAN)/gcu_chan.v $(VIEWS_CHAN)/gcu_chan_physical.v &: $(VIEWS_CHAN_INPUTS)
	$(call level_stage,$(VIEW_CHAN_DIR),handoff_func,$(VIEW_CHAN_ENV) MODE=func VIEW_DIR=$(VIEWS_CHAN) $(PNR) $(VIEW_CHAN_SCRIPT))
$(VIEWS_CHAN)/gcu_chan_shift.sdc: $(VIEWS_CHAN_INPUTS)
	$(call level_stage,$(VIEW_CHAN_DIR),handoff_shift,$(VIEW_CHAN_ENV) MODE=shift VIEW_DIR=$(VIEWS_CHAN) $(PNR) $(VIEW_CHAN_SCRIPT))

# Top: the GDS with the partitions merged, and the parasitics
$(VIEWS_TOP)/gcu.gds: $(VIEW_TOP_DIR)/final/gcu.gds
$(foreach corner,$(VIEW_CORNERS),$(VIEWS_TOP)/gcu_$(corner).spef): $(VIEWS_TOP)/%: $(VIEW_TOP_DIR)/final/%
$(VIEWS_TOP)/gcu.gds $(foreach corner,$(VIEW_CORNERS),$(VIEWS_TOP)/gcu_$(corner).spef):
	@mkdir -p $(dir $@)
	cp $< $@

# Top: abstract and one timing model a corner, each corner in a session of
# its own, on the partitions' views of the same corner
VIEWS_TOP_INPUTS := $(foreach name,gcu.odb gcu_SS.spef gcu_TT.spef gcu_FF.spef,$(VIEW_TOP_DIR)/final/$(name)) flow/gcu/views.tcl \
	$(filter-out $(TOP_CHAN_VIEWS),$(TOP_COMMON)) $(VIEW_TOP_CHAN_VIEWS) $(VIEW_INPUTS)
$(VIEWS_TOP)/gcu_SS.lib $(VIEWS_TOP)/gcu.lef $(VIEW_TOP_DIR)/views/gcu_func.sdc &: $(VIEWS_TOP_INPUTS)
	$(call level_stage,$(VIEW_TOP_DIR),views_SS,$(VIEW_TOP_ENV) CORNER=SS VIEW_DIR=$(VIEWS_TOP) $(PNR) $(VIEW_TOP_SCRIPT))
$(VIEWS_TOP)/gcu_TT.lib: $(VIEWS_TOP_INPUTS)
	$(call level_stage,$(VIEW_TOP_DIR),views_TT,$(VIEW_TOP_ENV) CORNER=TT VIEW_DIR=$(VIEWS_TOP) $(PNR) $(VIEW_TOP_SCRIPT))
$(VIEWS_TOP)/gcu_FF.lib: $(VIEWS_TOP_INPUTS)
	$(call level_stage,$(VIEW_TOP_DIR),views_FF,$(VIEW_TOP_ENV) CORNER=FF VIEW_DIR=$(VIEWS_TOP) $(PNR) $(VIEW_TOP_SCRIPT))

# Top: constraints of each mode, and the netlists with func
$(VIEWS_TOP)/gcu_func.sdc $(VIEWS_TOP)/gcu.v $(VIEWS_TOP)/gcu_physical.v &: $(VIEWS_TOP_INPUTS)
	$(call level_stage,$(VIEW_TOP_DIR),handoff_func,$(VIEW_TOP_ENV) MODE=func VIEW_DIR=$(VIEWS_TOP) $(PNR) $(VIEW_TOP_SCRIPT))
$(VIEWS_TOP)/gcu_shift.sdc: $(VIEWS_TOP_INPUTS)
	$(call level_stage,$(VIEW_TOP_DIR),handoff_shift,$(VIEW_TOP_ENV) MODE=shift VIEW_DIR=$(VIEWS_TOP) $(PNR) $(VIEW_TOP_SCRIPT))

# Model check: every port arc of each model against its routed level at
# the same corner, SS, TT and FF at both levels. The checks take seconds
# and always run, so that a failure never stands as an old report.
MODEL_CHECK := $(VIEWS)/check
MODEL_FAULT := $(MODEL_CHECK)/fault
MODEL_FAULT_PIN := cfg_merge_off

# Run the check of a level at a corner: level, corner, environment, model
# and check folder
define model_check
	@mkdir -p $(5)
	@$(3) LEVEL=$(1) CORNER=$(2) SIDE=routed CHECK_DIR=$(5) $(PNR) scripts/check_model.tcl > $(5)/$(1)_$(2).routed.log 2>&1 \
		|| { tail -n 20 $(5)/$(1)_$(2).routed.log; echo "model: FAILED, the routed $(1) at $(2) could not be timed"; exit 1; }
	@$(3) LEVEL=$(1) CORNER=$(2) SIDE=model CHECK_DIR=$(5) MODEL=$(4) MODEL_LEF=$(VIEWS)/$(1)/$(1).lef \
		$(PNR) scripts/check_model.tcl > $(5)/$(1)_$(2).model.log 2>&1; \
		status=$$?; grep "^model: $(1)\|^model: FAILED\|^model: passed" $(5)/$(1)_$(2).model.log || tail -n 20 $(5)/$(1)_$(2).model.log; \
		test $$status -eq 0 && grep -q "^model: passed" $(5)/$(1)_$(2).model.log
endef

MODEL_CHAN_CHECKS := $(foreach corner,SS TT FF,check-model-gcu_chan-$(corner))
MODEL_TOP_CHECKS := $(foreach corner,SS TT FF,check-model-gcu-$(corner))

.PHONY: check-models check-model-chan check-model-top check-model-fault $(MODEL_CHAN_CHECKS) $(MODEL_TOP_CHECKS)
check-models: check-model-chan check-model-top check-model-fault
check-model-chan: $(MODEL_CHAN_CHECKS)
check-model-top: $(MODEL_TOP_CHECKS)

$(MODEL_CHAN_CHECKS): check-model-gcu_chan-%: $(VIEWS_CHAN)/gcu_chan.lef $(VIEWS_CHAN)/gcu_chan_%.lib
	$(call model_check,gcu_chan,$*,$(VIEW_CHAN_ENV),$(VIEWS_CHAN)/gcu_chan_$*.lib,$(MODEL_CHECK))

$(MODEL_TOP_CHECKS): check-model-gcu-%: $(VIEWS_TOP)/gcu.lef $(VIEWS_TOP)/gcu_%.lib $(VIEW_TOP_DIR)/views/gcu_func.sdc
	$(call model_check,gcu,$*,$(VIEW_TOP_ENV) MODEL_SDC=$(VIEW_TOP_DIR)/views/gcu_func.sdc,$(VIEWS_TOP)/gcu_$*.lib,$(MODEL_CHECK))

# The partition's slow model with one setup arc moved by 30 ps, which the
# check must reject on that pin
check-model-fault: $(VIEWS_CHAN)/gcu_chan.lef $(VIEWS_CHAN)/gcu_chan_SS.lib
	@mkdir -p $(MODEL_FAULT)
	tclsh tests/cases/model_arc_fault.tcl $(VIEWS_CHAN)/gcu_chan_SS.lib $(MODEL_FAULT_PIN) $(MODEL_FAULT)/gcu_chan_SS.lib
	@if $(MAKE) --no-print-directory model-fault-run; then \
		echo "model: the damaged model passed, so the check is broken"; exit 1; \
	fi
	@grep -q "^model: FAILED $(MODEL_FAULT_PIN) setup_rise" $(MODEL_FAULT)/gcu_chan_SS.model.log \
		|| { echo "model: the damaged model failed, but not on $(MODEL_FAULT_PIN)"; exit 1; }
	@echo "model: the damaged model was rejected on $(MODEL_FAULT_PIN), as it must be"

.PHONY: model-fault-run
model-fault-run:
	$(call model_check,gcu_chan,SS,$(VIEW_CHAN_ENV),$(MODEL_FAULT)/gcu_chan_SS.lib,$(MODEL_FAULT))
