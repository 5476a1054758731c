# Hand-off views of each level

VIEWS := $(BUILD)/views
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

.PHONY: views views-chan-handoff views-top-handoff
views: views-chan-handoff views-top-handoff
views-chan-handoff: $(VIEWS_CHAN_FILES)
	@echo "views: $(words $^) files of gcu_chan in $(VIEWS_CHAN)"
views-top-handoff: $(VIEWS_TOP_FILES)
	@echo "views: $(words $^) files of gcu in $(VIEWS_TOP)"

# Partition: the layout, parasitics and the views that the top reads, as
# the partition flow wrote them
$(VIEWS_CHAN)/gcu_chan.gds: $(CHAN)/final/gcu_chan.gds
$(VIEWS_CHAN)/gcu_chan.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_CHAN)/gcu_chan_$(corner).lib): $(VIEWS_CHAN)/%: $(CHAN)/views/%
$(foreach corner,$(VIEW_CORNERS),$(VIEWS_CHAN)/gcu_chan_$(corner).spef): $(VIEWS_CHAN)/%: $(CHAN)/final/%
$(VIEWS_CHAN)/gcu_chan.gds $(VIEWS_CHAN)/gcu_chan.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_CHAN)/gcu_chan_$(corner).lib $(VIEWS_CHAN)/gcu_chan_$(corner).spef):
	@mkdir -p $(dir $@)
	cp $< $@

# Partition: constraints of each mode, and the netlists with func
VIEWS_CHAN_INPUTS := $(CHAN)/final/gcu_chan.odb $(CHAN)/final/gcu_chan_SS.spef flow/gcu_chan/views.tcl $(CHAN_COMMON)
$(VIEWS_CHAN)/gcu_chan_func.sdc $(VIEWS_CHAN)/gcu_chan.v $(VIEWS_CHAN)/gcu_chan_physical.v &: $(VIEWS_CHAN_INPUTS)
	$(call chan_stage,handoff_func,$(CHAN_ENV) MODE=func VIEW_DIR=$(VIEWS_CHAN) $(PNR) flow/gcu_chan/views.tcl)
$(VIEWS_CHAN)/gcu_chan_shift.sdc: $(VIEWS_CHAN_INPUTS)
	$(call chan_stage,handoff_shift,$(CHAN_ENV) MODE=shift VIEW_DIR=$(VIEWS_CHAN) $(PNR) flow/gcu_chan/views.tcl)

# Top: the GDS with the partitions merged, and the parasitics
$(VIEWS_TOP)/gcu.gds: $(TOP)/final/gcu.gds
$(foreach corner,$(VIEW_CORNERS),$(VIEWS_TOP)/gcu_$(corner).spef): $(VIEWS_TOP)/%: $(TOP)/final/%
$(VIEWS_TOP)/gcu.gds $(foreach corner,$(VIEW_CORNERS),$(VIEWS_TOP)/gcu_$(corner).spef):
	@mkdir -p $(dir $@)
	cp $< $@

# Top: abstract and one timing model a corner, each corner in a session of
# its own, on the partitions' views of the same corner
VIEWS_TOP_INPUTS := $(TOP_FINAL) flow/gcu/views.tcl $(TOP_COMMON)
$(VIEWS_TOP)/gcu_SS.lib $(VIEWS_TOP)/gcu.lef &: $(VIEWS_TOP_INPUTS)
	$(call top_stage,views_SS,$(TOP_ENV) CORNER=SS VIEW_DIR=$(VIEWS_TOP) $(PNR) flow/gcu/views.tcl)
$(VIEWS_TOP)/gcu_TT.lib: $(VIEWS_TOP_INPUTS)
	$(call top_stage,views_TT,$(TOP_ENV) CORNER=TT VIEW_DIR=$(VIEWS_TOP) $(PNR) flow/gcu/views.tcl)
$(VIEWS_TOP)/gcu_FF.lib: $(VIEWS_TOP_INPUTS)
	$(call top_stage,views_FF,$(TOP_ENV) CORNER=FF VIEW_DIR=$(VIEWS_TOP) $(PNR) flow/gcu/views.tcl)

# Top: constraints of each mode, and the netlists with func
$(VIEWS_TOP)/gcu_func.sdc $(VIEWS_TOP)/gcu.v $(VIEWS_TOP)/gcu_physical.v &: $(VIEWS_TOP_INPUTS)
	$(call top_stage,handoff_func,$(TOP_ENV) MODE=func VIEW_DIR=$(VIEWS_TOP) $(PNR) flow/gcu/views.tcl)
$(VIEWS_TOP)/gcu_shift.sdc: $(VIEWS_TOP_INPUTS)
	$(call top_stage,handoff_shift,$(TOP_ENV) MODE=shift VIEW_DIR=$(VIEWS_TOP) $(PNR) flow/gcu/views.tcl)
